Release 1.4
===========

Release 1.4 is ECO 2 on release 1.3 (record *ECO 2*). ``make signoff`` ran on a clean checkout of
commit a1faf5f at eight threads. It rebuilt release 1.2's layouts from the RTL and the flow, ECO 1
and ECO 2 on them, and ran the whole sign-off of release 1.4's two configurations with
``--record``, the partition before the top, with the equivalence checks and the simulations on the
final netlists beside them. Both levels gave SIGNOFF PASS, and the run ended with exit 0 after
4,478 s. ``signoff run --release`` then passed for both levels in the same checkout. The lock check reads
not applicable there, which has no lock beside it, and passes in the working repository.

::

    SIGNOFF PASS imb_lane_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS imb_eco2: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS imb_lane_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS imb_eco2: 31 passed; not applicable: lock, rebuilt, faults

The first two lines are the whole runs and the last two the release runs, which compared every
figure with ``runs/signoff.csv`` as the whole runs had written it. The partition's DEF and abstract
came out byte for byte as in the development run before it.

The configurations of releases 1.2 and 1.3 were not run. ``make signoff`` runs release 1.4's alone,
and the earlier ones run by name with ``make signoff-earlier``; their last whole runs are in record
*Release 1.3*. Their layouts were rebuilt in
this run, since ECO 2 starts from them, and ECO 2 read sign-off's parasitics of release 1.3's levels
(``--only parasitics``).

Sign-off of release 1.4
-----------------------

===============================  ==================  ==================
Figure                           imb_lane_eco2       imb_eco2
===============================  ==================  ==================
setup slack, slow                +0.0676 ns          +0.822 ns
hold slack, fast                 +0.0700 ns          +0.098 ns
power at the power virus         54.07 mW            234.72 mW (block)
IR drop at power-virus power     0.02% (0.25 mV)     0.38% (4.55 mV)
DRC, LVS, antenna                clean               clean
frozen                           pins, pin order,    pins, pin order,
                                 outline, placement, outline, placement,
                                 clock tree,         clock tree,
                                 TopVia1, TopMetal1  TopVia1 to TopMetal2
cells added, nets rerouted       416 (goal 416),     234 (goal 234),
                                 102 (goal 192)      82 (goal 108)
mutants, all and control         26/30, 20/20        26/30, 18/20
coverage, lines and branches     100%, 99.2%         100%, 99.0%
bench figures                    160.0 Msps, 796     640.0 Msps, 800
===============================  ==================  ==================

The frozen check counts the spare registers under the tables' exceptions (``spare_g*_reg0``),
since an added register is taken as a change of the clock tree, and every other added cell as
added: 448 - 32 and 252 - 18. No kept item changed.

Own checks
----------

``make signoff`` ran every own check on release 1.4's layouts and benches, each with its run on a
bad input, and ``make sim-scan-release`` on release 1.2's netlists. All passed, and
``make sim-mbist-awake`` reported its listed miss as open::

    equivalence of the final netlist of imb_lane passed in 11 s
    equivalence of the final netlist of imb passed in 12 s
    equivalence of ECO 2's partition netlist and release 1.3's RTL passed in 16 s
    equivalence of ECO 2's top netlist and release 1.3's RTL passed in 8 s
    flat timing: func slow setup +0.068 ns hold +0.171 ns recovery +2.684 ns removal +1.715 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    flat timing: shift slow setup +10.459 ns hold +0.316 ns recovery none removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    flat timing: capture slow setup +0.068 ns hold +0.316 ns recovery +3.078 ns removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints, 512 registers held: pass
    flat timing: func fast setup +2.362 ns hold +0.037 ns recovery +4.602 ns removal +0.628 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    Clock balance in func mode at the fast corner: ... skew -0.084 ns, early ... skew -0.076 ns
    Clock balance in func mode at the slow corner: ... skew -0.030 ns, early ... skew -0.028 ns
    flat timing: all five fault cases failed as expected
    scan chains: 146 spare registers off the chains, clock and reset on tie-low nets
    scan shift: 20 chains, longest 1304 flops, 58947 shift bits checked, 64 observation flops captured in 24 rounds, 0 registers unknown, 0 errors, SCAN PASS in 131 s
    scan release: 512 read data registers named, and 767 other registers from multi-pulse rounds: u_lane*/u_delay 674, u_lane*/u_detector 90, u_lane*/u_mbist 3
    idle power: standard cells 4.413 mW idle, 168.278 mW in the workload, 2.6% against the specification's 15%, 0 of 6 checks failed: PASS
    combined IR drop at 1.25 x power-virus power (293.4 mW): VDD 6.08 mV (0.51%) in the top's own cells at (2613.8, 460.7) um, VSS 5.81 mV (0.48%) in the top's own cells at (2832.2, 880.7) um, limit 24.0 mV (2%): PASS
    combined IR drop at 1.25 x idle power (5.5 mW): VDD 0.94 mV (0.08%) in the top's own cells at (2613.8, 1284.7) um, VSS 0.76 mV (0.06%) in the top's own cells at (2613.8, 1281.8) um
    spares: imb_lane has 448 spare cells in 32 groups, 1.63% of its 27,557 standard cells without fill, decap and antenna cells; greatest distance 177.8 um, from rebuffer2757 to g20
    spares: imb has 252 spare cells in 18 groups, 1.40% of its 18,040 standard cells without fill, decap and antenna cells; greatest distance 194.7 um, from output293 to g16
    ERROR MBIST_FAIL of the 16 SRAMs: expected 00000000 (mask 0000ffff), got 00000200 at edge 3847
    OPEN sim-mbist-awake: the listed miss stands, a functional write on the last edge before A_BIST_EN rises
    views: 30 files in build/eco2/views, imb_lane 222M, imb 168M

