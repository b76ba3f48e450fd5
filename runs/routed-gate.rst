Routed gate and scan chain limit
================================

The landing checks built every routed layout at full size but compared no slack with zero and read
no router report, so a change that left a layout with negative slack or router findings landed
green. ``scripts/routed_gate.py`` now reads, for each routed layout, the final ``TIMING`` line of
every mode at both corners and each router report, and fails on a negative slack or a finding that
``signoff/pending`` does not name. In the same change the floorplan check's chain limit went back
from the measured 1,304 flops to the plan's 1,000.

The landing checks, with both gates, passed from a clean checkout of commit 9a48c60 in 886 s. The
gate on release 1.2's levels, right after the layout::

    routed gate: 36 passed, 0 open, 0 failed

Its first run on ECO 1 to ECO 4, a development build of the same flow, found the router's 512
findings in the top's reports of ECO 2 and ECO 4, which no step had read. They are the TopMetal1
shorts that record *ECO 2* explains: the router's check of the whole top reads the top's TopMetal1
bridges over the partitions' supply pins, which the top draws after its route, and sign-off's
routing check and DRC deck find nothing there. Release 1.2's own top reports count none, because
they are written before the bridges. Both reports now stand in the pending list with their count,
and the landing run reads::

    OPEN routed/imb_eco2/eco_route_drc: 512 router findings (512 Short) [listed: 512 shorts on TopMetal1, ...]
    OPEN routed/imb_eco4/eco_drc_after: 512 router findings (512 Short) [listed: 512 shorts on TopMetal1, ...]
    routed gate: 100 passed, 2 open, 0 failed

The bad inputs, copies of the partition's reports, failed as they must::

    FAIL routed/faulty/func/slow/setup: imb_lane setup -0.200 ns, not in the pending list
    FAIL routed/faulty/route_drc: 1 router findings (1 Short), not in the pending list
    OPEN routed/faulty/func/slow/setup: imb_lane setup -0.200 ns [listed: the bad input]

The first landing attempt at 11fe080 failed: the parallel make started the gate on the ECO layouts
beside the ECO 4 stage, and the gate found ECO 4's reports missing (19 failed items). Commit 9a48c60
runs it in a make of its own after ECO 4.

The chain limit fails the placed partition, whose chains hold 1,301, 1,304, 1,304 and 1,304 flops,
and the miss stands in the pending list::

    FAIL chain length: chains of 1,301, 1,304, 1,304, 1,304 flops, at most 1,000
    OPEN chain length: chains of 1,301, 1,304, 1,304, 1,304 flops, at most 1,000 [listed as imb_lane/floorplan/chain_length: ...]

===================================  ==================  ==================
Figure                               before              after
===================================  ==================  ==================
routed layouts gated in CI           none                8 (2 levels of
                                                         release 1.2, 6 of
                                                         ECO 1 to ECO 4)
router findings listed as open       0                   512 in each of 2
                                                         top reports
chain length limit                   1,304 flops         1,000 flops
chain length, partition              1,304, passed       1,304, open
===================================  ==================  ==================

Not covered: the gate reads the flow's own final timing reports, which time the layouts with the
flow's extraction. Sign-off's slack check and flat timing remain the judges of the routed timing,
and neither runs in the landing checks. The top's ECO 1 and ECO 3 layouts are release 1.2's and ECO
2's databases, whose reports the gate already reads.
