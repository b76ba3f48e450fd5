Integration notes
=================

Thimbleweed-IMB is a hard block of 2,837.28 x 1,776.60 um that you place between the four
lanes of the decimation filters and the range FFT. It takes the lanes on its west edge, blanks
interference bursts on the 16 channels they carry, and hands the lanes to the FFT on its east edge,
each word exactly 800 cycles of ``clk`` after it entered. The SoC supplies the core clock, the test
clock, one reset, the test controls and the supply. This page gives what you need to connect and
operate it. *Interface* specifies every port, register and packet in full.

Connections
-----------

=====================================  =====  =====================================================
Ports                                  Edge   Connect to
=====================================  =====  =====================================================
in_data, in_slot, in_valid, in_type    west   decimation filters, lane L's bits beside ``u_laneL``,
                                              on Metal3
out_data, out_slot, out_valid,         east   range FFT, lane L's bits beside ``u_laneL``, on Metal3
out_type
clk, rst_n                             east   core clock and reset, at mid-height, on Metal3
test_clk, test_mode, scan_en           south  test clock and test controls, on Metal4
scan_in, scan_out                      south  scan channels, 20 chains, on Metal4
VDD, VSS                               north  SoC core ring, five taps per net on TopMetal2, three
                                       and    north and two south
                                       south
=====================================  =====  =====================================================

The lane ports are timed for an input delay of 2.8 ns and an output delay of 2.5 ns at 160 MHz,
counted from the mean clock arrival at the block's registers. Each input is assumed to be driven by a
cell as strong as ``sg13g2_buf_4`` and each output to see 20 fF. The Liberty views include the
block's clock insertion delay, so you can balance ``clk`` at the SoC level against them.

Clocks
------

``clk`` is the 160 MHz core clock. It drives the functional logic, scan capture and MBIST, and it
must keep running while the SoC idles between frames, because the block gates its own clocks and
wakes on the first valid word. ``test_clk`` is the 40 MHz scan shift clock, asynchronous to ``clk``.
The block's clock mux takes ``test_clk`` only while ``test_mode`` and ``scan_en`` are both high.

Your clock controller must hold both clocks low while ``scan_en`` changes, since the mux has no
glitch protection of its own.

Reset
-----

``rst_n`` is asynchronous and active low, and it is the block's only reset. Hold it low for at least
4 cycles of ``clk`` with the clock running. Its release may be asynchronous, because the block
synchronizes it in two stages. If ``rst_n`` rises between edges r - 1 and r, the first lane word the
block accepts is the one at edge r + 2. The outputs then carry no sample for 800 cycles.

In ``test_mode`` the synchronizer is bypassed and ``rst_n`` drives the registers' resets directly.
Hold it high during scan shift, and drive it only where a pattern asks for it.

What the block expects of the decimation filters
------------------------------------------------

- One word per lane in every cycle, with I in bits 31:16 and Q in bits 15:0, both two's complement.
- A slot field that counts 0, 1, 2, 3 in every cycle, whether the word is valid or not, with the
  same slot on all four lanes in the same cycle. Lane L carries channel 4L + s in slot s.
- ``in_valid`` low for an idle word, ``in_valid`` high with ``in_type`` 0 for a sample, and both high
  for a packet from the host.
- No flow control. The block takes every word and has no ready signal.

A break in the rotation is an interface error. The block discards that word, counts it in the lane's
``SLOT_ERRORS`` register and restarts the lane's partition, which then delivers no sample on that lane
for 800 cycles. Samples that arrive during an MBIST run are dropped and counted in ``SAMPLE_DROPS``.

What the block gives the range FFT
----------------------------------

- The same word format, with every sample on its own lane and slot exactly 800 cycles after it
  entered, equally on all 16 channels.
- ``out_slot`` rotating in every cycle, also while the block sleeps. One break follows each input
  rotation error, when the lane takes the new phase.
- ``out_valid`` high with ``out_type`` 0 for a sample. It is passed unchanged outside the blanked and
  tapered instants, set to 0 inside the dilated mask, and scaled by the taper in between.
- ``out_valid`` and ``out_type`` high for a response to a host packet. Responses are never scaled,
  and the FFT must not take them as samples. Forward them to the host or drop them, as the SoC
  requires.
- ``out_valid`` low for an idle word, whose ``out_data`` carries no meaning.

After a reset, an MBIST run or a rotation error, the affected lanes carry no sample for 800 cycles.

Packets from the host
---------------------

The host reaches the registers by packets in the lane streams, and each packet gets one response word
on the output of its own lane. A response takes the first output cycle that carries no sample. That
is 9 cycles after the packet at the earliest, and up to 800 cycles later while the lane streams.

Keep at most four packets unanswered on each lane. The block queues four responses per lane, and a
packet that finds the queue full is dropped without a response and counted in ``PACKET_DROPS``. A
host that keeps to four never loses a packet.

