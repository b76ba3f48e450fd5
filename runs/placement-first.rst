First placement
===============

The first placement of both levels, at ``WINDOW_LENGTH`` 48 and from the RTL as first written,
decided which RTL paths to fix before any clock tree. Both levels were floorplanned as the plan
says, swapped to scan flops and placed timing-driven, with repair of slew, load and fanout but no
timing repair. Timing is at the slow corner with ideal clocks, 5% derates and 190 ps of uncertainty.
The top was timed on the placed partition's Liberty view, so its figures are estimates.

=====================  ==========================  ================================
Figure                 imb_lane                    imb
=====================  ==========================  ================================
outline                2,442.72 x 419.58 um        2,703.36 x 1,689.66 um
utilization            62.0% floorplan, 66.3%      67.5% floorplan, 70.6% placed
                       placed
WNS / TNS, func        -0.45 / -8.73 ns            +0.19 / 0.00 ns
SRAM read paths        -0.19 ns, func and mbist    none at this level
tightest congestion    105%                        136%
=====================  ==========================  ================================

Failing paths
-------------

The partition's worst path was about 25 cells in one cycle in the first-difference logic: the
previous magnitude was picked by channel and subtracted in the same cycle::

    u_detector.u_difference ... previous[*] -> difference_q[*]   slack -0.45

The SRAM read paths had lost the room the plan gave them. The macro's clock-to-output is 5.4 ns
with the derate, the capture register's hold multiplexer took 0.15 ns and the scan flop's setup
0.33 ns::

    u_delay.channel[*].u_sram.u_macro/A_DOUT -> read_data[*]     slack -0.19

A first top placement put east-strip logic into the west strip, which sent wires across the
partition column and left 27% of the die congested. Fencing the lane input buffers into the west
strip mended it.

What followed
-------------

The partition's RTL was retimed without changing any port's cycle, see *Retiming for 160 MHz*. The
SRAM capture register moved to its own clock gate, so ``A_DOUT`` reaches a plain D pin.
