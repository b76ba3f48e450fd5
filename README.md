# Thimbleweed-IMB

Thimbleweed-IMB is the interference burst detector and tapered blanker of a 16-channel imaging radar
SoC, in IHP SG13G2 at 160 MHz. Four identical partitions (`imb_lane`) each take one lane of four
time-interleaved channels, estimate each sample's magnitude, keep a sorted window of the last 56
magnitudes per channel and flag samples that stand out from the median. The top (`imb`) fuses the
16 flags by a programmable vote, dilates the mask by guard intervals and blanks the lanes with
raised-cosine tapers, so that every sample leaves exactly 800 cycles after it entered.

![The top imb, routed](doc/images/imb_final.png)

*The top `imb` of release 1.5: the four partitions (grey outlines, their cells green) in a column on
the west, each with its four SRAMs (blue) along its north edge, and the top's own cells (orange) in
the strip on the east and in the narrow input strip west of the column. The thin magenta outlines are
the spare groups, each drawn around its 14 cells with a 6 um margin: 32 in every partition, and 18 at
the top. The five thick yellow ones in each partition are those that ECO 3 took cells from. Filler
cells, routing and the power grid are left out. Drawn by `flow/gds_picture.py` (`make
build/eco3/imb/final_gds.png`) from the merged GDS of the release run of commit a279645. Release 1.6
adds only decap cells in the places of fill cells, which the picture leaves out as it leaves out the
fill, so the picture stays release 1.5's.*

## Targets and results

Release 1.6 is ECO 4 on release 1.5: decap cells in the places of fill cells at both levels,
19,745 in each partition and 6,665 at the top (2.735 nF), wherever no routed Metal1 comes near their
fingers, with every other cell, pin and wire as released. Release 1.5 is ECO 3 on release 1.4: each
SRAM wrapper's clock gate also opens while the memory test owns the SRAMs, a patch of the RTL drawn
in metal alone from release 1.4's spare cells. Release 1.4 is ECO 2 on release 1.3 (spare cells at
both levels), and release 1.3 is ECO 1 on release 1.2. No ECO changes the RTL, flow scripts or
databases of the releases below it, and each is a scripted stage on their routed layouts (`eco/`,
`flow/eco1.tcl`, `flow/eco2_place.py`, `flow/eco2.tcl`, `flow/eco3.tcl`, `flow/eco4_place.py`,
`flow/eco4.tcl`, records *ECO 1* to *ECO 4* in `runs/`). Every figure below comes from one `make
signoff` in a clean checkout of commit 52acedf, which rebuilt releases 1.2 to 1.5, applied ECO 4
and ran every own check (record *Release 1.6*, figures in `runs/signoff.csv`), and which gave the
same figures as the first run at 6d21fb5 (records *Release 1.6*, *ECO 4* and *Dynamic drop*),
unless a row names another run. The scan chain length and the routed gate are from the landing
checks at commit 9a48c60 (record *Routed gate and scan chain limit*). Setup is at the slow corner (1.08 V, 125 C) and
hold at the slow and fast corners, with 5% derates and 190 ps and 50 ps of uncertainty, in every
mode. Sign-off times the top on the partition's views, and the flat timing of both levels together
stands beside it.

