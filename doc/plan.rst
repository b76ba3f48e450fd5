Design plan
===========

Thimbleweed-IMB finds interference bursts on the 16 receive channels of an imaging radar and blanks
them with raised-cosine tapers. It sits between the decimation filters on its west edge and the range
FFT on its east edge, runs at 160 MHz in IHP SG13G2, and takes four lanes of one 32-bit complex sample
per cycle. Each channel therefore runs at 40 MSps and the block passes 640 Msamples/s. Every word
leaves exactly 800 cycles after it entered, on every channel, so the channels stay coherent for the
angle processing downstream. What you see at the ports and registers is specified in *Interface*,
which wins wherever this plan and it differ.

Design
------

The block has two levels. The partition ``imb_lane`` serves one lane, carrying channels 4L to 4L + 3
of lane L in slots 0 to 3. It is hardened once and placed four times in the top ``imb``, as
``u_lane0`` at the north to ``u_lane3`` at the south, with no parameter override.

In a partition, each channel has a magnitude estimator and a first-difference detector. Both compare
against thresholds scaled from the median of the channel's last ``WINDOW_LENGTH`` magnitudes. The
median comes from a sorted window held in flops, one array per channel, and one shared
insert-and-delete network updates whichever array the current word belongs to. A 256x32 SRAM per
channel keeps the samples in arrival order and supplies both the sample that leaves the window and the
delayed sample that goes to the output.

The top counts the 16 channel flags of each instant by a programmable vote, dilates the resulting mask
by a pre-guard and a post-guard, and turns the distance from the dilated mask into a gain from a
raised-cosine table. A multiplier per lane applies that gain to I and Q. Configuration and status
travel as in-band packets on the lanes, and a memory BIST engine in each partition tests its four
SRAMs on request.

The window length ``WINDOW_LENGTH`` is a constant of the package ``imb_pkg``: planned 48, accepted
16 to 56, and even. The first synthesis set it to 56, the value that brings the block nearest its
planned 117,000 cells: the window costs about 288 cells for each entry of its four arrays, and at 56
the block has 103,070 cells (run record *First synthesis*). At 16 the cell count drops by about 40%
(estimate) and the throughput is unchanged.

As placed and routed, release 1.5 holds 126,224 standard cells, 27,109 in each partition and
17,788 at the top, without spare, fill and antenna cells, and 2,044 spare cells (``make
cells-placed``, run record *Release 1.5*). ECO 1 added four cells to each partition, ECO 2 the
spare cells, and ECO 3 none: it uses nine of each partition's spares.
The planned 117,000 counted synthesized cells. The clock tree, the planned reset and scan enable
trees, the hold buffers and timing repair add about 22% in a partition and 14% at the top, so the
block as placed is about 126,000 cells, 8% over the plan at the same window length.

Three events restart a partition: a reset, the end of an MBIST run and a slot-rotation error. A
restart empties the windows and fill counts, sets the ring pointers back, and makes the replay treat
every earlier instant as idle, so no stale or unwritten SRAM word reaches the output. Waking from
clock-gated sleep is not a restart, and the windows span idle gaps.

Units
-----

Partition ``imb_lane``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Input stage
     - Registers the lane word and checks the slot rotation. It is always clocked, runs a free-running
       slot counter, opens the root clock gate on a valid word and holds a pending restart until the
       gated logic takes it.
   * - Magnitude
     - Two alpha-max-plus-beta-min estimators of 14 bits, one for the new sample and one for the
       sample leaving the window.
   * - Leaving magnitudes
     - One 14-bit register per channel. It holds the magnitude of the sample that leaves the window
       with the channel's next sample until that sample uses it, however long the channel idles.
   * - Difference
     - Absolute first difference against the channel's previous magnitude, which is kept per channel.
   * - Sorted arrays
     - Four arrays of ``WINDOW_LENGTH`` x 14-bit magnitudes in flops, one per channel, in ascending
       order. Each array has its own clock gate.
   * - Window network
     - Selects the array of the word's channel, compares the new and leaving magnitudes with every
       entry, shifts and writes back, all in one cycle.
   * - Threshold
     - Multiplies the median tap (entry ``WINDOW_LENGTH/2 - 1``) by the channel's magnitude and
       difference scales in two cycles, and compares. Flags stay low for the first
       ``WINDOW_LENGTH`` samples after a restart.
   * - Delay line
     - Per channel, one SRAM behind the wrapper ``sram_256x32``, with a sample ring and a valid ring.
       A port sequencer gives each access its fixed cycle of the instant and reads only words written
       since the last restart.
   * - Output stage
     - Chooses the delayed sample, else the oldest response, else an idle word. Its ``out_slot``,
       ``out_valid``, ``out_type``, ``flag`` and ``flag_valid`` registers sit on the ungated branch.
   * - Packet unit
     - Decodes packets, holds the scale registers and error counters, forwards global packets on
       ``cfg_req_*`` and queues up to four responses.
   * - MBIST engine
     - Runs March C- on the four SRAMs in parallel through their BIST ports, then restarts the
       partition.

