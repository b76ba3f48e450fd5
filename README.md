# Thimbleweed-IMB

Thimbleweed-IMB is the interference burst detector and tapered blanker of a 16-channel imaging radar
SoC, in IHP SG13G2 at 160 MHz. Four identical partitions (`imb_lane`) each take one lane of four
time-interleaved channels, estimate each sample's magnitude, keep a sorted window of the last 56
magnitudes per channel and flag samples that stand out from the median. The top (`imb`) fuses the
16 flags by a programmable vote, dilates the mask by guard intervals and blanks the lanes with
raised-cosine tapers, so that every sample leaves exactly 800 cycles after it entered.

![The top imb, routed](doc/images/imb_final.png)

*The top `imb` after routing: the four partitions (grey outlines, their cells green) in a column on
the west, each with its four SRAMs (blue) along its north edge, and the top's own cells (orange) in
the strip on the east and in the narrow input strip west of the column. Filler cells, routing and
the power grid are left out. Drawn by `flow/gds_picture.py` (`make build/eco1/imb/final_gds.png`)
from the merged GDS of release 1.3.

## Targets and results

Release 1.3 is ECO 1 on release 1.2: the SRAM wrappers' read data registers hold in scan capture,
so no register captures an unknown value and no scan pattern needs a mask. Release 1.2's RTL and
flow scripts are unchanged, and the ECO is a patch and a scripted stage on its routed partition
(`eco/`, `flow/eco1.tcl`, record *ECO 1* in `runs/`). Every figure below comes from one `make
signoff` in a clean checkout of commit 51934ce, which rebuilt release 1.2 and the ECO (record
*Release 1.3*, figures in `runs/signoff.csv`), and flat timing from its rerun in the same build at
commit 568742f, after a fix of that check. Setup is at the slow corner (1.08 V, 125 C) and hold
at the slow and fast corners, with 5% derates and 190 ps and 50 ps of uncertainty, in every mode.
Sign-off times the top on the partition's views, and the flat timing of both levels together
stands beside it.

