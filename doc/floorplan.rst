Layout
======

The layout is built in stages, each a Tcl script that the router runs from the repository root. A
stage reads the database of the stage before it and writes its own database to ``build/LEVEL``, so
you restart from the stage that changed. The partition ``imb_lane`` is taken to GDS first. Its
abstract and its timing views, written from the routed partition, then stand in for the four copies
at the top, ``imb``. ``make layout`` builds both levels to GDS.

==========================  =================================  =====================================
Target                      Writes                             Script
==========================  =================================  =====================================
``floorplan-LEVEL``         ``floorplan.odb``, ``.def``,       ``flow/floorplan.tcl`` with
                            ``taps.csv`` at the top            ``flow/LEVEL/floorplan.tcl``,
                                                               ``flow/scan_swap.tcl``,
                                                               ``flow/LEVEL/pdn.tcl``
``place-LEVEL``             ``place.odb``, ``.def``            ``flow/place.tcl`` with
                                                               ``flow/LEVEL/place.tcl``,
                                                               ``flow/scan_stitch.tcl``
``cts-LEVEL``               ``cts.odb``, ``.def``              ``flow/cts.tcl``
``grt-LEVEL``               ``grt.odb``                        ``flow/grt.tcl``, at the top with
                                                               ``flow/imb/grt.tcl``
``route-LEVEL``             ``final.odb``, ``final.def``       ``flow/route.tcl``
``gds-LEVEL``               ``final.gds``                      ``flow/gds.py``
``abstract-imb_lane``       ``imb_lane.lef``,                  ``flow/abstract.tcl``
                            ``imb_lane_slow.lib``, ``_typ``,
                            ``_fast``
``pictures``                ``place.png``, ``final.png``       ``flow/picture.tcl``
==========================  =================================  =====================================

Settings shared by the stages, such as the kit's views, the scan twins, the row and margin sizes,
the layers, the clock cells, the hold margin and the routing adjustments, stand in
``flow/settings.tcl`` in the order of the stages. Each stage runs on ``THREADS`` threads (4 unless you
set it) and logs to ``build/LEVEL/STAGE.log`` with its run time on the last line. The clock tree and
the routed layout are timed in every mode at the slow and the fast corner, one session each, by
``flow/report.tcl``, which logs a line starting ``TIMING`` and writes the paths to
``build/LEVEL/reports``. The router's own options for the clock tree and the congestion report stand
in the tool layer, in ``tools/hooks``.

Partition floorplan
-------------------

The outline is sized from the synthesized netlist, with every flop counted as the scan flop that
replaces it after the floorplan. At 62% utilization, SRAMs included, and a strip six times as wide as
it is tall, the present netlist gives these sizes:

==================================  ================================================================
Size                                Derivation
==================================  ================================================================
cell area                           684,908 um2, of which 197,953 um2 are SRAMs
core area                           684,908 / 0.62 = 1,104,690 um2
core height                         (1,104,690 / 6) ^ 0.5 = 429.1 um, up to 114 rows = 430.92 um
core width                          1,104,690 / 430.92 = 2,563.5 um, up to 5,341 sites = 2,563.68 um
outline                             core and a margin of 10 sites and 1 row, 2,573.28 x 438.48 um
SRAM row                            SRAMs every 440 um, 3 x 440 + 416.64 = 1,736.64 um, starting
                                    421.92 um from the core's west edge
rows below the SRAMs                430.92 - 118.78 - 10 = 302.14 um
==================================  ================================================================

The four SRAMs are found by their master, ``RM_IHPSG13_1P_256x32_c2_bm_bist``, and stand in channel
order from west to east, flush with the core's north edge. They keep orientation R0, so their pins,
which are all on the macro's bottom edge, face south into the logic. Rows are cut 10 um south of each
SRAM, for the pins' escape, and 5 um beside it. The SRAMs step by 440 um, a whole number of the
partition's TopMetal1 strap periods (20 um), and the row starts where both halo edges of every SRAM
clear the straps by 1.68 um. Under a strap that crosses a halo edge, the rails' via stacks and the
SRAM grid's vias fall on one another and break the TopVia1 width and spacing rules.
The ends of the strip take the input stage in the west and the output, flag, configuration and
MBIST logic in the east. The placer finds those places from the pins and the SRAM connections alone,
so no placement region is set.

The pins are spread evenly along the east and west edges, each edge's list north to south:

