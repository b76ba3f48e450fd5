First whole sign-off of the partition
=====================================

The sign-off command ran every check on the routed partition of commit ee22ed0, with the bench and
configuration of that commit, in 38 minutes (most of it in DRC). It was the first time the
gate-level runs, power and IR drop met the bench on the final netlist.

Excerpt of the verdict::

    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   37 of 37 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        78 of 78 items passed
    FAIL  rtl          6 of 7 items passed
    PASS  clocks       20 of 20 items passed
    PASS  sdc          38 of 38 items passed
    PASS  routing      6 of 6 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    FAIL  gatesim      0 of 24 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL imb_lane (not signed off): 23 passed; failed: gatesim, rtl, power, ir, record

Setup slack was +0.062 ns and hold slack +0.075 ns over every mode and corner, DRC and LVS were clean,
and coverage passed its 90% bars for lines and branches.

Causes and fixes
----------------

- rtl: ``designs/imb_lane.json`` called the partition's reset synchronous, but ``rst_n`` only drives
  reset pins. The design file now says it is asynchronous.
- gatesim: from random start seed 3 the bench's SRAM model judged the random state before the
  bench's reset ("SRAM access beside a change of A_BIST_EN"). The model's checks now start when
  ``rst_n`` first falls.
- gatesim, power and ir: on the final netlist every run failed the bench's rule that ``scan_out`` is
  0 in functional use, which no longer holds once the chains are stitched. Power and IR drop take
  their activity from the virus run, so they could not run. The bench now checks that ``scan_out``
  is known, as the specification now says.
- record: ``runs/signoff.csv`` had no row yet. A whole run with ``--record`` writes it.

After the gate-level fixes, ``signoff run --only gatesim`` on the same layout passed 24 of 24 items
(every run on the synthesized and the final netlist, from three random starts and from all ones).
The mutants stay open at 25 of 30, as ``signoff/pending`` says.

Second run
----------

After the fixes, the whole run was repeated on the same layout with ``--record``, which wrote
``runs/signoff.csv``. It took 29 minutes and ended::

    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN imb_lane (not signed off): 27 passed; open: mutants

==========================================  ===================================
Figure                                      Value
==========================================  ===================================
power at the virus workload, 6.25 ns        51.9 mW (clock 6.5, SRAMs 7.8)
static IR drop of the partition's own grid  0.23 mV (0.02%), fed at its
                                            TopMetal1 pins, against 0.4%
setup / hold slack                          +0.062 / +0.075 ns
clock latency / skew                        1.87 / 0.21 ns
utilization                                 66.3%
==========================================  ===================================

The partition's IR figure treats its TopMetal1 pins as ideal supplies. The drop across the top's
grid and the partitions together, which the specification holds to 2% at 1.25 times this power, is
the project's own analysis and was not run.

Not run
-------

The top's whole sign-off was not run in this record. DRC density was not checked (the command's note).
