Port budgets
============

Each level is timed alone, the partition ``imb_lane`` with its own constraints and the top ``imb``
with the partitions as timing views. The top's port budgets are the specification's. The
partition's budgets are derived here from them and from the top's wiring, so that a path that
crosses the boundary fits in one cycle when you add the two halves.

Every budget counts from the mean clock arrival at the registers of the level that is timed. The
top's clock tree balances the top's registers to the partitions' registers, which lie about 1.2 ns
behind each partition's ``clk`` pin, so both levels count from the same instant. A partition's
input budget is then the time that passes outside its pin, and its output budget the time that the
top still needs after the pin. If the balance falls short, the difference comes out of the top's
margin, and only the flat timing of both levels shows it.

The same figures hold in every mode, against the clock of that mode: ``clk`` (6.25 ns) in func,
capture and mbist, and ``test_clk`` (25 ns) in shift. Each input is driven by ``sg13g2_buf_4`` and
each output sees 20 fF at both levels, since the top places a buffer beside each partition pin.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay, max
     - Delay, min
     - Source
   * - in_*
     - in
     - 2.8 ns
     - 0
     - the specification
   * - out_*
     - out
     - 2.5 ns
     - 0
     - the specification
   * - scan_in, scan_en
     - in
     - 10 ns
     - 0
     - the tester, in shift
   * - scan_out
     - out
     - 10 ns
     - 0
     - the tester, in shift
   * - rst_n
     - in
     - none
     - none
     - asynchronous, at most 6.25 ns to the synchronizer, no hold check

The tester drives and strobes the scan pins within 10 ns of each 25 ns test clock cycle. The other
15 ns are split between the top's route from the south edge to a partition's pins and the partition's
own scan enable tree (see *Scan enable and reset trees*). Outside shift, scan_in is held by case analysis and scan_out is bounded by one test clock
period, since the tester reads it only while the chains shift.

Partition
---------

The lane inputs pass from the top's west ports through the input buffer strip to the partition's
west pins, a route of a few tens of microns. A strip buffer into a partition pin takes about 0.15 ns
at the slow corner, so 0.4 ns covers it, the wire and the 5% derate with margin. The lane outputs
and every other partition port go to or come from registers of the top.

The longest of these routes runs from the east pins of ``u_lane0`` or ``u_lane3`` to the global
registers in the middle of the top's east strip, about 0.8 mm. At the slow corner a buffered route
of that length takes about 0.5 ns, a register's clock-to-output about 0.25 ns and its setup about
0.3 ns, with 0.15 ns of slew. A path from a partition pin to a top register therefore needs about
0.9 ns, and one from a top register to a partition pin about 0.8 ns. The top's half is set to 2.0 ns
for both, which leaves it about 1 ns of margin for repeaters and detours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Delay, max
     - Delay, min
     - Derivation
   * - in_*
     - in
     - 3.2 ns
     - 0
     - top input delay 2.8 ns and 0.4 ns for the input buffer strip
   * - out_*
     - out
     - 2.0 ns
     - 0
     - route and setup of the top's lane register
   * - flag, flag_valid
     - out
     - 2.0 ns
     - 0
     - route and setup of the top's flag registers
   * - cfg_req_valid
     - out
     - 3.2 ns
     - 0
     - route and setup of the top's root clock gate, 1.2 ns ahead of the top's registers
   * - cfg_req_write, cfg_req_addr, cfg_req_data
     - out
     - 2.0 ns
     - 0
     - route and setup of the top's register bank
   * - mbist_done, mbist_fail, active
     - out
     - 2.0 ns
     - 0
     - route and setup of the top's status and activity registers
   * - cfg_rsp_valid, cfg_rsp_error, cfg_rsp_data, mbist_start, rst_n
     - in
     - 2.0 ns
     - 0
     - clock-to-output and route from the top's registers and reset synchronizer
   * - scan_in, scan_en
     - in
     - 14 ns
     - 0
     - top input delay 10 ns and 4 ns of route from the south edge, in shift
   * - scan_out
     - out
     - 14 ns
     - 0
     - top output delay 10 ns and 4 ns of route to the south edge, in shift