====  =====  ===========================================================================  ========
Edge  Pins   Order                                                                        Pitch
====  =====  ===========================================================================  ========
west  36     ``in_data[0..31]``, ``in_slot``, ``in_valid``, ``in_type``                   11.8 um
east  111    ``out_*``, ``flag``, ``flag_valid``, ``cfg_req_valid``, ``cfg_req_write``,   3.8 um
             ``cfg_req_addr``, ``clk``, ``rst_n``, ``cfg_req_data``, ``cfg_rsp_*``,
             ``mbist_*``, ``active``, ``test_mode``, ``scan_en``, ``scan_in``,
             ``scan_out``
====  =====  ===========================================================================  ========

The side pins are on Metal3. No pin stands on the north or south edge. A port that no pattern places
stops the floorplan with an error.

Top floorplan
-------------

The four partitions stand in a column on the west, ``u_lane0`` at the north, with a 4.8 um keep-out
beside each. West of the column a 20.16 um strip (42 sites) holds the port buffers of the lane
inputs, and the top's logic fills the strip east of it. Half a row above and below the column keeps
every partition edge between two rails. Metal1 and TopMetal1 are closed over the channels, so that
the strips' rails and straps stop at the column and the channels stay plain. The only metal added
over them after routing is the TopMetal1 bridges between the partitions' straps (see *Power grids*).

