Release 1.3
===========

Release 1.3 is ECO 1 on release 1.2 (record *ECO 1*). ``make signoff`` ran on a clean checkout of
commit 51934ce at eight threads. It rebuilt release 1.2's layouts from the RTL and the flow, the
ECO on them, and ran the whole sign-off of all four configurations with ``--record``, release 1.2's
and the ECO's side by side, each partition before its top. Every level gave SIGNOFF PASS.
``signoff run --release`` then passed for both ECO levels in the same checkout. The lock check reads
not applicable there, which has no lock beside it, and passes in the working repository.

::

    SIGNOFF PASS imb_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS imb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS imb_lane_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS imb_eco1: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS imb_lane_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS imb_eco1: 31 passed; not applicable: lock, rebuilt, faults

The first four lines are the whole runs, the last two the release runs of the ECO levels, which
compared every figure with ``runs/signoff.csv`` as the whole runs had written it. Release 1.2's
routed DEFs came out byte for byte as in its own release run, and its levels gave the same figures.
The ECO's partition DEF was byte for byte that of the development run before it.

Sign-off of the ECO levels
--------------------------

===============================  ==================  ==================
Figure                           imb_lane_eco1       imb_eco1
===============================  ==================  ==================
setup slack, slow                +0.068 ns           +0.838 ns
hold slack, fast                 +0.070 ns           +0.096 ns
power at the power virus         54.06 mW            234.68 mW (block)
IR drop at power-virus power     0.02% (0.24 mV)     0.38% (4.55 mV)
DRC, LVS, antenna                clean               clean
frozen                           pins, pin order,    ports, netlist,
                                 outline, placement  clock tree
                                 and TopMetal1 kept  kept
cells added, nets rerouted       4 (goal 4), 13      0 (goal 0)
                                 (goal 20)
mutants, all and control         26/30, 20/20        26/30, 18/20
coverage, lines and branches     100%, 99.2%         100%, 99.0%
bench figures                    160.0 Msps, 796     640.0 Msps, 800
===============================  ==================  ==================

The partition's bench now catches every control mutant. The two SRAM enables that act only in
``test_mode`` (drawn as 93 and 100) fail the mbist run, whose windows with ``test_mode`` high must
show no SRAM access, and the leave plan's slot condition (99) fails the requests run, which allows
no read of a quiet channel's sample words. Four mutants of 30 survive, as in release 1.2: the
never-reset window arrays of two channels and the larger-magnitude register, which a restart or the
next sample writes before any read, and the input register's valid bit, which the reset clears
through its first clock edge. No run can see them. The top's bench leaves the six mutants that
survived it at release 1.2: a bit of a partition's SRAM request address, the memory test's done
condition in ``u_lane3``, ``read_pending`` stuck at 1 in one wrapper of ``u_lane3``, a bit of the
top's idle count, a bit of a partition's idle count reset, and the valid condition of the pre-guard
distance in the dilation. Each changes state that the top's short runs do not expose at its ports.
Whether the partition's own bench catches the four that lie in a partition was not run, since its
draw differs.

Own checks
----------

``make signoff`` ran every own check on the ECO's layouts and benches, each with its run on a bad
input, and ``make sim-scan-release`` on release 1.2's netlists. All passed except flat timing in
capture mode, which failed in this run with 1,148 unconstrained endpoints and an infinite clock
skew: the check then took the 512 read data registers, which their held clock gates stop in
capture, for unclocked registers. Commit 63f7a8d teaches the check to tell the two apart (record
*ECO 1*), and ``make flat-timing flat-timing-faults`` with the ECO's settings was run again in the
same build at commit 568742f, without rebuilding anything. Those are the flat timing lines below.

::

    equivalence of the final netlist of imb_lane passed in 8 s
    equivalence of the final netlist of imb passed in 5 s
    equivalence of the ECO's partition netlist and the patched RTL passed in 7 s
    eco1 proof: the patched RTL equals the frozen RTL from reset with scan_en and test_mode low
    eco1 faults: test_mode high parts the designs at the read data registers' clock gates of all four SRAMs
    flat timing: func slow setup +0.068 ns hold +0.170 ns recovery +2.684 ns removal +1.715 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    flat timing: shift slow setup +10.459 ns hold +0.316 ns recovery none removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    flat timing: capture slow setup +0.068 ns hold +0.316 ns recovery +3.080 ns removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints, 512 registers held: pass
    flat timing: func fast setup +2.363 ns hold +0.037 ns recovery +4.603 ns removal +0.628 ns, 0 loaded nets without parasitics, 0 unconstrained endpoints, 0 registers held: pass
    flat timing: capture fast setup +2.363 ns hold +0.037 ns recovery +4.813 ns removal none, 0 loaded nets without parasitics, 0 unconstrained endpoints, 512 registers held: pass
    flat timing: all five fault cases failed as expected
    scan shift: 20 chains, longest 1304 flops, 58947 shift bits checked, 64 observation flops captured in 24 rounds, 0 registers unknown, 0 errors, SCAN PASS in 62 s
    scan release: 512 read data registers named, and 767 other registers from multi-pulse rounds: u_lane*/u_delay 674, u_lane*/u_detector 90, u_lane*/u_mbist 3
    netlist runs: all 6 passed on the final netlists
    idle power: standard cells 4.411 mW idle, 168.231 mW in the workload, 2.6% against the specification's 15%, 0 of 6 checks failed: PASS
    combined IR drop at 1.25 x power-virus power (293.3 mW): VDD 6.08 mV (0.51%) in the top's own cells at (2613.8, 460.7) um, VSS 5.80 mV (0.48%) in the top's own cells at (2832.2, 880.7) um, limit 24.0 mV (2%): PASS
    combined IR drop at 1.25 x idle power (5.5 mW): VDD 0.94 mV (0.08%) in the top's own cells at (2613.8, 1284.7) um, VSS 0.76 mV (0.06%) in the top's own cells at (2613.8, 1281.8) um
    cells: 126224 placed standard cells in the block, 27109 a partition and 17788 at the top, without fill, decap, tap and antenna cells
    ERROR MBIST_FAIL of the 16 SRAMs: expected 00000000 (mask 0000ffff), got 00000200 at edge 3847
    four-state runs of designs/imb_eco1.json: all 12 passed
    four-state runs of designs/imb_lane_eco1.json: all 12 passed
    views: 28 files in build/eco1/views, imb_lane 220M, imb 167M

The MBIST line is the stuck-bit case, which must report SRAM 9 alone, and the run without the
fault passed on the routed netlists. The floorplan and TopMetal2 checks and the views passed with
their bad inputs as in release 1.2. The IR maps in ``doc/images`` were drawn by this run.

What was not run
----------------

- Release 1.2's own checks were not run again in this run, apart from flat timing and the combined
  IR drop, which gave release 1.2's figures exactly (``make flat-timing ir-combined`` in the same
  build) and stand in the *before* column of record *ECO 1*.
- ``signoff run --release`` was run for the ECO levels only. Release 1.2's levels passed it in
  their own record, and their whole runs here gave the same figures.
- Dynamic IR drop was not analysed, as before.
