Release 1.1
===========

``make signoff`` ran on a clean checkout of commit 22b0732, at eight threads. It carries two changes
over release 1.0: the partition is judged by a bench of its own, ``lane_tb``, and the top's route
stage bridges the partitions' TopMetal1 straps across the two northern channels (record
*Power-virus hot spots*). Both levels gave SIGNOFF PASS, and every own check passed with its run on a
bad input. ``signoff run --release`` then passed at both levels in the same checkout. The lock check
reads not applicable there, which has no lock beside it. It passes in the working repository.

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
setup slack, slow                +0.068 ns           +0.129 ns
hold slack, fast                 +0.070 ns           +0.093 ns
power at the power virus         54.06 mW            234.91 mW (block)
IR drop at power-virus power     0.02% (0.24 mV)     0.44% (5.22 mV)
DRC, LVS, antenna                clean               clean
mutants, all and control         26/30, 17/20        26/30, 18/20
coverage, lines and branches     100%, 99.2%         100%, 99.0%
bench figures                    160.0 Msps, 796     640.0 Msps, 800
synthesized cells                22,133              15,670
die area, against the goal       1,128,332 um2       5,040,712 um2
                                 (1,128,400)         (5,042,000)
===============================  ==================  ==================

The partition's figures now come from ``lane_tb``: one lane's throughput, the partition's latency
of 796 cycles, and its power from the lane's share of the virus run (54.06 mW against 54.05 mW under
the top's bench). The partition's layout is byte for byte that of release 1.0, and so is the top's
apart from the 256 bridges, so every slack is unchanged.

At the release bar the partition's own bench catches 26 of 30 mutants (86.7%) and 17 of 20 in
control logic. It now sees ``active``, so a partition that never sleeps fails the sleep run. Its
survivors are the never-reset window arrays of two channels and the larger-magnitude register,
which a restart or the next edge writes before any read, the input register's valid bit, which the
reset clears through its first clock edge, two SRAM enables that act only in ``test_mode``, and the
leave plan's slot condition.

Own checks
----------

::

    flat timing: func slow setup +0.068 ns hold +0.170 ns recovery +2.719 ns removal +1.710 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: shift slow setup +10.542 ns hold +0.316 ns recovery none removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: func fast setup +1.805 ns hold +0.036 ns recovery +4.625 ns removal +0.608 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints: pass
    flat timing: all 8 sessions passed
    scan shift: 20 chains, longest 1304 flops, 58947 shift bits checked, 64 observation flops captured in 8 rounds, 0 errors, SCAN PASS in 20 s
    netlist run mbist: BENCH PASS, 23293 registers and 163 latches known, 415 s
    netlist runs: all 6 passed on the final netlists
    combined IR drop at 1.25 x power-virus power (293.6 mW): VDD 6.99 mV (0.58%) in u_lane2 at (1462.8, 651.5) um, VSS 6.89 mV (0.57%) in u_lane2 at (806.6, 618.3) um, limit 24.0 mV (2%): PASS
    combined IR drop at 1.25 x idle power (5.5 mW): VDD 0.95 mV (0.08%) in the top's own cells at (2613.8, 1284.7) um, VSS 0.77 mV (0.06%) in the top's own cells at (2613.8, 1281.8) um
    idle power: standard cells 4.411 mW idle, 168.524 mW in the workload, 2.6% against the specification's 15%, 0 of 6 checks failed: PASS
    cells: 126218 placed standard cells in the block, 27105 a partition and 17798 at the top, without fill, decap, tap and antenna cells
    views: 28 files in build/views, imb_lane 220M, imb 166M

The stuck-bit MBIST run on the routed netlists read fail bit 9 alone (``MBIST_FAIL`` 00000200), and
every other own check's run on a bad input failed as it must, as at release 1.0. The combined drop
fell from 14.52 mV to 6.99 mV with the bridges, and its worst partition is now ``u_lane2`` on both
nets. The idle map's worst point stays in the top's east strip.

Not run: ``signoff run --release`` is not part of ``make signoff``, so it was run by hand after it,
as above.
