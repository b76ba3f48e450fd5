# Thimbleweed-IMB

Thimbleweed-IMB is the interference burst detector and tapered blanker of a 16-channel imaging radar
SoC, in IHP SG13G2 at 160 MHz. Four identical partitions (`imb_lane`) each take one lane of four
time-interleaved channels, estimate each sample's magnitude, keep a sorted window of the last 56
magnitudes per channel and flag samples that stand out from the median. The top (`imb`) fuses the
16 flags by a programmable vote, dilates the mask by guard intervals and blanks the lanes with
raised-cosine tapers, so that every sample leaves exactly 800 cycles after it entered.

![The top imb, routed](doc/images/imb_final.png)

*The top `imb` of release 1.4: the four partitions (grey outlines, their cells green) in a column on
the west, each with its four SRAMs (blue) along its north edge, and the top's own cells (orange) in
the strip on the east and in the narrow input strip west of the column. The magenta boxes are the
spare groups, each drawn around its 14 cells with a 6 um margin: 32 in every partition, and 18 at
the top, 6 in the input strip and 12 in the east strip. Filler cells, routing and the power grid are
left out. Drawn by `flow/gds_picture.py` (`make build/eco2/imb/final_gds.png`) from the merged GDS of
the release run of commit a1faf5f.*

## Targets and results

Release 1.4 is ECO 2 on release 1.3: groups of spare cells, their inputs tied, in the places of
fill cells at both levels, so that a logic fix after tapeout can be drawn in the metal and via
layers alone. Release 1.3 is ECO 1 on release 1.2. Neither ECO changes the RTL, flow scripts or
databases of the releases below it, and each is a scripted stage on their routed layouts (`eco/`,
`flow/eco1.tcl`, `flow/eco2_place.py`, `flow/eco2.tcl`, records *ECO 1* and *ECO 2* in `runs/`). Every figure below
comes from one `make signoff` in a clean checkout of commit a1faf5f, which rebuilt releases 1.2 and
1.3 and applied ECO 2 (record *Release 1.4*, figures in `runs/signoff.csv`). Setup is at the slow
corner (1.08 V, 125 C) and hold at the slow and fast corners, with 5% derates and 190 ps and 50 ps
of uncertainty, in every mode. Sign-off times the top on the partition's views, and the flat timing
of both levels together stands beside it.

