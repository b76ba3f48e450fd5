Floorplan and placement
=======================

The layout is built in stages, each a Tcl script that the router runs from the repository root. A
stage reads the database of the stage before it and writes its own database and a DEF to
``build/LEVEL``, so you restart from the stage that changed. The partition ``imb_lane`` is floorplanned
and placed first, and its abstract then stands in for the four copies at the top, ``imb``.

========================  =============================  ==========================================
Target                    Writes                         Script
========================  =============================  ==========================================
``floorplan-imb_lane``    ``floorplan.odb``, ``.def``    ``flow/floorplan.tcl`` with
                                                         ``flow/imb_lane/floorplan.tcl``,
                                                         ``flow/scan_swap.tcl``,
                                                         ``flow/imb_lane/pdn.tcl``
``place-imb_lane``        ``place.odb``, ``.def``,       ``flow/place.tcl``, ``flow/report.tcl``
                          ``reports/``
``abstract-imb_lane``     ``imb_lane.lef``,              ``flow/abstract.tcl``
                          ``imb_lane_slow.lib``
``floorplan-imb``         ``floorplan.odb``, ``.def``,   ``flow/floorplan.tcl`` with
                          ``taps.csv``                   ``flow/imb/floorplan.tcl``,
                                                         ``flow/scan_swap.tcl``, ``flow/imb/pdn.tcl``
``place-imb``             ``place.odb``, ``.def``,       ``flow/place.tcl`` with
                          ``reports/``                   ``flow/imb/place.tcl``, ``flow/report.tcl``
``pictures``              ``place.png`` of each level    ``flow/picture.tcl``
========================  =============================  ==========================================

Settings shared by the stages, such as the kit's views, the scan twins of the flops, the row and
margin sizes, the layers and the placement densities, stand in ``flow/settings.tcl``. Each stage
runs on ``THREADS`` threads (4 unless you set it) and logs to ``build/LEVEL/STAGE.log`` with its run
time on the last line.

Partition floorplan
-------------------

The outline is sized from the synthesized netlist, with every flop counted as the scan flop that
replaces it after the floorplan. At 62% utilization, SRAMs included, and a strip six times as wide as
it is tall, the netlist of the first synthesis gives these sizes:

==================================  ================================================================
Size                                Derivation
==================================  ================================================================
cell area                           423,545 um2 of cells and 197,953 um2 of SRAMs = 621,498 um2
core area                           621,498 / 0.62 = 1,002,416 um2
core height                         (1,002,416 / 6) ^ 0.5 = 408.7 um, up to 109 rows = 412.02 um
core width                          1,002,416 / 412.02 = 2,433.12 um (5,069 sites)
outline                             core and a margin of 10 sites and 1 row, 2,442.72 x 419.58 um
SRAM row                            4 x 416.64 + 3 x 10 = 1,696.56 um, centred, 368.16 um from
                                    the core's west edge
rows below the SRAMs                412.02 - 118.78 - 10 = 283.24 um
==================================  ================================================================

The four SRAMs are found by their master, ``RM_IHPSG13_1P_256x32_c2_bm_bist``, and stand in channel
order from west to east, flush with the core's north edge. They keep orientation R0, so their pins,
which are all on the macro's bottom edge, face south into the logic. Rows are cut 10 um south of each
SRAM, for the pins' escape, and 5 um beside it, so the 10 um gaps between neighbours hold no cells.
The ends of the strip, 368 um each, take the input stage in the west and the output, flag,
configuration and MBIST logic in the east. The placer finds those places from the pins and the SRAM
connections alone, so no placement region is set.

The pins are spread evenly along the east and west edges, each edge's list north to south:

====  =====  ===========================================================================  ========
Edge  Pins   Order                                                                        Pitch
====  =====  ===========================================================================  ========
west  36     ``in_data[0..31]``, ``in_slot``, ``in_valid``, ``in_type``                   11.2 um
east  109    ``out_*``, ``flag``, ``flag_valid``, ``cfg_req_valid``, ``cfg_req_write``,   3.7 um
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
the strips' rails and straps stop at the column and the channels stay plain.