| Target | Specification | Result | Status |
|---|---|---|---|
| Throughput | 640 Msamples/s | 640.0 (top bench, workload run); 160.0 a lane in the partition bench | met |
| Latency | exactly 800 cycles on every channel | 800 on every channel (top bench); 796 in the partition | met |
| Setup, 6.25 ns | no negative slack | sign-off +0.065 ns (`imb_lane_eco4`), +0.821 ns (`imb_eco4`); flat +0.065 ns in func and capture, +10.459 ns in shift | met |
| Hold | no negative slack | sign-off +0.069 ns (`imb_lane_eco4`), +0.096 ns (`imb_eco4`); flat +0.037 ns at the fast corner | met |
| Clock balance between the levels | within 0.1 ns (*Port budgets*) | top output port registers against the partitions' registers, flat: -0.084 ns fast, -0.031 ns slow | met |
| Port delays | 2.8 ns in, 2.5 ns out at the top | constrained in every functional mode, and the partition's scan ports held to the 14 ns of *Port budgets* in shift in every partition configuration; sign-off's port checks pass | met |
| Size | about 117,000 cells as placed | 126,224 placed standard cells (27,109 a partition, 17,788 top) and 2,044 spare cells (448 a partition, 252 top), with fill, decap and antenna cells apart and no tap cells; 104,202 synthesized in release 1.2; `WINDOW_LENGTH` 56 | reported, 8% over plan |
| Spare cells | groups over every row with logic (the plan's section Spare cells) | 32 groups of 14 cells in each partition (1.63% of its standard cells) and 18 at the top (1.40%); every standard cell within 177.8 um and 194.7 um of a group's centre, against the plan's 200 um; 9 spares of each partition used by ECO 3, held to the change, and every other input tied, at most 8 loads a tie cell, every other output open (`make check-spares`) | met |
| Utilization | 62% partition, 66% top | 62.0% and 66.0% at the floorplan (67.2% partition routed) | met |
| Outline | 1.6:1, long side east-west; die area goals | die 2,837.28 x 1,776.60 um (1.597:1), 5,040,712 um2 against 5,042,000; partition 2,573.28 x 438.48 um, 1,128,332 um2 against 1,128,400 | met |
| Supply taps | five per net on TopMetal2, three north, two south | ten TopMetal2 pins at the die edges, each reachable without crossing the other net | met |
| Channels between partitions | at most 30 um | 3.78 um | met |
| Signal layers | Metal1 to Metal5 | nothing above Metal5. Sign-off's routing check counts 0 router findings at both levels (its figure `router_violations`), and its antenna check is clean. The router's check of the whole top, which the ECO 2 and ECO 4 stages run before and after their change, lists 512 shorts on TopMetal1 where the top's bridges meet the partitions' supply pins, drawn after the top's route; they were there before ECO 2, sign-off's DRC deck passes them (record *ECO 2*), and they stand in the pending list, since the landing checks' routed gate reads those reports | met |
| DRC and LVS | clean, no waiver | clean at both levels, the top's GDS with ECO 4's partitions merged in; LVS matches the decap cells' devices | met |
| Static IR drop | 2% (24 mV) per rail at 1.25 times power-virus power, both levels together | 6.08 mV (0.51%) on VDD, 5.81 mV (0.48%) on VSS in the top's east strip, as at release 1.5; per level at power-virus power 0.03% in the partition, 0.38% at the top | met |
| Dynamic drop | VDD drop plus VSS bounce at one cell, static and dynamic together, at most 60 mV at 1.25 times power-virus power, with the supply at the taps within 5% (*Design plan*, section Budgets) | 82.0 mV at a register of the top's east strip (122.0 mV on release 1.5); 43.3 mV on VDD and 40.7 mV on VSS alone; both levels' grids solved together in time with ideal taps (`make dynamic-ir`) | missed, pending |
| Decoupling | decap cells wherever the fill of the routed layouts allows them (*Design plan*, section Budgets) | 85,645 decap cells, 2.735 nF, in every fill place clear of routed Metal1 by 0.22 um; 1.43 nF more in the cells themselves; each tap's current over a cycle in the hand-off views | met |
| Electromigration | the kit's average current limits (*Design plan*, section Budgets) at 1.25 times power-virus power and at the sustained workload's power, both levels together | worst wire at 0.380 of its limit (a Metal1 rail of `u_lane3` under the south collector lines), worst tap stub 0.187 (59.9 mA on 20 um of TopMetal2), worst via array 0.044; 0.267 at the sustained workload; clock and signal nets screened with a bound of their average current, worst 0.287 (a clock net of the partition's sorted arrays) | met |
| Power at the virus workload | about 0.2 W (the plan's estimate) | 234.8 mW for the block, 54.09 mW in each partition | measured |
| Idle standard-cell power | at most 15% of the sustained workload's | 2.7% (4.48 mW idle against 168.5 mW; 4.42 mW on release 1.5 before the decap cells' leakage), every root gate closed | met |
| Scan chain length | about 1,000 flops, 25 us a load at 40 MHz (*Design plan*, section Test) | 1,304 flops and 32.6 us in the longest partition chain, 611 at the top; the 20 scan ports fix four chains a partition, which holds 5,213 scan flops at `WINDOW_LENGTH` 56 | missed, pending |
| Scan | full scan, 20 chains | 20 chains of 1,301 to 1,304 flops in the partitions and 608 to 611 at the top, shifted and captured on the final netlists in 24 rounds of one to three pulses, with no register capturing an unknown value; the 146 spare registers on no chain, clock and reset tied | met |
| MBIST | all 16 SRAMs, by packet | done and pass on the routed netlists; a stuck bit gives fail bit 9 alone; a start while the partitions are awake passes at both levels on RTL and netlists, with every SRAM's edges at each test's start and end as *Interface* gives them | met |
| Coverage | 90% of lines and branches | partition 100% of lines and 99.2% of branches (`lane_tb`); top 100% and 99.0% (`imb_tb`) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 20 of 20 (`lane_tb` alone); top 26 of 30 and 18 of 20 | met |

![Combined IR map](doc/images/ir_combined.png)

*Static drop on VDD of the top's and the partitions' grids together at 1.25 times power-virus
power, from the release 1.6 run. The five tap pins per net are the black squares on the north and south
edges. Drawn by `flow/ir_report.py` in `make ir-combined`; *Integration notes*, section IR maps,
has the zoomed, per-level and idle maps.*

## Running it

You need the installed tools named in [tools/README.rst](tools/README.rst) and the machine's
sign-off command `signoff`, which judges every check. The test command, which CI runs from a clean
checkout, is

    .ci/run

It installs what it uses and calls `make ci`: the reference model's self-test, sign-off's lock,
design, bench and coverage checks of releases 1.4 and 1.5 at both levels and the mutants of release
1.5, both benches in the four-state simulator for each of those releases' benches, the layout of
both levels at full size from synthesis to GDS, the routed gate on both levels (every mode's setup
and hold at both corners and the router's reports, against the pending list) with its bad inputs,
`signoff run --early` on each placed DEF, the floorplan and TopMetal2 checks, equivalence of the final netlists with the RTL, the four-state reset
and MBIST simulations, ECO 1 with its equivalence and its proof against the frozen RTL, ECO 2 with
its equivalence, ECO 3 with its equivalence, its proof and the spare cell check with its used
spares, ECO 4 with its stage's bad place lists, the routed gate on the layouts of ECO 1 to ECO 4, the awake memory test start on release 1.5's RTL and
on release 1.4's (its bad input), the scan simulation on release 1.5's netlists and on release 1.2's
(its bad input), flat timing on bad inputs, the hand-off views and pictures, the own checks' runs on
bad inputs, and the dynamic drop check's bad inputs on ECO 4's layouts, with sign-off's extraction
and the flow's power analysis of the workload in place of a whole sign-off run. The benches and
four-state runs of releases 1.2 and 1.3 left CI with release 1.5 and run with `make
signoff-earlier`. It took 886 s from a clean checkout of commit 9a48c60, within the half hour that the landing checks
aim at (2,481 s at commit 6cbadf1, in an earlier run). Make `build/` a link to a scratch folder first
if you want the results outside the checkout.

`make signoff` rebuilds both levels to GDS, applies ECO 1 to ECO 4 (`make eco1 eco2 eco3 eco4`),
and runs the whole sign-off of release 1.6's two configurations, the partition before the top, while
the equivalence checks, the proof of ECO 3 and the simulations on the final netlists run beside
them. Every other own check then reads release 1.6's layouts, each with its run on a bad input, and
`make views` writes the hand-off views. It took 2,743 s at commit 52acedf (8,096 s at commit 6d21fb5,
with the landing checks running beside it) and runs outside CI, and it ends with exit status 2 while the
dynamic drop check fails. The configurations of releases 1.2 to 1.5 are not part of it: they run by
name, with `make signoff-earlier`, and their last whole runs are in records *Release 1.3* to
*Release 1.5*. Single
steps are `make synth`, `make layout`, `make eco1`, `make eco2`, `make eco3`, `make eco4`, `make cells`, `make
cells-placed`, `make signoff-bench`, `make sim-4state`, `make sim-virus`, `make equiv`, `make
pictures` and `make views`, and each own check by its name:

| Check | Target | What it holds |
|---|---|---|
| flat timing | `make flat-timing` | both levels' final netlists with sign-off's parasitics, every mode, slow and fast, and the clock skew between the levels within 0.1 ns |
| scan shift | `make sim-scan` | all 20 chains traced, shifted and captured on the final netlists, with no register capturing an unknown value over one to three capture pulses; `make sim-scan-release` shows it failing on release 1.2 |
| runs on the final netlists | `make sim-netlist` | the review's runs R1 to R4 and the reset benches, every register cell checked for X |
| combined IR drop | `make ir-combined` | the top's and the partitions' grids together at 1.25 times power-virus power |
| dynamic drop | `make dynamic-ir` | both levels' grids solved together in time over whole cycles at 1.25 times power-virus power, each instance's charge drawn over its switching window from timing, the cells', decap cells' and grid's capacitance between and on the rails, against 60 mV of VDD drop plus VSS bounce at a cell and 60 mV on each rail; the same network at constant currents must give the static drop within 3%; `make dynamic-ir-bounds` solves it with more decap capacitance and less top-metal resistance |
| decap trial | `make decap-trial` | copies of both routed levels filled with decap cells by the stock filler step, in every fill run, and by ECO 4's rule, each held to the router's checks (and on the partition to the kit's Metal1 rules) against the release; the rule's copies must add no marker |
| electromigration | `make em` | every supply wire, via array and tap stub of both levels together against the kit's average current limits, at 1.25 times power-virus power and at the sustained workload's power, with the current of each tap; and every routed clock and signal net of both levels screened with a bound of its average current |
| idle power | `make power-idle` | idle standard-cell power against the workload's, and every root gate closed |
| floorplan and TopMetal2 | `make check-floorplan check-tm2` | utilization and aspect, channels, pin sides, tap pins, macros, chains of at most 1,000 flops, layers, TopMetal2 spacing and width |
| routed gate | `make check-routed`, `make check-routed-ecos` | each routed layout's setup and hold in every mode at both corners, from the flow's final timing reports, and the router's findings in its reports, none negative or found unless the pending list names it; release 1.2's levels, and ECO 1 to ECO 4's after their stages |
| equivalence | `make equiv`, `make eco1-equiv`, `make eco1-proof`, `make eco2-equiv`, `make eco3-equiv` | the final netlist of each level against the RTL, ECO 1's partition against the patched RTL, the patched RTL against the frozen RTL with `test_mode` low, release 1.4's netlists against release 1.3's RTL, and ECO 3's partition against release 1.5's RTL |
| proof of ECO 3's patch | `make eco3-proof` | release 1.5's SRAM wrapper, with the memory test engine, against release 1.4's: every port and register equal, and each extra SRAM edge idle with `A_BIST_EN` low (SymbiYosys, by induction) |
| spare cells | `make check-spares` | each level's groups, mix, ties, fanout, rows, fences and the 200 um bound, and the lists of spare cells for the hand-off; with `SPARE_USED`, as for release 1.5, the spares that ECO 3 used against the change and every other spare against its ties |
| awake memory test | `make sim-mbist-awake`, `make sim-mbist-awake-netlist` | a memory test started while the partitions are awake, in both benches: passes on release 1.5's RTL and final netlists, and must stop on release 1.4's RTL at the SRAM's select rule |

The SDC sets no slew limit on clock paths, so no clock-pin slew check of the project's own is run;
sign-off's clocks check holds clock-pin slew to 150 ps at the typical corner.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `imb_pkg.sv` holds `WINDOW_LENGTH` |
| `tb/`, `tests/` | the top's testbench `imb_tb`, the partition's `lane_tb`, the netlist, reset and scan benches, and the case files that `tests/gen_cases.py` writes with the model |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC for both levels and the modes func, shift, capture and mbist |
| `flow/` | floorplan, grid, scan, placement, clock tree, reset and scan enable trees, clock balance, routing, GDS, views and the own checks' sessions |
| `scripts/` | the own checks' and views' Python scripts |
| `eco/` | the RTL and bench patches of ECO 1 and ECO 3 and the bench patch of ECO 2, which make applies to copies in `build/eco1` to `build/eco3` |
| `formal/` | the proof of ECO 3's RTL patch |
| `tools/` | everything that names a tool: make includes, synthesis scripts, hooks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification (`interface.rst`), plan, layout, budgets, integration notes, review, test plan |
| `runs/` | the runs table and a record of each run that decided something |

## RTL freeze

The RTL is frozen at commit f5111ee. The outline that the stated utilizations give for it is
fixed with it: the partition 2,573.28 x 438.48 um (1.13 mm2) and the die 2,837.28 x 1,776.60 um
(5.04 mm2), as *Design plan*, section RTL freeze, derives. Constraints and layout scripts keep
changing during closure, each change with its reason.

## Closed and open

Release 1.6 is ECO 4 on release 1.5, and both its levels pass sign-off, but the block is not signed
off while the dynamic drop and the scan chain length stay missed. One `make signoff` in a clean
checkout of commit 52acedf gave SIGNOFF PASS for `imb_lane_eco4` (30 checks) and `imb_eco4` (30),
with the partition's scan ports held to 14 ns and the fault that sets them back to 12 ns caught by
sign-off's sdc check, and every own check passed with its run on a bad input, except the dynamic
drop check, a listed miss, so the run ended with exit status 2. The same run at commit 6d21fb5 gave
the same figures, and `signoff run --release` passed for both levels then, with 30 and 31 checks,
at commit f1c73e5; it was not run again at 52acedf. The lock check is not applicable in that
scratch checkout and passes in this one. The floorplan check of 52acedf still held the chains to
1,304 flops; from commit a70dc7e it holds them to the plan's 1,000, and the landing checks list the
partition's 1,304 as open. The configurations of releases 1.2 to 1.5 run by name with `make
signoff-earlier`, and their last whole runs are in records *Release 1.3* to *Release 1.5*.

ECO 4 puts 85,645 decap cells, 2.735 nF, in the places of fill cells of both routed levels, at every
place where no routed Metal1 wire or via landing and no neighbour's Metal1 comes within 0.22 um of a
decap cell's fingers (`flow/eco4_place.py`). A decap cell placed by position alone lands on the
Metal1 wires that the router draws across the fill: on copies of both levels, that gave 20,975 new
router findings in the partition and 7,557 at the top (shorts and spacing, M1.b in the kit's deck),
and the rule's places give none (record *Decap cells on the routed layouts*). No cell moved and no
net was routed again: sign-off's frozen check finds every logic cell, pin and clock tree cell in its
place and no net rerouted, and the partition's abstract is release 1.5's byte for byte (record *ECO
4*). Timing changed by 1.5 ps at most, the idle power rose by the decap cells' leakage from 4.42 to
4.48 mW, and the static IR drop, the current densities and the clock balance between the levels are
release 1.5's.

The dynamic drop analysis (`make dynamic-ir`) solves both levels' grids together over whole cycles.
On release 1.5 the supply that a cell sees fell by 122.0 mV within a cycle at 1.25 times power-virus
power, and on release 1.6 by 82.0 mV, against the 60 mV that the plan gives the block. Each rail
alone now stays within 60 mV (43.3 mV on VDD, 40.7 mV on VSS). The drop is the whole block's current
on the registers' clock edge through the grid's resistance, and every fill place that the rule
allows already holds a decap cell. Solving with all the decap that the rows would hold with no rule
(1.27 times) or with the top metals' resistance halved does not clear it either (record *Dynamic
drop*), so the miss stays open in `signoff/pending` and here. The taps are ideal supplies in that
analysis, and *Integration notes* give each tap's current over a cycle for the ring's and package's
own analysis. A review of the budget, the analysis and the decap rule before ECO 4 was drawn for
release found eight faults (*Design review*, section Review of ECO 4 and the dynamic drop analysis).
The analysis now draws each register's falling-edge share of its charge half a period later, which
took release 1.5's figure from 166.4 to 122.0 mV, and reports the cells that switch apart from those
that do not. The ideal taps and the SRAMs' charge and decoupling stay open.

Open, as written down in the documents:

- The supply that a cell sees falls by up to 82.0 mV within a cycle at 1.25 times power-virus power,
  against the plan's 60 mV, with ideal supplies at the taps; the ring's and package's resistance and
  inductance come on top. More decap than the routed rows allow, a denser grid, or spread clock
  arrivals would be needed, none of which a metal-only ECO on these layouts gives.
- The dynamic analysis counts every cell's capacitance as decoupling, whether it switches or not,
  leaves the SRAMs' own decoupling out, spreads an SRAM's charge over its clock-to-output window, and
  takes its windows from typical timing.
- Sign-off's DRC does not check density. A count of the partition's Metal1 outside the deck read
  31.3% on release 1.5, under the kit's least of 35%, and 38.3% with ECO 4's decap cells.
- The partition's scan chains hold up to 1,304 flops, so a load takes 32.6 us at 40 MHz against the
  plan's about 1,000 flops and 25 us. The 20 scan ports fix four chains a partition, and the window
  length outgrows the chain target. The floorplan check holds the plan's figure, and the miss
  stands in `signoff/pending`.
- The router's check of the whole top lists 512 TopMetal1 shorts where the top's bridges meet the
  partitions' supply pins. Sign-off's routing check and DRC deck find nothing there, and the routed
  gate reads them as listed in `signoff/pending`. The base top's own router reports are written
  before the bridges are drawn, so they count none.
- Scan does not test the SRAMs' output nets, the read data registers' functional inputs, the
  `read_pending` term of their clock gate's enable, or the spare cells. The memory test covers the
  first three. The nine spares that ECO 3 uses drive the SRAM clock gates' enables, which the scan
  simulation does not observe either; the memory test and the awake start cover them. Scan patterns
  must be written again from release 1.5's netlists, since the ownership bit now also clocks each
  SRAM in capture.
- The partitions' clock tree scales by 2.1 between the corners and the top's by 2.3, so the balance
  between them stops at about 0.09 ns and the top's output ports carry 0.1 ns of extra hold margin.
- The spare registers of the top's input strip lie about 2.6 mm from the nearest clock leaf.
- The kit gives average current limits alone. The clock and signal nets are screened against them
  with a bound of their average current from a zero-delay activity, which is not an RMS, peak or
  glitch check.
- Of the drawn mutants, 4 of 30 survive the partition's bench, and 4 of 30 and 2 of 20 the top's,
  the same as in release 1.4. The partition's bench catches two of the top's survivors, and a
  four-state monitor a third, and the others change nothing at the ports in any cycle of any run,
  as *Test plan* records. ECO 3's new enable term drew no mutant; holding it at 0 gives release
  1.4's gate, which the awake start fails.
