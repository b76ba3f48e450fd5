Design review
=============

The design plan was reviewed before design work began. Each review pass had only the requirements
and the plan, worked concrete cases through them step by step, recomputed the budgets, and reported
only faults that it could show with a failing case. The plan was corrected for every finding, R1 to
R8. A second review of the corrected plan found four further cases, C1 to C4, and the plan and
*Interface* carry their fixes. The last column gives the result of the covering test or run as it
stands, and a miss where the test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The block idles and every partition sleeps. A lane-0 packet starts MBIST. Partitions 1 to 3
       never wake, and partition 0 sleeps again after 800 cycles, about 800 of its 2,560 March C-
       operations in. ``mbist_done`` never rises.
     - high
     - The root gate stays open while ``mbist_start``, a level held until done, or the engine is
       busy, and while a request or response is pending.
     - mbist run, started after at least 1,000 idle cycles, on the RTL and the final netlist
     - passes on the RTL, on the synthesized netlists, and on the final netlists of both levels in
       the four-state run with every register checked and in sign-off's gate-level runs
   * - R2
     - After a frame the partitions and the top's datapath sleep. ``out_slot`` holds its last value
       through the gap although the slot must rotate in every cycle, and jumps back to the running
       phase on wake.
     - high
     - ``out_slot``, ``out_valid`` and ``out_type`` registers and a free-running slot counter sit on
       the ungated branch at both levels, with ``out_valid`` low while asleep.
     - idle run, whose output checker checks rotation and valid in every cycle of a gap of several
       thousand cycles with sleep and wake
     - passes on the RTL and on the final netlists of both levels, in the four-state run and in
       sign-off's gate-level runs
   * - R3
     - The windows are full and the write pointer is at 137. A rotation error sets the ring pointer
       back but keeps the windows. The next 48 leaving reads fetch words that are not in the array,
       and the median stays wrong until a reset.
     - high
     - Every restart (reset, end of MBIST, rotation error) empties the windows and fill counts and
       sets the ring pointers back. Wake is not a restart.
     - slot_error run, a rotation error after the windows are full, compared with the reference
       model for the next 2 x ``WINDOW_LENGTH`` instants
     - passes on the RTL and on the final netlists of both levels, in the four-state run and in
       sign-off's gate-level runs
   * - R4
     - After reset the leaving read for sample 1 targets a word never written. The SRAM model returns
       X, and the X checks on the register outputs fire in every run.
     - medium
     - The sequencer reads only words written since the last restart, and the capture registers keep
       their value otherwise.
     - X checks in every run, with the workload run starting from reset without an MBIST run, on the
       RTL and the netlists
     - passes in all twelve runs on the RTL in the four-state simulator, with the checks bound
       inside, and on the final netlists of both levels in the workload, mbist, idle and
       slot_error runs and both reset benches, with every register and latch cell checked
   * - R5
     - ``A_CLK`` to ``A_DOUT`` takes 5.2 ns at the slow corner, leaving 0.28 ns. Any mux or long wire
       before the first register misses setup, and a separate BIST clock net would leave the BIST
       reads untimed.
     - medium
     - The wrapper registers ``A_DOUT`` beside the pins on the ``A_CLK`` net, ``A_BIST_CLK`` is tied
       to that net, the bit masks are tied to ones, and the merge follows one cycle later. About 1,000
       hold delay cells per partition are budgeted.
     - placement timing run record, slow corner in func and mbist modes, with the SRAM read paths
       listed
     - the routed partition meets setup in every mode at the slow corner with +0.146 ns at
       sign-off; its SRAM read paths keep +0.27 ns in the flow's routed report
   * - R6
     - All five taps land over the partition column, and north-south current crosses the partitions'
       TopMetal1. The top's own run sees each partition as one node and reads 2 to 3 mV, while a sheet
       model gives about 15 mV at lane 1.
     - medium
     - The split is 0.4% for the partition and 1.2% for the top, with TopMetal2 collector rails of at
       least 40 um per net on the north and south edges. The project's own analysis of both grids
       together holds the sum to 2.0% at 1.25 times power-virus power.
     - IR analysis of the combined grids, with its IR map before and after each grid change, beside
       the sign-off IR check at both levels
     - passes: the combined analysis reads 11.86 mV (0.99%) on VDD and 10.91 mV (0.91%) on VSS at
       1.25 times power-virus power, worst in lanes 1 and 2, against 24 mV; sign-off reads 0.59%
       at the top and 0.02% in the partition at power-virus power
   * - R7
     - Every slot carries a sample, so the only free output cycles come 800 cycles later. A burst of
       five packets drops the fifth. A packet read as a plain valid word would also be written as a
       sample.
     - medium
     - Only a valid word with type 0 is a sample. The host keeps at most four packets unanswered on a
       lane, and drops are counted.
     - packets run, five packets in a row on a streaming lane giving four responses, one counted
       drop and no lost sample
     - passes on the RTL and in sign-off's gate-level runs on the final netlists of both levels
   * - R8
     - With a 64-point table and T = 16, the gain steps from 0.14 to 1.0 in one instant.
     - medium
     - T resets to 64 with the 64-point raised cosine, and a shorter taper needs its own T-point
       table.
     - workload run at the reset taper and taper16 run with a 16-point table, both compared sample by
       sample with the reference model
     - passes on the RTL and in sign-off's gate-level runs on the final netlists of both levels
   * - C1
     - After clock-gated sleep the first samples can delete another channel's magnitude from the
       sorted window, because the one leaving estimator is frozen at another slot phase and its
       output goes to whichever channel's sample comes next. The window keeps a stale entry and the
       median stays wrong until a restart.
     - high
     - Each channel's leaving magnitude is held in its own register until that channel's next sample
       uses it.
     - idle run, with sleep entered after and left at every slot
     - passes on the RTL and on the final netlists of both levels, in the four-state run and in
       sign-off's gate-level runs
   * - C2
     - A response placed in a blanked instant passes the lane multipliers and leaves as zero, and in a
       tapered instant its address and data are scaled.
     - high
     - Words with type high bypass the gain with the same latency.
     - packets run, with responses in blanked and tapered instants
     - passes on the RTL and in sign-off's gate-level runs on the final netlists of both levels
   * - C3
     - A rotation error arrives while the partition sleeps. The restart never happens, because no
       valid word opens the root gate, so the windows, pointers and output phase keep their old state.
     - medium
     - A pending restart opens the root gate, and the always-clocked input stage holds it until the
       gated logic has taken it.
     - idle run, with a rotation error during sleep
     - passes on the RTL and on the final netlists of both levels, in the four-state run and in
       sign-off's gate-level runs
   * - C4
     - Neither MBIST, which drives the BIST ports, nor scan, which disables the SRAMs, observes the
       SRAMs' functional input pins (address, data, enables) or their hold delay cells. A stuck
       address pin passes manufacturing test.
     - medium
     - Exclusive-OR trees over the macro's functional input nets feed four scan observation flops
       in each SRAM wrapper (*Interface*, section Scan and test). Hold delay cells that the layout
       puts between a tap and the pin stay unobserved.
     - capture case of the scan shift simulation on the final netlist
     - passes: all 64 observation flops take their macro's parities in eight capture rounds, and a
       flop with its input tied low is found