Top ``imb``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Clock and reset
     - The ``clock_mux`` wrapper, the ``reset_sync`` wrapper and the top's root clock gate.
   * - Flag register
     - Registers the four partitions' ``flag`` and ``flag_valid``.
   * - Vote
     - Counts the 16 flags of an instant and masks the instant when the count reaches ``VOTE``.
   * - Mask dilation
     - Keeps the masks of the instants ahead, up to the largest pre-guard plus the largest taper, and
       the distance since the last masked instant. It gives each output instant its distance from the
       dilated mask.
   * - Taper gain
     - A table of 64 unsigned Q1.15 entries in flops. The gain is 0 inside the dilated mask, the
       table entry at distances 1 to ``TAPER_LENGTH`` and exactly 1.0 beyond.
   * - Lane path
     - Per lane, a lane register, I and Q multipliers (16 x 16 bit, rounded and saturated, two
       stages) and the output register. Words with type high bypass the gain with the same latency.
   * - Global registers
     - Vote, guards, taper length and table, MBIST control and status. They answer the requests of
       ``u_lane0`` and refuse those of the other lanes with ``cfg_rsp_error``.

Pipeline
--------

Edge 0 is the clock edge at which the slot-0 word of an instant enters, and a slot-s word runs s edges
later. *Interface*, section Pipeline, gives every stage. In summary:

============  ===================================================================
Edges         Work
============  ===================================================================
1 to 3        input register, absolute values, magnitude
4             window update and first difference
5 to 7        median tap, threshold multiply, compare and flag
10 to 14      last flag of the instant, partition and top flag registers, vote,
              mask into the dilation
796           word leaves the partition
797 to 800    top lane register with gain, two multiplier stages, output
============  ===================================================================

Mask bound. A slot-0 word has its flag at edge 7. The slot-3 word of the same instant enters three
edges later, so the last flag of the instant is ready at edge 10. One edge each registers the flags
at the partition's east pins (11), registers them again in the top (12), counts them (13) and hands
the mask to the dilation (14). The mask must be ready 14 cycles after the slot-0 word enters, so no
edge is spare, and the window update must fit in edge 4 alone. That path is estimated at about 4.1 ns
at the slow corner with OCV and uncertainty, within the 6.25 ns period.

Gain margin. The gain of instant k depends on the masks of up to 127 + 64 = 191 instants ahead, the
largest pre-guard plus the longest taper. The mask of instant k + 191 reaches the dilation at edge
4 x 191 + 14 = 778, counted from the slot-0 word of instant k. That word leaves the partition at edge
796 and takes its gain in the top's lane register at edge 797, so the gain logic has 797 - 778 = 19
cycles. Each instant of further look-ahead would take four of them.

Memories
--------

There are sixteen ``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros (416.64 x 118.78 um, 0.0495 mm2), one
per channel, each behind ``sram_256x32`` with ``A_DLY`` tied to 1. A channel takes at most one sample
per instant, so its SRAM has four cycles for each sample:

=====================  =============================================================
Cycle of the instant   Access
=====================  =============================================================
1                      write the new sample at the sample ring's write pointer, when valid
2                      read the sample that leaves the window with the channel's next sample
3                      read the sample due at the output, when the valid ring marks it
4                      valid ring: write 32 collected bits, or read 32 bits, each once
                       every 32 instants
=====================  =============================================================

Word map. A sample leaves 800 cycles, or 200 instants, after it arrived. Its channel writes at most
one sample per instant, so at most 199 newer samples stand behind it when it is read, and the leaving
sample, ``WINDOW_LENGTH`` (56) samples back, lies within the same span. The sample ring therefore needs 200 words. The
valid ring keeps one bit per instant. Its bits are collected 32 at a time before they are written and
read 32 at a time before the first is needed, so it must span 200 + 32 instants, which 8 words (256
instants) cover. Words 0 to 247 hold the sample ring and words 248 to 255 the valid ring.

