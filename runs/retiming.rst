Retiming for 160 MHz
====================

Both levels' RTL was retimed after the first placement and synthesis, keeping every port's
behaviour cycle for cycle. The partition was then placed at ``WINDOW_LENGTH`` 56, which widened its
outline and exposed one more path.

Partition
---------

==  ====================  ===================================================  ===================
#   Unit                  Change                                               Placed slack
==  ====================  ===================================================  ===================
1   ``sram_256x32``       read-data register on its own gate, enabled by the   -0.600 to +0.072 ns
                          registered read strobe, so no multiplexer in front
2   ``lane_difference``   previous magnitude picked one edge earlier           -0.209 to +1.045 ns
3   ``lane_window``       a registered copy of the select, new and leaving     +0.066 to +0.420 ns
                          magnitudes for each group of eight entries
4   ``lane_threshold``    multiply split by scale nibble over edges 5 and 6    +0.115 to +0.234 ns
5   ``lane_mbist``        a register for each BIST data bit, in place of one   +0.149 to +4.852 ns
                          flop driving 128 SRAM pins across the partition
==  ====================  ===================================================  ===================

=============================  ===================  ===================
Figure, WINDOW_LENGTH 56       Before               After
=============================  ===================  ===================
synthesized cells, registers   21,907, 4,890        21,850, 5,193
placed WNS / TNS, func         -0.60 / -24.00 ns    +0.07 / 0.00 ns
placed WNS / TNS, mbist        -0.60 / -24.00 ns    +0.07 / 0.00 ns
=============================  ===================  ===================

The retimed netlist was proved equal to the original RTL at every port from reset, with the test
inputs held at 0, and the detector's own test passed at window lengths 16, 48 and 56.

Top
---

The lane multiplier now uses all three register steps that the top's four-cycle latency gives: the
gain is recoded into radix-4 digits, the partial products are summed in carry-save form with the
rounding constant, and the final sum and clamp feed the output register. Each taper table entry got
its own clock gate, which removed 1,024 enable multiplexers.

===================================  ===================  ===================
Figure                               Before               After
===================================  ===================  ===================
cells, registers                     17,818, 2,297        15,674, 2,441
ideal-clock WNS / TNS at synthesis   -0.80 / -117.09 ns   +0.24 / 0.00 ns
===================================  ===================  ===================

Every gain against every sample (4.29 x 10^9 words) gave the same product as the specification's
formula. The synthesis layout estimate still shows little spare time (0.04 ns), because synthesis
trades spare time for area. Placement then gave +0.15 ns at the top.

Not checked
-----------

No clock tree, hold repair or routing stands behind these figures. The SRAM read margin depends on
where the placer puts the capture flops: it moved between +0.07 and +0.21 ns over runs.