The core height first solves the utilization for a die of 1.6:1. With the core less the column as
the free area, (1.6 (H + 2 m) - 2 m' - C) H = A / 0.66, where H is the core height, C the column
width, m and m' the vertical and horizontal die margins and A the top's cell area. The channels take
the height that the column leaves, rounded to whole rows and held to 30 um, which fixes the height.
The core width is then solved for 66%, W = A / (0.66 H) + C, in whole sites, and the aspect lands
near 1.6. For the present netlist:

==================================  ================================================================
Size                                Derivation
==================================  ================================================================
top cell area                       285,822 um2, flops counted as scan flops
column width                        2,573.28 + 2 x 4.8 = 2,582.88 um
core height                         the utilization asks 1,766.0 um, so the channels take one row
                                    of 3.78 um each, 4 x 438.48 + 3 x 3.78 + 3.78 = 1,769.04 um
core width                          285,822 / (0.66 x 1,769.04) + 2,582.88 = 2,827.68 um, 5,891 sites
die                                 2,837.28 x 1,776.60 um, 5,040,691 um2, aspect 1.597
east strip                          2,827.68 - 20.16 - 2,582.88 = 224.64 um
utilization                         285,822 / (244.80 x 1,769.04) = 66.0%
==================================  ================================================================

Rounding the width from the aspect instead would land on 64.6% or 67.7%, one row of channel apart.
Here the channels are one row, 3.78 um, which the pins allow, since no partition has a pin on its
north or south edge.

Each lane input port faces its partition pin, so the port, its buffer in the west strip and the pin
line up. Each lane's outputs are spread along the east edge beside its partition. ``clk`` and
``rst_n`` enter the east edge at mid-height. The 43 test pins are spread along the south edge below
the east strip, on Metal4.

Power grids
-----------

=========  ==============================================  =========================================
Level      Layer                                           Shapes
=========  ==============================================  =========================================
imb_lane   Metal1                                          rails of 0.44 um along the rows
imb_lane   Metal5 over each SRAM                           five pairs of 4 um straps at 20 um,
                                                           joined to the SRAM's Metal4 pins
imb_lane   TopMetal1, the partition's supply pins          10 um straps, VDD and VSS alternating
                                                           every 20 um (25% per net)
imb        Metal1                                          rails in both strips
imb        TopMetal1 in the strips                         6 um straps, alternating every 10 um,
                                                           joined to the rails by stacks four
                                                           cuts wide
imb        TopMetal2 collector lines                       two 20 um lines per net on the north and
                                                           south edges, VDD outermost, 6 um apart
imb        TopMetal2 straps                                10 um, alternating every 16 um (31% per
                                                           net), joined to the partitions'
                                                           TopMetal1 by a macro grid
imb        TopMetal1 bridges                               10 um, one for each partition strap
                                                           across each of the three channels,
                                                           drawn after routing
=========  ==============================================  =========================================

The Metal5 straps over the SRAMs reach from 7.6 um to 99.6 um above each macro's south edge, where
they cross ``VDD!`` (up to 38.8 um), ``VDDARRAY!`` (from 45.5 um) and ``VSS!``. Metal5 carries no
straps over the logic. It runs parallel to the Metal1 rails, so straps there would join nothing
below them and would only take tracks from the window network. The rails reach TopMetal1 through
via stacks.

At the top the via stacks from the rails to the TopMetal1 straps are held to four cuts across. A
stack as wide as its 6 um strap stands on every rail of its net, every 7.56 um, and cuts the Metal2
and Metal4 tracks under the strap. With full-width stacks the strips kept only 56% of their vertical
tracks, and the top overflowed in global routing (see *Routing*).

TopMetal2 lines are 6 um apart, so every pair keeps the kit's 5 um for lines wider than 5 um that
run side by side for over 50 um. Each net's 40 um of collector is two lines of 20 um, because the
kit wants a slit in TopMetal2 wider than 30 um (Slt.c.TM2), which single 40 um rails broke.

The supply enters at five tap pins per net, three on the north edge and two on the south. Each tap
is a 20 um TopMetal2 stub from its net's outer collector line to the die edge, drawn as a wire and as
a supply pin of the same shape, so a ring outside the die meets every tap without crossing the other
net. The VSS lines lie inside the VDD lines, so each VSS stub passes through a gap of 32 um cut in
both VDD lines, 6 um clear of their ends on each side, and the TopVia2 cuts under the gap go with
it. Sign-off and the combined IR analysis feed each tap 1 um inside the die edge, where the ring
meets it. The floorplan writes the points to ``build/imb/taps.csv``. For the present netlist they
are:

====  ===========  =================  =================
Net   Edge         x (um)             y (um)
====  ===========  =================  =================
VDD   north        451.08             1,775.60
VDD   north        1,393.64           1,775.60
VDD   north        2,336.20           1,775.60
VDD   south        686.72             1.00
VDD   south        2,100.56           1.00
VSS   north        501.08             1,775.60
VSS   north        1,443.64           1,775.60
VSS   north        2,386.20           1,775.60
VSS   south        736.72             1.00
VSS   south        2,150.56           1.00
====  ===========  =================  =================

A tap's two stubs stand 25 um either side of a sixth, a half and five sixths of the core width on the
north edge, and of a quarter and three quarters on the south edge, VDD to the west.

Placement
---------

After the floorplan, and before the grid, every ``sg13g2_dfrbp*`` and ``sg13g2_dfrbpq*`` flop is
replaced by its scan twin under the same name. The swap is an edit of the database made before the
grid, because scan replacement crashes on this kit once the grid stands. Scan enable and scan data
are tied low through one tie cell until the chains are stitched.

Placement buffers the ports and fixes the clock root cells beside the ``clk`` pin (see *Clock
trees*). It then runs timing-driven global placement at a density of 0.65 in the partition and 0.75
at the top, stitches the scan chains by the flops' places, repairs slew, load and fanout and
legalizes. The scan tie is kept out of the placer's repairs, since its ten thousand pins move to the
chains right after. Once the chains stand, the buffer on each port is kept from later repairs, which
had taken out the one on ``in_valid`` and left the port driving a clock gate. At the top the lane
input buffers are packed into the west strip beside their ports and fenced there, so no other cell
goes into the strip and no wire crosses the column.

Scan chains
-----------

Each level has four chains, on ``scan_in[3:0]`` and ``scan_out[3:0]`` in the partition and on
``scan_in[19:16]`` and ``scan_out[19:16]`` at the top. Every scan flop is on a chain, the SRAM
read capture registers included. ``flow/scan_stitch.tcl`` orders them by the flops' places after the
first global placement.

The core is cut across its long side into four bands that hold equal numbers of flops, and each
band gets the chain whose ports stand on the same side. A chain runs out along one half of its band
and comes back along the other, so it starts and ends beside its ports. Within a half the flops are
taken in steps of 20 um along the core, each step crossed in the opposite direction to the one
before, so neighbouring flops follow each other. In the partition the chains run west from the
scan ports at the south end of the east edge. At the top they run north from the test pins on the
south edge.

=========  ==========================  ================================
Level      Ports                       Flops per chain
=========  ==========================  ================================
imb_lane   ``scan_in[3:0]``            1,301, 1,304, 1,304, 1,304
imb        ``scan_in[19:16]``          611, 611, 611, 608
=========  ==========================  ================================

A chain's first flop reads ``scan_in`` through a ``sg13g2_buf_4`` at the port, which is kept from
later repairs. Its last flop drives the port's buffer, which the RTL tied low until then. No chain
ends on the first stage of ``u_reset_sync``, since a capture there fails the crossing check. The
stitcher swaps such a flop with the one before it. Every ``SCE`` pin is moved from the tie to the
net behind the ``scan_en`` port buffer, and the repair of fanout builds its buffer tree (928
buffers in 19 levels in the partition and 457 in 15 at the top, in the first routed build).

The stitcher cuts a level's flops into bands of an even share rounded up, and the last band takes
the rest, so the chains of a level differ by up to three flops. With ``WINDOW_LENGTH`` of 56 the
partition has 5,213 scan flops, and its ports fix four chains, so the longest holds 1,304 flops and a
load takes 32.6 us at 40 MHz, against about 1,000 flops and 25 us in the plan. The floorplan check
holds every chain to the plan's 1,000 flops and to its level's share, so the partition's chains fail
it and stand in the pending list as a miss.

The ``scan_en`` tree is built for slew, load and fanout alone, and no level times all of it: the
partition's views carry no ``scan_en`` checks, so the top's part is not held to the 2 ns that the
partition's budget leaves it. Flat timing of both levels finds ``scan_en`` 1.146 ns late at the
slow corner in shift mode, after about 4.1 ns at the top and about 11 ns in the partition's tree.
This stands in the pending list as well.

Chains cross clock gate domains, since the bands follow places rather than gates. All of a level's
gates are opened by ``scan_en`` during shift and hang on one clock, so the domains differ only in
insertion delay, and the shift paths get hold repair like any other. No lockup latch is inserted.
A chain that crossed between clocks would need a ``sg13g2_dllrq_1`` with ``RESET_B`` tied high at
each crossing.

Clock trees
-----------

``flow/cts.tcl`` builds each level's tree from the clock root cells that placement fixed beside the
``clk`` pin. It clusters at most eight sinks under a leaf, since the kit's fanout limit of 8 holds on
clock nets too, takes ``sg13g2_buf_2`` to ``sg13g2_buf_16``, and aims at 150 ps of slew at the
register pins. Clock trunks are routed on Metal4 and Metal5, whose lower resistance took 0.15 ns off
the partition's insertion delay. The tree is then followed by a second reading of the constraints,
with ``::clock_tree_built`` set, so that the port delays follow the registers' mean clock arrival.
The buffer trees of ``rst_n`` and ``scan_en``, which placement's repairs had strung into chains of
small buffers, are taken out and built again. Setup is repaired first, then hold with a margin of
0.1 ns at the slow and fast corners together, which the SRAM inputs need at sign-off, and the cells
are legalized.

In the partition the root gate ``u_root_gate`` stands right behind the ``clk`` pin, on the east edge.
Behind it the tree feeds the fine gates (the sorted arrays, SRAMs, register banks, engine and queue)
and the gated registers directly. The ungated branch from the pin takes the input stage, the slot
counter, the ``out_slot``, ``out_valid``, ``out_type`` and ``flag_valid`` registers and the sleep
logic. The tree builder balances both branches together.

At the top the clock mux ``u_clock_mux`` stands right behind the ``clk`` pin, and the datapath's
root gate beside it. The mux output feeds the four partition ``clk`` pins, the reset synchronizer,
the ungated output slot, valid and type registers and the root gate. Each partition's timing view
carries its insertion delay as the clock tree path of its ``clk`` pin, and the tree builder balances
the top's own registers against the partitions' registers behind those pins. Hold on the paths from
the top into the partitions is timed against the views' hold checks and padded by the same repair.

===================================  ==================  ====================================
Figure (slow corner)                 imb_lane            imb
===================================  ==================  ====================================
clock buffers                        841                 495
levels                               11                  16
insertion at the registers, tree     1.58 to 1.76 ns     0.81 ns at the partition pins, 2.79
                                                         ns at the latest register
insertion at the registers, routed   1.88 to 2.36 ns     2.35 to 2.92 ns, the partitions'
                                     (timing view)       registers included
slew at register pins                150 ps              150 ps
===================================  ==================  ====================================

The partition's routed insertion is about 1.9 ns at the slow corner and 1.3 ns at the typical one,
against about 1.2 ns in the plan. The root gate stands at the east end of a 2.5 mm strip, so the
trunk to the input stage and the window arrays is long, and two gates lie on the way to most
registers. At the top the four partition pins are reached at the same time, 0.75 to 0.83 ns behind
``clk``, and the top's registers land among the partitions' registers behind them.

Routing
-------

``flow/grt.tcl`` routes globally on Metal2 to Metal5, with capacity held back for the detailed router
on the lower layers (Metal2 50%, Metal3 30%, Metal4 and Metal5 10%). It then repairs setup and hold
on the global routes, routes the changes and repairs antennas with ``sg13g2_antennanp`` diodes. At
the top, ``flow/imb/grt.tcl`` first puts a diode beside each partition input and beside each gate that
a partition output drives, because the partition's abstract has no antenna values. Diodes of the
lane inputs join the fenced west strip. So do the buffers that repair puts between a lane input's
port buffer and its partition pin (``flow/imb/input_strip.tcl``), which start beside the pin. A
repair cell joins no group by itself, and legalization had moved eight hold buffers out of the fence
to the east strip, 2.6 mm away, so those inputs crossed the die twice along a channel.

``flow/route.tcl`` routes in detail between Metal1 and Metal5, then repairs setup and hold on the
extracted wires with the router's own step (``tools/hooks/routed_repair.tcl``), with a setup margin
of 0.1 ns and the hold margin of 0.1 ns. It then fills the rows with ``sg13g2_fill_*`` cells, without
decap cells, writes ``final.odb`` and ``final.def`` before extraction, and reports the extracted
timing. The router draws Metal1 wires across the fill, and a decap cell's Metal1 fingers short or
crowd them (M1.b) where the cell lands on one. ECO 4 therefore puts decap cells into the routed
layouts only at the places that ``flow/eco4_place.py`` finds clear of those wires. The router's own
filler step, given decap cells, keeps them clear as well (record *Decap cells on the routed
layouts*).

Every stage takes the technology LEF's via resistance, 20 ohm a cut from Via1 to Via4, as sign-off
does. The platform's wire file sets a tenth of that, and with it the partition's routed setup read
+0.22 ns in the flow and -0.06 ns at sign-off, on a window path whose NAND drives 185 fF of wire.
Sign-off also reads the slow corner's wires about 11% above the nominal extraction used here, which
the setup margin of the routed repair covers.

With the full-width via stacks and the reserve of the partition's first run (Metal2 65%, Metal3
50%), the top's east strip was short of vertical tracks. Global routing left 11,563 tracks over the
reserve on 5,056 gcell edges, 23 edges had more wires than free tracks, and setup missed by 0.16 ns
after routing (a path from ``u_lane0/cfg_req_addr`` into ``u_registers``). Four cuts per stack raised
the strips' vertical tracks from 60,954 to 109,068 gcell tracks on Metal2, and the smaller reserve
left no edge above its real track count.

