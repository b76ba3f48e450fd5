Decap cells on the routed layouts
=================================

Release 1.5 fills its rows with ``sg13g2_fill_*`` cells alone. ECO 4 adds decap cells to its routed
partition and top without moving a cell or rerouting a net, so the decap cells can only take fill
places of the routed layouts. This record finds which rule decap cells break there and why, and
gives the placement rule that ``flow/eco4_place.py`` follows. Every figure comes from ``make
decap-trial decap-rule-faults`` at commit 3249438 with the decap trial's scripts added, on release
1.5's partition (``build/eco3/imb_lane``) and top (``build/eco2/imb``).

The trial
---------

``make decap-trial`` fills copies of both routed levels in three ways (``flow/decap_trial.tcl``):

- stock: the router's filler step with the platform's list ``sg13g2_fill_1 sg13g2_fill_2
  sg13g2_decap_4 sg13g2_decap_8``, after ``remove_fillers``,
- blind: a decap cell in every fill run that has room for one, wires or not
  (``flow/eco4_place.py --no-rule``), the gaps filled again with fill cells,
- rule: the places of ``build/eco4/LEVEL/decap_places.csv``, chosen by the rule below.

Each copy is checked by the router (``detailed_route -check_only``, and ``drt::check_drc``, which also
checks pairs of fixed shapes), and on the partition also by the kit's KLayout deck, Metal1 table, on
a GDS streamed with ``flow/gds.py``. ``flow/decap_trial.py`` drops every marker that the unchanged
release has too, names the decap cell and the other shape of each new marker, and fails the rule's
copy on any new marker. The top's 512 TopMetal1 shorts and 896 markers of ``drt::check_drc`` are the
release's own (record *ECO 2*) and drop out.

===============  ======  =============  ==================  ==================  ==============
Copy             Level   Decap cells    Router's check      Fixed pairs         Metal1 table
===============  ======  =============  ==================  ==================  ==============
stock            part.   19,523         0                   0                   0
blind            part.   24,891         20,975              21,084              5,334
rule             part.   19,745         0                   0                   0
stock            top     6,561          0                   0                   not run
blind            top     8,617          7,557               7,609               not run
rule             top     6,665          0                   0                   not run
===============  ======  =============  ==================  ==================  ==============

The counts are new markers. The blind partition's, by rule and cause::

    trial: drc        Short           Metal1   15723  decap against a routed wire of a signal net
    trial: metal1     M1.b            Metal1    3649  decap against a routed wire of a signal net
    trial: drc        Metal Spacing   Metal1    2858  decap against a routed wire of a signal net
    trial: drc        Metal Spacing   Metal1    1789  decap against a via landing of a signal net
    trial: metal1     M1.b            Metal1    1642  decap against a via landing of a signal net
    trial: drc        Short           Metal1     605  decap against a via landing of a signal net
    trial: metal1     M1.a            Metal1      43  decap against a routed wire of a signal net
    trial:     at (8.690, 133.900) - (9.015, 134.060) um, decap_009784 against net scan_en_tree_1_11_out
    trial:     at (2500.075, 218.480) - (2500.175, 218.655) um, decap_015316 against net u_detector.u_threshold.slot_delay\[0\]

Cause
-----

Every new marker lies between a decap cell and a routed Metal1 wire or via landing of a signal net.
None lies between a decap cell and a neighbour cell's pin or obstruction, or between two decap cells
at an abutment. A fill cell holds Metal1 in its rails alone, and the router draws Metal1 wires and
via landings across the fill between them: 10,882 of the release partition's 36,104 fill cells,
and 5,074 of the top's 14,422, have routed Metal1 between their rails (``flow/eco4_place.py``). The decap cells' VDD and VSS fingers fill most of that band (from 0.13
um of the cell's edge, VSS up to 1.81 um and VDD down to 1.47 um above the cell's base). Where a
finger covers a wire, the wire is shorted to a supply (router: Short). Where it comes within 0.18
um, Metal1's space rule breaks (router: Metal Spacing, deck: M1.b), and where a wire crosses a
finger's edge, the merged shape leaves a neck narrower than 0.16 um (M1.a). The deck sees no short,
since a short merges two shapes into one. The fault run shows it: one decap cell over a wire gives
two router Shorts and no marker of the deck.

