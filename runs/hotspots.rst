Power-virus hot spots
=====================

The combined analysis of both grids at 1.25 times power-virus power put the worst drop of release
1.0 in the middle of the partition column: 14.52 mV on VDD in ``u_lane1`` and 13.60 mV on VSS in
``u_lane2``, against 24 mV. The maps showed no local spot over the sorted arrays. The drop rose
smoothly from the north and south taps towards the middle of the column, and the five worst
7.56 um squares of each net lay within 0.04 mV of each other. The cause is the grid's direction.
TopMetal2 runs east-west, so north-south current can only flow in TopMetal1, and each partition's
TopMetal1 straps ended 10.9 um short of the next partition's across the 3.78 um channels. Current
for ``u_lane1`` and ``u_lane2`` had to leave the column on TopMetal2, run north or south in the
strips beside it and come back.

First change: bridges
---------------------

Each TopMetal1 supply strap of a partition is joined to the same strap of the partition below it
by a 10 um TopMetal1 bridge across the channel (``flow/imb/route.tcl``). The bridges are drawn on
the routed layout at the end of the route stage, since no signal uses TopMetal1. Drawn in the grid
at the floorplan, they moved the router's result on a few nets.

Three sets of bridges were tried, each on the same routed layout, which is byte for byte that of
release 1.0 apart from the bridges. Timing is sign-off's, at the slow corner for setup and the fast
corner for hold. Flat timing is the project's own analysis across both levels.

==========================  ========  ========  ===========  ==========  =========================
Bridges across              VDD       VSS       imb setup    imb hold    kept
==========================  ========  ========  ===========  ==========  =========================
none (release 1.0)          14.52 mV  13.60 mV  +0.129 ns    +0.093 ns   --
all three channels          6.13 mV   5.92 mV   +0.070 ns    +0.093 ns   no, setup 59 ps worse
``u_lane0`` to ``u_lane1``  10.47 mV  10.35 mV  +0.129 ns    +0.093 ns   no, weaker
``u_lane0`` to ``u_lane2``  6.99 mV   6.89 mV   +0.129 ns    +0.093 ns   yes
==========================  ========  ========  ===========  ==========  =========================

With all three channels bridged, the block's worst setup path (``in_data[112]`` into ``u_lane3``)
lost 59 ps. Its net runs 2.6 mm along the channel between ``u_lane3`` and ``u_lane2`` on Metal5, to
hold buffers in the east strip and back, and the bridges over it add capacitance. Four such nets of
lane 3's inputs run in that channel. The channel between ``u_lane2`` and ``u_lane1`` also carries
four long Metal5 nets, but their paths have room, and no slack moved with bridges over them. The
channel under ``u_lane2`` is therefore left open, and ``u_lane3`` is fed from the south taps.

The partition is not changed, so its slack stays +0.068 ns setup and +0.070 ns hold. Flat timing
gives the same eight lines as at release 1.0 (func slow setup +0.068 ns, func fast hold +0.036 ns,
shift slow setup +10.542 ns). The top's own sign-off IR check, which sees each partition as one
node, fell from 8.57 to 5.22 mV on VDD and from 8.13 to 4.78 mV on VSS in the release 1.1 run,
since the bridges join the partitions' supply pins to each other.

::

    combined IR drop at 1.25 x power-virus power (293.6 mW): VDD 14.52 mV (1.21%) in u_lane1 at (818.4, 1057.0) um, VSS 13.60 mV (1.13%) in u_lane2 at (806.6, 618.3) um, limit 24.0 mV (2%): PASS
    TopMetal1 bridges under u_lane0 u_lane1: 256
    combined IR drop at 1.25 x power-virus power (293.6 mW): VDD 6.99 mV (0.58%) in u_lane2 at (1462.8, 651.5) um, VSS 6.89 mV (0.57%) in u_lane2 at (806.6, 618.3) um, limit 24.0 mV (2%): PASS
    spots: VDD spot 1, 6.991 mV in the 7.56 um square at (1459.1, 648.3) um, most power in u_lane2 clock tree (94%), worst pin at u_lane2/clkbuf_leaf_0__562_
    spots: VSS spot 1, 6.887 mV in the 7.56 um square at (801.4, 614.2) um, most power in u_lane2 clock tree (68%), worst pin at u_lane2/clkbuf_leaf_26__562_

