ECO 2: spare cells
==================

Release 1.3 carried no spare cells, so a logic fix after tapeout would have needed new base layers
at both levels. ECO 2 adds groups of spare cells to release 1.3's routed partition and top in the
places of fill cells, and keeps every placed cell, clock tree and grid shape of release 1.3 where it
was. *Design plan*, section Spare cells, gives the mix, the ties, the grid of groups and the
placement rules, and *Design review*, section Review of ECO 2, the review of the change. The
figures below come from the release run of commit a1faf5f (record *Release 1.4*) unless a line
names another run.

The stage
---------

``make eco2`` runs three steps on each level, the partition first, since the top reads the
partition's views.

- ``flow/eco2_place.py`` reads release 1.3's routed DEF, lays the planned grid of groups over each
  region of standard cells, and puts each cell of a group, largest first, in the nearest run of
  fill cells that no Metal1 signal wire crosses (in the partition, with no Metal2 wire over its
  pins either), within 150 um of the group's anchor.
- ``flow/eco2.tcl`` reads release 1.3's database with sign-off's parasitics of both corners,
  replaces those fill cells by the spares, ties each group's 23 inputs to its three tie-low cells,
  legalizes the partition with every other cell locked, routes the tie nets incrementally, fills
  the gaps and writes the DEF and database. It stops if the router leaves a finding on a spare, or
  more findings than the release had.
- ``flow/eco2_report.tcl`` times the result in every mode at both corners, one session each, and
  make writes the netlist, GDS and the partition's views, and merges the top's GDS with the changed
  partition.

::

    place: 35995 fill cells in 114 rows
    place: 133646 Metal1 and 242233 Metal2 wire shapes of signal nets by row
    place: 448 spare cells in 32 groups written to build/eco2/imb_lane/spare_places.csv
    Spare cells read: 448 in 32 groups, for 785 fill cells
    Spare cells placed: 448 in 32 groups, 0 moved by the legalizer
    Router's findings after the ECO: 0, 0 of them on spare cells or tie nets
    eco2: the partition's abstract is release 1.3's
    Spare cells in the fence input_strip: 84
    Spare cells placed: 252 in 18 groups, not legalized, placement check passed
    Router's findings after the ECO: 512, 0 of them on spare cells or tie nets

The top's 512 findings are the router's own reading of its TopMetal1 bridges over the partitions'
supply pins, which the top draws after its route. The release had the same 512, and sign-off's
rule decks pass them. The top's legalizer counts the partitions into its rows and refuses to run
(DPL-0038), so there the placement check alone confirms the new cells legal.

How the placement came to be
----------------------------

A first trial placed the groups in the nearest fill and left the router to make room. Fill cells
carry no metal but their rails, so the release's Metal1 wires crossed many of the new cells. The
router started from 4,478 shorts and moved 263 of the partition's nets, among them clock leaves and
the port net ``in_data[17]``, whose new antenna figures changed the partition's abstract. Marking
every other net dont-touch changed nothing. Taking only places that no Metal1 wire crosses cut the
moved nets to 80, and keeping the pins clear of Metal2 as well to 13, none of them a clock or port
net. In the top's strips, Metal2 covers nearly every place, and the same rule spread the groups
over hundreds of um, so the top keeps the Metal1 rule alone and lets the router move 28 nets.

The review then found the spare registers' clocks open, since the tie loop took only pins of type
``SIGNAL``, and the top's groups split across the die, since a cell went to the nearest place clear
of the grid's via columns anywhere. The tie loop now takes clock pins, a cell keeps clear of a via
column only when that costs at most 50 um, and no cell may lie more than 150 um from its anchor.
With those rules the partition moves 6 neighbouring nets and the top 28.

Before and after
----------------

=========================================  ===================  ===================
Figure                                     imb_lane             imb
=========================================  ===================  ===================
spare groups, cells                        32, 448              18, 252
share of the level's standard cells        1.63%                1.40%
greatest distance to a group's centre      177.8 um             194.7 um
greatest distance to a spare of one kind   224.8 um (xor2)      235.2 um (register)
widest group                               102.7 x 128.5 um     101.3 x 124.7 um
cells added (sign-off, registers apart)    416 (goal 416)       234 (goal 234)
nets rerouted (sign-off)                   102 (goal 192)       82 (goal 108)
fill cells removed, placed again           785, 894             465, 500
setup slack, slow                          +0.0679 -> +0.0676   +0.838 -> +0.822
hold slack, fast                           +0.0699 -> +0.0700   +0.096 -> +0.098
DRC, LVS, antenna                          clean                clean
=========================================  ===================  ===================

The partition's setup slack moved by 0.3 ps, and its LEF is byte for byte release 1.3's. Its
timing views differ only in the last digits of a few index values, so the top's sign-off, flat
timing and the IR and power analyses were run again on them.

The top's worst setup path is the one of release 1.3, from ``u_lane0``'s ``cfg_req_addr[7]`` to
``u_registers.response_data[13]``, and lost 16 ps. Its wires did not move. The tie nets of groups
g11 and g12 run beside two of its nets in the east strip, and their coupling adds 2.1 fF to
``net1273`` (``rebuffer1273``) and 1.4 fF to ``u_registers._0288_`` (``u_registers._1690_``),
which slows those two stages by 2 and 8 ps and the rest of the path by their slower edges::

    release 1.3:  3   38.9935    0.0705    0.1782    4.5621 v rebuffer1273/X (sg13g2_buf_4)
                  4   42.8291    0.2891    0.2706    4.8327 ^ u_registers._1690_/Y (sg13g2_nand3_1)
                                                   0.8380   slack (MET)
    release 1.4:  3   41.1159    0.0732    0.1806    4.5666 v rebuffer1273/X (sg13g2_buf_4)
                  4   44.2577    0.2979    0.2786    4.8452 ^ u_registers._1690_/Y (sg13g2_nand3_1)
                                                   0.8220   slack (MET)

Equivalence of both final netlists to release 1.3's RTL passed (``make eco2-equiv``), and
sign-off's equivalence and RTL checks pass at both levels, so the spares change no function.