The core height solves the utilization for a die of 1.6:1. With the core less the column as the free
area, (1.6 (H + 2 m) - 2 m' - C) H = A / 0.66, where H is the core height, C the column width, m and
m' the vertical and horizontal die margins and A the top's cell area. The channels take the height
that the column leaves, rounded to whole rows and held to 30 um. For the first synthesis:

==================================  ================================================================
Size                                Derivation
==================================  ================================================================
top cell area                       273,985 um2, flops counted as scan flops
column width                        2,442.72 + 2 x 4.8 = 2,452.32 um
core height                         solves to about 1,685 um; the column needs 4 x 419.58 + 3.78
                                    = 1,682.10 um, so the channels round to 0 rows
die                                 1.6 x 1,689.66 = 2,703.36 um wide, 2,703.36 x 1,689.66 um
east strip                          2,693.76 - 20.16 - 2,452.32 = 221.28 um
utilization                         273,985 / (241.44 x 1,682.10) = 67.5%
==================================  ================================================================

Because the channels move in whole rows, the top lands within about 1.5 points of 66%. Here the
partitions abut, which the pins allow, since no partition has a pin on its north or south edge.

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
imb        TopMetal1 in the strips                         6 um straps, alternating every 10 um
imb        TopMetal2 collector rails                       40 um per net on the north and south
                                                           edges, VDD outermost, 6 um apart
imb        TopMetal2 straps                                10 um, alternating every 16 um (31% per
                                                           net), joined to the partitions'
                                                           TopMetal1 by a macro grid
=========  ==============================================  =========================================

The Metal5 straps over the SRAMs reach from 7.6 um to 99.6 um above each macro's south edge, where
they cross ``VDD!`` (up to 38.8 um), ``VDDARRAY!`` (from 45.5 um) and ``VSS!``. Metal5 carries no
straps over the logic. It runs parallel to the Metal1 rails, so straps there would join nothing
below them and would only take tracks from the window network. The rails reach TopMetal1 through
via stacks.

TopMetal2 lines are 6 um apart, so every pair keeps the kit's 5 um for lines wider than 5 um that
run side by side for over 50 um. TopMetal2 covers 65% of the die, within the kit's 25% to 70%.

The supply enters at five taps per net on the collector rails, which sign-off takes as the power
sources. The floorplan writes them to ``build/imb/taps.csv``. For the first synthesis they are:

====  ===========  =================  =================
Net   Edge         x (um)             y (um)
====  ===========  =================  =================
VDD   north        453.76             1,665.88
VDD   north        1,351.68           1,665.88
VDD   north        2,249.60           1,665.88
VDD   south        678.24             23.78
VDD   south        2,025.12           23.78
VSS   north        453.76             1,619.88
VSS   north        1,351.68           1,619.88
VSS   north        2,249.60           1,619.88
VSS   south        678.24             69.78
VSS   south        2,025.12           69.78
====  ===========  =================  =================

The taps on the north edge stand at a sixth, a half and five sixths of the core width, and those on
the south edge at a quarter and three quarters, on the centre lines of the rails.

Scan flops and placement
------------------------

After the floorplan, and before the grid, every ``sg13g2_dfrbp*`` and ``sg13g2_dfrbpq*`` flop is
replaced by its scan twin under the same name. The swap is an edit of the database made before the
grid, because scan replacement crashes on this kit once the grid stands. Scan enable and scan data
are tied low through one tie cell until the chains are stitched, and repair splits that tie into
local ones once the flops are placed.

Placement buffers the ports, runs timing-driven global placement at a density of 0.65 in the
partition and 0.75 at the top, repairs slew, load and fanout and legalizes. At the top the lane
input buffers are packed into the west strip beside their ports and fenced there, so no other cell
goes into the strip and no wire crosses the column. The report stage then reads the placed design
in the func and mbist modes and writes slow-corner setup, with the SRAM read paths apart.

Results at placement
--------------------

Clocks are ideal at placement, and the top is timed with the partition's view from its placed
database, so the top's figures are estimates.

==============================  ===================  ===================
Figure                          imb_lane             imb
==============================  ===================  ===================
utilization at the floorplan    62.0%                67.5%
utilization placed              66.3%                70.6%
setup WNS, func, slow corner    -0.45 ns             +0.19 ns
setup TNS, func, slow corner    -8.73 ns             0.00 ns
SRAM read paths, func           -0.19 ns             none
congestion, tightest tile       105%                 136%
run time, floorplan and place   11 s                 13 s
==============================  ===================  ===================

In the partition the worst paths run through the first-difference logic, about 25 cells in one
cycle. The SRAM read paths miss by up to 0.19 ns: A_CLK to A_DOUT takes 5.4 ns with the 5% derate,
and the capture register's enable gate (0.15 ns) and the scan flop's setup (0.33 ns) leave no room
for the 190 ps of uncertainty.

Checks
------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to the floorplan and scan
targets. It checks the utilization (the target less one point up to eight points of repair above
it), the outline's aspect, the macros' count, orientation and order, that no row or cell lies in a
keep-out or channel, that every pin is on its edge, that no pin or signal wire is above the
specification's top layer, that the top's west strip holds only lane input buffers, that no flop
without scan is left, and that four chains per level need at most 1,000 flops each.

``scripts/tm2_spacing.py`` measures TopMetal2 in a DEF or GDS. It finds the parts of lines wider than
5 um and fails where any other TopMetal2 faces them closer than 5 um over more than 50 um. It reads
the special nets' wires and pins, and takes via pads to lie within the wires they join.

==========================  =============================================================
Target                      Runs
==========================  =============================================================
``check-floorplan``         the floorplan check on both placed levels
``check-floorplan-faults``  the check on ``tests/cases/lane_floorplan_faults.def``, which it
                            must fail on a turned SRAM, a north pin and a flop without scan
``check-tm2``               the spacing check on the placed top
``check-tm2-faults``        the check on ``tests/cases/tm2_close_straps.def``, which it must
                            fail on two 10 um straps 4 um apart
==========================  =============================================================

Open items
----------

The partition has 4,442 flops, so four chains would need 1,111 flops each, and the floorplan check
fails its chain length. The partition's setup at placement misses by 0.45 ns in the first-difference
logic and by 0.19 ns on the SRAM read paths. The chains are not stitched yet, so scan enable and
scan data are still tied low. The partition's timing view is written from constraints that set a
driving cell on every input.
