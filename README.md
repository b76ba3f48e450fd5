# Thimbleweed-IMB

Thimbleweed-IMB is the interference burst detector and tapered blanker of a 16-channel imaging radar
SoC, in IHP SG13G2 at 160 MHz. Four identical partitions (`imb_lane`) each take one lane of four
time-interleaved channels, estimate each sample's magnitude, keep a sorted window of the last 56
magnitudes per channel and flag samples that stand out from the median. The top (`imb`) fuses the
16 flags by a programmable vote, dilates the mask by guard intervals and blanks the lanes with
raised-cosine tapers, so that every sample leaves exactly 800 cycles after it entered.

![The top imb, routed](doc/images/imb_final.png)

*The top `imb` after routing: the four partitions in a column on the west, each with its four SRAMs
along its north edge, and the top's own logic in the strip on the east. Drawn by
`flow/gds_picture.py` from the merged GDS of commit ee22ed0.*

## Targets and results

Figures come from commit ee22ed0 unless a row says otherwise: the bench, and the routed layouts of
both levels as sign-off's slack, electrical, clocks, routing and antenna checks read them. Setup is at
the slow corner (1.08 V, 125 C) and hold at the fast corner, with 5% derates and 190 ps and 50 ps of
uncertainty, in every mode. The top is timed on the partition's views, so its slack leaves out the
paths inside the partitions.

| Target | Specification | Result | Status |
|---|---|---|---|
| Throughput | 640 Msamples/s | 640.0 (bench, workload run) | met |
| Latency | exactly 800 cycles on every channel | 800 (bench, every channel) | met |
| Setup, 6.25 ns | no negative slack | +0.062 ns (`imb_lane`), +0.206 ns (`imb`) | met by sign-off's slack check; flat timing not run |
| Hold | no negative slack | +0.075 ns (`imb_lane`), +0.097 ns (`imb`) | met by sign-off's slack check; flat timing not run |
| Size | about 117,000 cells (24,000 a partition, 21,000 top) | 103,070 synthesized (21,850 a partition, 15,670 top), `WINDOW_LENGTH` 56 | reported, under plan |
| Utilization | 62% partition, 66% top | partition 62.0% at floorplan, 66.3% routed before fill; top 65.9% at floorplan | met at floorplan |
| Outline | 1.6:1, long side east-west | die 2,824.32 x 1,765.26 um (1.600:1, 4.99 mm2); partition 2,558.40 x 438.48 um | met |
| Channels between partitions | at most 30 um | 0 um (partitions abut) | met |
| Signal layers | Metal1 to Metal5 | nothing above Metal5; router DRC 0, antenna 0 at both levels | met |
| Scan chains | about 1,000 flops each, 20 chains | 20 chains; 1,297 to 1,300 flops in each partition chain, 608 to 611 at the top | open |
| Power at the virus workload | about 0.2 W for the block (the plan's estimate) | 226 mW for the block, 51.9 mW of it in each partition (sign-off's power check, `--only power,ir` at the top) | measured |
| Static IR drop | 1.6% at power-virus power, 0.4% in a partition and 1.2% at the top; 2% (24 mV) at 1.25 times that power for both together | 0.02% in the partition's own grid; 0.51% (6.1 mV) in the top's grid from the five taps per net; the combined analysis of both grids is not run | open |
| Idle standard-cell power | at most 15% of full load | not run | open |
| DRC and LVS | clean | partition clean (first whole sign-off run, runs/signoff-first.rst); top not run | open at the top |
| Coverage | 90% of lines and branches | 100% of lines, 99.0% of branches (bench on the RTL, commit a2c7e36) | met |

## Running it

You need the installed tools named in [tools/README.rst](tools/README.rst) and the machine's
sign-off command `signoff`, which judges every check. The test command, which CI runs from a clean
checkout, is

    .ci/run

It installs what it uses and calls `make ci`: the reference model's self-test, sign-off's lock,
design, bench, coverage and mutants checks at both levels, the bench in the four-state simulator with the
checks bound inside the design, the layout of both levels at full size from synthesis to GDS,
`signoff run --early` on each placed DEF, the project's own floorplan and TopMetal2 spacing checks,
equivalence of the final netlists with the RTL, and the four-state reset and netlist MBIST
simulations, each own check with its run on a bad input. Make `build/` a link to a scratch folder
first if you want the results outside the checkout. Single steps are `make synth`, `make layout`,
`make cells`, `make signoff-bench`, `make sim-4state`, `make equiv` and `make pictures`. `make
signoff` runs the whole sign-off at both levels, partition first, and the own checks; it takes about
an hour and runs outside CI.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `imb_pkg.sv` holds `WINDOW_LENGTH` |
| `tb/`, `tests/` | the testbench and the case files that `tests/gen_cases.py` writes with the model |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC for both levels and the modes func, shift, capture and mbist |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS and abstract stages |
| `tools/` | everything that names a tool: make include, synthesis scripts, hooks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification (`interface.rst`), plan, floorplan, budgets, integration notes, review, test plan |
| `runs/` | the runs table and a record of each run that decided something |

## Closed and open

Closed: the specification and reference model; the RTL of both levels at full size with
`WINDOW_LENGTH` 56; the bench, passing all twelve runs on the RTL at both levels in sign-off's bench
check and in the four-state simulator, and its mutants bar at the top (27 of 30 and 16 of 20);
constraints by mode, passing sign-off's early checks; both levels floorplanned, placed with scan
stitched, clock trees built, routed with no router violation and merged to GDS, with setup and
hold met in every mode and corner by sign-off's slack check; the final netlists proved equal to the
RTL.

Open, each listed in `signoff/pending` with its figure: the partition's mutants (25 of 30, the
survivors change nothing at the ports) and the scan chain length. The partition's whole sign-off run
ends SIGNOFF OPEN: 27 checks pass, DRC, LVS, gate-level simulation, power and IR drop among them, and
only the listed mutants stay open (runs/signoff-first.rst; figures in runs/signoff.csv). Not run yet:
a whole sign-off run of the top,
flat timing across the levels, the combined IR analysis, the idle power comparison and the scan
shift simulation. Not
built yet: the scan observation of the SRAMs' functional inputs. The partition's clock insertion is
about 1.9 ns against the plan's 1.2 ns. The design is not signed off.
