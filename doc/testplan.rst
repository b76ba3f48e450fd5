Verification plan
=================

Thimbleweed-IMB is verified by one self-checking testbench of the top level ``imb``, written from
*Interface* by someone other than the RTL's author, by a self-checking testbench of the partition
``imb_lane`` alone (see Partition bench), and by a few scripts of the project's own for what a
testbench cannot see. The top's testbench drives the four lanes and the test pins, checks every output
cycle against the reference model in ``model/``, and carries X checks on every port and register
output. The same runs check the RTL and the netlists of both levels, and two of them give the
activity for power and IR drop. Each run reports its progress as it goes and ends with its verdict.

Checks in every run
-------------------

Model comparison. The reference model computes, from each run's stimulus, the output word that every
lane must present in every cycle: the blanked samples, the responses and their placement, the idle
words and the slot. The testbench compares ``out_valid``, ``out_type`` and ``out_slot`` in every
cycle and ``out_data`` in every valid cycle. A sample must leave exactly 800 cycles after it entered,
on its own lane and slot, on every channel.

Output rules. Independently of the model, a checker follows each lane. ``out_slot`` must rotate in
every cycle, with one break allowed within 8 cycles of an input rotation error, and ``out_valid`` must
stay low for 800 cycles after each reset and restart except for responses.

X checks. Following *Being Assertive With Your X* (section on SystemVerilog assertion bind), an
assertion module is bound to every module of the design. From the first edge after reset every
output port and every register output must be 0 or 1 in every cycle, ``out_data`` included. On a
netlist the same checks are bound to the kit's flop cells and the netlist's ports, so the RTL and the
netlists face one set of checks. The checks fire only in the four-state simulator, which runs every
run on the RTL and on the final netlists. They are seen to fail once on a bad input, a valid sample
whose ``in_data`` is X, in a run kept outside the regular list.

Runs
----

Test inputs that the project writes itself, such as the 16-point taper table, are kept in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checks
   * - workload
     - Every slot of every lane a sample, with typical radar data and interference bursts of varied
       length and spread, at the reset settings. It starts from reset with no MBIST run before it.
     - Model comparison throughout. Prints ``FIGURE throughput_msps`` (output samples per
       microsecond over the steady part, one decimal) and ``FIGURE latency_cycles``. Gives the
       activity of the sustained workload.
   * - virus
     - At most 50,000 cycles. Full-scale samples on every channel whose magnitudes re-rank the window
       with every sample, and bursts that keep blanking and tapers toggling all the time.
     - Model comparison throughout. Gives the activity for power-virus power and IR drop.
   * - idle
     - A frame, an idle gap of several thousand cycles in which the partitions and the top sleep, and
       a second frame. Sleep is entered after a last sample in each slot and left with a first sample
       in each slot. One gap carries a rotation error on one lane.
     - Rotation and ``out_valid`` in every cycle of the gap, ``flag_valid`` pulsing and ``active``
       low while asleep. The second frame matches the model as if no sleep had happened. The
       rotation error in the gap is counted and restarts that partition. Gives the idle activity.
   * - resets
     - ``rst_n`` low for the minimum length of *Interface*, section Reset, in mid-traffic in each of
       the four slot phases, during sleep, during an MBIST run and with responses queued. A word at
       the last ignored edge and a packet at the first accepted edge after each reset.
     - Register values after reset, the ignored word, the packet's response, no sample for 800
       cycles, and model comparison after each reset.
   * - mbist
     - At least 1,000 idle cycles, so that every partition sleeps, then a lane-0 packet that starts
       MBIST. Samples and packets arrive during the run, and a second start is written while it
       runs.
     - ``MBIST_STATUS`` reads done and pass and ``MBIST_FAIL`` reads 0 for all 16 SRAMs. Samples are
       dropped and counted in ``SAMPLE_DROPS``, packets are answered, and the partitions restart at
       the end.
   * - packets
     - Reads and writes of every register on every lane, the error cases (undecoded address, write to
       a read-only register, global packet on lanes 1 to 3), five packets in a row on a streaming
       lane, responses falling in blanked and tapered instants, a counter write in the cycle of an
       event and a scale write beside a sample of the same channel.
     - Response fields, order and placement, four responses and one counted drop in the burst of
       five, no lost sample, responses unchanged by the gain, and the outcomes of *Interface*,
       section Where requests meet.
   * - slot_error
     - Rotation errors after the windows are full, on one lane and on several, including one whose
       discarded word is a packet.
     - ``SLOT_ERRORS``, the break in ``out_slot``, 800 cycles without samples, and model comparison
       over the next 2 x ``WINDOW_LENGTH`` instants.
   * - guards
     - Pre-guard and post-guard at 0, at 127 and between, ``VOTE`` at 0, 1, 16 and 17, bursts closer
       together than the guards, and ``TAPER_LENGTH`` 0. One case sets the largest look-ahead, a
       pre-guard of 127 with a taper of 64.
     - Model comparison of every gain, including the instants whose gain depends on the mask 191
       instants ahead.
   * - guards +pre_gaps (release 1.4)
     - After the guards case, the case ``pre_gaps``: idle instants of one to three inside the
       pre-guard span of bursts, with pre-guards of 24 and 127, and three wakes from sleep a few
       instants before a burst, in slots 0, 1 and 2.
     - Model comparison of every gain, with the distance counted over idle instants (*Interface*,
       section Blanking) and the dilation's look-ahead right after the top's root gate opens.
   * - every four-state run (release 1.4)
     - Each memory test of the run, in every partition.
     - ``mbist_done`` rises no earlier than 2,560 edges after the partition first sees
       ``mbist_start``, and each of its SRAMs makes the 2,560 accesses of March C- in between, as
       the SRAM model counts them (``imb_lane_mbist_monitor``, bound through ``tb/inside.f``).
   * - every four-state run of ``imb_tb`` (release 1.4)
     - Every cycle outside test mode, as a probe in the clock gate cell of ``u_root_gate`` sees its
       enable.
     - The enable equals the one that *Interface*, section Sleep and wake, gives, including the
       closed cycle after the synchronizer releases, and each run of mismatching cycles counts as
       one error. The run prints its closings after activity and after reset release, at least 5
       after activity in the idle run (``imb_root_gate_monitor``, bound through ``tb/inside.f``).
       The request and MBIST terms never decide an edge in these runs (*Testbench*, section
       Known weakness).
   * - taper16
     - ``TAPER_LENGTH`` 16 with a 16-point table from the taper generator, and a write above 64.
     - Sample-by-sample model comparison of the taper, and that the length reads back as 64 after the
       write above 64.