Global registers (vote, guards, taper, MBIST) are reached on lane 0 only. A global packet on lanes 1
to 3 gets a response with the error bit set. Change the vote, the guards or the taper while the lanes
are idle when the transition matters, because for 200 instants after such a write an output gain can
mix the old and new settings.

Test modes
----------

==================  =========  =======  ========  ==================================================
Mode                test_mode  scan_en  Clock     How to enter
==================  =========  =======  ========  ==================================================
functional          0          0        clk       reset with ``rst_n``
scan shift          1          1        test_clk  stop both clocks low, raise ``test_mode``, then
                                                  ``scan_en``, then run ``test_clk``
scan capture        1          0        clk       stop both clocks low, lower ``scan_en``, then pulse
                                                  ``clk`` at up to 160 MHz
MBIST               0          0        clk       functional mode, started by a packet
==================  =========  =======  ========  ==================================================

Scan chains
-----------

The block has 20 scan chains. Chain i of partition ``u_laneL`` runs from ``scan_in[4L+i]`` to
``scan_out[4L+i]``, and the top's own chains use bits 16 to 19. A partition's chains hold 1,301,
1,304, 1,304 and 1,304 flops and the top's 611, 611, 611 and 608, as traced in the final netlists.
None inverts and none holds a lock-up latch. A load of the longest chain takes 32.6 us at 40 MHz.
*Port budgets*, section Top level, gives the timing that the scan pins expect of the tester.

While ``scan_en`` is high every clock gate passes the clock. In ``test_mode`` the SRAMs are disabled,
so shifting causes no memory access. Their functional input nets are observed through exclusive-OR
trees into scan flops in the SRAM wrappers, so a capture cycle covers them as well.

