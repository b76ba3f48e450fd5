ECO 1: read data held in scan capture
=====================================

Release 1.2's integration notes told the SoC's pattern generator to mask the read data registers
of all 16 SRAM wrappers in scan capture. In ``test_mode`` the macros are disabled, and whenever the
scanned-in ``read_pending`` opened a wrapper's read clock gate, its 32 registers took the macro's
unknown output. ECO 1 removes that source as a change of the routed, signed-off partition, so that
release 1.2's databases stay as they were.

Cause on release 1.2's netlists
-------------------------------

The scan simulation now counts every register that unloads an unknown bit after a capture, over 24
rounds of one, two and three ``clk`` pulses. On release 1.2's final netlists (``make
sim-scan-release``) it fails as it must. With one pulse only the 512 read data registers are named.
With more pulses the unknown values spread into the delay line's replay, leave and output registers,
the leaving-magnitude registers and three ``mbist_fail`` bits::

    scan capture: 1279 registers captured an unknown value
    scan release: 512 read data registers named, and 767 other registers from multi-pulse rounds: u_lane*/u_delay 674, u_lane*/u_detector 90, u_lane*/u_mbist 3
    SCAN FAIL 1279 errors

The choice
----------

The netlist gives two ways. A hold costs one gate per wrapper in the enable of the read clock gate
(``sg13g2_slgcp_1``), whose GATE pin was driven by ``read_pending`` alone. A bypass that loads the
registers from a known function of the macro's inputs costs 32 multiplexers per wrapper, 512 in the
block, and adds a multiplexer to the SRAM read path, which has about 0.27 ns left after routing and
which an earlier run with such a multiplexer took to -0.19 ns at placement. The hold was chosen
(*Interface*, section Scan and test). It leaves the macro output nets, the registers' functional
inputs and the ``read_pending`` term of the enable untested by scan, and the memory test covers them.

The RTL change is one line in ``sram_256x32``, in ``eco/eco1_rtl.patch``: the enable becomes
``read_pending & ~test_mode``. ``make eco1-proof`` proves the synthesized patched RTL equal to the
frozen RTL and to the patched RTL from reset with ``test_mode`` and ``scan_en`` low, which equates
the two RTLs there, and ``make eco1-proof-faults`` shows it failing with ``test_mode`` high at the
four read clock gates. The change was reviewed before it was drawn, and *Design review*, section
Review of ECO 1, keeps the ten cases with their tests.

The ECO stage
-------------

``flow/eco1.tcl`` reads release 1.2's routed partition with sign-off's extracted parasitics of both
corners, and for each of the four wrappers:

- finds the read gate and checks that its enable is ``read_pending``,
- takes the nearest net that carries ``test_mode`` at its own polarity and has room for a load
  (``net230`` for channels 0 to 2, ``net58`` for channel 3),
- puts an ``sg13g2_nor2b_1`` (``u_read_enable``, A on ``test_mode``, B_N on ``read_pending``) in
  the place of the ``fill_8`` cell nearest the gate, and drives the gate's enable from it.

Every other cell is locked while the partition is legalized, so nothing else moves. The ten nets
whose pins changed are unrouted and routed again incrementally, the gaps beside the new cells are
filled (eight fill cells), and the DEF, netlist, GDS and the partition's abstract and timing views
are written from the result. The stage took 6 s in the release run.

::

    u_delay.channel[0].u_sram: u_delay.channel\[0\].u_sram.u_read_enable at (642.24, 287.28) for a fill_8, test_mode from net230 (640.3 um away), read gate at (646.56, 287.28)
    u_delay.channel[3].u_sram: u_delay.channel\[3\].u_sram.u_read_enable at (1965.12, 275.94) for a fill_8, test_mode from net58 (29.6 um away), read gate at (1968.96, 291.06)
    [INFO GRT-0752] Incremental routing of 10 nets left an overflow of 2. Rerouting them with the nets around the congestion, in up to 3 passes.
    [INFO DPL-0001] Placed 8 filler instances.
    [INFO ANT-0002] Found 0 net violations.
    eco1: the partition's abstract is unchanged

The partition's LEF is unchanged byte for byte, so no pin moved. Its timing views moved by up to
13 ps at the slow corner, on arcs near the rerouted nets, so the top's sign-off, flat timing and the
IR and power analyses were run again on them. The top's database is release 1.2's: ``make eco1``
copies its DEF and checks the copy byte for byte, and merges its GDS again with the changed
partition. The global router left an overflow of two edges with the ten nets alone and moved three
neighbouring nets aside (``reset_tree_1_637_out``, ``u_delay.request_address[25]`` and
``u_delay.request_data[7]``), so sign-off counts 13 rerouted nets against the goal of 20.

