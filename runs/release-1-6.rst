Release 1.6
===========

Release 1.6 is ECO 4 on release 1.5: decap cells in the places of fill cells at both levels (record
*ECO 4*). ``make signoff`` ran on a clean checkout of commit 6d21fb5 at eight threads. It rebuilt
release 1.2's layouts from the RTL and the flow, ECO 1 to ECO 4 on them, and ran the whole sign-off
of release 1.6's two configurations with ``--record``, the partition before the top, with the
equivalence checks, the proof of ECO 3 and the simulations on the final netlists beside them. Both
levels gave SIGNOFF PASS. The run ended with exit status 2 after 8,096 s, because the dynamic drop
check failed, the one listed miss (record *Dynamic drop*). The landing checks ran beside it for most
of that time. ``signoff run --release`` then passed for both levels in the same checkout, the top's
after the partition's, at commit f1c73e5, whose sign-off configurations are 6d21fb5's and whose
pending list holds the dynamic drop miss as the project's own row (``own:dynamic-ir``), which names no
sign-off check.

::

    SIGNOFF PASS imb_lane_eco4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS imb_eco4: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS imb_lane_eco4: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS imb_eco4: 31 passed; not applicable: lock, rebuilt, faults

The record check reads not applicable in the whole runs, which wrote the new configurations'
figures to ``runs/signoff.csv`` for the first time, and the lock check in a checkout with no lock
beside it. The partition's abstract came out byte for byte as release 1.5's.

Two things of that run were done again in the same build, at later commits. ``make signoff`` at
6d21fb5 ran each own check and its bad inputs in one make, so the failing dynamic check skipped its
own bad inputs; commit f1c73e5 runs them apart, and ``make dynamic-ir-faults dynamic-ir-bounds`` ran
at that commit. And ``make views`` at 6d21fb5 wrote neither the spare lists nor the taps' currents
for ECO 4's layouts, which commit 0c2ebf2 added; ``make views views-faults`` ran again at f1c73e5
and wrote 31 files, the spare lists and the taps' currents among them. The layouts, the sign-off
runs and every other figure are 6d21fb5's.

The configurations of releases 1.2 to 1.5 were not run. ``make signoff`` runs release 1.6's alone,
and the earlier ones run by name with ``make signoff-earlier``; their last whole runs are in records
*Release 1.3* to *Release 1.5*.

Second run, with the scan ports at 14 ns
----------------------------------------

``make signoff`` ran again on a clean checkout of commit 52acedf, at eight threads, after every
partition configuration had moved the scan ports' sign-off budget from 12 ns to the 14 ns that
*Port budgets* derives and the SDC already gave, and release 1.6's partition configuration had
gained a fault that sets the SDC back to 12 ns. It ended with exit status 2 after 2,743 s, for the
dynamic drop check alone, with the landing checks beside it for its last minutes::

    SIGNOFF PASS imb_lane_eco4: 30 passed; not applicable: lock, rebuilt, levels, record
    SIGNOFF PASS imb_eco4: 30 passed; not applicable: lock, rebuilt, faults, record
    lane_scan_budget: caught by sdc:input_delay/shift: scan_en, scan_in[0], scan_in[1] and 2 more: [0, 12] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 14)

The partition's faults check now has an item to judge and passes, so it counts 30 checks where the
first run counted 29. Every figure below and each own check's line listed below equals the first
run's, run times aside, the dynamic check's 82.03 mV among them, and ``--record`` left
``runs/signoff.csv`` unchanged. The
floorplan check of that commit still held the chains to 1,304 flops; the landing checks hold them to
1,000 from commit a70dc7e on (record *Routed gate and scan chain limit*). ``signoff run --only
sdc,constrained,exceptions`` passed on the configurations of releases 1.2 to 1.5
(``imb_lane``, ``imb_lane_eco1`` to ``imb_lane_eco3``) at 14 ns, on layouts built from commit
cd68dd5's RTL and flow, and ``--release`` was not run again.

Sign-off of release 1.6
-----------------------

===============================  =====================  =====================
Figure                           imb_lane_eco4          imb_eco4
===============================  =====================  =====================
setup slack, slow                +0.0646 ns             +0.8205 ns
hold slack, fast                 +0.0689 ns             +0.0957 ns
power at the power virus         54.09 mW               234.81 mW (block)
IR drop at power-virus power     0.03% (0.31 mV)        0.38% (4.57 mV)
DRC, LVS, antenna                clean                  clean
LVS instances compared           67,439 (63,677 on      (the top with the
                                 release 1.5)           partition as a cell)
frozen                           placement, pins, pin   placement, pins, pin
                                 order, outline, clock  order, outline, clock
                                 tree, TopVia1,         tree
                                 TopMetal1
cells added, removed, moved,     0, 0, 0, 0; 0          0, 0, 0, 0; 0
resized; nets rerouted
===============================  =====================  =====================

The frozen check counts neither fill nor decap cells, so the goals hold the logic cells and the
signal nets, and the decap count is the ECO stage's (record *ECO 4*). The mutants and coverage are
release 1.5's, since the RTL and benches did not change.