The MBIST line is the stuck-bit case, which must report SRAM 9 alone, and the run without the
fault passed on the routed netlists. The IR maps in ``doc/images`` were drawn by this run.

Checks run again after the run
------------------------------

Two own checks changed after commit a1faf5f, and were run again in the same build at commit
2f41ec8, without rebuilding any layout. The placed cell count now counts the spare cells apart.
The four-state and netlist runs gained the monitor of the top's root gate, which checks every
cycle against *Interface*, section Sleep and wake, made exact at that commit. Sign-off's bench
files did not change, so its whole runs above stand. The picture in the README was drawn in the
same build::

    cells: 126224 placed standard cells in the block, 27109 a partition and 17788 at the top, without spare, fill, decap, tap and antenna cells
    cells: 2044 spare cells in the block, 448 a partition and 252 at the top
    root gate: 5 closings after activity, 1 after reset release, 0 mismatches
    four-state runs of designs/imb_eco2.json: all 12 passed
    four-state runs of designs/imb_lane_eco2.json: all 12 passed
    mbist on the final netlists passed in 30 s
    ERROR MBIST_FAIL of the 16 SRAMs: expected 00000000 (mask 0000ffff), got 00000200 at edge 3847
    netlist run mbist: BENCH PASS, 23439 registers and 163 latches known, 450 s
    netlist run idle: BENCH PASS, 23439 registers and 163 latches known, 362 s
    netlist runs: all 6 passed on the final netlists

The root gate line is the top's idle run. The netlist runs judge 23,439 registers, the 23,293 of
the chains and the 146 spare registers, each of which reads 0 from the first reset.

Before and after
----------------

==================================  ==================  ==================
Figure                              release 1.3         release 1.4
==================================  ==================  ==================
partition setup, hold (sign-off)    +0.0679, +0.0699    +0.0676, +0.0700
top setup, hold (sign-off)          +0.838, +0.096      +0.822, +0.098
flat setup, slow (func)             +0.068              +0.068
flat hold, fast                     +0.037              +0.037
clock balance, fast and slow        -0.084, -0.031      -0.084, -0.030
combined IR drop, VDD and VSS       6.08, 5.80 mV       6.08, 5.81 mV
idle power                          4.41 mW (2.6%)      4.41 mW (2.6%)
power at the power virus (block)    234.68 mW           234.72 mW
placed standard cells (block)       126,224             126,224 and 2,044
                                                        spare cells
DRC, LVS                            clean               clean
==================================  ==================  ==================

No slack went negative. The top's setup lost 16 ps and the partition's 0.3 ps, which record *ECO 2*
explains from the path. The release 1.3 column is record *Release 1.3*.

What was not run
----------------

- The configurations of releases 1.2 and 1.3, as above.
- Dynamic IR drop was not analysed, as before.