| Target | Specification | Result | Status |
|---|---|---|---|
| Throughput | 640 Msamples/s | 640.0 (top bench, workload run); 160.0 a lane in the partition bench | met |
| Latency | exactly 800 cycles on every channel | 800 on every channel (top bench); 796 in the partition | met |
| Setup, 6.25 ns | no negative slack | sign-off +0.068 ns (`imb_lane_eco2`), +0.822 ns (`imb_eco2`); flat +0.068 ns in func and capture, +10.459 ns in shift | met |
| Hold | no negative slack | sign-off +0.070 ns (`imb_lane_eco2`), +0.098 ns (`imb_eco2`); flat +0.037 ns at the fast corner | met |
| Clock balance between the levels | within 0.1 ns (*Port budgets*) | top output port registers against the partitions' registers, flat: -0.084 ns fast, -0.030 ns slow | met |
| Port delays | 2.8 ns in, 2.5 ns out at the top | constrained in every functional mode, sign-off's port checks pass | met |
| Size | about 117,000 cells as placed | 126,224 placed standard cells (27,109 a partition, 17,788 top) and 2,044 spare cells (448 a partition, 252 top), with fill and antenna cells apart and no decap or tap cells; 104,202 synthesized in release 1.2; `WINDOW_LENGTH` 56 | reported, 8% over plan |
| Spare cells | groups over every row with logic (the plan's section Spare cells) | 32 groups of 14 cells in each partition (1.63% of its standard cells) and 18 at the top (1.40%); every standard cell within 177.8 um and 194.7 um of a group's centre, against the plan's 200 um; every input tied, at most 8 loads a tie cell, every output open (`make check-spares`) | met |
| Utilization | 62% partition, 66% top | 62.0% and 66.0% at the floorplan (67.2% partition routed) | met |
| Outline | 1.6:1, long side east-west; die area goals | die 2,837.28 x 1,776.60 um (1.597:1), 5,040,712 um2 against 5,042,000; partition 2,573.28 x 438.48 um, 1,128,332 um2 against 1,128,400 | met |
| Supply taps | five per net on TopMetal2, three north, two south | ten TopMetal2 pins at the die edges, each reachable without crossing the other net | met |
| Channels between partitions | at most 30 um | 3.78 um | met |
| Signal layers | Metal1 to Metal5 | nothing above Metal5; router DRC 0 and antenna 0 at both levels | met |
| DRC and LVS | clean, no waiver | clean at both levels, the top's GDS with the changed partitions merged in | met |
| Static IR drop | 2% (24 mV) per rail at 1.25 times power-virus power, both levels together | 6.08 mV (0.51%) on VDD, 5.81 mV (0.48%) on VSS in the top's east strip, as at release 1.3; per level at power-virus power 0.02% in the partition, 0.38% (4.55 mV) at the top | met |
| Power at the virus workload | about 0.2 W (the plan's estimate) | 234.7 mW for the block, 54.07 mW in each partition | measured |
| Idle standard-cell power | at most 15% of the sustained workload's | 2.6% (4.41 mW idle against 168.3 mW), every root gate closed | met |
| Scan | full scan, 20 chains | 20 chains of 1,301 to 1,304 flops in the partitions and 608 to 611 at the top, shifted and captured on the final netlists in 24 rounds of one to three pulses, with no register capturing an unknown value; the 146 spare registers on no chain, clock and reset tied | met |
| MBIST | all 16 SRAMs, by packet | done and pass on the routed netlists; a stuck bit gives fail bit 9 alone; a start while a partition is awake and quiet breaks the macro's select rule (listed miss below) | met, one listed miss |
| Coverage | 90% of lines and branches | partition 100% of lines and 99.2% of branches (`lane_tb`); top 100% and 99.0% (`imb_tb`) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 20 of 20 (`lane_tb` alone); top 26 of 30 and 18 of 20 | met |

![Combined IR map](doc/images/ir_combined.png)

*Static drop on VDD of the top's and the partitions' grids together at 1.25 times power-virus
power, from the release 1.4 run. The five tap pins per net are the black squares on the north and south
edges. Drawn by `flow/ir_report.py` in `make ir-combined`; *Integration notes*, section IR maps,
has the zoomed, per-level and idle maps.*

## Running it

You need the installed tools named in [tools/README.rst](tools/README.rst) and the machine's
sign-off command `signoff`, which judges every check. The test command, which CI runs from a clean
checkout, is

    .ci/run

It installs what it uses and calls `make ci`: the reference model's self-test, sign-off's lock,
design, bench and coverage checks of releases 1.2, 1.3 and 1.4 at both levels and the mutants of
release 1.4, both benches in the four-state simulator for each release's bench, the layout of both
levels at full size from synthesis to GDS, `signoff run --early` on each placed DEF, the floorplan
and TopMetal2 checks, equivalence of the final netlists with the RTL, the four-state reset and MBIST
simulations, ECO 1 with its equivalence and its proof against the frozen RTL, ECO 2 with its
equivalence and the spare cell check, the scan simulation on release 1.4's netlists and on release
1.2's (its bad input), flat timing on bad inputs, the hand-off views and pictures, and the own
checks' runs on bad inputs. It takes about 26 minutes (measured at commit f07f961). Make `build/`
a link to a scratch folder first if you want the results outside the checkout.

`make signoff` rebuilds both levels to GDS, applies ECO 1 and ECO 2 (`make eco1 eco2`), and runs
the whole sign-off of release 1.4's two configurations, the partition before the top, while the
equivalence checks and the simulations on the final netlists run beside them. Every other own check
then reads release 1.4's layouts, each with its run on a bad input, and `make views` writes the
hand-off views. It takes about an hour and a quarter and runs outside CI. The configurations of releases 1.2 and
1.3 are not part of it: they run by name, with `make signoff-earlier`, and their last whole runs
are in record *Release 1.3*. Single steps are `make synth`, `make layout`, `make eco1`, `make eco2`, `make cells`,
`make cells-placed`, `make signoff-bench`, `make sim-4state`, `make sim-virus`, `make equiv`,
`make pictures` and `make views`, and each own check by its name:

| Check | Target | What it holds |
|---|---|---|
| flat timing | `make flat-timing` | both levels' final netlists with sign-off's parasitics, every mode, slow and fast, and the clock skew between the levels within 0.1 ns |
| scan shift | `make sim-scan` | all 20 chains traced, shifted and captured on the final netlists, with no register capturing an unknown value over one to three capture pulses; `make sim-scan-release` shows it failing on release 1.2 |
| runs on the final netlists | `make sim-netlist` | the review's runs R1 to R4 and the reset benches, every register cell checked for X |
| combined IR drop | `make ir-combined` | the top's and the partitions' grids together at 1.25 times power-virus power |
| idle power | `make power-idle` | idle standard-cell power against the workload's, and every root gate closed |
| floorplan and TopMetal2 | `make check-floorplan check-tm2` | utilization and aspect, channels, pin sides, tap pins, macros, chains, layers, TopMetal2 spacing and width |
| equivalence | `make equiv`, `make eco1-equiv`, `make eco1-proof`, `make eco2-equiv` | the final netlist of each level against the RTL, ECO 1's partition against the patched RTL, the patched RTL against the frozen RTL with `test_mode` low, and release 1.4's netlists against release 1.3's RTL |
| spare cells | `make check-spares` | each level's groups, mix, ties, fanout, rows, fences and the 200 um bound, and the lists of spare cells for the hand-off |
| awake memory test | `make sim-mbist-awake` | the listed miss below, kept failing while `signoff/pending` lists it |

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
| `eco/` | the RTL and bench patches of ECO 1 and the bench patch of ECO 2, which make applies to copies in `build/eco1` and `build/eco2` |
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

Release 1.4 is ECO 2 on release 1.3. Both its levels pass sign-off, and one own test stands open
as a listed miss (below). One `make signoff` in a clean checkout of commit a1faf5f gave SIGNOFF PASS
for `imb_lane_eco2` (29 checks) and `imb_eco2` (30), and `signoff run --release` then passed for
both, with 30 and 31 checks (record *Release 1.4*). The configurations of releases 1.2 and 1.3 were
not run there: they run by name with `make signoff-earlier`, and their
last whole runs are in record *Release 1.3*. Every own check passed with its run on a bad input, but
for the listed miss below. Two own checks were changed after that run and were run again in the same
build at commit 2f41ec8 (record *Release 1.4*): the placed cell count, which now counts the spares
apart, and the four-state and netlist runs, which gained the root gate monitor. The lock check is
not applicable in that scratch checkout and passes in this one.

ECO 2 adds 32 spare groups to each partition and 18 to the top, 14 cells each: an `sdfrbpq_1`
register of the chains' kind, a `buf_8`, a multiplexer, an exclusive-OR, and-or and or-and gates,
NAND, NOR, two inverters and the tie cells. Every input is on the group's tie-low cells, every
output is open, and the registers' clock and reset are held low, so no clock tree changes and scan
is as before. The groups take places of fill cells that no wire of the release crosses on Metal1
(and, in the partition, none on Metal2 over their pins). No placed cell moved, the tie nets moved 6
of the partition's wires and 28 of the top's aside, the partition's abstract is release 1.3's byte
for byte, and both netlists are equal to release 1.3's RTL (record *ECO 2*). The partition's setup
slack moved by 0.3 ps; the top's lost 16 ps on its worst path, from coupling to two tie nets beside
it. *Integration notes*, section Spare cells, tells how a metal-only change uses a group.

The benches gained tests for the mutants that survived release 1.3: pre-guard gaps in the top's
guards run, streaming through reset and a packet at the first accepted edge in the partition's
sleep run, a check of each memory test's length, and a four-state monitor of the top's root gate to
the edge, for which *Interface*, section Sleep and wake, now gives the top's gate edge by edge. The
partition's bench catches the top's survivors in the memory test's done condition and in a bit of
the partition's idle count held at 1. The four-state monitor catches the inverted bit of the top's
idle count. Sign-off's draws still list those three among the top's survivors, with the valid
condition of the dilation's pre-guard distance, and the partition's four, among them the input
register's valid bit without reset: each changes nothing at the ports in any cycle of any run, as
*Test plan* records.

Open, as written down in `signoff/pending` and the documents:

- Listed miss: a memory test started while a partition is awake and its SRAMs are quiet gives a
  macro a functional write on its last clock edge before `A_BIST_EN` rises, against the macro's rule
  of no access in the cycle before. The wrapper's clock gate skips the idle edge that the engine
  leaves. It is a fault of the RTL of releases 1.2 to 1.4, found by a new test, which stays failing
  (`make sim-mbist-awake`) until the RTL changes. *Integration notes*, Known limitations.
- Scan does not test the SRAMs' output nets, the read data registers' functional inputs, the
  `read_pending` term of their clock gate's enable, or the spare cells. The memory test covers the
  first three.
- The partitions' clock tree scales by 2.1 between the corners and the top's by 2.3, so the balance
  between them stops at about 0.09 ns and the top's output ports carry 0.1 ns of extra hold margin.
- The spare registers of the top's input strip lie about 2.6 mm from the nearest clock leaf.
- Of the drawn mutants, 4 of 30 survive the partition's bench, and 4 of 30 and 2 of 20 the top's.