``cfg_req_valid`` also opens the top's root clock gate directly, because the top answers a request
in the next cycle. That gate sits right after the clock mux, about 1.2 ns ahead of the registers'
mean arrival, so the top's half grows by 1.2 ns to 3.2 ns.

The minimum delays are 0 throughout. The top's own minimum input delay is 0, and no credit is taken
for the delay of the top's buffers and wires, so hold at the partition's inputs is checked as if the
top added nothing.

The lane inputs leave a partition 2.86 ns of the cycle after 0.19 ns of uncertainty, and they only
reach the input register. ``mbist_start`` is the one input that reaches a clock gate directly: it
holds the root gate open for the memory test. That gate sits right after the ``clk`` pin, about
1.1 ns ahead of the registers' mean arrival, so the partition has about 2.8 ns from the pin to the
gate's enable.

``rst_n`` of a partition is the synchronized reset in every mode but shift. In capture it comes
through the synchronizer's bypass straight from the top's pin, where the top bounds it as an
asynchronous input. Timing it as synchronous in the partition asks more of the partition and is
still met by the same reset tree. In shift the reset is held released.

Scan enable and reset trees
---------------------------

``scan_en`` and the synchronized reset each reach about 5,200 register pins in a partition and 2,500
at the top. Each level builds both as planned buffer trees after its clock tree and holds them from
timing repair. The loads are cut by place into groups of at most eight, the kit's fanout limit, each
group gets a buffer at its centre, and the buffers of one level are grouped again until one buffer
beside the driver takes the rest. Five levels cover 8^4 = 4,096 < 5,200 <= 8^5 loads, so each tree
is five buffers deep below its port buffer. A buffer drives a ``sg13g2_buf_4`` below 200 um of span,
a ``sg13g2_buf_8`` below 800 um and a ``sg13g2_buf_16`` above. At the top each partition pin gets a
trunk buffer of its own beside the pin, on the tree's last buffer.

At the slow corner a leaf stage takes about 0.25 ns, a middle stage 0.3 ns, and the stage that spans
half the strip about 0.8 ns, about 2.1 ns from the pin to the farthest register. Repair had strung
the partition's scan enable through 19 levels, about 11 ns.

The 25 ns test clock cycle is then shared as follows, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Estimate
   * - tester, input delay at the top's south pins
     - 10 ns
     - the tester's
   * - top, port buffer and trunk to a partition's pin
     - 4 ns
     - about 1 ns for 1.8 mm to ``u_lane0``
   * - partition, from its pin to a register's scan enable
     - 10.5 ns
     - about 2.1 ns through five levels
   * - clock uncertainty and the scan flop's setup
     - 0.5 ns
     - 0.19 ns and about 0.3 ns

The partition's scan ports therefore carry 14 ns of input and output delay, and the tree's margin
lies in the partition's half, where a deeper tree would go. The reset tree has the same shape and
meets the partition's 2.0 ns input budget of ``rst_n`` with recovery to spare at 6.25 ns.

Clock balance between the levels
--------------------------------

The port budgets of both levels count from the mean clock arrival at the registers. Flat, that mean
is mostly the partitions' registers (20,868 of 23,300), so a top register clocked ahead of them by
``s`` reaches its output port ``s`` earlier against the same reference and loses ``s`` of hold, and
one clocked behind loses ``s`` of setup. The top repairs hold with a margin of 0.1 ns at its own
ports, so the skew between the top's output port registers and the partitions' registers may be at
most 0.1 ns in either direction, at each corner, for the early and the late arrival alike. The flat
timing measures it in every session and fails above that limit.

The partitions' tree scales by 2.1 between the fast and slow corners and the top's by 2.3, so a
balance by buffers can only split the difference: the top's branch gets buffers at global route while
the worst skew of the four figures falls.
