ECO 4: decap cells in the fill of both routed levels
====================================================

Release 1.5 carries no decap cell, and the dynamic drop analysis found the supply that a cell sees
falling by 122 mV within a cycle at 1.25 times power-virus power (record *Dynamic drop*). ECO 4
puts decap cells into the fill of release 1.5's routed partition and top, at the places that the
rule of record *Decap cells on the routed layouts* allows, and changes nothing else: every logic,
clock tree and spare cell keeps its place, and no net is routed again. The RTL, the benches and the
partition's pins and abstract stay release 1.5's. The figures below come from the release run of
commit 6d21fb5 (record *Release 1.6*).

The stage
---------

``flow/eco4_place.py`` reads each level's routed DEF and lists the decap places (``make
decap-places``). ``flow/eco4.tcl`` then reads release 1.5's database of the level, removes the fill
cells that the list names, places the decap cells, joins their supply pins to the rails, fills the
gaps again with fill cells and writes the database. It stops on a place list that names a missing
or non-fill cell or a decap master it does not know, on a decap supply pin off its rail, and on any
change of a logic cell's master, place, orientation or status, of any net's signal wiring or supply
boxes, or of the die, core and pins. The router's own check runs before and after, and a new
finding stops the stage::

    Logic, clock tree and spare cells kept: 27573, nets noted: 27407
    Decaps read: 19745, 229510.7 um2, for 21450 fill cells
    Decap supply pins on VDD and VSS: 39490
    Router's findings after the ECO: 0, on the release: 0
    Fill cells: 21450 removed, 3985 placed again
    Router's findings after the ECO: 512, on the release: 512      (the top's TopMetal1 bridges)
    Decap cells on imb: 6665 (sg13g2_decap_8 5015, sg13g2_decap_4 1650), 75669.6 um2

``make eco4-faults`` shows the stage stopping on two bad lists: 200 decap cells on fill places that
the rule refused (754 new router findings) and a spare inverter named as fill.

==================================  ===============  ===============
Figure                              ``imb_lane``     ``imb``
==================================  ===============  ===============
``sg13g2_decap_8``                  15,838           5,015
``sg13g2_decap_4``                  3,907            1,650
decap area                          229,510.7 um2    75,669.6 um2
decap capacitance                   0.632 nF         0.207 nF
fill cells removed, placed again    21,450, 3,985    7,570, 1,560
router's findings before, after     0, 0             512, 512
stage time                          6 s              5 s
==================================  ===============  ===============

The four partitions and the top together carry 85,645 decap cells and 2.735 nF.

Sign-off's frozen check
-----------------------

``imb_lane_eco4`` is frozen against release 1.5's routed partition and ``imb_eco4`` against release
1.5's top, keeping placement, pins, pin order, outline and clock tree, with goals of no cell added,
removed, moved or resized and no net rerouted. The frozen check counts neither fill nor decap cells,
both spacers in the library, so these goals hold the logic cells and the signal nets alone, and the
decap count is the stage's own. ``base_layers`` is not kept, since every exchanged fill and decap
cell counts as a change of it. LVS reads the layout's DEF, decap cells included, and matches their
devices in the GDS.

Both configurations gave SIGNOFF PASS in the release run::

    SIGNOFF PASS imb_lane_eco4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS imb_eco4: 30 passed; not applicable: lock, rebuilt, faults, record

The partition's frozen check passed all 7 kept items with 0 changes, and its goals 0 cells added,
removed, moved and resized and 0 nets rerouted; the top's passed alike. Sign-off's LVS compared
67,439 instances in the partition, against 63,677 on release 1.5, and found no open, short or
device outside the netlist's cells. Its DRC ran 862 rules with no marker, and notes that it does
not check density. The partition's abstract is release 1.5's byte for byte, so the top was timed on
the same views.

Before and after
----------------

The router's timing of each level, on its own extraction, in every mode at both corners (``make
eco4``), before and after:

======================  =======================  =================
Level, mode, corner     release 1.5 setup, hold  ECO 4 setup, hold
======================  =======================  =================
partition func slow     +0.224, +0.174           +0.224, +0.175
partition capture slow  +0.236, +0.314           +0.232, +0.315
partition func fast     +1.995, +0.091           +1.994, +0.091
partition shift slow    +7.549, +0.314           +7.548, +0.315
top func slow           +1.013, +0.330           +1.008, +0.331
top func fast           +2.369, +0.102           +2.369, +0.102
======================  =======================  =================

The mbist rows equal the func rows, and the top's capture and shift rows move as its func rows. The
router's extraction sees the decap cells' Metal1 beside the signal wires, which costs up to 5 ps of
setup there. Sign-off's extraction gives the partition the same slack as release 1.5 and the top
1.5 ps less setup and 0.3 ps less hold (record *Release 1.6*).

========================================  ====================  ====================
Figure                                    release 1.5           ECO 4
========================================  ====================  ====================
idle power (against the workload's)       4.42 mW (2.6%)        4.48 mW (2.7%)
combined static IR drop, VDD and VSS      6.08 mV, 5.81 mV      6.08 mV, 5.81 mV
worst wire current over its limit         0.380                 0.380
clock balance between the levels          -0.084, -0.031 ns     -0.084, -0.031 ns
dynamic supply loss at one cell           122.0 mV              82.0 mV
========================================  ====================  ====================

The idle power gains the decap cells' leakage, 0.06 mW, and stays far inside the specification's
15%. The static drop and the current densities do not change, since decap cells draw no average
current beyond their leakage. The dynamic figures are in record *Dynamic drop*, which also shows why
the supply loss stays over the budget.
