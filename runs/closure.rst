Closure of flat timing, outline and taps
========================================

The first release layout passed sign-off at each level but failed flat timing in two places, ran its
top at 64.6% with a die of 5,050,090 um2 against the locked 5,042,000 um2, and had VSS taps that a
ring could not reach. These runs took each fault at its cause. All ran at eight threads on the
layouts of the commits named, with the flow's own extraction for flat timing unless the row says
sign-off's.

Scan enable and reset trees
---------------------------

Flat timing in shift mode missed by 1.146 ns: ``scan_en`` took 15.3 ns from the top's south pin to
the partitions' scan enables, about 11 ns of it in a 19-level chain of small buffers that repair had
strung over the partition's 5,200 loads. Commit 057912e strips each level's ``scan_en`` and reset
trees after the clock tree and builds them by place, eight loads a buffer and five levels deep, with
a trunk buffer beside each partition pin at the top.

The first trial left the trees free, and repair sized the upper levels down and strung ``load_slew``
buffers along their wires:

::

    before repair   recovery +1.414 ns   reset_tree_4_0 (sg13g2_buf_16) 0.828 ns, 0.410 pF
    after repair    recovery -1.635 ns   rst_n .. 16 load_slew buffers .. reset_tree_4_0 (sg13g2_buf_8)

The trees are now held from repair. The first partition sign-off run on them then failed parasitics on 1,499 tree nets and could not read the gate-level netlist, since
each tree net had its buffer's name; commit 0880f2e names the nets apart. The same run read setup
-0.059 ns on the window update, where a weak gate drives a long wire at a slew of 1 ns and sign-off's
wires read 0.18 ns worse than the flow's, so commit 0f68628 raises the routed repair's setup margin
to 0.2 ns.

::

    Worst setup in shift mode at the slow corner: +10.646 ns from scan_en to u_lane0/u_root_gate.u_cell/SCE
    scan_en 12.80 ns, u_lane0 pin 13.69 ns, root gate enable 14.91 ns

The top's route from the south pin to ``u_lane0`` takes 0.9 ns of its 4 ns, and the partition's tree
1.2 ns to the root gate.

Clock balance
-------------

Flat, the top's output port registers ran 0.14 to 0.16 ns ahead of the partitions' registers at the
fast corner and 0.20 to 0.22 ns at the slow one (release layout, sign-off's parasitics), which cost
the out_* ports their hold. Commit 81e3e17 measures that skew at global route from the partition's
mean register arrival per corner and puts buffers ahead of the top's branch while the worst skew
falls, and flat timing now fails above 0.1 ns.

At global route the layer values read the top's registers 0.11 ns later at the slow corner than the
extracted layout did, and the balance put no buffer in. With estimates from the extraction rules
(commit a08a426) the balance read +0.009 ns slow and -0.091 ns fast, within 0.03 ns of the extracted
layout. No single buffer improves that: each step moves the slow corner 2.4 times as far as the fast
one, since the partitions' tree scales by 2.1 between the corners and the top's by 2.3.

==================  ======================  ======================  ==============================
Trial buffer        Skew slow, late/early   Skew fast, late/early   Worst
==================  ======================  ======================  ==============================
none                +0.009 / +0.005 ns      -0.091 / -0.081 ns      0.091 ns
sg13g2_buf_1        +0.110 / +0.099 ns      -0.050 / -0.042 ns      0.110 ns
sg13g2_buf_4        +0.136 / +0.122 ns      -0.039 / -0.032 ns      0.136 ns
sg13g2_buf_16       +0.100 / +0.087 ns      -0.054 / -0.046 ns      0.100 ns
==================  ======================  ======================  ==============================

Resizing the branch's first buffer moved the skew by 0.01 to 0.02 ns at most. With the skew left at
about 0.09 ns the flat hold at the out_* ports read -0.008 ns, so each output path below 0.2 ns of
hold, the repair's margin plus the skew limit, now gets a delay cell ahead of its port buffer (109 at
commit 75c144b).

===========================  =====================  =====================
Flat figure, fast corner     Release layout         Commit 75c144b
===========================  =====================  =====================
hold, func                   -0.070 ns              +0.040 ns
skew, early                  -0.160 ns              -0.083 ns
skew, slow corner, late      not measured           -0.024 ns
setup, shift, slow           -1.146 ns (sign-off)   +10.673 ns
===========================  =====================  =====================

Outline and taps
----------------

Commit a499e42 solves the top's core width for 66% once the partition column has fixed the height:
2,837.28 x 1,776.60 um, 5,040,691 um2, aspect 1.597, 66.0% at the floorplan. Each tap is a 20 um
TopMetal2 stub from its net's outer collector line to the die edge and a supply pin; each VSS stub
passes a 32 um gap cut in both VDD lines. The floorplan check passes its tap rule, and the
TopMetal2 check finds no place closer than 5 um beside wide lines and no part wider than 30 um.

Sign-off on these layouts
-------------------------

The release run of commit c8371ef (record *Release 1.0*) took the same layouts byte for byte. With
sign-off's parasitics the flat timing passed in all eight sessions, shift setup +10.542 ns and hold
at the fast corner +0.036 ns, and the skew read -0.086 ns fast and -0.037 ns slow.

Tried and not finished
----------------------

A change that joins each partition's TopMetal1 straps to the next partition's across the channels,
meant to let north-south current through the column, was laid out on the top (384 bridges) but its
DRC run was stopped and its IR drop not solved before the release, so it is not part of the design.