.. figure:: images/hotspots-before.png

   VDD drop before the change (release 1.0 layout)

.. figure:: images/hotspots-after.png

   VDD drop with bridges under ``u_lane0`` and ``u_lane1``

With two channels bridged, the worst drop was in ``u_lane2``, the partition furthest from both
sets of taps along the bridged path. Its five worst squares on each net lay within 0.15 mV of each
other, with clock buffers and glue logic in them, so spreading clock buffers would not have lowered
the peak. The remaining drop was the gradient of the column, and the open channel was the next step.
This layout was released as 1.1, whose whole sign-off run checked DRC and LVS with the bridges
(record *Release 1.1*). DRC and LVS were not run on the three trial layouts.

Second change: the lane inputs' repair buffers, then the third channel
-----------------------------------------------------------------------

The long wires under the open channel belonged to eight lane inputs of ``u_lane2`` and ``u_lane3``
whose hold buffers stood in the east strip. Hold repair at global route had put a buffer between
each port buffer and its partition pin, and legalization moved it out of the fenced west strip,
because a cell that repair adds joins no group. The west strip was not full (it holds 2,808 filler
cells). ``flow/imb/input_strip.tcl`` now adds each buffer between a lane input's port buffer and its
partition pin to the strip's group, beside the pin, before legalization. After it no signal runs
along a channel, and the channel under ``u_lane2`` was bridged like the others.

Each step was a run of the top's layout from global route (the partition is unchanged), with
sign-off's timing and the combined analysis. The trial runs timed and extracted the top alone, so
their power table took the partitions' power from the release 1.1 run.

==========================================  ========  ========  ===========  ==========  ========
Top layout                                  VDD       VSS       imb setup    imb hold    kept
==========================================  ========  ========  ===========  ==========  ========
release 1.1 (two channels bridged)          6.99 mV   6.89 mV   +0.129 ns    +0.093 ns   --
lane inputs' buffers in the west strip      6.99 mV   6.88 mV   +0.838 ns    +0.096 ns   yes
and bridges across all three channels       6.08 mV   5.80 mV   +0.838 ns    +0.096 ns   yes
==========================================  ========  ========  ===========  ==========  ========

Moving the buffers took the top's worst setup path from ``in_data[112]`` (+0.129 ns) to a global
register read from ``u_lane0`` (+0.838 ns). Flat timing, run on the final layout with all three
channels bridged, gives +0.068 ns setup (the partition's own worst path) and +0.037 ns hold at the
fast corner, against +0.068 ns and +0.036 ns before. Its shift-mode setup fell from +10.542 to
+10.459 ns on the scan enable tree, which the new placement of the strips' cells moved slightly.

::

    TopMetal1 bridges across 3 channels: 384
    combined IR drop at 1.25 x power-virus power (293.6 mW): VDD 6.08 mV (0.51%) in the top's own cells at (2613.8, 460.7) um, VSS 5.80 mV (0.48%) in the top's own cells at (2832.2, 880.7) um, limit 24.0 mV (2%): PASS
    spots: VDD spot 1, 6.079 mV in the 7.56 um square at (2608.2, 459.3) um, most power in top clock tree (100%), worst pin at FILLER_121_5423
    spots: VSS spot 1, 5.803 mV in the 7.56 um square at (2819.9, 878.9) um, most power in top clock tree (100%), worst pin at clkbuf_0__1696_

.. figure:: images/hotspots-2-before.png

   VDD drop with the lane inputs' buffers in the west strip and two channels bridged

.. figure:: images/hotspots-2-after.png

   VDD drop with all three channels bridged

The worst drop has left the partitions. Four of the five worst squares on VDD lie in the top's east
strip, at the clock root and beside ``u_lane2``, between 6.08 and 5.83 mV, and the fifth at
``u_lane2``'s root clock gate. The figures of the released layout
are in record *Release 1.2*.
