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

The tester drives and strobes the scan pins within 10 ns of each 25 ns test clock cycle. That
leaves 15 ns for the route between the south edge and the farthest partition, far more than it
needs. Outside shift, scan_in is held by case analysis and scan_out is bounded by one test clock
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
     - 12 ns
     - 0
     - top input delay 10 ns and 2 ns of route from the south edge, in shift
   * - scan_out
     - out
     - 12 ns
     - 0
     - top output delay 10 ns and 2 ns of route to the south edge, in shift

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