Each level that the ECO changes has its own sign-off configuration, ``signoff/imb_lane_eco1.toml``
and ``signoff/imb_eco1.toml``, with the same locked limits. The partition's frozen table starts from
release 1.2's DEF and keeps pins, pin order, outline, the placement of every start cell and the
TopMetal1 grid. Sign-off refuses a list of exceptions that names no change, and the new gates move
no start cell, so the list is empty and the goals bound the change. Sign-off also refuses a frozen
start equal to the final layout, so the top's table starts from release 1.2's netlist of the top and
keeps its ports, netlist and clock tree.

What failed on the way
----------------------

- The first frozen table listed the new gates under its exceptions and failed (``frozen.except
  names that match no change``), since adding a cell changes no kept item. The top's first table,
  from the release DEF, stopped with ``frozen.start is the final layout itself``.
- Flat timing failed in capture mode with 1,148 unconstrained endpoints and an infinite clock skew.
  The router's timer takes a clock gate with both enables held at 0 for a stopped clock, which is
  true in capture, so the 512 read data registers had no clock. The check now lists the registers
  that such a gate holds, leaves their endpoints and those they drive through buffers out of the
  count and the clock balance, and still fails on any other register without a clock (a fifth fault
  case, one register's clock tied low, gives 12 unconstrained endpoints). Sign-off's timer keeps the
  clock through the gate and times the registers in every mode.
- The stage's own timing report stopped in capture mode, where no SRAM read path is timed, so the
  ECO has its own report script, ``flow/eco1_report.tcl``.

Before and after
----------------

Both columns come from the release 1.3 run (record *Release 1.3*), which rebuilt release 1.2 and
the ECO from a clean checkout and ran sign-off on all four configurations.

=====================================  ===================  ===================
Figure                                 release 1.2          ECO 1 (release 1.3)
=====================================  ===================  ===================
partition setup, slow (sign-off)       +0.0679 ns           +0.0679 ns
partition hold, fast (sign-off)        +0.0701 ns           +0.0699 ns
top setup, slow (sign-off)             +0.8378 ns           +0.8380 ns
top hold, fast (sign-off)              +0.0961 ns           +0.0961 ns
flat setup, func slow                  +0.068 ns            +0.068 ns
flat hold, func fast                   +0.037 ns            +0.037 ns
flat setup, shift slow                 +10.459 ns           +10.459 ns
flat setup and hold, capture           +0.068, +0.037 ns    +0.068, +0.037 ns,
                                                            512 registers held
clock balance, func fast and slow      -0.084, -0.031 ns    -0.084, -0.031 ns
cells added, nets rerouted             --                   4, 13
placed standard cells, a partition     27,105               27,109
DRC, LVS (both levels)                 clean                clean
combined IR drop, 1.25 x virus         6.08 mV VDD,         6.08 mV VDD,
                                       5.80 mV VSS          5.80 mV VSS
idle standard-cell power               4.41 mW, 2.6%        4.41 mW, 2.6%
power at the virus workload, block     234.65 mW            234.68 mW
registers capturing unknown values     512 (1,279 over      0
in scan capture                        1 to 3 pulses)
=====================================  ===================  ===================


No slack went negative. The partition's fast-corner hold slack fell by 0.14 ps, from +0.0701 to
+0.0699 ns, on its worst path, from ``u_delay.request_data[15]`` to channel 0's SRAM data pin: the
rerouted ``test_mode`` net now passes near that path's net, whose wire the router did not touch,
and the extracted load at its driver changed by 0.1 fF, so it arrives 0.1 ps earlier. The top's
hold slack moved by 0.01 ps with the partition's new timing views. The new gates' own paths keep
+3.8 ns of setup and +0.39 ns of hold on the flow's extraction (``flow/eco1_report.tcl``), and in
shift and capture ``test_mode`` holds their outputs at 0. The block's power rose by 0.03 mW, the four
gates and the rerouted nets.

Flat timing is unchanged to the picosecond, since no register of release 1.2 moved and the worst
paths of every mode lie away from the change. In capture the 512 read data registers take no clock
edge, which is the point of the change, and the check counts them as held. The IR maps are those of
release 1.2 within 0.01 mV.

The scan simulation on the ECO's netlists passes with no register capturing an unknown value,
``read_pending`` at 1 at a capture edge in all 16 wrappers, in one-pulse rounds and in multi-pulse
rounds at an edge before the last::

    scan capture: 0 registers captured an unknown value
    scan shift: 20 chains, longest 1304 flops, 58947 shift bits checked, 64 observation flops captured in 24 rounds, 0 registers unknown, 0 errors, SCAN PASS in 62 s

