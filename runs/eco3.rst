ECO 3: idle SRAM edges at the memory test's start, metal-only
==============================================================

A memory test started while a partition was awake could give an SRAM a functional access as its
last clock edge before ``A_BIST_EN`` rose, because the wrapper's clock gate skipped the idle edges
that the engine leaves in TAKE. The macro allows no access in the cycle before the select changes.
This was a fault of the RTL of releases 1.2 to 1.4, found by a test after release 1.4 was signed
off. ECO 3 adds the engine's ownership register as a sixth term of each wrapper's gate enable
(``eco/eco3_rtl.patch``) and draws it with release 1.4's spare cells, changing only metal and vias.
*Interface*, section Memory test, gives the SRAM edges that result, and *Design review*, section
Review of ECO 3, the review of the change. The figures below come from the release run of commit
5b5baed (record *Release 1.5*) unless a line names another run.

The patch and its proof
-----------------------

The patch changes ``sram_256x32.sv`` (the enable term and a new input) and one port connection in
``lane_delay.sv``. ``make eco3-proof`` proves by induction that release 1.5's wrapper, with the
engine and free functional inputs, equals release 1.4's in every port and register, and that every
extra macro edge has ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` low::

    eco3 proof: the releases differ in the SRAM wrapper and in one port connection of the delay line
    eco3 proof: prove passed in 15 s
    eco3 proof: cover passed in 25 s
    eco3 faults: every fault fails the proof with a counterexample at its check

The awake start of both benches passes on release 1.5's RTL and final netlists and stops on release
1.4's RTL at the SRAM's rule and at the edge monitor (``make sim-mbist-awake``,
``make sim-mbist-awake-netlist``)::

    SRAM FAIL imb_tb.dut.u_lane0.u_delay.channel[0].u_sram.u_macro at 69946875: functional access
      (read 0, write 1) at 69284375, the last edge before A_BIST_EN rose
    imb_tb.dut.u_lane0: SRAM 0 at m + 6 (edge 1228, m = 1222): no edge, expected an edge with
      A_BIST_EN low
    netlist run lane_awake: BENCH PASS, 5245 registers and 24 latches known, 104 s
    netlist run top_awake: BENCH PASS, 23439 registers and 163 latches known, 470 s

The stage
---------

``flow/eco3.tcl`` reads release 1.4's routed partition with sign-off's parasitics of both corners.
It finds the ownership register, the four SRAM clock gates and the spare groups by name, and for
each gate takes the ``nor2_2`` and an ``inv_2`` of the group nearest it. The NOR takes the gate's
old enable and the ownership branch, and the inverter drives the gate's ``GATE`` pin. The ``buf_8``
of the group nearest the register drives the branch, since the register is a size-1 flop at the
partition's east end and the branch runs 1.4 mm west to SRAM 0. The stage checks that each chosen
spare still has every input tied and every output open, moves their pins, takes up the wires of
the 23 nets whose pins changed (the 9 new nets, the register's output, the four old enables and 9
tie nets), and routes them incrementally on Metal1 to Metal5. No cell is placed or legalized and the
fill stays. The stage compares every cell's master, place and orientation before and after, counts
the router's findings, and lists the nets that the router moved aside by their wires' encoding::

    Router's findings on the release: 0
    SRAM 0: clock gate at (866.64, 296.73), group 18 at 81.42 um
    SRAM 1: clock gate at (1084.56, 289.17), group 19 at 118.68 um
    SRAM 2: clock gate at (1496.88, 300.51), group 22 at 124.74 um
    SRAM 3: clock gate at (1946.16, 292.95), group 24 at 64.80 um
    Buffer of the ownership branch: group 30 at 110.16 um from the register
    Nets with changed pins: 23
    Router's findings after the ECO: 0, 0 of them on changed nets
    Nets moved aside by the router: 12, rerouted in all: 35
    Base layers unchanged: 63677 cells, fill included, each with its master and place
    imb_lane eco3 took 12 s
    eco3: the partition's abstract is release 1.4's, byte for byte
    eco3: the top's layout is release 1.4's, byte for byte

The router's first pass left 25 shorts and spacing findings, which its next pass cleared. Its
global route saw one antenna estimate on a changed net, which the detailed route closed by its
layers, and ``check_antennas`` found none. The 12 nets moved aside are ``u_delay._1103_``,
``u_delay.channel[2].u_sram.read_pending``, ``u_delay.collect[66]``,
``u_detector.u_window._05667_``, ``net252``, ``net268``, ``net313``, ``net1623``, ``net2370``,
``net4043``, ``scan_en_tree_3_6_out`` and ``reset_tree_1_441_out``. None is a clock net or a port
net. The top's layout is release 1.4's, its GDS merged again with the changed partition.

Choice of spares
----------------

The stage takes the group nearest each gate. For SRAMs 0 and 1, the gate's old enable logic (a
``nand4_1``) sits 416 and 211 um east of the gate, so the old enable's wire now runs to the spare
NOR rather than to the gate. The review estimated this pessimistically at 0.36 ns of setup slack
into SRAM 0's gate. Drawn, the slack into each gate from any source, on sign-off's parasitics before
and the router's extraction after, both corners together, is:

========  ===============================  ===============================  ========================
SRAM      release 1.4, setup / hold (ns)   release 1.5, setup / hold (ns)   from the ownership
                                                                            register, slow, setup /
                                                                            hold (ns)
========  ===============================  ===============================  ========================
0         1.479 / 0.526                    1.695 / 0.614                    3.972 / 1.617
1         2.088 / 0.471                    1.707 / 0.635                    3.819 / 1.734
2         3.821 / 0.313                    3.292 / 0.448                    4.118 / 1.450
3         3.959 / 0.320                    3.615 / 0.405                    4.374 / 1.239
========  ===============================  ===============================  ========================

SRAM 0's slack rose, since the ``inv_2`` drives the long wire to the gate where the ``nand4_1`` did.
The others lost up to 0.53 ns to the extra two stages and stay above 1.7 ns, so the groups nearer
the old logic (20 and 21), which the review named as the alternative, were not needed. In mbist mode
the case analysis on the BIST select holds every enable high, so the new path is not timed there.
At the fast corner the new path's hold slack is 0.545 ns or more.

Before and after
----------------

==========================================  ==================  ==================
Figure                                      imb_lane            imb
==========================================  ==================  ==================
spares used                                 9 of 448            none of 252
cells added, removed, moved, resized        0, 0, 0, 0          0, 0, 0 (moved:
                                                                the DEF is release
                                                                1.4's)
nets rerouted (sign-off)                    35 (goal 46)        none (the top's
                                                                layout is release
                                                                1.4's)
setup slack, slow (sign-off)                +0.0676 -> +0.0646  +0.822 -> +0.822
hold slack, fast (sign-off)                 +0.0700 -> +0.0689  +0.098 -> +0.096
DRC, LVS, antenna                           clean               clean
==========================================  ==================  ==================

The partition's worst setup path is the one of release 1.4, from
``u_detector.u_window.read_select[12]`` to ``u_detector.u_window.g_array[2].stored[452]``, and lost
3.0 ps. Its wires did not move. Its launch clock runs through ``clknet_2_0__f__562_``, 1,178 um of
wire between x = 691 and 1,622 um, which the ownership branch and the rerouted old enables of SRAMs
0 and 1 now cross and run beside. The net's extracted capacitance rose by 2.2 fF at the slow corner,
which delays the launch clock by 2.9 ps::

    release 1.4:  4  181.7505  0.1652  0.2804  1.0620 ^ clkbuf_2_0__f__562_/X (sg13g2_buf_8)
                  5  151.1874  0.1379  0.2113  1.5114 ^ clkbuf_leaf_11__562_/X (sg13g2_buf_8)
                                               0.0676   slack (MET)
    release 1.5:  4  184.1965  0.1671  0.2815  1.0632 ^ clkbuf_2_0__f__562_/X (sg13g2_buf_8)
                  5  151.1933  0.1379  0.2113  1.5143 ^ clkbuf_leaf_11__562_/X (sg13g2_buf_8)
                                               0.0646   slack (MET)

The partition's worst hold path is also release 1.4's, from ``u_delay.request_data[15]`` to SRAM
0's ``A_DIN[15]``, and lost 1.1 ps: its capture clock reaches SRAM 0 through the same clock net,
0.7 ps later, and its data net lost 0.3 fF, 0.3 ps earlier.

The top's layout did not change, so its figures move only with the partition's timing views,
written again from ECO 3's partition. Its setup slack stayed at +0.822 ns. Its worst hold path is
release 1.4's, from ``in_data[21]`` to ``u_lane0``'s ``in_data[21]`` in shift mode at the fast
corner, and lost 1.8 ps: every line of it is as before but the hold time that the partition's fast
view asks at that input::

    release 1.4:  0.6332  1.1050   library hold time      0.0976   slack (MET)
    release 1.5:  0.6350  1.1068   library hold time      0.0958   slack (MET)

Equivalence of the partition's final netlist to release 1.5's RTL passed (``make eco3-equiv``),
and sign-off's equivalence, RTL and frozen checks pass at both levels.