The block has one reset and no functional transfer between clocks, since ``test_clk`` serves only scan
shift. The resets run and the random start states of the gate-level runs therefore cover every reset
case.

Partition bench
---------------

``lane_tb`` is the bench of ``designs/imb_lane.json``, and sign-off judges the partition by its runs
alone. It drives the partition's ports and stands in for the top, with the top's reset release,
answers to global requests and ``mbist_start`` handshake. A scoreboard written from *Interface*
computes every output port of every edge, and unknown-value checks cover every port. Ten of its
twelve runs replay lane 0 of the case files, so the partition meets the stimulus it meets at the top.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checks
   * - workload, virus, idle, resets, mbist, packets, slot_error, corners, detector, counters
     - Lane 0 of the case of the same name, with the top's ``rst_n``. The mbist run starts a memory
       test from sleep first, and ends with ``test_mode`` raised (``scan_en`` low) while samples
       stream and during a memory test, each time followed by a reset. The counters run has a
       faulty SRAM.
     - Every output word, placed 796 cycles after its sample or in the first free cycle after its
       packet, the channel flags of every instant, ``out_slot`` and ``flag_valid`` in every cycle,
       the global requests, ``mbist_done`` and ``mbist_fail``, and ``active`` in every cycle. In
       the mbist run, no SRAM access while ``test_mode`` is high. The workload run prints
       ``FIGURE throughput_msps`` and ``FIGURE latency_cycles``, and the virus run gives the
       partition's power.
   * - sleep
     - Sleep after a last sample and after a last packet, wake in every slot, resets while asleep
       and in traffic in each slot phase, a rotation error on an idle word while asleep, and a
       memory test from sleep with ``mbist_start`` held past ``mbist_done``.
     - ``active`` to the edge, as in every run, and its fall exactly 800 edges after the first
       accepted edge of each reset in traffic.
   * - sleep +reset_stream (release 1.4)
     - After the sleep run, resets of 4 to 7 edges in each slot phase with a sample in every edge
       of the reset and of the two ignored edges after it, a sample or a packet at the first
       accepted edge, in traffic and after a sleep, and a last reset followed by idle words.
     - No sample or packet of an ignored edge leaves, the first accepted sample leaves 796 cycles
       later and each packet there is answered, and ``active`` falls exactly 800 edges after the
       first accepted edge of the last reset.
   * - mbist +awake_start (releases 1.4 and 1.5, in place of ``mbist`` in release 1.5's sign-off
       lists; ``make sim-mbist-awake``)
     - After the mbist run, a memory test started 200 edges after the last sample, while the
       partition is awake and its SRAMs are quiet. ``imb_tb`` does the same through packets, with
       400 edges of samples on all four lanes and a write of ``MBIST_CONTROL`` on lane 0, and reads
       ``MBIST_STATUS`` and ``MBIST_FAIL``.
     - The SRAM model's rule for a change of ``A_BIST_EN`` and the SRAM edge monitor, as in every
       run, and done and pass for every SRAM. Release 1.5 passes on RTL and final netlists; release
       1.4's RTL is the bad input and must stop at the model's rule and at the monitor's edge
       m + 6, at both levels.
   * - every four-state run (release 1.5)
     - The SRAM edge monitor, bound to every partition, finds edge m of each memory test from the
       partition's ports.
     - Every SRAM's edges against the table of *Interface*, section Memory test, from m + 1 to
       e + 7 (see the testbench's README, Release 1.5). Release 1.4's RTL fails it in every run
       with a memory test.
   * - requests
     - Every partition register, global requests answered, refused and left unanswered, six packets
       in a row on an idle and on a streaming lane, rotation errors in every kind of word, a memory
       test in unbroken traffic, and a quiet channel in each slot while the others stream, with a
       rotation error after another channel's sample.
     - Response fields, order and placement, the queue of four with the drops counted, the counters,
       the restart at the end of the memory test with samples arriving, and no read of a quiet
       channel's sample words (*Interface*, section SRAM use).

Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and of its branches, counting both arms of each
condition and each case item. Of the mutants drawn from the RTL, the runs must catch 26 of 30 over all
modules and 14 of 20 in control logic (state machines, counters, enables, resets and one-bit
outputs). Each level's bench meets these bars alone, ``lane_tb`` for the partition. A surviving
mutant is answered with a better test. The runs of each bench
together take less than 40 seconds in the two-state simulator, since the gate-level and mutant checks
repeat them many times.

Four survivors of the top's draw in release 1.3 change no port of the top in any cycle of any run:
the top's idle count compared with a bit inverted, the dilation's pre-guard distance loaded in
every cycle, a ``mbist_done`` of one partition that rises 3 edges after ``mbist_start``, and a
partition's idle count whose bit 3 is held at 1, so that the partition never sleeps. Every port
was compared in every cycle of the runs of release 1.4, with and without each of them, and was
the same. The sign-off bench keeps to the top's ports, so they stay survivors there. The last two
are caught where their partition's ports are seen, by ``lane_tb``'s mbist and sleep runs, and in
the top's four-state runs by the memory test monitor (mbist run) and the sleep monitor (idle run).
The top's root gate shows at no port, and the datapath holds constant values long before the
gate closes, so the first is caught only inside, by the root gate monitor of the top's four-state
runs, which fails all 12 of them with the bit inverted. The second is seen by no run. The
pre-guard distance is read only at the edge after
the one that loads it, and the root gate closes with a constant mask window, so loading it more
often changes nothing. The partition's input register valid bit without its reset is likewise the
same at every port of ``lane_tb`` in every cycle of every run, ``sleep +reset_stream`` included.

Release 1.5's draws kept the same survivors at both levels (record *Release 1.5*), and no mutant was
drawn on ECO 3's new enable term. Holding that term at 0 gives release 1.4's gate, which the awake
start of both benches fails, so the bench catches that mutant. Dropping the gate's select term,
which the review of ECO 3 found redundant, is equivalent, as ``make eco3-proof`` shows.

Gate-level runs
---------------

Every run of each level's bench passes on the synthesized netlist and on the final netlist of that
level, from three random start states and from all ones, with the kit's cell models and no delays. The four-state simulator
runs the mbist, idle, slot_error and workload runs on the final netlists from X as well, with the
unknown-value checks bound into every register and latch cell.

Own scripts
-----------

``make signoff`` runs these scripts after the sign-off command. Each is seen to fail once on the bad
input given in the last column.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Script
     - Passes when
     - Bad input
   * - Scan shift simulation (``make sim-scan``)
     - Each of the 20 chains, traced through both final netlists, carries a pattern from its
       ``scan_in`` to its ``scan_out`` after exactly its length, and in 24 capture rounds of one,
       two and three ``clk`` pulses every SRAM wrapper's observation flops take the parities of
       their macro's input nets, no register captures an unknown value, and every wrapper's
       ``read_pending`` is 1 at a capture edge of a one-pulse round and at an edge before the last
       of a multi-pulse round.
     - a partition netlist with the scan inputs of two flops of chains 1 and 2 swapped, one with an
       observation flop's data input tied low, and a single capture round (``make
       sim-scan-faults``); the netlists of release 1.2, whose 512 SRAM read data registers capture
       unknown values that multi-pulse rounds carry on (``make sim-scan-release``)
   * - Equivalence (``make equiv``)
     - The routed netlist of each level equals the RTL with ``scan_en`` and ``test_mode`` at 0 and
       ``scan_out`` left out. The top is compared with ``imb_lane`` as a black box on both sides.
     - a partition netlist with one NAND turned into a NOR (``make equiv-faults``)
   * - Four-state reset simulation (``make sim-reset``)
     - On the RTL and the synthesized netlist of each level, started from X, no control output is
       unknown in any of the 400 cycles after ``rst_n`` has been low for the minimum length. The
       cycles carry idle words, one packet and two instants of samples. The control outputs are
       ``out_valid``, ``out_type`` and ``out_slot``, and at the partition also ``flag``,
       ``flag_valid``, ``cfg_req_valid``, ``mbist_done``, ``mbist_fail`` and ``active``.
     - a partition netlist with the reset pin of the ``mbist_fail[0]`` register tied inactive
       (``make sim-reset-faults``)
   * - MBIST on the synthesized netlists (``make sim-mbist-netlist``)
     - The mbist run reads done and pass for all 16 SRAMs on the synthesized netlists of both
       levels.
     - one SRAM read data bit held at 1, which must give fail bit 9 alone
       (``make sim-mbist-netlist-faults``)
   * - Runs on the final netlists (``make sim-netlist``)
     - The mbist, idle, slot_error and workload runs and both reset benches pass on the final
       netlists from X, and a check bound into every flip-flop and latch cell finds none of them
       unknown once the reset has acted.
     - a partition netlist with the reset pin of one ``slot_errors`` register tied inactive
       (``make sim-netlist-faults``)
   * - Flat timing (``make flat-timing``)
     - Both levels' final netlists with sign-off's parasitics, each partition copy by its path, meet
       setup, hold, recovery and removal in every mode at the slow and fast corners, with every
       loaded net annotated and every endpoint constrained. The mean clock arrival at the top's
       output port registers lies within 0.1 ns of that at the partitions' registers, early and
       late, at both corners (*Port budgets*, section Clock balance between the levels).
     - one partition copy without parasitics, a clock 0.75 ns shorter, a top net renamed in the
       parasitics, and a partition netlist whose clock subtrees start with a ``sg13g2_buf_1``
       (``make flat-timing-faults``)
   * - IR analysis (``make ir-combined``)
     - The top's and the partitions' supply networks merged into one and fed at the five taps per
       net, with each instance's power-virus power from sign-off times 1.25, drop at most 2.0%
       (24 mV) on each rail, with an IR map of the worst rail.
     - a tap moved off its rail, and a partition without its TopMetal1 straps
       (``make ir-combined-faults``)
   * - Electromigration (``make em``)
     - The same merged supply networks, solved at 1.25 times power-virus power and at the sustained
       workload's power, with every resistor of the solver on a shape of its net. Each wire segment
       carries at most its layer's average limit at the drawn width of the narrowest shape under it,
       each via array at most its cut layer's limit times its cuts, and each tap at most its
       TopMetal2 stub's limit. The taps' currents add up to the cells' current within 0.2%. Every
       routed net of both levels, with its whole capacitance switched at 2 x 160 MHz on a clock net
       or at its driver's rate in sign-off's power-virus activity, stays within the limit of every
       layer and via it uses (*Design plan*, section Budgets).
     - the south-east VDD tap's stub narrowed from 20 um to 2 um, and 3 pF on the output net of the
       partition's root clock gate (``make em-faults``)
   * - Dynamic drop (``make dynamic-ir``)
     - Both levels' merged supply networks, as the router writes them after its static solution,
       solved together in time over whole cycles at 1.25 times power-virus power with ideal taps.
       Held at constant currents the network must give the static check's worst drop within 3%.
       Every tap must feed the network, every register's and SRAM's window must span two time
       steps, and the taps' charge must equal the cells' within 0.2%. The VDD drop plus the VSS
       bounce at any cell and instant, and each rail alone, stay within 60 mV (*Design plan*,
       section Budgets). This bar is missed on release 1.6 and listed as open.
     - the sources of the first VDD tap removed from the deck, and the registers of a sorted array
       drawing their charge in 1 ps (``make dynamic-ir-faults``); the switching windows with one
       sorted array's clock gate disabled, and the decap cell's netlist with its devices removed
   * - Decap places (``make decap-trial``)
     - Copies of both routed levels filled by the stock filler step, by a decap cell in every fill
       run, and by ECO 4's rule. The router's checks, and on the partition the kit's Metal1 rules,
       must find no marker that the release lacks on the rule's copies.
     - one decap cell against the rule, under a routed Metal1 wire (``make decap-rule-faults``), and
       the ECO 4 stage given decap cells on refused places or a spare cell named as fill (``make
       eco4-faults``)
   * - Idle power (``make power-idle``)
     - Standard-cell power over the idle run's sleep window, from a simulation of the final
       netlists, stays within 15% of that over the workload run's steady part. The top's root gate
       stays closed through the window, and no partition's root clock passes more than 1% of the
       window's edges.
     - the workload's activity taken as idle, a partition netlist whose root gate enable is tied
       high, and an idle run in which the bench holds only ``u_lane2``'s root gate open
       (``make power-idle-faults``)
   * - Floorplan and scan targets
     - The placed design keeps the planned utilizations, keep-outs, pin sides, macro orientation,
       chains and routing layers, and no chain holds more than the plan's 1,000 flops. The
       partition's 1,304 miss that length and are listed as open. The top's floorplan gives 66% within 0.3 points and 1.6:1 within
       0.005, and each supply net has three TopMetal2 tap pins on the north die edge and two on the
       south, each touching the edge and clear of the other net. TopMetal2 lines wider than 5 um
       keep 5 um apart where they run side by side for over 50 um, and no TopMetal2 is wider than
       30 um.
     - a partition with one SRAM turned, a north pin, a flop without scan and unbalanced chains,
       the placed partition's chains without the pending list, a top off 66% and 1.6:1 with a short
       VSS tap and a VDD tap across VSS, two wide straps 4 um apart, and a 40 um line (``make
       check-floorplan-faults check-tm2-faults``)
   * - Routed slack and router findings (``make check-routed``, and ``make check-routed-ecos``
       after the ECO stages)
     - Each routed layout that the landing checks build (release 1.2's levels and ECO 1 to ECO 4's)
       has non-negative setup and hold in every mode at the slow and fast corners, as the flow's
       final timing reports give them, and its router reports list no finding, except where the
       pending list names the item. A router row must begin with the count that it lists, and a row
       under which nothing fails is refused. A missing report or a line that does not parse fails.
     - the partition's reports with func setup at -0.2 ns at the slow corner, and with one Metal2
       short in the router's report; the same slack passes once the pending list names it (``make
       check-routed-faults``)
   * - Spare cells (``make check-spares``)
     - Each level's final layout of ECO 2 or ECO 3 holds its planned groups of spare cells (32 in the
       partition, 18 at the top), each with the mix of ``SPARE_MIX``. Every spare input is on one of
       its own group's three tie-low nets, no tie net has more than 8 loads, and every spare output
       but the tie-low cells' is unloaded. Every spare sits on a row's sites, outside the fence
       regions of which it is no member and clear of other cells. No standard cell lies more than
       200 um from the centre of a group, measured as x plus y from its own centre. The check writes
       the list of spare cells for the hand-off views.
     - release 1.4's partition layout with one spare input open, a spare output driving an input of
       the design, group g05 removed, and a tie net with 9 loads (``make check-spares-faults``)
   * - Spares used by a metal-only change (``make check-spares`` with ``SPARE_USED``, as make
       signoff runs it on release 1.5)
     - The partition's layout is checked with the change list of the ECO that made it
       (``SPARE_USED``). Every input of a listed spare is on a net of the design with exactly one
       driver and no tie cell, and every output of it has a load. Each SRAM clock gate's ``GATE`` is
       driven by a listed ``inv_2`` whose input comes from a listed ``nor2_2`` of the same group. One
       input of that ``nor2_2`` is on the branch from the memory test's ownership register, through
       the listed ``buf_8`` if there is one, and the other on a net driven by a cell of the design.
       Every spare the list does not name is held to the checks above.
     - ECO 3's layout with the ``A`` input of the first listed ``nor2_2`` open (``make
       check-spares-faults`` with ``SPARE_USED``)

