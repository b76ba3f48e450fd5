Release 1.0
===========

``make signoff`` ran on a clean checkout of commit c8371ef, at eight threads. Both levels gave
SIGNOFF PASS, the die area goals included, and the own checks ran after them. The layouts came out
byte for byte as in the closure runs of the same scripts (commit 75c144b), which shows that a run
repeats at a fixed thread count. The lock check reads not applicable in that checkout, which has no
lock beside it; it passes in the working repository.

::

    SIGNOFF PASS imb_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS imb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 843 s
    PASS  goals        1 of 1 items passed, 0 s

Sign-off figures
----------------

===============================  ==================  ==================
Figure                           imb_lane            imb
===============================  ==================  ==================
setup slack, slow                +0.068 ns           +0.129 ns
hold slack, fast                 +0.070 ns           +0.093 ns
power at the power virus         54.05 mW            234.87 mW (block)
IR drop at power-virus power     0.02% (0.24 mV)     0.71% (8.58 mV)
DRC, LVS, antenna                clean               clean
mutants, all and control         26/30, 16/20        26/30, 18/20
coverage, lines and branches     100%, 99.2%         100%, 99.0%
synthesized cells                22,133              15,670
die area, against the goal       1,128,332 um2       5,040,712 um2
                                 (1,128,400)         (5,042,000)
clock arrival at registers       1.81 ns             2.71 ns
===============================  ==================  ==================

Own checks
----------

::

    flat timing: shift slow setup +10.542 ns hold +0.316 ns recovery none removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: func fast setup +1.805 ns hold +0.036 ns recovery +4.625 ns removal +0.608 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: all 8 sessions passed
    Clock balance in func mode at the fast corner: late ... skew -0.086 ns, early ... skew -0.078 ns, 144 and 20868 clock pins, limit 0.100 ns
    Clock balance in func mode at the slow corner: late ... skew -0.037 ns, early ... skew -0.034 ns, 144 and 20868 clock pins, limit 0.100 ns
    scan shift: 20 chains, longest 1304 flops, 58947 shift bits checked, 64 observation flops captured in 8 rounds, 0 errors, SCAN PASS in 15 s
    netlist run mbist: BENCH PASS, 23293 registers and 163 latches known, 378 s
    netlist runs: all 6 passed on the final netlists

The scan shift ran 4,112 test clock cycles with patterns of 1,404 bits through the 20 chains, 1,301
to 1,304 flops in each partition chain and 608 to 611 at the top, and eight capture rounds on
``clk`` that checked the 64 SRAM observation flops. MBIST of all 16 SRAMs read done and pass on the
routed netlists after 1,200 idle edges, 2,608 edges after its start. Each check's run on a bad input
failed as it must: the scan trace and bench on two swapped chains and on a tied observation flop,
flat timing on a partition copy without parasitics, a short clock, a renamed net and weak clock
subtree roots (skew -1.450 ns), the cell checks on a register without reset.

::

    combined IR drop at 1.25 x power-virus power (293.6 mW): VDD 14.52 mV (1.21%) in u_lane1 at (818.4, 1057.0) um, VSS 13.60 mV (1.13%) in u_lane2 at (806.6, 618.3) um, limit 24.0 mV (2%): PASS
    combined IR drop at 1.25 x idle power (5.5 mW): VDD 1.03 mV (0.09%) in the top's own cells at (2613.8, 1284.7) um, VSS 0.82 mV (0.07%) in the top's own cells at (2613.8, 1281.8) um
    idle power: standard cells 4.411 mW idle, 168.520 mW in the workload, 2.6% against the specification's 15%, 0 of 6 checks failed: PASS
    cells: 126218 placed standard cells in the block, 27105 a partition and 17798 at the top, without fill, decap, tap and antenna cells
    views: 28 files in build/views, imb_lane 220M, imb 166M

The combined IR drop rose from 11.86 mV in the first release to 14.52 mV. The virus now sweeps
whole windows and draws 234.9 mW against 228.9 mW, and each net is fed at its tap pins 1 um inside
the die edge, so the current now also crosses the stubs and, for VSS, the cut in the VDD lines.
Every partition's root clock passed no edge in the idle window, and the run with ``u_lane2`` held
awake failed on that partition alone. The floorplan check passed at both levels, the top at 66.00%
and 1.5970:1 with its ten tap pins at the die edges, and the TopMetal2 check found no wide line
closer than 5 um and nothing wider than 30 um.

The release bars
----------------

``signoff run --release`` ran at both levels in the same checkout.

::

    SIGNOFF PASS imb: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FAIL  mutants      1 of 2 items passed, 620 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL imb_lane (not signed off): 27 passed; failed: mutants, record; not applicable: lock, frozen, rebuilt, levels, faults

The top passes the release bars. The partition fails them on its mutants: at a release only the
design's own bench counts, and it catches 25 of 30, where the whole run, with the partition's sleep
bench, catches 26. The extra mutant is ``u_sleep.busy`` stuck at 1, a partition that never sleeps,
which no port of the block shows. The partition's release run started before ``make signoff`` had
recorded its figures, so its record check compared them with the first release's and failed on
power as well; that item was not run again. The top's first release run failed on record in the
same way and passed when run again after the record.
