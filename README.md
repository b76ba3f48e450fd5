# Thimbleweed-IMB

Thimbleweed-IMB is the interference burst detector and tapered blanker of a 16-channel imaging radar
SoC, in IHP SG13G2 at 160 MHz. Four identical partitions (`imb_lane`) each take one lane of four
time-interleaved channels, estimate each sample's magnitude, keep a sorted window of the last 56
magnitudes per channel and flag samples that stand out from the median. The top (`imb`) fuses the
16 flags by a programmable vote, dilates the mask by guard intervals and blanks the lanes with
raised-cosine tapers, so that every sample leaves exactly 800 cycles after it entered.

![The partition imb_lane, placed](doc/images/imb_lane_placed.png)

*The partition `imb_lane` after placement: four SRAMs along the north edge, the lane input at the
west end, the output, flag and configuration logic at the east end. Drawn by `flow/picture.tcl`
from the placed DEF of commit 8382973; `doc/images/imb_placed.png` shows the top with its
TopMetal2 grid.*

## Targets and results

Figures come from commit 8382973 (the layout and the bench) unless a row says otherwise. Timing is
at the slow corner (1.08 V, 125 C) with 5% derates and 190 ps of uncertainty, before any clock tree,
so hold and the other corners are not judged yet.

| Target | Specification | Result | Status |
|---|---|---|---|
| Throughput | 640 Msamples/s | 640.0 (bench, workload run) | met |
| Latency | exactly 800 cycles on every channel | 800 (bench, every channel) | met |
| Clock | 6.25 ns | placed WNS +0.07 ns (`imb_lane`), +0.15 ns (`imb`), func and mbist, ideal clocks | met at placement |
| Size | about 117,000 cells (24,000 a partition, 21,000 top) | 103,070 synthesized (21,850 a partition, 15,670 top), `WINDOW_LENGTH` 56 | reported, under plan |
| Utilization | 62% partition, 66% top | 62.0% floorplan, 65.1% placed; top 65.7% floorplan, 68.7% placed | met at placement |
| Outline | 1.6:1, long side east-west | die 2,824.32 x 1,765.26 um (1.600:1); partition 2,557.44 x 438.48 um | met |
| Channels between partitions | at most 30 um | 0 um (partitions abut) | met |
| Signal layers | Metal1 to Metal5 | nothing above Metal5 | met |
| Scan chains | about 1,000 flops each, 20 chains | 1,299 a chain in each partition (placed, not stitched yet) | open |
| Setup and hold, slow and fast, with OCV | no negative slack at sign-off | not run (no clock tree yet) | open |
| Static IR drop | 2% (24 mV) at 1.25 times power-virus power | not run | open |
| Idle standard-cell power | at most 15% of full load | not run | open |
| DRC and LVS | clean | not run (no routing yet) | open |

## Running it

You need the installed tools named in [tools/README.rst](tools/README.rst) and the machine's
sign-off command `signoff`, which judges every check. The test command, which CI runs from a clean
checkout, is

    .ci/run

It installs what it uses and calls `make ci`: the reference model's self-test, sign-off's lock,
design, bench and mutants checks at both levels, the bench in the four-state simulator with the
checks bound inside the design, synthesis, floorplan and placement of both levels at full size,
`signoff run --early` on each placed DEF, and the project's own floorplan and TopMetal2 spacing
checks with their runs on bad inputs. Make `build/` a link to a scratch folder first if you want the
results outside the checkout. Single steps are `make synth`, `make layout`, `make cells`,
`make signoff-bench`, `make sim-4state` and `make pictures`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `imb_pkg.sv` holds `WINDOW_LENGTH` |
| `tb/`, `tests/` | the testbench and the case files that `tests/gen_cases.py` writes with the model |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC for both levels and the modes func, shift, capture and mbist |
| `flow/` | floorplan, grid, scan swap, placement and abstract stages |
| `tools/` | everything that names a tool: make include, synthesis scripts, hooks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification (`interface.rst`), plan, floorplan, budgets, integration notes, review, test plan |
| `runs/` | the runs table and a record of each run that decided something |

## Closed and open

Closed: the specification and reference model; the RTL of both levels at full size with
`WINDOW_LENGTH` 56; the bench, passing all ten runs on the RTL at both levels in sign-off's bench
check and in the four-state simulator; constraints by mode, passing sign-off's early checks on the
placed DEFs; floorplan, grid and placement of both levels with scan flops and clock gates in place,
meeting 6.25 ns at the slow corner.

Open, each listed in `signoff/pending`: the mutants bar (the bench catches fewer than 26 of 30), the
scan chain length, and the early exception on the unstitched `scan_out`. Not built yet: scan
stitching, clock trees, routing, GDS, the full sign-off run, IR drop and power analysis, and the
scan observation of the SRAMs' functional inputs. The design is not signed off.