GDS and views
-------------

``flow/gds.py`` streams ``final.def`` through KLayout with the kit's layer map and takes every cell
from its GDS: the standard cells and the SRAM. At the top it then reads the partition's
``final.gds`` over the partition's abstract, so that the partition cell is replaced whole by its own
layout. The kit's cells and vias that both layouts hold are equal, and a pair that differs in size
stops the stream, as does a cell that no GDS holds. The partition's abstract is written with every used layer closed over the
outline, and its timing views for the slow, typical and fast corners each in a session of its own
from the routed and extracted partition, with the constraints read without the driving cell
(``::timing_view``).

Results
-------

The figures below come from the release 1.2 run of commit ea11aee, the flow's own in the merged
mode of both clocks, with the slow and fast corners loaded together for repair. The routed figures
come from the flow's extraction with the kit's nominal rules. The top is timed with the partition's
views.

==============================  ====================  ====================
Figure                          imb_lane              imb
==============================  ====================  ====================
utilization at the floorplan    62.0%                 66.0%
setup WNS, routed, slow         +0.227 ns             +1.027 ns
hold WNS, routed, fast          +0.091 ns             +0.102 ns
SRAM read paths, routed, slow   +0.227 ns             none
router DRC markers              0                     0
antenna diodes                  12                    643
==============================  ====================  ====================