The review also added the idle power budget, the X checks on every port and register output, the
power-virus workload and the clock balance between the top's registers and the partitions'. It
recomputed these budgets and found that they hold: the one-cycle window update at the slow corner
(about 4.1 ns with OCV and uncertainty), the two-cycle threshold multiply (about 3 ns), four SRAMs with
halos along a partition's north edge, the pin pitches at both levels, the scan shift time, and the
wake path to the root gate (about 0.9 ns of slack). The die came out larger than the first estimate
from the cell counts, and *Design plan*, section Floorplan and clocking, derives it.

Review of ECO 1
---------------

ECO 1 holds the SRAM wrappers' read data registers in scan capture (*Interface*, section Scan and
test). Before it was drawn, the change was reviewed by a pass that had the requirements, the plan
and the change and no part in writing it. The pass worked functional operation, shift, capture,
MBIST, reset and the changes between modes through the change, cycle by cycle, and reported the
cases below. E6 to E10 are cases that it worked and found to hold.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - In the shift and capture modes ``test_mode`` is held at 1, so the read gate's enable is a
       constant 0. A timer that then takes the gate's output for a constant leaves the 32 read data
       registers of each wrapper unclocked. In capture that is what happens in silicon, but in shift
       the registers still shift, and their scan-input hold checks would be lost.
     - high
     - None in the design. Sign-off's timer keeps the clock through the gate in every mode, so
       the shift paths keep their hold checks. The router's timer marks the 128 registers of a
       partition unclocked in capture only, which is true there.
     - sign-off's constrained, clocks and slack checks of the changed partition in all four modes
     - passes: sign-off's constrained, clocks and slack checks pass in all four modes; flat
       timing lists the 512 held registers in capture and still fails on another unclocked
       register
   * - E2
     - The scan capture simulation pulsed ``clk`` once between load and unload and compared only
       the observation flops, so it passed release 1.2 although 512 registers captured unknown
       values, and it could not show an unknown value spreading at a second capture pulse.
     - medium
     - The simulation counts every register that unloads an unknown bit and fails on any, over 24
       rounds of one, two and three capture pulses.
     - scan capture simulation on the final netlists, and on release 1.2's as its bad input
     - passes: no register captures an unknown value on the ECO's netlists; release 1.2's
       give 512, and 1,279 over one to three pulses
   * - E3
     - The new gate's inputs swapped (``test_mode`` on the inverted input) would hold ``read_data``
       in functional use, so every read and the memory test would fail.
     - low
     - The ECO script connects the pins by name, ``test_mode`` to A and ``read_pending`` to B_N.
     - equivalence of the changed netlist with the patched RTL, and the mbist runs on the final
       netlists
     - passes: equivalent, and MBIST passes on the final netlists
   * - E4
     - A gate tapping the buffered ``test_mode`` port net near the east edge would add about
       1.3 mm of wire to a net driven by a buf_1.
     - low
     - Each gate takes the nearest net that carries ``test_mode`` at its own polarity and has room
       for a load. Three gates share the net that already serves the macro enables of channels 0
       to 2.
     - sign-off's electrical check of the changed partition
     - passes: electrical check clean at both levels
   * - E5
     - The integration notes and *Interface* still tell the user to mask 512 registers, and do not
       say what the read data registers do in capture.
     - low
     - Both documents give the hold, and the integration notes drop the masking.
     - *Integration notes*, section Scan chains, and *Interface*, section Scan and test
     - done
   * - E6
     - Functional operation with ``test_mode`` low.
     - none
     - The enable equals ``read_pending``, as in release 1.2.
     - proof that the patched RTL equals the frozen RTL with ``test_mode`` low, and sign-off's
       equivalence checks
     - passes: proof equivalent from reset, and sign-off's equiv and rtl checks pass
   * - E7
     - Capture over one to three pulses, and unknown values from the clock gates' latches, the
       macros' held outputs or the clock mux.
     - none
     - ``A_DOUT`` reaches only the read data registers, and every gate latch has known inputs
       while ``clk`` is low.
     - scan capture simulation, E2
     - passes: 0 unknown registers in 24 rounds
   * - E8
     - MBIST, with the engine's reads through the read data registers.
     - none
     - ``test_mode`` is low in MBIST, so the path is unchanged.
     - mbist runs on the final netlists, with the stuck-bit case
     - passes, and the stuck bit gives fail bit 9 alone
   * - E9
     - ``test_mode`` raised while samples stream or while a memory test runs, with ``scan_en``
       low, and then dropped.
     - none
     - No SRAM is accessed while ``test_mode`` is high, and the design is undefined for functional
       use until the next reset (*Interface*, section Scan and test).
     - mbist run of the partition's bench, which counts SRAM accesses in both windows and resets
       after each
     - passes: no access in either window, and the two enable mutants fail the run
   * - E10
     - Fault coverage. The macros' output nets, the read data registers' functional inputs and the
       ``read_pending`` term of the read gate's enable are not tested by scan. A 32-bit bypass
       multiplexer per wrapper would test the registers' inputs, but costs 512 cells in the block
       and about 0.15 ns on the SRAM read path, which keeps about 0.27 ns after routing.
     - medium
     - The hold was chosen, and the memory test covers the read path (*Integration notes*,
       section Known limitations).
     - memory test on the final netlists
     - passes on the final netlists