Read path. The SRAM's clock-to-output is about 5.2 ns at the slow corner, 5.46 ns with 5% OCV. The
6.25 ns period less 0.19 ns of uncertainty and about 0.32 ns of setup at a scan flop leaves 0.28 ns,
which no gate or long wire fits in. ``sram_256x32`` therefore registers ``A_DOUT`` beside the pins,
on the gated clock that drives ``A_CLK``, and the merge of the four channels and the transport east
follow one cycle later. ``A_BIST_CLK`` is tied to the same net so that the mbist mode times the BIST
reads, and both bit masks are tied to all ones. In test mode the memory enables are held low.

Hold. The SRAM inputs need about 0.85 ns of hold at the slow corner. A partition's four SRAMs have
about 350 functional and BIST input pins, and about three delay cells each make about 1,000 delay
cells of the partition's 24,000 cells (estimate, set from the first placed timing).

During an MBIST run the engine owns every SRAM cycle. Samples that arrive are dropped and counted,
the output carries no sample, and packets are still served.

Clock gate. Each wrapper clocks its SRAM only around accesses: its gate opens for a request, the
edge after a read, the BIST select, and the edge after the select changes, since the macro allows
no access in the cycle before or after ``A_BIST_EN`` changes. From release 1.5 the gate also opens
while the engine owns the SRAMs, from two edges before the select rises, so that the edge before
the select rises is an idle one whatever the delay line did last (*Interface*, section Memory
test). That costs two edges a SRAM a test and nothing in idle.

Clocks and resets
-----------------

=========  ========  ========  =============================================
Clock      Port      Period    Use
=========  ========  ========  =============================================
clk        clk       6.25 ns   functional, scan capture, MBIST
test_clk   test_clk  25 ns     scan shift, asynchronous to clk
=========  ========  ========  =============================================

The top's ``clock_mux`` wrapper (a kit mux cell) selects ``test_clk`` when ``test_mode`` and
``scan_en`` are both high. The SoC's clock controller holds both clocks low while ``scan_en``
changes, so the mux never switches on a live edge. The muxed clock feeds the top's tree and the four
partitions' ``clk`` pins.

``rst_n`` is asynchronous and active low. The top's ``reset_sync`` wrapper asserts it at once,
releases it on ``clk`` after two stages, and feeds the synchronized reset to every register of both
levels, so the top and the partitions leave reset at the same edge. Every register has an
asynchronous reset, including those behind closed clock gates, so no pipeline needs a clock edge to
clear. ``test_mode`` bypasses the synchronizer so that scan controls the reset. The minimum reset
length is given in *Interface*, section Reset.

Modes
-----

Timing is closed in four modes, each set by case analysis:

=======  ========  =======================================  =====================================
Mode     Clock     Held by case analysis                    Timed
=======  ========  =======================================  =====================================
func     clk       test_mode 0, scan_en 0                   functional paths and the lane ports
shift    test_clk  test_mode 1, scan_en 1                   scan chains and scan_en
capture  clk       test_mode 1, scan_en 0                   functional paths in test mode
mbist    clk       test_mode 0, scan_en 0, BIST select 1    MBIST engine and SRAM BIST ports
=======  ========  =======================================  =====================================

Clock gating and sleep
----------------------

The SoC idles between radar frames with the clock running, which is most of its life, so the gates
sit near the root. Each partition has a root gate right after its ``clk`` pin. Its enable is high
while any of these holds:

- a valid word is on the input port or in the input register
- a response or configuration request is pending
- ``mbist_start`` is high or the engine is busy
- a restart is pending

The partition sleeps once none of these has held for 800 cycles. A sample spends 796 cycles in the
partition, so no sample is left in the pipeline or the delay line by then, and the delay line needs
no term of its own. It wakes on the first valid word
without losing a cycle, because the input register's valid bit drives the gate's enable directly
(about 0.9 ns of slack at the slow corner, estimate). A pending restart, such as a rotation error in an
idle gap, opens the gate and the input stage holds it until the gated logic has taken it. While
asleep, only the ungated branch runs: the input stage, the slot counter and the registers of
``out_slot``, ``out_valid``, ``out_type``, ``flag`` and ``flag_valid``. ``out_slot`` keeps rotating,
``out_valid`` stays low and ``flag_valid`` keeps pulsing with the flags at 0.

