Dynamic drop, before and after ECO 4
====================================

The static IR check sees only a cycle's average current. At 1.25 times power-virus power the block
draws 1,528 pC a cycle on each rail, and most of it within a nanosecond of the clock's edges, when
the 23,293 registers, the clock trees and the SRAMs switch together. ``make dynamic-ir`` solves both
levels' grids together in time to see how far the rails move within a cycle, first on release 1.5,
which carries no decap cell, and then on ECO 4's layouts (record *ECO 4*). The budget is the plan's
(*Design plan*, section Budgets): at most 60 mV of VDD drop plus VSS bounce at any cell and instant,
static and dynamic together.

The analysis
------------

``make dynamic-ir`` merges the top with four copies of the partition as the static check does, has
the router solve each net at constant currents and write its network as a SPICE deck
(``write_pg_spice``), and solves both decks as one system in time (``flow/dynamic_ir.py``):

- ideal supplies at the ten taps, with no ring or package resistance or inductance,
- each instance's charge per cycle from sign-off's per-instance power at 1.25 times power-virus
  power, drawn as a triangular pulse over its switching window from a timing session of each level
  (``flow/switch_windows.tcl``, functional mode, typical corner, sign-off's typical extraction, no
  derates): a register from its clock arrival to its latest output, a logic cell over its outputs'
  earliest to latest arrival, a clock cell at its output's rising edge and half a period later,
  an SRAM from its clock to its latest data output; a logic or clock window is at least 0.1 ns,
- a register's falling-edge share, the energy of its clock pin's falling edge in the library's
  tables (12.8 fJ for ``sg13g2_sdfrbpq_1``), drawn half a period after its rising edge,
- each cell's capacitance between its VDD and VSS pins: the decap cells and six ordinary cells from
  an AC simulation of the kit's cell netlists with the typical models (``flow/cell_caps.py``:
  ``sg13g2_decap_4`` 17.92 fF, ``sg13g2_decap_8`` 35.47 fF, ``sg13g2_inv_1`` 2.34 fF,
  ``sg13g2_sdfrbpq_1`` 30.70 fF), and every other cell at 0.6887 fF/um2 of its area, the mean of the
  six; the SRAMs' own decoupling left out,
- the grid's own capacitance from the technology LEF's area and edge capacitance of each layer, to
  the substrate,
- backward Euler at 12.5 ps, 500 steps a cycle, from the static solution, until two cycles agree
  within 0.01 mV.

The run first holds every instance at its average current. That must give the static check's worst
drop within 3%, and gave it within 0.01%::

    static: VDD 6.081 mV at constant currents, the static check 6.081 mV at its pins (6.08 mV in its log), 0.01% apart, within 3%
    static: VSS 5.805 mV at constant currents, the static check 5.805 mV at its pins (5.81 mV in its log), 0.00% apart, within 3%

The system holds 1,431,159 nodes, and a run takes about 12 minutes and 3.1 GB on one thread. The
taps' charge per cycle equals the cells' to 0.000% on both nets. Halving the step from 25 ps to
12.5 ps moved the worst figure by 1.4% in a development run, so the step is kept at 12.5 ps.

Release 1.5
-----------

On release 1.5's layouts and the sign-off runs of its release run (commit a279645), with the scripts
of commit 432d598::

    decoupling: decap cells 0.000 nF
    decoupling: cells that do not switch 0.063 nF
    decoupling: cells that switch 1.365 nF
    decoupling: VDD grid 0.126 nF to the substrate
    taps: VDD together peak 2407.6 mA at 4.913 ns, 9.8 times their average, rising at 33.10 A/ns at most
    worst: supply loss top: 116.055 mV (10.970 mV static) at (2646.48, 612.36) um, g_lane[2].u_multiplier.g_half[0].sample_q[8]$_DFF_PP0_, 1.825 ns into the cycle
    worst: supply loss partitions: 121.964 mV (10.008 mV static) at (254.40, 606.69) um, u_lane2/clkbuf_leaf_12__562_, 4.900 ns into the cycle
    dynamic drop at 1.25 x power-virus power: VDD 60.80 mV, VSS 63.39 mV, a cell's supply 121.96 mV, limit 60 mV each: FAIL

The drop is nearly the same everywhere. Even the cells farthest from any hot spot lose most of the
worst figure, and the map is hottest midway between the north and south taps. The peak is the whole
block's current through the grid's resistance from the taps, and not a local shortage: a sorted
array of 784 registers draws 21.95 pC on its edge against 24 pF of its own cells, and at the taps'
peak the static drop scaled by the peak-to-average ratio gives nearly the whole dynamic figure. The
peaks come at the clock's rising edge (1.8 to 1.9 ns, the registers' arrivals) and half a period
later (4.9 ns), when the registers draw their falling-edge share over 0.1 ns.

Before the falling-edge share was drawn (development run at the same layouts, every register's
charge after its rising edge) the worst was 87.6 mV on one rail and 166.4 mV of supply loss, with a
tap peak of 3.74 A. The review's finding D4-1 (*Design review*) led to the change.

ECO 4
-----