Review of ECO 2
---------------

ECO 2 adds groups of spare cells to both levels (*Design plan*, section Spare cells). The plan and
the change, as committed at 12534a9 and drawn once in a development build, were reviewed by a pass
that had the requirements, the plan and the change and no part in writing them, before the release
run that draws release 1.4. The pass worked placement, ties, the unknown-value checks, scan,
equivalence, the grid and a later metal-only change through the development layouts and reported
the cases below. It found no overlap, no spare off a site or in a halo, no start cell moved, every
tie net within 8 loads of its own group, every spare on both rails, spare registers that read 0
from time 0 in the four-state simulator, and leakage of about 2.9 nW a group.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - No spare register has its ``CLK`` connected. The tie loop took only pins of signal type
       ``SIGNAL`` and the clock pin is ``CLOCK``, so each group tied 22 inputs, and the input
       floats in silicon.
     - high
     - The tie loop takes clock pins too, so each group ties 23 inputs on 8, 8 and 7 loads.
     - ``make check-spares`` (every spare input on its group's tie nets), sign-off's structure and
       constrained checks
     - passes: 0 of 736 and 0 of 414 inputs open; structure and constrained pass
   * - S2
     - The top's groups are split across the die: the west strip's multiplexers sit in the east
       strip and the east strip's exclusive-ORs in the west strip, 2.6 mm from their groups, with a
       tie net of 3,855 um. The placement takes the nearest place clear of the grid's via columns
       anywhere on the die.
     - high
     - A cell keeps clear of a via column only when that costs at most 50 um, the top's pins may lie
       under Metal2, and the placement stops when a cell finds no place within 150 um of its
       group's anchor.
     - ``make check-spares`` (distance to the group's centre, widest group), the release's
       placement log
     - passes: widest group 102.7 by 128.5 um in the partition and 101.3 by 124.7 um at the top
   * - S3
     - ``make signoff`` and CI call ``check-spares``, which the commit lacks.
     - high
     - The check and its faults were committed with the ECO.
     - CI
     - passes
   * - S4
     - The scan trace fails on the 146 spare registers, which are on no chain.
     - high
     - The trace sets apart registers named as spares whose clock and reset are on their group's
       tie-low net, and fails on a spare register that is clocked or on a chain.
     - ``make sim-scan``, and a spare register clocked from ``clk`` in ``make sim-scan-faults``
     - passes on the ECO's netlists; the clocked spare fails the trace
   * - S5
     - *Interface*, section Scan and test, does not say that the spares are on no chain.
     - medium
     - A paragraph names the spare registers, off the chains, and untested by scan.
     - reading of the section
     - done
   * - S6
     - The nearest spare of one kind can lie farther than the 200 um that the plan gives for a
       group, up to 224.8 um for an exclusive-OR in the partition.
     - medium
     - The plan gives the distance to each kind as measured, and the spare check prints it.
     - ``make check-spares`` (greatest distance for each cell of the mix)
     - reported: at most 224.8 um in the partition and 235.2 um at the top
   * - S7
     - The spare registers of the top's west strip are about 2.6 mm from the nearest clock leaf, so a
       metal-only change can't clock them without a long route.
     - medium
     - None in the layout, since every group keeps the same mix. The integration notes say that a
       change that needs a register near the input strip takes one from the east strip's groups,
       or routes the clock about 2.6 mm.
     - the integration notes' section Spare cells
     - documented
   * - S8
     - The plan gives a group as 54.4 um of row and 205 um2. The cells add to 53.76 um and
       203.2 um2.
     - low
     - Corrected.
     - reading of the plan
     - done
   * - S9
     - The top's frozen table leaves out TopVia1, which the top's grid uses.
     - low
     - Added.
     - sign-off's frozen check of ``imb_eco2``
     - passes: no change on TopVia1
   * - S10
     - The top's log says "0 moved by the legalizer" though the top is not legalized, and the
       slack before the ECO is on sign-off's parasitics while the slack after is on the router's.
     - low
     - The top's log says that its cells are not legalized, and the slack after the ECO is labelled
       as the router's extraction. The record compares sign-off's figures before and after.
     - the ECO's log
     - done

Review of ECO 3
---------------

ECO 3 opens each SRAM wrapper's clock gate while the memory test owns the SRAMs, so that every
macro sees an idle edge with A_BIST_EN low as its last edge before the select rises (*Interface*,
section Memory test). The RTL patch and the new table of SRAM edges, as committed at a903332, were
reviewed by a pass that had the requirements, the plan and the patch and no part in writing them.
The pass started before the change was drawn, and a first development drawing of the ECO stage ran
while it worked. The release drawing came after it. The pass drove starts from every state through
a probe bench of its own: 1,101 quiet gaps after samples (covering sleep entry and sleep), 260 start
offsets with samples streaming, a start in the first cycle after reset, resets at each edge of TAKE,
early RUN, DRAIN and RELEASE, and a start while the last run's done was still up. None gave a select
error on the patched RTL. It also worked scan shift and capture, the timing of the new enable into
each wrapper's gate on release 1.4's routed partition, the spare cells that the change would take,
idle power (exactly two extra edges a SRAM a test, none while the engine rests) and unknown values
after reset, and reported the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E3-1
     - No run of sign-off's bench tests the new term: a mutant that holds it at 0 is release 1.4's
       gate and passes all 12 runs. Only ``mbist +awake_start`` catches it, and it tries one start
       point. Release 1.4 failed 291 of 1,101 quiet gaps and every streaming offset in the probe
       bench.
     - medium
     - Both benches run ``mbist +awake_start`` in place of ``mbist`` in release 1.5's sign-off
       configurations, and the SRAM edge monitor checks every memory test of every four-state run
       against the table, so a missing edge at m + 6 or m + 7 fails any run with a memory test.
     - sign-off's bench, gate-level and mutant checks of ``imb_lane_eco3`` and ``imb_eco3``;
       ``make sim-mbist-awake``
     - passes on release 1.5 at both levels, RTL and netlists; release 1.4's RTL fails at both. The release's mutant draw held no mutant of the new term
   * - E3-2
     - At a903332 no make target applied the patch, ``sim-mbist-awake`` still ran release 1.4's RTL
       with its pending row, and *Integration notes* still gave the fault as standing and as limited
       to quiet starts.
     - low
     - ECO 3's sources, stage, configurations and checks were added, ``sim-mbist-awake`` runs
       release 1.5 and must fail on release 1.4, the pending row is gone, and the integration notes
       give the fix and the fault's reach in release 1.4 (every start while awake, quiet or
       streaming).
     - ``make sim-mbist-awake``, reading of the notes
     - passes; the notes are rewritten
   * - E3-3
     - Without a buffer, the ownership register (a size-1 flop) drives 1,484 um to the four gates,
       0.35 pF against the pin's 0.30 pF, and the delay line's clear on the same net misses setup by
       0.845 ns.
     - medium
     - The branch to the gates is driven through a spare ``buf_8`` beside the register, and the
       register's three loads stay on its short net.
     - sign-off's electrical and slack checks of ``imb_lane_eco3``
     - passes: ``spare_g30_buf0`` drives the branch, no limit exceeded, setup +0.0646 ns
   * - E3-4
     - For SRAMs 0 and 1 the gate's old enable logic sits 416 and 211 um east of the gate, so the
       group nearest the gate lengthens the old enable's wire into the spare NOR. A pessimistic
       estimate gave 0.359 ns of setup slack into SRAM 0's gate and a slew over the limit.
     - low
     - None in the assignment: the ECO takes the group nearest each gate, and the drawn wires were
       timed and held to the slew limit. The slacks into each gate before and after the ECO are in
       record *ECO 3*. Groups 20 and 21 were the alternative.
     - ``GATE`` lines of the ECO's log, sign-off's electrical and slack checks
     - passes: +1.695 ns into SRAM 0's gate (release 1.4 +1.479) and +1.707 ns into SRAM 1's (+2.088), no slew over the limit
   * - E3-5
     - With the new term, the gate's ``bist_select`` term is redundant, so a mutant that drops it
       passes every run where release 1.4 failed it.
     - low
     - None in the design. The proof asserts that the select is high only while the engine owns
       the memory or in the edge after, when the wrapper's hold still has it, so that mutant is
       equivalent.
     - ``make eco3-proof`` (``select_covered``)
     - passes
   * - E3-6
     - The table gave "no edge" from m + 1 to m + 5 where there is no request, though a read at
       m + k gives an idle edge at m + k + 1.
     - low
     - The row gives the idle edge after each read.
     - reading of the table, the SRAM edge monitor
     - done

Scan capture changes with the new term, as the pass found: a shifted-in ownership bit of 1 now also
clocks ``read_pending`` and the disabled macro in capture. ``read_pending`` takes its value from scan
flops, so no unknown is captured, but patterns written for release 1.4 must be written again from
release 1.5's netlists.

Review of ECO 4 and the dynamic drop analysis
---------------------------------------------

Before ECO 4 was drawn for release, a pass that had no part in the work read the plan's dynamic drop
budget, the analysis (``flow/switch_windows.tcl``, ``flow/cell_caps.py``, ``flow/dynamic_ir.py``) with
its results on release 1.5, and the decap placement rule with its trial. It worked a tap's charge
against the cells' current, the rising edge of a sorted array of 784 registers, decap cells beside
routed Metal1 wires, via landings and neighbour pins, the budget's derivation, and the solver's time
step, and reported the cases below. The first development drawing of ECO 4 used a simpler rule
(fill cells clear of routed Metal1 by 0.3 um) and served the pass's figures for a layout with decap
cells.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 27 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - D4-1
     - All of a register's charge was drawn after its clock's rising edge. The library gives
       ``sg13g2_sdfrbpq_1`` 11 to 19 fJ at its clock pin's falling edge, against 29 fJ a cycle for a
       sorted-array register, so 40 to 45% of its charge comes half a period later. Registers carry
       758 of the 1,528 pC a cycle, and 98% of the 4.55 A peak.
     - high
     - A register draws the share of its clock pin's falling-edge energy (the library's tables, mean
       over the other pins' states at 0.15 ns of clock slew) half a period after its rising edge.
     - ``make dynamic-ir``, its line on the registers' falling-edge current
     - done: 44.4 of the registers' 121.2 mA moved to the falling edge; on release 1.5 the worst
       rail fell from 87.6 to 63.4 mV and the worst supply loss from 166.4 to 122.0 mV
   * - D4-2
     - The taps are ideal. The summed VDD tap current rises at about 30 A/ns, and 10 pH of ring and
       package inductance alone would give 0.3 V.
     - high
     - *Integration notes* give each tap's current over a cycle, its peak and its fastest rise as
       what the SoC's supply must deliver within its 5%, and ``make views`` writes the waveforms. A
       run with the ring's and package's resistance and inductance at the taps is not made.
     - *Integration notes*, section Decoupling and dynamic drop
     - open: no model of the ring and package
   * - D4-3
     - The log's "non-switching cells" held every cell's capacitance: 0.721 nF of registers, 0.593
       nF of logic and 0.051 nF of clock cells, and 0.063 nF of cells that never switch.
     - medium
     - The report splits the cells that switch from those that do not. Both stay in the model,
       since a switching cell's capacitance holds the rails outside its window, and the documents
       list that as an optimistic assumption.
     - ``make dynamic-ir``, its decoupling lines
     - done
   * - D4-4
     - An SRAM's charge is spread over its clock-to-output window (1.63 to 4.70 ns), though most of
       it is drawn near the clock, and its own decoupling is left out.
     - medium
     - None in this release. Both are listed as open, one pessimistic and one optimistic.
     - *Integration notes*, known limitations
     - open
   * - D4-5
     - At the sorted arrays the local capacitance hardly matters: an array draws 21.95 pC against
       24 pF of its own cells, and about 96% of its drop is the whole block's current times the
       grid's resistance at the peak.
     - low
     - The record gives the peak-to-average ratio of the taps' current and the share of the drop
       that is global. Decap cells are judged by their total capacitance.
     - record *Dynamic drop*
     - done
   * - D4-6
     - The budget's per-rail bars follow from the bar on the cell's supply, and the static target of
       24 mV a rail takes up to 48 mV of the 60 mV.
     - low
     - The plan states the bar on a cell's supply, VDD drop plus VSS bounce, as the one that binds,
       and the static share inside it.
     - *Design plan*, section Budgets
     - done
   * - D4-7
     - The trial's KLayout leg cannot see the rule's main failure: a decap cell over a wire merges
       with it, and the deck's Metal1 table reports no marker for the fault run's two shorts.
     - medium
     - The rule's copies are judged by the router's checks, which report shorts, and the record
       says that the deck does not.
     - ``make decap-rule-faults``
     - passes: the decap cell against the rule gives 2 router shorts and fails the trial
   * - D4-8
     - The log named 1 mOhm for a 10 mOhm threshold, the fault runs' logs were from a 25 ps step,
       the VSS grid's capacitance goes to an ideal 0 V, and the taps' charge check holds by
       current balance once the cycle repeats, so it cannot find a wrong charge in a cell.
     - low
     - The log's text is corrected and the fault runs run again in the release run. The other two
       are listed as limits of the analysis.
     - ``make dynamic-ir-faults``
     - done