Functional ECOs
---------------

A functional ECO is a patch against the frozen RTL in ``eco/``. ECO 1 changes the enable of the
clock gate of the SRAM wrapper's read data registers to ``read_pending & ~test_mode``, so that scan
capture leaves them with their shifted value.

``make eco1-proof`` applies the patch (``ECO1_RTL_PATCH``, by default ``eco/eco1_rtl.patch``) to a
copy of ``rtl/`` in ``build/eco1/rtl``, synthesizes the partition from that copy, and has the
equivalence checker prove the netlist equal to the frozen RTL and to the patched copy, from reset
and with ``scan_en`` and ``test_mode`` low. Together the two proofs equate the patched RTL with the
frozen RTL at the partition's outputs and at the pins of its four SRAMs. Registers that nothing
reads, such as the observation flops, are not compared, and test mode is not covered. The top needs
no proof of its own, because its equivalence check holds ``imb_lane`` as a black box.

``make eco1-proof-faults`` runs the proof against the frozen RTL with ``test_mode`` high, where the
two RTLs differ. It passes only if the checker finds a difference, and finds it at the read data
clock gates of all four SRAMs.

``make eco1-equiv`` proves the ECO's routed partition netlist equal to the patched RTL, and
sign-off's equiv and rtl checks of ``signoff/imb_lane_eco1.toml`` prove it again against the
synthesized patched RTL and the patched RTL. ``make signoff`` runs every own check on the ECO's
layouts, with the ECO's benches: the bench runs and reset benches on the final netlists, MBIST with
its stuck-bit case, the four-state runs of both benches, flat timing in every mode at both corners
with the clock skew check, the scan simulation, the combined and idle IR maps, idle power and the
views. ``make sim-scan-release`` runs the scan simulation on release 1.2's netlists, its bad input.

