First route to GDS
==================

Both levels went from placement through scan stitching, clock tree, global and detailed routing
to GDS at ``WINDOW_LENGTH`` 56, with ``make layout`` on 4 threads in about 4.5 minutes. Sign-off's
slack, electrical, clocks, routing and antenna checks were then run on the final layouts, each
level with its own output folder. The top was timed on the routed partition's views, so its figures
leave out the paths inside the partitions and rest on an abstract.

==========================================  ========================  ========================
Figure                                      imb_lane                  imb
==========================================  ========================  ========================
scan chains                                 4 of 1,297 to 1,300       4 of 608 to 611
scan_en buffers                             928                       457
clock insertion, slow corner                about 1.87 ns             2.72 ns (partitions'
                                                                      clk pins 0.75 to 0.83)
setup / hold at clock tree (flow)           +0.33 / +0.10 ns          +0.33 / +0.10 ns
setup / hold at global route (flow)         +0.30 / +0.10 ns          +0.19 / +0.10 ns
global-route edges over the reserve         17 (none over the         32 (none over the
                                            real track count)         real track count)
router DRC / antenna violations             0 / 0                     0 / 0
sign-off setup, slow corner                 +0.062 ns                 +0.206 ns
sign-off hold, fast corner                  +0.075 ns                 +0.097 ns
signal wire                                 1,735 mm, 251,465 vias    777 mm, 135,198 vias
==========================================  ========================  ========================

Sign-off's slack check covers func, shift, capture and mbist at the slow, typical and fast corners.

Causes and fixes
----------------

The top's east strip first overflowed in global routing: full-width via stacks from the rails to
TopMetal1 left 56% of the vertical tracks, 23 edges were over their real capacity and setup missed
by 0.16 ns. Via stacks of at most four cuts and a smaller routing reserve (Metal2 0.5, Metal3 0.3,
Metal4 and Metal5 0.1) cleared it.

The flow first read the partition 0.28 ns better than sign-off (+0.22 against -0.06 ns). The
platform's parasitics give vias a tenth of the resistance that sign-off uses, so the flow now takes
the technology LEF's 20 ohm a cut, and the repair after routing keeps a 0.1 ns setup margin for
sign-off's higher slow-corner wire resistance and capacitance.

A repair removed the buffer on ``in_valid``, which failed the port-buffer check, so port buffers are
now kept from repair. The reset and scan-enable nets had been strung into chains of small buffers
and the reset recovery path ran late, so both trees are rebuilt before timing repair.

Not checked
-----------

The partition's clock insertion is about 1.9 ns against the plan's 1.2 ns: the root gate stands at
the east end of a 2.5 mm strip with two gate levels below it. Sign-off's antenna check does not see
the 631 diodes at the partition pins, and the stricter antenna deck was not run on the top's GDS.
DRC, LVS, power, IR drop and flat timing across the levels were not run in this record.