Own checks
----------

``make signoff`` ran every own check on release 1.6's layouts, each with its run on a bad input::

    equivalence of the final netlist of imb_lane passed in 14 s
    equivalence of the final netlist of imb passed in 17 s
    equivalence of ECO 3's partition netlist and release 1.5's RTL passed in 18 s
    eco3 proof: prove passed in 13 s
    four-state runs of designs/imb_eco4.json: all 12 passed
    four-state runs of designs/imb_lane_eco4.json: all 12 passed
    awake start: both benches pass on the netlists of build/eco4/imb_lane and build/eco4/imb
    netlist runs: all 6 passed on the final netlists
    mbist on the final netlists passed in 58 s
    scan shift: 20 chains, longest 1304 flops, 58947 shift bits checked, 64 observation flops captured in 24 rounds, 0 registers unknown, 0 errors, SCAN PASS in 85 s
    flat timing: func slow setup +0.065 ns hold +0.169 ns recovery +2.684 ns removal +1.715 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    flat timing: func fast setup +2.362 ns hold +0.037 ns recovery +4.604 ns removal +0.628 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    Clock balance in func mode at the fast corner: ... skew -0.084 ns, early ... skew -0.076 ns
    Clock balance in func mode at the slow corner: ... skew -0.031 ns, early ... skew -0.028 ns
    spares: imb_lane has 448 spare cells in 32 groups, 1.63% of its 27,557 standard cells without fill, decap and antenna cells; greatest distance 177.8 um, from rebuffer2757 to g20
    idle power: standard cells 4.481 mW idle, 168.497 mW in the workload, 2.7% against the specification's 15%, 0 of 6 checks failed: PASS
    combined IR drop at 1.25 x power-virus power (293.5 mW): VDD 6.08 mV (0.51%) in the top's own cells at (2613.8, 460.7) um, VSS 5.81 mV (0.48%) in the top's own cells at (2832.2, 880.7) um, limit 24.0 mV (2%): PASS
    electromigration of the supply grids at 1.25 x power-virus power: PASS
    electromigration of the supply grids at the sustained workload's power: PASS
    em screen: imb_lane average-current screen of 1099 clock and 26306 signal nets, worst ratio 0.288 on clknet_0_u_detector_u_window__00002_: PASS
    dynamic drop at 1.25 x power-virus power: VDD 43.33 mV, VSS 40.69 mV, a cell's supply 82.03 mV, limit 60 mV each: FAIL

Each bad-input run failed as it must, the dynamic check's among them at f1c73e5::

    eco3 faults: every fault fails the proof with a counterexample at its check
    scan faults: the swapped chains 1 and 2 were found by the trace and the bench
    scan release: the bench failed in 32 s
    spare faults: the open input, the loaded output, the removed group and the overloaded tie net failed
    flat timing: all five fault cases failed as expected
    power: all three faults failed the idle power check
    ir faults: the moved tap and the partition without straps both failed
    em faults: the narrowed stub and the loaded root gate both failed
    views faults: the LVS netlist writer stopped at the made-up cell and at the unknown pin
    dynamic inputs faults: the disabled gate and the empty decap both failed
    DYN-FAIL supply tap VDD at (451.08, 1775.60) um has no source in VDD.sp and feeds nothing
    DYN-FAIL 784 pulses are narrower than two 12.5 ps time steps and are not resolved, first u_lane0/u_detector.u_window.g_array[0].stored[234]$_DFF_PN0_ at 1.000 ps
    dynamic faults: the open tap and the 1 ps pulses both failed

Before and after
----------------

==================================  ==================  ==================
Figure                              release 1.5         release 1.6
==================================  ==================  ==================
partition setup, hold (sign-off)    +0.0646, +0.0689    +0.0646, +0.0689
top setup, hold (sign-off)          +0.822, +0.096      +0.8205, +0.0957
flat setup, slow (func)             +0.065              +0.065
flat hold, fast                     +0.037              +0.037
clock balance, fast and slow        -0.084, -0.031      -0.084, -0.031
combined IR drop, VDD and VSS       6.08, 5.81 mV       6.08, 5.81 mV
worst wire, electromigration        0.380               0.380
idle power                          4.42 mW (2.6%)      4.48 mW (2.7%)
power at the power virus (block)    234.75 mW           234.81 mW
decap cells                         none                85,645, 2.735 nF
supply loss at one cell, dynamic    122.0 mV            82.0 mV
VDD drop, VSS bounce, dynamic       60.8, 63.4 mV       43.3, 40.7 mV
DRC, LVS                            clean               clean
==================================  ==================  ==================

No slack went negative. The top's setup lost 1.5 ps and its hold 0.3 ps, and the partition's slack
is unchanged. The decap cells are the only change, and their Metal1 beside the signal wires enters the
extraction. The decap cells' leakage adds 0.06 mW to the idle power and to the virus power. The
release 1.5 figures are those of record *Release 1.5* and, for the dynamic drop, record *Dynamic
drop*.