ECO 3 gives each SRAM wrapper's clock gate the memory test's ownership register as a further
enable term (``eco/eco3_rtl.patch`` on release 1.4's RTL). ``make eco3-proof`` proves with
SymbiYosys (smtbmc with z3, by k-induction from reset) that release 1.5's wrapper, driven by the
engine and by free functional inputs, equals release 1.4's in every port and register, that its
macro gets every edge that release 1.4's gets with the same pins, and that each extra edge has
``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low. The macro is a deterministic stub whose outputs
change only at an access edge. The rest of the partition differs only in the new port connection,
which the target checks by a diff of the two RTLs. The proof also holds the engine's invariants
that a BIST access comes with the select and that the engine owns the memory from TAKE to DRAIN,
and shows that the gate's select term is redundant in release 1.5, so that a mutant dropping it is
equivalent. ``make eco3-proof-faults`` runs the proof on three wrong patches, the new term in place
of the select hold, in the read data gate, and in ``A_BIST_EN``, and each must fail with a
counterexample at its own assertion. The proof shows that the change is safe, not that it gives the
idle edge: ``make sim-mbist-awake`` and the SRAM edge monitor show that.

``make eco3-equiv`` proves ECO 3's routed partition netlist equal to release 1.5's RTL, and
sign-off's equiv and rtl checks of ``signoff/imb_lane_eco3.toml`` prove it again.

Review cases
------------

Each case of *Design review* has its test. The results stand in that document's table.

======  ==============================  ===========================================================
Case    Test                            What covers it
======  ==============================  ===========================================================
R1      mbist run                       start after at least 1,000 idle cycles, done and pass for
                                        all 16 SRAMs, on the RTL and the final netlist
R2      idle run                        rotation and valid in every cycle of the gap
R3      slot_error run                  model comparison over 2 x ``WINDOW_LENGTH`` instants after
                                        the error
R4      X checks, workload run          no X from reset without an MBIST run first
R5      placement timing record         SRAM read paths at the slow corner in func and mbist
R6      IR analysis                     combined grids at 1.25 times power-virus power
R7      packets run                     five packets on a streaming lane
R8      workload and taper16 runs       reset taper and a 16-point taper against the model
C1      idle run                        sleep entered and left at every slot
C2      packets run                     responses in blanked and tapered instants
C3      idle run                        rotation error during sleep
C4      scan shift simulation           capture rounds that check each observation flop against its
                                        macro's input nets, and a netlist copy with one observation
                                        flop's input tied low
======  ==============================  ===========================================================