The SRAMs' read data registers (32 in each of the 16 wrappers) hold in scan capture. Their clock
gate's enable is ``read_pending`` and not ``test_mode``, so with ``test_mode`` high they are clocked
only while ``scan_en`` is high, and a capture edge leaves them with the value that was shifted in.
No register captures the disabled macros' unknown outputs, and you need not mask any register. The
read data registers act as control points in capture: the logic that they feed sees the shifted
values. Their functional inputs (the macros' ``A_DOUT`` nets) are not tested by scan, and neither
is the ``read_pending`` term of their clock gate's enable. The memory test covers both. Release
1.2 lacked this hold, and its patterns had to mask these 512 registers.

MBIST
-----

Run the memory test by packets on lane 0. Each partition's engine runs March C- on its four SRAMs in
parallel, and a run takes about 2,600 cycles (16 us).

====  ======================  =============  ===================================================
Step  Packet on lane 0        Register       Response
====  ======================  =============  ===================================================
1     ``32'hC004_0001``       MBIST_CONTROL  echo of the write; *Interface*, section Memory test,
                                             gives the run's edges
2     ``32'h4005_0000``       MBIST_STATUS   bit 0 done and bit 1 pass, read again until done
3     ``32'h4006_0000``       MBIST_FAIL     bit 4L + c set for a failing SRAM c of lane L
====  ======================  =============  ===================================================

During the run the lanes carry no samples, arriving samples are dropped and counted, and packets are
still answered. Samples already in the delay line when the run starts are lost. Each partition
restarts at the end of the run, so the outputs carry no sample for a further 800 cycles.

Power
-----

Connect VDD and VSS at all five taps per net on TopMetal2 from the SoC core ring, three on the north
edge and two on the south. Each tap is a supply pin in the LEF, a 20 um wide TopMetal2 stub that
reaches the die edge, so the ring meets every tap from outside without crossing the other net. A
tap's VDD and VSS stubs stand 50 um apart, VDD to the west:

=====  ======================  ======================
Edge   VDD stub centre x (um)  VSS stub centre x (um)
=====  ======================  ======================
north  451.08                  501.08
north  1,393.64                1,443.64
north  2,336.20                2,386.20
south  686.72                  736.72
south  2,100.56                2,150.56
=====  ======================  ======================

Inside, each net has a collector of two 20 um TopMetal2 lines along both edges, VDD outermost, and
each VSS stub passes through a gap cut in both VDD lines. Keep your ring's TopMetal2 5 um from the
block's where a line wider than 5 um runs beside it for more than 50 um.

The block's static IR drop stays within 2% (24 mV) of 1.2 V at 1.25 times power-virus power,
counted from the taps (6.08 mV at most in release 1.6's run). The drop in your core ring comes on
top of it.

==========================  =============================  ========================
Load                        Power                          Current per rail
==========================  =============================  ========================
power virus                 235 mW                         about 196 mA
sustained workload          207 mW (168 mW of cells)       about 172 mA
idle, clock running         4.4 mW of cells                about 4 mA
==========================  =============================  ========================

IR maps
~~~~~~~

The figures and maps below come from the release 1.6 run of commit 6d21fb5 (record *Release 1.6*),
on release 1.6's layouts (``make ir-combined`` and the others with the settings of ``ECO4_CHECKS``).
They equal release 1.5's within 0.02 mV, since ECO 4's decap cells draw only their leakage, and the
partition's own figure rose from 0.24 to 0.31 mV, still 0.03% of the supply. ``make ir-combined`` solves the top's and the partitions' grids
together at 1.25 times power-virus power. ``make ir-idle`` solves the same grids with each cell's
power from the idle run of ``make power-idle``, also scaled by 1.25, so that the two maps compare.
``make ir-levels`` draws each level alone from the voltage at every cell pin that its sign-off IR
check wrote, at power-virus power as sign-off ran it. ``make ir-pictures`` copies the maps into this
document. Each analysis writes its figures to ``report.log`` or a level's log under ``ir``,
``ir_idle`` and ``ir_levels`` of the build folder (``build/eco4`` for release 1.6's layouts). Every
figure counts from the tap pins, fed 1 um inside the die edge.

===================================  =====  ==================  ==================  ==================
Analysis                             Scale  Worst on VDD        Worst on VSS        Where
===================================  =====  ==================  ==================  ==================
both levels, power virus, 293.5 mW   1.25   6.08 mV (0.51%)     5.81 mV (0.48%)     top's east strip,
                                                                                    x = 2,614 um and
                                                                                    at the clock root
both levels, idle, 5.6 mW            1.25   0.94 mV (0.08%)     0.76 mV (0.06%)     top's east strip,
                                                                                    x = 2,614 um
partition alone, 54.1 mW             1      0.31 mV (0.03%)     0.22 mV (0.02%)     partition's grid
top alone, 235.0 mW                  1      4.57 mV (0.38%)     4.04 mV (0.34%)     east strip,
                                                                                    y = 884 um
===================================  =====  ==================  ==================  ==================

The top's own sign-off run sees each partition as one node, so only the combined analysis shows
where the drop in a partition builds up. TopMetal1 bridges join the partitions' straps across all
three channels, so the column's straps run as one from the north collector lines to the south ones.
The worst point is now in the top's east strip, and the worst partition is ``u_lane2`` at 5.42 mV on
VDD and 5.46 mV on VSS. Without the bridges the drop was 14.52 mV in ``u_lane1`` (record
*Power-virus hot spots*). Your SoC ring's own drop comes
on top of these figures, within what is left of the 2% that the specification allows for the block.

Each partition holds four sorted arrays, one per channel, of 784 flops and a clock gate each. The
placer spreads each array over the western three quarters of the partition, all of its logic, so the
four arrays' boxes nearly coincide and no array makes a hot spot of its own. The worst drop inside
each box is therefore the partition's worst, and the table also gives the drop at each array's own
cells.

==========  ====================================  ====================================
Array       VDD in ``u_lane2``: box, own cells    VSS in ``u_lane2``: box, own cells
            worst and mean                        worst and mean
==========  ====================================  ====================================
g_array[0]  5.42 mV, 5.39 mV, 4.87 mV             5.46 mV, 5.29 mV, 5.09 mV
g_array[1]  5.42 mV, 5.17 mV, 4.87 mV             5.46 mV, 5.29 mV, 5.09 mV
g_array[2]  5.42 mV, 5.22 mV, 4.87 mV             5.46 mV, 5.32 mV, 5.09 mV
g_array[3]  5.42 mV, 5.16 mV, 4.87 mV             5.46 mV, 5.37 mV, 5.09 mV
==========  ====================================  ====================================

The five worst spots of each net at power-virus power are 7.56 um squares, one rail of the net high,
of which no two touch. The group named is the one that draws the most power in the square.

====  ========  ===================  ==============================  ==========================================
Net   Drop      Square at (um)       Group                           Worst pin
====  ========  ===================  ==============================  ==========================================
VDD   6.08 mV   (2,608.2, 459.3)     top clock tree                  ``FILLER_121_5423``
VDD   6.00 mV   (2,819.9, 882.6)     top clock tree                  ``clkbuf_0_clk``
VDD   5.90 mV   (2,804.8, 882.6)     top clock tree                  ``_4553_``
VDD   5.83 mV   (2,623.3, 459.3)     top ``g_lane[2]``               ``g_lane[2].gain_q[4]``
VDD   5.83 mV   (2,593.1, 655.8)     ``u_lane2`` root clock gate     ``u_root_gate.u_cell``
VSS   5.81 mV   (2,819.9, 878.9)     top clock tree                  ``clkbuf_0__1696_``
VSS   5.68 mV   (2,804.8, 878.9)     top clock tree                  ``_3308_``
VSS   5.51 mV   (2,608.2, 455.5)     top clock tree                  ``FILLER_119_5423``
VSS   5.48 mV   (0.0, 939.3)         top glue logic                  ``FILLER_248_0``
VSS   5.46 mV   (1,202.0, 735.2)     ``u_lane2`` glue logic          ``rebuffer4169``
====  ========  ===================  ==============================  ==========================================

Glue logic is the cells outside any module. The worst squares lie within 0.3 mV of each other, at
the top's clock root and in the east strip beside ``u_lane2``, so the drop is set by the distance
from the taps and not by a local hot spot. At 25% of the limit it leaves the SoC 17.9 mV.

.. figure:: images/ir_combined.png

   VDD drop of both levels together at 1.25 times power-virus power. The taps are the black
   squares.

.. figure:: images/ir_combined_zoom_VDD.png

   VDD drop in ``u_lane2``, with the neighbours' edges, the sorted arrays' boxes in magenta and the
   VDD TopMetal2 outlined in white.

.. figure:: images/ir_combined_zoom_VSS.png

   VSS drop in ``u_lane2``, drawn in the same way.

.. figure:: images/ir_idle.png

   VDD drop of both levels together at 1.25 times idle power, on its own colour scale.

.. figure:: images/ir_imb_lane.png

   VDD drop of the partition alone in its sign-off IR check, fed on its TopMetal1 straps.

.. figure:: images/ir_imb.png

   VDD drop of the top alone in its sign-off IR check, which sees each partition as one node.

Electromigration
~~~~~~~~~~~~~~~~

Every supply wire and via of both levels stays within the kit's average current limit (*Design
plan*, section Budgets) at 1.25 times power-virus power and at the sustained workload's power. The
worst wire carries 38% of its limit, and the taps 19% of theirs. ``make em`` solves the combined
grids as ``make ir-combined`` does, once at each power, and holds the current of every resistor that
the solver builds to the limit of the shape under it. The currents per tap below are for the design
of your core ring. Each tap feeds the block through its 20 um TopMetal2 stub, which holds 320 mA.

=====  =====  =============  ===============================  ===============================
Net    Edge   Stub centre x  Current at 1.25 x power virus    Current at sustained workload
=====  =====  =============  ===============================  ===============================
VDD    north  451.08 um      37.3 mA                          26.1 mA
VDD    north  1,393.64 um    47.0 mA                          33.6 mA
VDD    north  2,336.20 um    51.0 mA                          36.3 mA
VDD    south  686.72 um      49.4 mA                          34.3 mA
VDD    south  2,100.56 um    59.9 mA                          42.0 mA
VSS    north  501.08 um      46.3 mA                          32.7 mA
VSS    north  1,443.64 um    46.0 mA                          32.8 mA
VSS    north  2,386.20 um    45.0 mA                          31.9 mA
VSS    south  736.72 um      53.7 mA                          37.4 mA
VSS    south  2,150.56 um    53.5 mA                          37.5 mA
=====  =====  =============  ===============================  ===============================

The taps of each net carry 244.5 mA in all at 1.25 times power-virus power (293.4 mW) and 172.2 mA at
the sustained workload (206.7 mW, the flow's power analysis of the workload run with the SRAMs). The
two south taps of each net carry more than the three north ones, so allow for up to 60 mA at a south
VDD tap when you size the ring's feed to it.

The worst ratio of current to limit on each layer, at 1.25 times power-virus power, over both nets:

==========  =====  ==============================  ==================  ================================
Layer       Ratio  Current and limit               Where (um)          What
==========  =====  ==============================  ==================  ================================
Metal1      0.380  0.167 of 0.44 mA, 0.44 um       (2,144.8, 13.2)     VDD rail of ``u_lane3`` under
                                                                       the south collector lines
Metal2      0.039  0.024 of 0.6 mA                 (2,163.8, 13.2)     via stack pad, same place
Metal3      0.008  0.005 of 0.6 mA                 (2,163.8, 13.2)     via stack pad, same place
Metal4      0.041  0.228 of 5.62 mA, 2.81 um       (501.5, 1,688.4)    VSS pin of an SRAM in
                                                                       ``u_lane0``
Metal5      0.191  1.53 of 8 mA, 4 um              (1,408.9, 1,728.4)  VDD strap of ``u_lane0``
                                                                       over the SRAM row
TopMetal1   0.101  15.1 of 150 mA, 10 um           (684.6, 24.9)       VDD pin of ``u_lane3`` below a
                                                                       south tap
TopMetal2   0.168  53.7 of 320 mA, 20 um           (736.7, 33.4)       VSS stub of a south tap
Via1 to 4   0.027  0.043 of 1.6 mA, 4 cuts         (2,826.8, 884.5)    VDD stack in the top's east
                                                                       strip at the clock root
TopVia1     0.028  1.73 of 61.6 mA, 44 cuts        (1,404.6, 1,728.4)  VDD, ``u_lane0`` over the SRAMs
TopVia2     0.044  15.4 of 350 mA, 35 cuts         (684.6, 16.5)       VDD, south collector onto
                                                                       ``u_lane3``
tap stubs   0.187  59.9 of 320 mA, 20 um           (2,100.6, 1.0)      VDD, south-east tap
==========  =====  ==============================  ==================  ================================

At the sustained workload each ratio is about 0.7 times these, the worst 0.267 on the same Metal1
rail. The current gathers at the taps, so the map below is hot only under them. The SRAMs' supply
pins and the via arrays on them stay below 5% of their limits.

.. figure:: images/em_combined_VDD.png

   Worst ratio of current to limit on VDD, of any layer in each square, at 1.25 times power-virus
   power. The taps are the black squares. Squares with no wire of the net are grey.

Clock and signal nets. The kit gives no RMS or peak limit, so ``make em`` also screens every routed
net of both levels against the average limits. Each net's current is bounded by its whole
capacitance (the flow's typical extraction, pins included) times 1.2 V times its transitions per
second: 2 x 160 MHz on every clock net, and the driver's rate in sign-off's power-virus activity on
a signal net. The bound is held to the limit of every layer and via the net uses, at its narrowest
drawn width. The worst clock net is a sorted-array clock trunk of the partition at 0.29 of the
Metal1 limit (270 fF), and the worst signal net a partition buffer at 0.09. The top's clock into the
partitions stays at 0.11 and the root gates' nets at 0.03 or less. The screen bounds a zero-delay
activity, so glitches are not in it, and it is not an AC electromigration check.

Decoupling and dynamic drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block assumes that your regulator, core ring and package hold the supply at every tap, VDD
less VSS, within 5% of 1.2 V at all times, while each tap draws the current given below. The block's
own grid then takes the other 5% (60 mV), the drop on VDD and the bounce on VSS at a cell added
together (*Design plan*, section Budgets). ``make dynamic-ir`` solves both levels' grids together in
time at 1.25 times power-virus power, with the taps as ideal supplies. It gives 43.3 mV of drop on
VDD, 40.7 mV of bounce on VSS and 82.0 mV of supply loss at one cell, so the block misses its 60 mV
by 22 mV. That miss is listed as open, and record *Dynamic drop* gives its cause. Your ring's and
package's resistance and inductance come on top of these figures.

The block carries 4.29 nF between its rails:

===============================  ========  ==================================================
Source                           nF        How it is counted
===============================  ========  ==================================================
decap cells (85,645)             2.735     ``sg13g2_decap_8`` 35.47 fF, ``sg13g2_decap_4``
                                           17.92 fF, from an AC simulation of the kit's
                                           netlists with the typical models
cells that switch                1.365     six cells simulated alike, the rest at 0.689
                                           fF/um2 of cell area
cells that do not switch         0.063     the same
grid, each net                   0.126     the technology LEF's area and edge capacitance,
                                           to the substrate
SRAMs                            --        their own decoupling is left out
===============================  ========  ==================================================

Each tap's current over one cycle at 1.25 times power-virus power, with the cycle starting at the
clock's rising edge at the ``clk`` port:

===  =====  =============  ======  =======  =======  ======  ============
Net  Edge   Stub centre x  Peak    At       Average  Charge  Fastest rise
===  =====  =============  ======  =======  =======  ======  ============
VDD  north  451.08 um      235 mA  4.91 ns  37.3 mA  233 pC  3.7 A/ns
VDD  north  1,393.64 um    306 mA  1.89 ns  47.0 mA  294 pC  4.0 A/ns
VDD  north  2,336.20 um    350 mA  1.88 ns  51.0 mA  319 pC  2.3 A/ns
VDD  south  686.72 um      330 mA  1.90 ns  49.4 mA  309 pC  5.0 A/ns
VDD  south  2,100.56 um    432 mA  1.89 ns  59.9 mA  374 pC  3.6 A/ns
VSS  north  501.08 um      293 mA  1.89 ns  46.3 mA  290 pC  4.5 A/ns
VSS  north  1,443.64 um    303 mA  1.89 ns  46.0 mA  288 pC  3.8 A/ns
VSS  north  2,386.20 um    308 mA  1.88 ns  45.0 mA  281 pC  2.0 A/ns
VSS  south  736.72 um      363 mA  1.90 ns  53.7 mA  336 pC  5.5 A/ns
VSS  south  2,150.56 um    385 mA  1.88 ns  53.5 mA  334 pC  3.0 A/ns
===  =====  =============  ======  =======  =======  ======  ============

The five taps of a net peak together at 1.65 A, 6.7 times their average, and rise at up to 18 A/ns.
The peaks follow the registers' clock edge (1.8 to 1.9 ns at the registers) and, smaller, the
clock's falling edge half a period later. ``make views`` writes each tap's current at every 12.5 ps
step of the cycle to ``imb/imb_tap_currents.csv`` and the table above to ``imb/imb_tap_peaks.csv``,
for your ring's and package's analysis.

.. figure:: images/dynamic_VDD.png

   Worst VDD drop of each square over a cycle, static and dynamic together, at 1.25 times
   power-virus power, with ECO 4's decap cells. The taps are the black squares.

The drop is nearly even over the die and deepest midway between the north and south taps, since it
is the whole block's current at its peak through the grid's resistance, not a shortage of charge
near one group of cells. The analysis draws each cell's charge as a triangle over its switching
window from typical timing, takes every cell's capacitance as decoupling whether it switches or not,
and leaves the SRAMs' own decoupling out.

Hand-off views
--------------

``make views`` writes the views of release 1.6 at both levels, ``imb`` and ``imb_lane``, into
``build/eco4/views/imb/`` and ``build/eco4/views/imb_lane/``, from both levels after ECO 4, with the
top's GDS merged with that partition, which it builds first if they are out of date. The taps'
currents come from ``make dynamic-ir``, which must have run. The block that you place is ``imb``. Its netlists and GDS
contain the four copies of ``imb_lane``, whose views are the ones that the top was built and timed
on. In the file names below, ``LEVEL`` stands for ``imb`` or ``imb_lane``.

=============================================  =====================================================
File                                           Contents
=============================================  =====================================================
``LEVEL.gds``                                  Layout as streamed at the end of the flow. The top's
                                               GDS holds the four partitions merged in.
``LEVEL.lef``                                  Abstract with the outline, the pins and every routing
                                               layer blocked over the whole block. The signal pins
                                               lie on the edges, on Metal3 at the west and east and
                                               on Metal4 at the top's south edge. The top's ``VDD``
                                               and ``VSS`` pins are its ten supply taps, each a
                                               20 um TopMetal2 stub at the die edge, where the IR
                                               drop is counted from.
                                               The partition's supply pins are its
                                               TopMetal1 straps.
``LEVEL_slow_1p08V_125C.lib``,                 Timing view of the functional mode at that corner,
``LEVEL_typ_1p20V_25C.lib``,                   with the clock tree's latency in its arcs. Each is
``LEVEL_fast_1p32V_m40C.lib``                  written with that corner's libraries alone, from the
                                               functional constraints without their driving cells,
                                               and the top's with the partition's view of the same
                                               corner. The libraries inside are named
                                               ``LEVEL_slow``, ``LEVEL_typ`` and ``LEVEL_fast``.
``LEVEL.v``                                    Final netlist written from the routed database, with
                                               the stitched scan chains, clock trees, hold buffers,
                                               antenna diodes, decap and fill cells. The top's netlist
                                               instantiates ``imb_lane``, so read ``imb_lane.v``
                                               with it.
``LEVEL.spice``                                LVS netlist of ``LEVEL.v``. Each module is a
                                               subcircuit whose pins are its ports bit by bit, in
                                               port order, followed by ``VDD`` and ``VSS``. Each
                                               cell's pins follow its subcircuit in the kit's CDL of
                                               the standard cells and of the SRAM, which the file
                                               includes by absolute path. The SRAM's ``VDD!`` and
                                               ``VDDARRAY!`` join ``VDD``, and its ``VSS!`` joins
                                               ``VSS``. The top's file holds ``imb_lane`` as a
                                               subcircuit of its own. Change the two ``.INCLUDE``
                                               lines if your kit lies elsewhere.
``LEVEL_slow_1p08V_125C_nominal_rc.spef``,     Parasitics of the routed wires, couplings included,
``LEVEL_typ_1p20V_25C_nominal_rc.spef``,       extracted with the kit's nominal rules. The kit has
``LEVEL_fast_1p32V_m40C_nominal_rc.spef``      no minimum or maximum rules for this extraction, so
                                               the three files hold the same nominal extraction,
                                               each named for the corner at which you read it. The
                                               top's files cover its own nets up to the partitions'
                                               pins. Sign-off times the slow corner with 12% more
                                               and the fast corner with 12% less capacitance.
``LEVEL_spares.csv``                           List of the level's spare cells, one row each with
                                               the instance, cell, lower-left corner in um,
                                               orientation and group, written by the spare check
                                               (*Spare cells* below). The last column, ``used``,
                                               names the SRAM (``SRAM 0`` to ``SRAM 3``) or the
                                               ``branch`` that a metal-only change uses the cell
                                               for, and is empty for a spare still tied.
``imb_tap_currents.csv``                       Each supply tap's current in mA at every 12.5 ps of
                                               one cycle at 1.25 times power-virus power, from the
                                               clock's rising edge at ``clk``, one column a tap,
                                               named by its net and centre in um (*Decoupling and
                                               dynamic drop* above).
``imb_tap_peaks.csv``                          Each tap's peak, its time, average, charge per cycle
                                               and fastest rise.
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``,       Constraints of that mode as they are timed once the
``LEVEL_capture.sdc``, ``LEVEL_mbist.sdc``     clock tree stands: propagated clocks, the case
                                               analysis of the test pins, exceptions, derates,
                                               driving cells and loads. The port delays count from
                                               the clock pin of one register (``-reference_pin``),
                                               whose clock arrives nearest the mean arrival at all
                                               three corners together. The reason for each
                                               exception is given in ``constraints/LEVEL.sdc``.
=============================================  =====================================================

The test modes behind the four constraint files are described in *Test modes* above.

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix found after tapeout can be drawn in the
metal and via layers alone. The partition holds 32 groups and the top 18, each group of 14 cells in
the places of fill cells, with every standard cell within 200 um (x plus y) of a group's centre.
*Design plan*, section Spare cells, gives the mix and the reasons for it. The views
``imb_lane_spares.csv`` and ``imb_spares.csv`` list every spare with its cell, its place in um, its
orientation and its group. Every group has the same cells:

=====================  ======  =============  ===========================================
Cell                   Count   Names          Pins as delivered
=====================  ======  =============  ===========================================
``sg13g2_sdfrbpq_1``   1       ``reg0``       every input on tie-low, ``Q`` open
``sg13g2_buf_8``       1       ``buf0``       ``A`` on tie-low, ``X`` open
``sg13g2_mux2_1``      1       ``mux20``      every input on tie-low, ``X`` open
``sg13g2_xor2_1``      1       ``xor20``      every input on tie-low, ``X`` open
``sg13g2_a21oi_1``     1       ``aoi210``     every input on tie-low, ``Y`` open
``sg13g2_o21ai_1``     1       ``oai210``     every input on tie-low, ``Y`` open
``sg13g2_nand2_2``     1       ``nand20``     every input on tie-low, ``Y`` open
``sg13g2_nor2_2``      1       ``nor20``      every input on tie-low, ``Y`` open
``sg13g2_inv_2``       2       ``inv0``,      ``A`` on tie-low, ``Y`` open
                               ``inv1``
``sg13g2_tielo``       3       ``tielo0`` to  drive the nets ``low0`` to ``low2``, at most 8
                               ``tielo2``     loads each
``sg13g2_tiehi``       1       ``tiehi0``     ``L_HI`` open
=====================  ======  =============  ===========================================

A spare's instance name is ``spare_gNN_`` followed by the name above, with ``NN`` the group from
``00``, and in the top's netlist a partition's spares sit under ``u_lane0`` to ``u_lane3``. The
spare register's clock is held low and its reset asserted, so its output is 0 in every simulation
and no clock tree reaches it. It is on no scan chain.

To make a metal-only change with a group:

1. Pick the group nearest the logic to be changed from the list, and take the cells it needs.
2. Write the change as a script on the routed database of the level. Disconnect each spare input
   that the change uses from its tie-low net, connect it and the spare's output to the functional
   nets, and route the changed nets incrementally, as ``flow/eco3.tcl`` does. Leave
   every cell where it is, so no base layer changes.
3. To use the register, connect its ``CLK`` to a leaf of the clock tree near the group and its
   ``RESET_B`` to the reset tree. Then the clock tree gains a sink. Add the register to a scan
   chain in the same change, or list it as untested by scan. The top's input strip holds no
   register of the release, so its spare registers lie about 2.6 mm from the nearest clock leaf.
   A change there takes a register from the east strip's groups, or routes the
   clock that far.
4. Have the change write a list with one ``used`` line for each spare it takes, as
   ``flow/eco3.tcl`` does, and check the changed partition against it with ``make check-spares
   SPARE_LANE_DEF=... SPARE_USED=...``. Every input of a used spare must be on a
   net of the design with one driver, every output of it must have a load, and every spare the
   list does not name must keep its ties. The check also traces ECO 3's change at each SRAM clock
   gate, so a different change needs its own trace in ``scripts/check_spares.py``.
5. Sign the change off with a configuration of its own whose ``[frozen]`` table starts from the
   released layout and keeps ``base_layers`` (every cell in its place, fill included), ``pins``,
   ``pin_order`` and ``outline``, and the grid's layers above the signal layers. Give goals for the
   nets rerouted. ``signoff/imb_lane_eco3.toml`` shows the form.

Release 1.5 uses nine of the partition's spares, in every copy of it, and the top's stay tied:

===================  ==================  =====  ==================  ==================================
Instance             Cell                Group  Lower left (um)     Use
===================  ==================  =====  ==================  ==================================
``spare_g30_buf0``   ``sg13g2_buf_8``    g30    2,243.04, 374.22    drives the ownership branch
``spare_g18_nor20``  ``sg13g2_nor2_2``   g18    840.48, 238.14      SRAM 0's gate: NOR of the old
``spare_g18_inv0``   ``sg13g2_inv_2``    g18    847.20, 238.14      enable and the branch, inverted
``spare_g19_nor20``  ``sg13g2_nor2_2``   g19    1,002.24, 249.48    SRAM 1's gate, as for SRAM 0
``spare_g19_inv0``   ``sg13g2_inv_2``    g19    1,023.36, 223.02
``spare_g22_nor20``  ``sg13g2_nor2_2``   g22    1,540.80, 219.24    SRAM 2's gate, as for SRAM 0
``spare_g22_inv0``   ``sg13g2_inv_2``    g22    1,563.84, 230.58
``spare_g24_nor20``  ``sg13g2_nor2_2``   g24    1,925.28, 245.70    SRAM 3's gate, as for SRAM 0
``spare_g24_inv0``   ``sg13g2_inv_2``    g24    1,925.28, 257.04
===================  ==================  =====  ==================  ==================================

ECO 3 ran the steps above as follows. ``flow/eco3.tcl`` reads release 1.4's routed partition with
sign-off's parasitics, finds the memory test's ownership register, the four SRAM clock gates and the
spares by name, and takes the NOR and an inverter of the group nearest each gate and the buffer of
the group nearest the register. It checks that each of them still has every input tied and every
output open, moves the pins from the tie nets to the design's nets, takes up the wires of the 23
nets whose pins changed, and routes them incrementally on Metal1 to Metal5. It stops on a router
finding on a changed net, on more findings than the release had, and on any cell added, removed,
moved, flipped or resized, fill included, and writes the list of used spares. Sign-off's frozen
check of ``signoff/imb_lane_eco3.toml`` confirms the base layers, and ``make check-spares`` with that
list holds the nine spares to the change and the rest to their ties. The router moved 12 further
nets aside, so 35 nets were rerouted in all (record *ECO 3*).

Changes in release 1.5
----------------------

In releases 1.2 to 1.4 a memory test started while a partition was awake could give an SRAM a
functional access as its last clock edge before ``A_BIST_EN`` rose, against the macro's rule of no
access in the cycle before the select changes. The wrapper's clock gate opened only for an access, a
pending read or the select, so the idle edges that the engine leaves before it raises the select did
not reach an SRAM whose last access lay a few edges earlier. Any start while awake could meet it,
with samples streaming or after a quiet gap (for example 101 to 375 idle cycles after 400 cycles of
samples). Release 1.5 opens the gate while the engine owns the SRAMs, so every SRAM now sees idle
edges at m + 6 and m + 7 (*Interface*, section Memory test). Functional operation, scan shift and the
memory test's result are unchanged. In scan capture the ownership register now also clocks each
SRAM and its ``read_pending`` register, so write capture patterns again from release 1.5's netlists.

The change is metal-only. ECO 3 builds the new enable of each SRAM's clock gate from spare cells
of release 1.4 and redraws only metal and vias, and every cell, fill included, keeps its place
(*Spare cells* above). The partition's pins and abstract are release 1.4's, byte for byte, and the
top's layout is release 1.4's, with its GDS merged again with the changed partition.

Changes in release 1.6
----------------------

Release 1.6 adds decap cells to release 1.5's routed layouts and changes nothing else: 19,745 in
each partition and 6,665 at the top, 2.735 nF in all, in the places of fill cells. Every logic, clock
tree and spare cell keeps its place, no net is routed again, and the partition's pins and abstract
are release 1.5's byte for byte. The netlists and the LVS netlists now list the decap cells. The
timing, power, static IR drop and current densities are release 1.5's within a few picoseconds and a
few microwatts, and the idle power rose from 4.42 mW to 4.48 mW by the decap cells' leakage.

Known limitations
-----------------

- Scan does not test the SRAMs' output nets (``A_DOUT``) and the functional inputs of their read
  data registers, since the macros are disabled in ``test_mode``. The memory test covers them.
- Leaving ``test_mode`` needs a reset. The SRAM contents and the partitions' windows and rings are
  not defined after scan.
- The block has no glitch-free clock switch. Hold both clocks low while ``scan_en`` or
  ``test_mode`` changes.
- A packet that finds its lane's response queue full is dropped and counted. Keep at most four
  packets unanswered on a lane.
- Samples that arrive during an MBIST run are dropped and counted, and the outputs carry no sample
  for 800 cycles after the run.
- The supply that a cell sees falls by up to 82.0 mV within a cycle at 1.25 times power-virus power,
  against the 60 mV that the plan gives the block, with ideal supplies at the taps (section
  Decoupling and dynamic drop). Your ring and package add to it.
- The kit gives average current limits alone. The clock and signal nets are screened against them
  with a bound of their average current from a zero-delay activity, which is not an RMS, peak or
  glitch check (section Electromigration).
- The partitions' clock tree scales by 2.1 between the fast and slow corners and the top's by 2.3, so
  the top's output port registers lie up to about 0.09 ns from the partitions' registers. The
  output ports carry 0.1 ns of extra hold margin for it.
