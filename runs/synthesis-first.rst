First synthesis
===============

Both levels were synthesized from the first complete RTL with ``make synth``, and counted with
``make cells``. The partition ``imb_lane`` was built alone with the SRAM's Liberty. The top ``imb``
was built with the partitions as black boxes, so its figures are its own logic alone. Both runs used
the slow corner (1.08 V, 125 C), the constraints of the functional mode at 6.25 ns and four threads,
and took under 10 s each.

Results
-------

==========================  ================  ================  ================================
Figure                      imb_lane          imb, own logic    whole block
==========================  ================  ================  ================================
cells                       19,943            17,814            97,586
registers                   4,442             2,297             20,065
buffers and inverters       3,711             3,006             17,850
clock gates                 20                3                 83
SRAMs                       4                 0                 16
standard-cell area          358,948 um2       256,652 um2       1,692,443 um2
SRAM area                   197,954 um2       0                 791,816 um2
planned cells               24,000            21,000            117,000
==========================  ================  ================  ================================

The whole block counts each partition four times. All counts are before scan, the clock tree, hold
repair and port buffers, so they stay below the plan's figures, which include about 1,000 hold
delay cells per partition. Swapping every register for a scan flop adds 14.5 um2 each, about
64,000 um2 per partition and 33,000 um2 at the top.

Cells per unit
--------------

=============================  =======  =========  ============
Partition unit                 Cells    Registers  Area (um2)
=============================  =======  =========  ============
u_detector.u_window            11,171   2,688      209,979
u_detector.u_threshold         1,307    132        17,466
u_detector.u_sample_magnitude  349      44         5,029
u_detector.u_leave_magnitude   357      44         5,096
u_detector.u_difference        347      70         6,013
u_detector, own logic          463      131        9,197
u_delay                        3,781    808        65,953
u_packet                       1,423    351        26,442
u_mbist                        314      43         4,672
u_output                       224      41         3,704
u_input                        84       79         3,957
u_sleep, u_root_gate, top      123      11         1,439
=============================  =======  =========  ============

=============================  =======  =========  ============
Top unit                       Cells    Registers  Area (um2)
=============================  =======  =========  ============
g_lane[0..3].u_multiplier      10,131   464        115,341
g_lane[0..3], registers        384      384        18,859
u_registers                    4,448    1,088      83,493
u_dilation                     1,069    293        21,056
u_taper                        1,029    24         10,953
u_vote                         84       21         1,626
own logic and wrappers         669      23         5,325
=============================  =======  =========  ============

The sorted arrays and their network take 56% of the partition's cells, as planned. The 64-entry
taper table makes up most of ``u_registers``.

Timing
------

Synthesis estimates the layout (wires, clock tree and port buffers) and reports both levels met at
6.25 ns: the partition with 0.02 ns to spare and the top with 0.10 ns. Its second figure, with ideal
clocks and wires by fan-out alone, is worse:

==========  ==========  ===========  =====================================================
Level       WNS         TNS          Latest path
==========  ==========  ===========  =====================================================
imb_lane    -0.62 ns    -204.8 ns    ``u_detector.u_threshold``, scale register to
                                     ``mag_threshold`` and ``diff_threshold``
imb         -0.80 ns    -117.1 ns    ``g_lane[2]``, ``gain_q`` to the multiplier's first
                                     stage
==========  ==========  ===========  =====================================================

The threshold multiply is the partition's latest path, ahead of the window update, which has
about 1.7 ns to spare by ideal clocks without wires. At the top the lane multipliers' first stage
is the latest. Both are worth watching at placement. The SRAM read path (clock to ``A_DOUT`` into
the wrapper's register) has 0.22 ns left by the same measure.

The constraints were also read by the static timer on each synthesized netlist, in all four modes
and in the merged mode, and twice more after setting ``clock_tree_built``, as the flow will do.
``check_setup`` is clean in every mode of the partition. At the top it reports ``rst_n`` without an
input delay in func, capture and mbist, which is how the reset is constrained as an asynchronous
input (a maximum delay and no hold check). The merged mode also reports registers with two clocks,
as intended.

Expected at this stage, and left to the layout flow: the reset nets are unbuffered (the partition's
reset fans out to 4,442 registers), so recovery misses by about 30 ns, and the SRAM data and address
pins miss hold by up to 0.65 ns.

Window length
-------------

The plan sets ``WINDOW_LENGTH`` from the first synthesis, within 16 to 56, to bring the block nearest
117,000 cells. A second synthesis of the partition at 56 gave 22,095 cells against 19,943 at 48, and
``u_detector`` grew from 13,994 to 16,302 cells. The window therefore costs about 288 cells for each
entry of its four arrays (72 for each stored magnitude):

=============  =================  =================  ===============
Window length  Partition cells    Block cells        Planned
=============  =================  =================  ===============
48             19,943             97,586             117,000
56             22,095             106,194            117,000
=============  =================  =================  ===============

Even at 56, the top of the accepted range, the block stays about 11,000 cells under the plan, so
``WINDOW_LENGTH`` is set to 56. The shortfall is reported and not filled: the top's own logic is 15,674
cells after its retiming, against 21,000 planned, and the partition's 22,095 against 24,000 (the
plan's estimate included about 1,000 hold delay cells that only the layout adds).

Not checked
-----------

The sign-off command's early run was not made, since the levels' sign-off configurations do not
exist yet. No figure here includes the clock tree, scan or hold repair.

The partition has 4,442 registers, 1,111 for each of its four chains, above the plan's "at most
about 1,000". A chain load then takes 27.8 us at 40 MHz, against 25 us in the plan. At
``WINDOW_LENGTH`` 56 and after the retiming the partition has 5,193 registers, 1,299 a chain, and this
stands as an open item.