| Target | Specification | Result | Status |
|---|---|---|---|
| Throughput | 640 Msamples/s | 640.0 (top bench, workload run); 160.0 a lane in the partition bench | met |
| Latency | exactly 800 cycles on every channel | 800 on every channel (top bench); 796 in the partition | met |
| Setup, 6.25 ns | no negative slack | sign-off +0.068 ns (`imb_lane_eco1`), +0.838 ns (`imb_eco1`); flat +0.068 ns in func and capture, +10.459 ns in shift | met |
| Hold | no negative slack | sign-off +0.070 ns (`imb_lane_eco1`), +0.096 ns (`imb_eco1`); flat +0.037 ns at the fast corner | met |
| Clock balance between the levels | within 0.1 ns (*Port budgets*) | top output port registers against the partitions' registers, flat: -0.084 ns fast, -0.031 ns slow | met |
| Port delays | 2.8 ns in, 2.5 ns out at the top | constrained in every functional mode, sign-off's port checks pass | met |
| Size | about 117,000 cells as placed | 126,224 placed standard cells (27,109 a partition, 17,788 top), with fill and antenna cells apart and no decap or tap cells; 104,202 synthesized in release 1.2; `WINDOW_LENGTH` 56 | reported, 8% over plan |
| Utilization | 62% partition, 66% top | 62.0% and 66.0% at the floorplan (67.2% partition routed) | met |
| Outline | 1.6:1, long side east-west; die area goals | die 2,837.28 x 1,776.60 um (1.597:1), 5,040,712 um2 against 5,042,000; partition 2,573.28 x 438.48 um, 1,128,332 um2 against 1,128,400 | met |
| Supply taps | five per net on TopMetal2, three north, two south | ten TopMetal2 pins at the die edges, each reachable without crossing the other net | met |
| Channels between partitions | at most 30 um | 3.78 um | met |
| Signal layers | Metal1 to Metal5 | nothing above Metal5; router DRC 0 and antenna 0 at both levels | met |
| DRC and LVS | clean, no waiver | clean at both levels, the top's GDS with the changed partitions merged in | met |
| Static IR drop | 2% (24 mV) per rail at 1.25 times power-virus power, both levels together | 6.08 mV (0.51%) on VDD, 5.80 mV (0.48%) on VSS, in the top's east strip, as at release 1.2 (14.52 mV at release 1.0, record *Power-virus hot spots*); per level at power-virus power 0.02% in the partition, 0.38% (4.55 mV) at the top | met |
| Power at the virus workload | about 0.2 W (the plan's estimate) | 234.7 mW for the block, 54.06 mW in each partition | measured |
| Idle standard-cell power | at most 15% of the sustained workload's | 2.6% (4.41 mW idle against 168.2 mW), every root gate closed | met |
| Scan | full scan, 20 chains | 20 chains of 1,301 to 1,304 flops in the partitions and 608 to 611 at the top, shifted and captured on the final netlists in 24 rounds of one to three pulses, with no register capturing an unknown value (512 in release 1.2) | met |
| MBIST | all 16 SRAMs, by packet | done and pass on the routed netlists; a stuck bit gives fail bit 9 alone | met |
| Coverage | 90% of lines and branches | partition 100% of lines and 99.2% of branches (`lane_tb`); top 100% and 99.0% (`imb_tb`) | met |
| Mutants | 26 of 30, and 14 of 20 in control logic | partition 26 of 30 and 20 of 20 (`lane_tb` alone); top 26 of 30 and 18 of 20; the release bars pass at both levels | met |

![Combined IR map](doc/images/ir_combined.png)

*Static drop on VDD of the top's and the partitions' grids together at 1.25 times power-virus
power, from the release 1.3 run. The five tap pins per net are the black squares on the north and south
edges. Drawn by `flow/ir_report.py` in `make ir-combined`; *Integration notes*, section IR maps,
has the zoomed, per-level and idle maps.*

## Running it

You need the installed tools named in [tools/README.rst](tools/README.rst) and the machine's
sign-off command `signoff`, which judges every check. The test command, which CI runs from a clean
checkout, is

    .ci/run

It installs what it uses and calls `make ci`: the reference model's self-test, sign-off's lock,
design, bench and coverage checks of release 1.2 and ECO 1 at both levels and the ECO's mutants, both
benches in the four-state simulator for both, the layout of both levels at full size from synthesis
to GDS, `signoff run --early` on each placed DEF, the floorplan and TopMetal2 checks, equivalence of
the final netlists with the RTL, the four-state reset and MBIST simulations, the ECO stage with its
equivalence and its proof against the frozen RTL, the scan simulation on the ECO's netlists and on
release 1.2's (its bad input), flat timing on bad inputs, the hand-off views, and the own checks'
runs on bad inputs. It takes about 17 minutes (measured at commit 1ea5b43). Make `build/` a link to a
scratch folder first if you want the results outside the checkout.

`make signoff` rebuilds both levels to GDS and applies ECO 1 (`make eco1`), runs the whole sign-off
of release 1.2's and the ECO's configurations side by side, each partition before its top, then
every own check on the ECO's layouts with its run on a bad input, the proof of the ECO, the idle and
per-level IR maps, MBIST on the routed netlists, the four-state runs and `make views`. It takes
about two and a half hours and runs outside CI. Single steps are `make synth`, `make layout`,
`make eco1`, `make cells`, `make cells-placed`, `make signoff-bench`, `make sim-4state`,
`make sim-virus`, `make equiv`, `make pictures` and `make views`, and each own check by its name:

| Check | Target | What it holds |
|---|---|---|
| flat timing | `make flat-timing` | both levels' final netlists with sign-off's parasitics, every mode, slow and fast, and the clock skew between the levels within 0.1 ns |
| scan shift | `make sim-scan` | all 20 chains traced, shifted and captured on the final netlists, with no register capturing an unknown value over one to three capture pulses; `make sim-scan-release` shows it failing on release 1.2 |
| runs on the final netlists | `make sim-netlist` | the review's runs R1 to R4 and the reset benches, every register cell checked for X |
| combined IR drop | `make ir-combined` | the top's and the partitions' grids together at 1.25 times power-virus power |
| idle power | `make power-idle` | idle standard-cell power against the workload's, and every root gate closed |
| floorplan and TopMetal2 | `make check-floorplan check-tm2` | utilization and aspect, channels, pin sides, tap pins, macros, chains, layers, TopMetal2 spacing and width |
| equivalence | `make equiv`, `make eco1-equiv`, `make eco1-proof` | the final netlist of each level against the RTL, the ECO's partition against the patched RTL, and the patched RTL against the frozen RTL with `test_mode` low |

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
| `eco/` | the RTL and bench patches of ECO 1, which make applies to copies in `build/eco1` |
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

The design is signed off at release 1.3, which is ECO 1 on release 1.2 (commit ea11aee). One `make
signoff` in a clean checkout of commit 51934ce gave SIGNOFF PASS for `imb_lane_eco1` (29 checks) and
`imb_eco1` (30), and again for release 1.2's `imb_lane` (28) and `imb` (29), rebuilt from the same
checkout. `signoff run --release` then passed for both ECO levels, with 30 and 31 checks (record
*Release 1.3*). Every own check passed with its run on a bad input. Flat timing first failed in
capture mode there, because the check took the registers that the ECO holds for unclocked ones, and
passed once the check was corrected at commit 63f7a8d and run again in the same build. The lock check
is not applicable in that scratch checkout and passes in this one. `signoff/pending` is empty.

ECO 1 holds the SRAM wrappers' read data registers in scan capture. One gate in each wrapper blocks
the read clock gate's enable while `test_mode` is high, so no register captures the disabled macros'
unknown outputs, over any number of capture pulses, and no pattern needs a mask. It was drawn into
release 1.2's routed partition as a scripted stage: four gates in the places of fill cells, 13 nets
rerouted, every other cell in place, pins and the TopMetal1 grid unchanged, and the top's layout
unchanged byte for byte (record *ECO 1*). No slack moved by more than 0.2 ps. The partition's bench
now also catches the two SRAM enables that act only in `test_mode` and the leave plan's slot
condition. Release 1.2's RTL and flow are unchanged, and `make` rebuilds its databases.

Closed: the RTL of both levels at full size with `WINDOW_LENGTH` 56, frozen, and ECO 1 as a patch
proved equal to it with `test_mode` low; flat timing of both levels in every mode at both corners,
with the scan enable and reset trees built by plan (five levels, 10.5 ns of shift slack) and the
top's output ports balanced to the partitions' registers; the top at 66% in a die of 1.597:1; supply
taps that a ring reaches on TopMetal2; both benches at 100% of lines and 99% of branches; the final
netlists equal to the RTL; the review's cases, the ECO's among them, passing on the final layouts and
netlists (*Design review*); scan without unknown captures and MBIST on the routed netlists; the
combined IR drop at 25% of its limit; idle power at 2.6% of the workload's; the hand-off views of
both levels (`make views`).

Open, as written down in the documents: scan does not test the SRAMs' output nets, the read data
registers' functional inputs or the `read_pending` term of their clock gate's enable, which the
memory test covers. The partitions' clock tree scales by 2.1 between the corners and the top's by
2.3, so the balance between them stops at about 0.09 ns and the top's output ports carry 0.1 ns of
extra hold margin for it. Of the drawn mutants, 4 of 30 survive the partition's bench and 4 of 30
and 2 of 20 the top's: registers that are written before any read after reset, and counter, state
and address bits that the short runs do not expose (the lists are in each sign-off run's mutants
report and in record *Release 1.3*).
