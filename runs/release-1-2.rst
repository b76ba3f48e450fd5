Release 1.2
===========

``make signoff`` ran on a clean checkout of commit ea11aee, at eight threads. It carries the second
change of record *Power-virus hot spots* over release 1.1: the repair buffers of the lane inputs
stay in the fenced west strip, and the partitions' TopMetal1 straps are bridged across all three
channels. Both levels gave SIGNOFF PASS, and every own check passed with its run on a bad input.
``signoff run --release`` then passed at both levels in the same checkout. The lock check reads not
applicable there, which has no lock beside it. It passes in the working repository.

::

    SIGNOFF PASS imb_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS imb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS imb_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS imb: 30 passed; not applicable: lock, frozen, rebuilt, faults

The first two lines are the whole runs with ``--record``, the last two the release runs, which
compared every figure with ``runs/signoff.csv`` as the whole runs had written it.

Sign-off figures
----------------

===============================  ==================  ==================
Figure                           imb_lane            imb
===============================  ==================  ==================
setup slack, slow                +0.068 ns           +0.838 ns
hold slack, fast                 +0.070 ns           +0.096 ns
power at the power virus         54.06 mW            234.65 mW (block)
IR drop at power-virus power     0.02% (0.24 mV)     0.38% (4.55 mV)
DRC, LVS, antenna                clean               clean
mutants, all and control         26/30, 17/20        26/30, 18/20
coverage, lines and branches     100%, 99.2%         100%, 99.0%
bench figures                    160.0 Msps, 796     640.0 Msps, 800
synthesized cells                22,133              15,670
die area, against the goal       1,128,332 um2       5,040,712 um2
                                 (1,128,400)         (5,042,000)
===============================  ==================  ==================

The partition is the same as in release 1.1, byte for byte, and its figures are unchanged. At the
top, the eight hold buffers of the lane inputs now stand beside their partition pins, so the worst
setup path is a global register read from ``u_lane0`` (+0.838 ns) instead of ``in_data[112]``
(+0.129 ns). The top's own IR check, which sees each partition as one node, fell from 5.22 to
4.55 mV with the third channel's bridges.

The release bars for mutants are met by each level's own bench: 26 of 30 and 17 of 20 for the
partition (``lane_tb``), 26 of 30 and 18 of 20 for the top (``imb_tb``). The partition's survivors
are the never-reset window arrays of two channels and the larger-magnitude register, which a
restart or the next edge writes before any read, the input register's valid bit, which the reset
clears through its first clock edge, two SRAM enables that act only in ``test_mode``, and the leave
plan's slot condition.

Own checks
----------

::

    flat timing: func slow setup +0.068 ns hold +0.170 ns recovery +2.684 ns removal +1.715 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: shift slow setup +10.459 ns hold +0.316 ns recovery none removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: func fast setup +2.363 ns hold +0.037 ns recovery +4.603 ns removal +0.628 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: all 8 sessions passed
    Clock balance in func mode at the fast corner: late ... skew -0.084 ns, early ... skew -0.076 ns, 144 and 20868 clock pins, limit 0.100 ns
    Clock balance in func mode at the slow corner: late ... skew -0.031 ns, early ... skew -0.028 ns, 144 and 20868 clock pins, limit 0.100 ns
    scan shift: 20 chains, longest 1304 flops, 58947 shift bits checked, 64 observation flops captured in 8 rounds, 0 errors, SCAN PASS in 27 s
    netlist run mbist: BENCH PASS, 23293 registers and 163 latches known, 406 s
    netlist runs: all 6 passed on the final netlists
    combined IR drop at 1.25 x power-virus power (293.3 mW): VDD 6.08 mV (0.51%) in the top's own cells at (2613.8, 460.7) um, VSS 5.80 mV (0.48%) in the top's own cells at (2832.2, 880.7) um, limit 24.0 mV (2%): PASS
    combined IR drop at 1.25 x idle power (5.5 mW): VDD 0.94 mV (0.08%) in the top's own cells at (2613.8, 1284.7) um, VSS 0.76 mV (0.06%) in the top's own cells at (2613.8, 1281.8) um
    idle power: standard cells 4.411 mW idle, 168.214 mW in the workload, 2.6% against the specification's 15%, 0 of 6 checks failed: PASS
    cells: 126208 placed standard cells in the block, 27105 a partition and 17788 at the top, without fill, decap, tap and antenna cells
    views: 28 files in build/views, imb_lane 220M, imb 167M

The stuck-bit MBIST run on the routed netlists read fail bit 9 alone (``MBIST_FAIL`` 00000200), and
every other own check's run on a bad input failed as it must, as at release 1.0. The combined drop
is 6.08 mV, against 14.52 mV at release 1.0 and 6.99 mV at release 1.1, and its worst point has left
the partitions for the top's east strip. The top has ten placed cells fewer than at release 1.1
(17,788), since the lane inputs' short wires need fewer repair buffers.

Not run: ``signoff run --release`` is not part of ``make signoff``, so it was run by hand after it,
as above.