The sleep can begin at any slot phase. The leaving magnitude of each channel is therefore kept in that
channel's own register until its next sample uses it, and a shared pipeline register never carries one
channel's value across a sleep to another channel.

The top has its own root gate for its datapath. It is open while any partition is active, a global
request or MBIST is pending, and for 800 cycles after the last of these. The top's ``out_slot``,
``out_valid`` and ``out_type`` registers are on the ungated branch, so only ``out_data`` holds while
the top sleeps.

Below the root gates, each sorted array, each SRAM with its read register and each register bank has
its own gate. Every gate is a ``clock_gate`` wrapper around ``sg13g2_slgcp_1`` with its test enable on
``scan_en``. Idle power comes mostly from the ungated trunks and is estimated at 2 to 3 mW.

Test
----

Scan. Both levels have full scan, with the scan ports in the RTL from the start. Each partition has 4
chains and the top 4, 20 in all. Chain i of ``u_laneL`` runs from ``scan_in[4L+i]`` to
``scan_out[4L+i]``, and the top's chains use bits 16 to 19. The chains are stitched by placement, and
none ends on a stage of the reset synchronizer. The flop counts are those of the synthesis at
``WINDOW_LENGTH`` 56, after the retiming for 160 MHz:

=================================================  ================
Group                                              Flops
=================================================  ================
sorted arrays, 4 x 56 x 14                         3,136
**partition**                                      **5,193**
**top** (taper table 1,024, lane paths, dilation)  **2,441**
=================================================  ================

In the final netlists a partition has 5,213 scan flops and the top 2,441, and the traced chains hold
1,301 to 1,304 flops in a partition and 608 to 611 at the top. The longest chain sets the load time,
1,304 x 25 ns = 32.6 us at 40 MHz, over the target of about 1,000 flops and 25 us a chain. With the
chain count fixed at 20 by the ports, this stays an open item and a listed miss: the window length
that the cell target asks for outgrows the chain target.

The SRAMs are disabled in test mode, so shifting flops cause no accesses. Their functional input pins
(address, data and enables) are observed by exclusive-OR trees into four observation flops in each
SRAM wrapper, which the chains include. Neither MBIST, which drives the BIST ports, nor scan would
otherwise see a fault on those nets. The trees tap the nets as synthesized, so a hold delay cell that
the layout puts between the tap and the macro pin is not observed.

MBIST. Each partition's engine runs March C- with words of all zeros and all ones on its four SRAMs in
parallel. Ten operations per word on 256 words take 2,560 cycles, about 2,600 with the control, or
16 us. A write of 1 to the global register ``MBIST_CONTROL`` makes the top raise ``mbist_start`` to
all four partitions and hold it until all four raise ``mbist_done``, which keeps every root gate open
for the run. Each partition restarts at the end of the run. *Interface*, section Memory test, gives
the registers and the effect on traffic.

Partitions
----------

``imb_lane`` has pins on its west and east edges only:

================================================================  ====  ====
Pins                                                              Edge  Count
================================================================  ====  ====
in_data, in_slot, in_valid, in_type                               west  36
out_data, out_slot, out_valid, out_type                           east  36
flag, flag_valid                                                  east  5
cfg_req_valid, cfg_req_write, cfg_req_addr, cfg_req_data          east  31
cfg_rsp_valid, cfg_rsp_error, cfg_rsp_data                        east  18
mbist_start, mbist_done, mbist_fail                               east  6
active                                                            east  1
clk, rst_n, test_mode, scan_en                                    east  4
scan_in, scan_out                                                 east  8
================================================================  ====  ====