Neighbour cells can't break the rule. Between its rails, every cell of the kit keeps its Metal1 at
least 0.105 um from its side edges (``sg13g2_and2_1``), and the decap cells keep theirs 0.13 um
(``decap_4``) and 0.155 um (``decap_8``), so abutting shapes are at least 0.235 um apart. The
router's filler step, given the platform's list, already keeps decap cells clear of the routed
Metal1: its copies show no new marker, and beside its 19,523 decap cells in the partition it put
23,035 ``fill_2`` and 6,548 ``fill_1`` cells, where the blind copy needs 4,604 and 8,435. The
markers appear where decap cells go in without regard to the wires, as an ECO that takes fill
places by position alone would put them.

The rule
--------

A decap cell takes a fill place of a routed layout only where no Metal1 shape of a routed net
(wire or via landing), and no Metal1 shape of a neighbour cell or block, lies within 0.22 um of the
decap cell's own Metal1 between the rails. The rails are left out on both sides, since they are the
same in fill and decap cells and a finger's end inside a rail merges with it. 0.22 um is the widest
entry of the kit's Metal1 spacing table, so the rule needs no run length. A decap cell replaces
whole fill cells, in the row's orientation (its mirror is tried too and was never needed), and the
gaps are filled again with fill cells.

``flow/eco4_place.py`` walks each run of abutting fill cells and takes ``sg13g2_decap_8`` first,
then ``sg13g2_decap_4``. Every place that the rule allows is taken, so no region needs to come
first.

==========================================  ===================  ===================
Figure                                      imb_lane             imb
==========================================  ===================  ===================
``sg13g2_decap_8``, ``sg13g2_decap_4``      15,838, 3,907        5,015, 1,650
decap area                                  229,510.7 um2        75,669.6 um2
share of the fill area                      71.1%                66.8%
fill cells replaced                         21,450               7,570
refused sites: routed Metal1 wire           28,856               9,670
refused sites: via landing                  193                  37
refused sites: run shorter than a decap_4   22,312               10,980
refused sites: neighbour cell               0                    0
new markers of the rule's copy              0                    0
==========================================  ===================  ===================

A refused site is a start position in a fill run at which neither decap cell may go.

Bad input
---------

``make decap-rule-faults`` writes a list with one ``sg13g2_decap_4`` at the first place the rule
refuses for a wire, at (156.48, 3.78) um in the partition, and runs the rule's copy on it. Its check
fails::

    trial: drc        Short           Metal1       2  decap against a routed wire of a signal net
    trial:     at (157.010, 5.380) - (157.335, 5.540) um, decap_000000 against net u_detector.u_window.g_array\[1\].stored\[621\]
    trial: FAIL, imb_lane fault has 4 new markers
    decap faults: the check fails on the decap against the rule

``make decap-trial`` took 1,151 s, of which each of the partition's copies took 250 to 280 s
(mostly the deck), and each of the top's under 20 s. ``make decap-rule-faults`` took 237 s.

Not checked
-----------

- The kit's deck ran on the partition's Metal1 table alone. Its other tables, its density rules,
  its antenna rules and the top's GDS were not run. Sign-off's DRC and LVS were not run on any copy.
- Merging the Metal1 layer of the partition's GDS in KLayout, outside the deck, gives a Metal1
  density of 31.33% for the release and 38.26% for the rule's copy, against the kit's global
  bounds of 35% and 60% (M1.j, M1.k). The release's own figure is below M1.j, which its sign-off
  does not check.
- The ECO stage that reads the place list, and its timing, IR drop and power, are not part of this
  trial. The decap cells' leakage was not estimated.
- The KLayout deck sees no short, so the rule's copy is judged by the router's checks, which do.