ECO 4 puts 85,645 decap cells (2.735 nF) into the fill of both levels, every place that the decap
rule allows (record *ECO 4*). On its layouts, in the release run of commit 6d21fb5 (record
*Release 1.6*)::

    decoupling: decap cells 2.735 nF
    decoupling: cells that do not switch 0.063 nF
    decoupling: cells that switch 1.365 nF
    taps: VDD together peak 1646.8 mA at 1.887 ns, 6.7 times their average, rising at 18.01 A/ns at most
    worst: supply loss top: 82.035 mV (10.973 mV static) at (2646.48, 612.36) um, g_lane[2].u_multiplier.g_half[0].sample_q[8]$_DFF_PP0_, 1.838 ns into the cycle
    worst: supply loss partitions: 79.808 mV (10.445 mV static) at (2242.32, 614.25) um, u_lane2/u_detector.slot_2[0]$_DFF_PN0_, 1.863 ns into the cycle
    dynamic drop at 1.25 x power-virus power: VDD 43.33 mV, VSS 40.69 mV, a cell's supply 82.03 mV, limit 60 mV each: FAIL

=================================  ============================  ============================
Figure                             Release 1.5                   ECO 4 (release 1.6)
=================================  ============================  ============================
decap cells                        0 nF                          2.735 nF (85,645 cells)
cells' own, switching or not       1.428 nF                      1.428 nF
grid, each net                     0.126 nF                      0.126 nF
static drop, VDD and VSS           6.08 mV, 5.81 mV              6.08 mV, 5.81 mV
worst VDD drop: top                60.80 mV                      43.33 mV
worst VDD drop: partitions         59.41 mV                      40.70 mV
worst VSS bounce: top              58.67 mV                      39.70 mV
worst VSS bounce: partitions       63.39 mV                      40.69 mV
sorted arrays, VDD and VSS         59.18 mV, 63.38 mV            38.33 mV, 37.70 mV
partition root gates               53.13 mV, 49.73 mV            36.89 mV, 34.55 mV
top clock roots                    52.16 mV, 49.69 mV            36.23 mV, 34.54 mV
supply loss at one cell: top       116.06 mV                     82.04 mV
supply loss: partitions            121.96 mV                     79.81 mV
supply loss: sorted arrays         118.95 mV                     74.26 mV
taps' peak, each net               2.41 A at 4.91 ns             1.65 A at 1.89 ns
peak over average                  9.8                           6.7
fastest rise, each net             33.1 A/ns                     18.0 A/ns
=================================  ============================  ============================

The decap cells take about a third off every figure and off the taps' peak, and each rail alone now
stays within 60 mV. The supply that a cell sees still falls by 82.0 mV, 22 mV over the budget. The
worst cell is a register of the top's east strip beside ``u_lane2``, 1.84 ns into the cycle, as the
registers' rising edges arrive.

Why the miss stays
------------------

Every fill place that the rule allows holds a decap cell. The rows hold no more: the places that the
rule refuses lie under routed Metal1 wires, and a decap cell there shorts them (record *Decap cells
on the routed layouts*). ``make dynamic-ir-bounds`` solves the same network twice more, once with
every decap cell's capacitance scaled by 1.27, the ratio of decap cells that the rows would hold with
no rule at all, and once with the resistance of every TopMetal1 and TopMetal2 piece and their vias
halved, more than any strap that fits beside the existing ones could give. Neither is a layout.

Both ran at commit f1c73e5 in the build of the release run::

    dynamic bound decap: dynamic drop at 1.25 x power-virus power: VDD 42.80 mV, VSS 37.57 mV, a cell's supply 76.61 mV, limit 60 mV each: FAIL
    dynamic bound metal: dynamic drop at 1.25 x power-virus power: VDD 40.38 mV, VSS 30.75 mV, a cell's supply 70.63 mV, limit 60 mV each: FAIL

==================================  ===========  ==================  ==================
Worst supply loss at one cell       ECO 4        1.27 x decap        top metals halved
==================================  ===========  ==================  ==================
top                                 82.04 mV     76.61 mV            70.63 mV
partitions                          79.81 mV     74.34 mV            59.83 mV
top clock roots                     70.77 mV     65.49 mV            47.80 mV
==================================  ===========  ==================  ==================

Neither clears the budget. All the decap that the rows could hold takes 5 mV off, since the charge
of one clock edge outweighs what the rows can store. Halving the top metals brings the partitions
just under 60 mV but leaves the top's east strip at 70.6 mV, at a clock buffer of the top's tree
3.59 ns into the cycle, where the strip's Metal1 rails and the 20 ohm cuts of Via1 to Via4 below its
straps are unchanged. No strap can be added beside the existing ones either: the top's TopMetal2
straps, 10 um wide with 6 um gaps, alternate VDD and VSS across the whole die, and the partitions'
TopMetal1 straps are their supply pins, which the ECO keeps. Clearing the miss would need several
nanofarads more, which only a change of the floorplan or the grid can give, or a spread of the
registers' clock arrivals, which changes the clock tree. Neither is a metal-only ECO on release
1.5's layouts, and ECO 4 stops at the decap cells. The miss is listed as open in ``signoff/pending``
(``own:dynamic-ir``) and in the README.

Not covered
-----------

- The taps are ideal supplies. The ring's and package's resistance and inductance add to every
  figure, and at 18 A/ns 10 pH alone gives 0.18 V (review finding D4-2).
- Every cell's capacitance counts as decoupling, whether it switches in that instant or not, which
  is optimistic. The SRAMs' own decoupling is left out, which is pessimistic, and an SRAM's charge is
  spread over its whole clock-to-output window.
- The windows come from typical timing with no derates. A register's falling-edge share comes from
  the library's tables at 0.15 ns of clock slew, the mean over the other pins' states.
- The grid's own capacitance goes to an ideal substrate, for VSS too.
- The taps' charge check holds by current balance once the cycle repeats, so it cannot find a wrong
  charge in one cell.