``imb`` has the lane inputs (144 pins) on the west edge, each lane's bits beside its partition, and
the lane outputs (144 pins) on the east edge in the same way. ``clk`` and ``rst_n`` enter on the east
edge at mid-height. ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` (43 pins)
are on the south edge.

Floorplan and clocking
----------------------

The die is a rectangle of 1.6:1 with its long side east-west. The four partitions lie in a column on
the west, ``u_lane0`` at the north, with plain channels of at most 30 um between them. A standard-cell
strip along the west edge holds the input port buffers. The top's logic fills a strip on the east,
with each lane's multipliers and output registers beside its partition, and the vote, dilation, gain
table, registers, clock mux and clock root in the middle, where ``clk`` enters.

The outline follows from the cell area and the utilizations. A partition holds about 0.56 mm2 of cells
after the tree and repairs (about 3,900 scan flops of 63.5 um2 and about 20,000 other cells, plus
about 18% for the tree and repairs) and its four SRAMs (0.198 mm2). At 62% that needs 1.22 mm2 of
core. Four partitions stacked in a die of 1.6:1 then come out about six times as wide as they are
tall. The estimate below takes the channels at their largest, 30 um, a 30 um west strip, a 30 um
channel west of the east strip and a 10 um margin on every edge:

==========================================  ===============================================
Size                                        Derivation
==========================================  ===============================================
partition core                              (0.56 + 0.198) / 0.62 = 1.22 mm2
partition height                            120 rows of 3.78 um = 453.6 um
partition width                             1.22 mm2 / 453.6 um = 2,695.2 um (5,615 sites)
die height                                  4 x 453.6 + 3 x 30 + 2 x 10 = 1,924.4 um
die width                                   1.6 x 1,924.4 = 3,079.0 um
east strip width                            3,079.0 - 20 - 30 - 2,695.2 - 30 = 303.8 um
top core (die less partitions, channels)    0.64 mm2, which holds 0.42 mm2 of cells at 66%
die area                                    3,079.0 x 1,924.4 um = 5.9 mm2
==========================================  ===============================================

The top's 21,000 cells are estimated at about 0.41 mm2 with their tree, which the 0.42 mm2 just
holds. The die is thus about 5.9 mm2 rather than the 4.5 mm2 first estimated from the cell counts.
The outline is set from the synthesized netlist at the stated utilizations and was fixed at RTL
freeze (see below).

In a partition the four SRAMs stand in one row along the north edge (1,666.6 um of macros), with
their pins facing south into the logic. The input stage sits at the west end, the window network and
arrays in the middle below the SRAM row, and the output, flag, configuration and MBIST logic at the
east end. Routing over the SRAM row uses Metal5 alone.

Pin pitches follow from the port counts and the edges, with the side pins on Metal3 (0.42 um pitch)
and the south pins on Metal2 (0.48 um pitch):

=========================  =====  ===========================  ==========  =========
Edge                       Pins   Length                       Pitch       Tracks
=========================  =====  ===========================  ==========  =========
partition west             36     453.6 um                     12.6 um     30
partition east             109    453.6 um                     4.2 um      9
top west, per lane         36     453.6 um beside its lane     12.6 um     30
top east, per lane         36     453.6 um beside its lane     12.6 um     30
top south                  43     333.8 um below the strip     7.8 um      16
=========================  =====  ===========================  ==========  =========

``clk`` and ``rst_n`` enter the east edge in the channel between ``u_lane1`` and ``u_lane2``. The
south pins stand below the east strip and its channel, because the top's signal routing uses Metal1 to
Metal5 like the partitions and cannot cross them.

Power grid. A partition's grid is Metal1 rails, Metal5 straps over the SRAMs (whose supply pins run on
Metal4) and over the logic, and TopMetal1 straps, which are its supply pins. The top's grid is
TopMetal2 across the whole die, joined to the partitions' TopMetal1, and TopMetal1 in the east and
west strips. The supply enters at five taps per net on TopMetal2 from the SoC core ring, three on the
north edge and two on the south. TopMetal2 collectors of 40 um per net, each two lines of 20 um
since the kit wants a slit in wider TopMetal2, run along the north and south edges, VDD outermost,
and TopMetal2 covers about a third of the die for each net. Each tap is a 20 um TopMetal2 stub from
its net's outer line to the die edge and a supply pin of the same shape, so the SoC ring reaches
every tap without crossing the other net. A tap's VDD and VSS stubs stand 50 um apart, and each VSS
stub passes through a 32 um gap cut in both VDD lines. North-south current
at the top flows only in the strips and through the partitions' TopMetal1, so that is where the drop
builds up. TopMetal1 bridges across the three channels join each partition strap to the same
strap of the partition below it, so that the column's straps run as one from the north collector
lines to the south ones. TopMetal2 lines wider than 5 um keep 5 um apart where they run side by side for over 50 um.

Clock tree. The partitions' registers lie about 1.9 ns behind each partition's ``clk`` pin at the slow
corner and 0.9 ns at the fast corner (mean arrival, from the partition's abstract stage). The plan's
first figure of 1.2 ns left out the tree's own depth. From the pin the clock passes the root gate, a
second gate for each sorted array, SRAM or register bank, and a tree of 8 to 12 buffers that spans
the 2.5 mm strip with 5,200 registers at eight loads a leaf (path depth 8 to 12 in the tree
builder's report). These set the figure, so the plan takes the measured insertion rather than a
shorter tree. The top's tree balances its own output port registers to that arrival at
both corners, with buffers put ahead of its own branch at global route, and the flat timing holds the
skew between them to 0.1 ns.

Budgets
-------

============================  ==========================  ======================================
Item                          Partition                   Top
============================  ==========================  ======================================
planned cells                 24,000, placed 27,105       21,000 of its own, placed 17,788
SRAMs                         4 (0.198 mm2)               none of its own
utilization                   62% of the core,            66% of the core less the partitions
                              SRAMs included              and channels
static IR drop at             0.4% of 1.2 V (4.8 mV)      1.2% of 1.2 V (14.4 mV)
power-virus power
VDD drop plus VSS bounce,     60 mV for both levels       (shared with the partition)
static and dynamic, at 1.25   together
times power-virus power
============================  ==========================  ======================================

IR drop. The drops of the two levels add, to 1.6% (19.2 mV) at power-virus power. Static drop scales
with the current, so at 1.25 times that power the sum is 2.0% (24 mV), the specification's limit. The
top gets the larger share because the north-south current crosses it. The top's own sign-off run
sees each partition as one node, so the project's own analysis of the top's and the partitions' grids
together holds the sum to 2.0% at 1.25 times power-virus power.

Dynamic drop. The slow corner's libraries are characterized at 1.08 V, 10% (120 mV) below the
nominal 1.2 V, so that is the lowest supply that a cell may see. The SoC's regulator, core ring and
package keep the supply at the block's taps within 5% of nominal at all times, whatever the block's
current does within a cycle, and the block's own grid takes the other 5% (60 mV). A cell sees the
difference of its two rails, so at 1.25 times power-virus power the drop on VDD plus the bounce on
VSS at the same cell and instant, static and dynamic together, must stay at or below 60 mV. Each
rail alone must then also stay at or below 60 mV, and the figures are given per rail as well. The
static target of 2% (24 mV) a rail stays as it is and takes up to 48 mV of the 60 mV when both rails
reach it, so the dynamic part is the rest. The figures come from the project's own analysis of both
levels' grids together in time (``make dynamic-ir``), with ideal supplies at the taps, each cell's
charge per cycle drawn in its switching window from static timing, and the decap cells, the cells'
own capacitance and the grid holding the rails up between the taps. A register draws the share of
its clock pin's falling-edge energy (the library's table) half a period after its rising edge.

Decoupling. Decap cells go into the fill of the routed layouts wherever no routed Metal1 wire or via
landing, and no neighbour's Metal1, lies within 0.22 um of the decap cell's own Metal1 between the
rails, 0.22 um being the widest entry of the kit's Metal1 spacing table. The fill of a routed layout
is crossed by Metal1 wires, and a decap cell's fingers fill most of the band between its rails, so
a decap cell placed by position alone shorts or crowds those wires (record *Decap cells on the
routed layouts*). No region comes first, because every place that the rule allows is taken.

Power. The power virus is estimated at about 0.2 W: 16 SRAMs at about 4 mW, about 30 mW of cells per
partition and about 20 mW at the top. That is about 170 mA per rail, and at 1.25 times about 42 mA per
tap. Idle standard-cell power must stay within 15% of the sustained workload's and is estimated at 2
to 3 mW.

Electromigration. No supply wire, via or tap of either level carries more than the kit's average
current limit, at 1.25 times power-virus power (the power of the IR target) and at the sustained
workload's power, counted on both levels' grids together. The limits are those of the *SG13G2
Process Specification*, section Maximum Current Densities, for an average current over 11 years at
105 C:

=========================  ===============================================================
Layer                      Average current limit
=========================  ===============================================================
Metal1                     0.36 mA for a width of 0.16 to 0.36 um, 1 mA/um above 0.36 um
Metal2 to Metal5           0.6 mA for a width of 0.2 to 0.3 um, 2 mA/um above 0.3 um
TopMetal1                  15 mA/um
TopMetal2                  16 mA/um
Via1 to Via4               0.4 mA a via
TopVia1                    1.4 mA a via
TopVia2                    10 mA a via
=========================  ===============================================================

A wire is held to its layer's limit at its drawn width, and a via array to its cut layer's limit
times its cuts. The specification gives a cut layer's limit per via. The technology LEF carries the
same numbers as ``DCCURRENTDENSITY``, which the LEF reference reads in mA/um2 for a cut layer, but
the project takes them per via, as the specification gives them. A tap carries its whole current
through its TopMetal2 stub, so each tap's current is held to its stub's width. The kit gives no RMS
or peak limit, so clock and signal nets, which switch, are only screened against the average limits:
each net's average current is bounded by its whole capacitance times 1.2 V times its transitions per
second, which is 2 x C x V x f on a clock net. A net over that bound fails the screen. This is a
screen and not an AC electromigration check.

Timing. Setup is closed at the slow corner (1.08 V, 125 C) with 5% OCV and 190 ps of uncertainty,
and hold at the slow and fast corners with 50 ps. The top's lane ports carry the specification's
2.8 ns of input delay and 2.5 ns of output delay, counted from the mean clock arrival at the
registers. The partition's port budgets are derived from these and from the top's wiring in *Port
budgets*, so that a path across the boundary fits in one cycle when you add the two halves. Flat
timing across the hierarchy checks that split.

RTL freeze
----------

The RTL is frozen at commit f5111ee, whose change to ``rtl/`` added the SRAM wrappers' scan
observation flops. A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, and then the model, bench, mutants, equivalence and both layouts are redone. Constraints,
floorplan, grid, scan stitching, clock tree, placement and routing scripts keep changing during
closure, each change with its reason in its commit and, where it decides something, in a run record.
The outline that the stated utilizations give for the frozen RTL is fixed with it:

========  ======================  ========  ======================  ==========================
Level     Die (um)                Area      Core (um)               Utilization at floorplan
========  ======================  ========  ======================  ==========================
imb_lane  2,573.28 x 438.48       1.13 mm2  2,563.68 x 430.92       62.0%, SRAMs included
imb       2,837.28 x 1,776.60     5.04 mm2  2,827.68 x 1,769.04     66.0% of the core less the
                                                                    partitions and channels
========  ======================  ========  ======================  ==========================

The partition column fixes the top's height, so the top's core width is solved for 66%, and the die
lands at an aspect of 1.597, within 0.2% of 1.6:1. The partitions stand 3.78 um apart.


Spare cells
-----------

Release 1.4 carries groups of spare cells at both levels, so that a logic fix found after tapeout can
be drawn in the metal and via layers alone. They are added to release 1.3's routed layouts by an ECO
(*Integration notes*, section Spare cells), which keeps every placed cell, clock tree and wire of the
release where it was.

Mix. Each group holds the cells that the fixes of this design would need. The logic is mostly
enables, selects and counters, so a fix is most often a blocked or added term of an enable (as in
ECO 1), a changed select, an extra pipeline stage or a re-driven net.

============================  =====  ===============================================================
Cell                          Count  Reason
============================  =====  ===============================================================
``sg13g2_inv_2``              2      inversions, and a pair restores polarity; drive 2 for a few loads
``sg13g2_nand2_2``            1      gates or adds a term; drive 2 since the fixed net may fan out
``sg13g2_nor2_2``             1      blocks an enable, as ECO 1 did; drive 2 as above
``sg13g2_a21oi_1``            1      adds a qualified term to an existing condition (and-or)
``sg13g2_o21ai_1``            1      qualifies a condition by one of two terms (or-and)
``sg13g2_mux2_1``             1      selects between an old and a corrected value
``sg13g2_xor2_1``             1      inverts a bit under a condition, or mends a compare
``sg13g2_buf_8``              1      drives a rerouted long net or a wide enable
``sg13g2_sdfrbpq_1``          1      the chains' register, for a state bit or a pipeline stage
``sg13g2_tielo``              3      hold the inputs low, at most 8 loads each
``sg13g2_tiehi``              1      a constant one for a fix that needs it
============================  =====  ===============================================================

A group is 14 cells and 53.76 um of row, 203.2 um2. The single-drive cells have the lowest input
capacitance, so they slow no net they are hung on. A spare with too little drive is upsized in the
same metal-only change only if a larger spare stands beside it, which is why the buffer is the
largest cell of the group.

Pins. Every input of a group's logic cells and register is tied to one of the group's three tie-low
cells, at most 8 loads on each (the kit's fanout limit): 23 inputs on 8, 8 and 7. The register's
clock is therefore held low and its reset asserted, so its output is 0 from the start of every
simulation and it adds no sink to a clock tree. Every logic output, the register's output and the
tie-high output are left open. A later change cuts a tie connection in the metal and joins the pin
to the functional net.

Scan. The spare registers stay off the chains. Their clock is tied, so they can't shift, and
joining them to a chain would change the clock tree and the chains that the release froze. Chain
lengths, the scan figures and *Interface*, section Scan and test, stand as for release 1.3, and the
specification lists the spares as untested by scan. A spare register that a later change puts to use
must be stitched into a chain by that change, or listed as untested.

Number and pitch. The groups cover every row with logic at each level, on a grid over each region
of standard cells:

=========  ==============================================  ====================  ======  ==========
Level      Region                                          Grid                  Groups  Pitch (um)
=========  ==============================================  ====================  ======  ==========
imb_lane   under the SRAM row: input stage, window         14 columns x 2 rows   28      183.1 x
           network and arrays, delay line, packet,                                       156.1
           register and MBIST logic
imb_lane   west and east ends of the SRAM row              2 columns each        4       203 to 211
imb        west strip, input repair buffers                1 column x 6 rows     6       294.8
imb        east strip: vote, dilation, taper table and     1 column x 12 rows    12      147.4
           multipliers, registers, lane output
=========  ==============================================  ====================  ======  ==========

With groups at the centres of the grid's cells, the greatest distance from a standard cell of
release 1.3 to its nearest group is 166 um in the partition and 186 um at the top, measured as
x plus y between the cell and the group's centre. The plan holds every standard cell within 200 um
of a group's centre, which a 200 um route on Metal2 to Metal4 (about 40 fF and 0.05 ns at the slow
corner) meets without a repair. A partition gets 448 spare cells, 1.6% of its standard cells, and
the top 252, 1.4% of its own. The top's west strip holds only input buffers and no register, so its
groups' registers are about 2.6 mm from the nearest clock leaf. The same mix is kept there so that
every group can serve any fix, and a fix that needs a register near the strip takes one from the
east strip.

Placement. Each cell of a group goes, largest first, to the free place nearest the group's anchor
that fill cells hold, and the fill cells under it are removed. No start cell moves, and the gaps
beside the new cells are filled again. A fill cell has no shapes but its rails, so the release's
wires may cross it on Metal1 and Metal2. A spare therefore takes only a place where no signal wire
lies on Metal1 within the cell and its spacing, so that its own shapes short nothing. In the
partition none may lie on Metal2 over any of its pins either, so that the tie nets route without
moving the partition's clock and port nets, whose wires fix its abstract. The top's strips are
crossed by Metal2 nearly everywhere, so there the router moves the few wires over a spare's pins
aside. Rows are cut around the macros with their halos, so no spare lands in a halo, and a spare in
the top's input strip joins the strip's fence as its buffers do. A spare keeps clear of the grid's
via columns, where the supply vias stack from the Metal1 rails up to TopMetal1, where that costs at
most 50 um. In the partition the TopMetal1 straps are 10 um wide at a 20 um pitch, so the 16.8 um
register always spans one column there, as every register of the release does. No cell of a group
may lie more than 150 um from the group's anchor, so a group stays in its region. At the densest
places a group's cells spread over about 100 by 130 um, and the nearest spare of one kind can then
lie farther than 200 um from a cell: ``make check-spares`` prints that distance for each cell of
the mix.

Routing. The tie nets are routed incrementally on the routed layout. The router may move a few
neighbouring wires aside, and the sign-off goals bound how many. *ECO 2* in the run records gives
the figures of release 1.4.

Use. Release 1.5 uses nine of each partition's spares for the SRAM clock gates' new enable term: a
NOR and an inverter of the group nearest each of the four gates, and the buffer of the group nearest
the memory test engine, which drives the 1.4 mm branch to them. *Integration notes*, section Spare
cells, lists them, and *ECO 3* in the run records gives the slack of each path.