The routed utilization at the top counts its own cells over the core less the column.

Sign-off's whole runs of both levels on the same layouts pass every check, with these figures:

==============================  ====================  ====================
Sign-off figure                 imb_lane              imb
==============================  ====================  ====================
setup slack                     +0.068 ns             +0.129 ns
hold slack                      +0.070 ns             +0.093 ns
clock insertion, slow           1.81 ns               2.71 ns
clock skew                      0.20 ns               0.15 ns
utilization, routed             67.2%                 96.5% with the partitions
==============================  ====================  ====================

Run times
---------

On 4 threads, ``make layout`` takes about 4.5 minutes from the synthesized netlists to both GDS
files.

=======================================  ===========  ======
Stage                                    imb_lane     imb
=======================================  ===========  ======
floorplan                                1 s          1 s
place with scan chains                   16 s         6 s
clock tree and repair                    36 s         12 s
eight timing reports of the tree         10 s         6 s
global route, repair, antennas           13 s         9 s
detailed route, repair and fill          43 s         22 s
eight timing reports of the route        30 s         18 s
GDS                                      8 s          16 s
three timing views and the abstract      18 s         none
=======================================  ===========  ======

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to the floorplan and scan
targets. It prints one line per check, starting with ``PASS`` or ``FAIL``, or with ``OPEN`` where
the check's row stands in the pending list. Besides the macros' count, orientation, order and
keep-outs, the pin sides, the routing layers and the top's west strip, it checks these:

=========================  ========  ==============================================================
Check                      Level     Holds
=========================  ========  ==============================================================
aspect                     imb_lane  outline between 5:1 and 7:1
aspect                     imb       die within 0.005 of 1.6:1
floorplan utilization      imb       cells of the top's ``floorplan.def`` over the core less the
                                     column, within 0.3 points of 66%
utilization                both      placed cells, from one point below the target to eight above
supply taps                imb       three taps per net on the north edge and two on the south,
                                     each a TopMetal2 rectangle on its edge that meets no
                                     TopMetal2 wire of the other net
scan flops                 both      no flop without scan
scan chains                both      four chains traced from ``scan_in`` to ``scan_out`` that hold
                                     every scan flop of the level
chain length               both      at most 1,000 flops on every chain, the plan's target
chain balance              both      no chain longer than the level's scan flops over four,
                                     rounded up
=========================  ========  ==============================================================

The floorplan utilization is counted on the top's ``floorplan.def``, which ``make check-floorplan``
passes with ``--floorplan``, because placement adds and removes buffers. The top's width moves in whole sites of about 0.13 points
each, so 0.3 points holds it within two sites of 66%. Trimming the width to meet 66% may move the
aspect off 1.6 by up to 0.005, about 18 sites. The taps are the shapes of the ``VDD`` and ``VSS``
supply pins shorter than half the die's width, since the grid writes its straps as pin shapes too.
You may give them as ports of one pin or as pins of their own such as ``VDD.extra1``, in orientation
N, which is the only one the check reads.

On the present layouts both levels pass every rule but the partition's chain length, with these
chains:

=========  =============================  ==========  =============  ============
Level      Flops per chain                Scan flops  Balance limit  Length limit
=========  =============================  ==========  =============  ============
imb_lane   1,301, 1,304, 1,304, 1,304     5,213       1,304          1,000
imb        611, 611, 611, 608             2,441       611            1,000
=========  =============================  ==========  =============  ============

``make check-floorplan-faults`` also runs the check on the placed partition without the pending
list, where the chain length must fail.

``scripts/tm2_spacing.py`` measures TopMetal2 in a DEF or GDS. It finds the parts of lines wider than
5 um and fails where any other TopMetal2 faces them closer than 5 um over more than 50 um, and where
any TopMetal2 is wider than 30 um, above which the kit wants slits (Slt.c.TM2). It reads the special
nets' wires and pins, and takes via pads to lie within the wires they join.

==========================  =============================================================
Target                      Runs
==========================  =============================================================
``check-floorplan``         the floorplan check on both placed levels
``check-floorplan-faults``  the check on ``tests/cases/lane_floorplan_faults.def``, which it
                            must fail on a turned SRAM, a north pin, a flop without scan and
                            chains of 3, 1, 1 and 1 flops, and on
                            ``tests/cases/top_floorplan_faults.def``, which it must fail on a
                            die of 1.605:1, a utilization of 64.5%, a VSS tap 10 um short of
                            the north edge and a VDD tap across a VSS line
``check-tm2``               the spacing check on the placed top
``check-tm2-faults``        the check on ``tests/cases/tm2_close_straps.def``, which it must
                            fail on two 10 um straps 4 um apart, and on
                            ``tests/cases/tm2_wide_line.def``, a 40 um line
==========================  =============================================================

Open items
----------

The partition's clock insertion is about 1.8 ns at the slow corner against the plan's first 1.2 ns
(*Design plan*, section Clock tree). The flow extracts with the kit's nominal rules, while sign-off
takes the slow corner at maximum and the fast corner at minimum RC, so the flow's routed setup reads
a little better than sign-off's, which the routed repair's 0.2 ns setup margin covers.
