Runs
====

Each row is a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5%
derates and 190 ps of setup uncertainty, in func mode unless the row says otherwise. Before a clock
tree the clocks are ideal and hold is not judged, so the hold column reads "not run". Areas are
standard cells and macros placed in the level, the top's including its four partitions. A figure at
the top rests on the partition's placed timing view and is an estimate.

===================  =======  ========  ===========  ========  =========  ========  ========  =====  =============
Run                  Commit   Level     Stage        WNS (ns)  TNS (ns)   Hold      Overflow  DRC    Area (um2)
===================  =======  ========  ===========  ========  =========  ========  ========  =====  =============
synthesis-first      00290e3  imb_lane  synthesis    -0.62     -204.8     not run   --        --     358,948
synthesis-first      00290e3  imb       synthesis    -0.80     -117.1     not run   --        --     256,652
placement-first      00290e3  imb_lane  placement    -0.45     -8.73      not run   not run   --     not recorded
placement-first      00290e3  imb       placement    +0.19     0.00       not run   not run   --     not recorded
retiming             928b20e  imb       synthesis    +0.24     0.00       not run   --        --     250,308
retiming             a36936f  imb_lane  placement    +0.07     0.00       not run   not run   --     714,619
placement-ci         8382973  imb_lane  placement    +0.07     0.00       not run   not run   --     714,619
placement-ci         8382973  imb       placement    +0.15     0.00       not run   not run   --     4,784,734
routing-first        ee22ed0  imb_lane  final        +0.062    0.00       +0.075    0 edges   0      not recorded
routing-first        ee22ed0  imb       final        +0.206    0.00       +0.097    0 edges   0      not recorded
signoff-top-first    fa79d8e  imb       final        +0.206    0.00       +0.097    --        LVS    not recorded
partition-grown      f5111ee  imb_lane  final        +0.018    0.00       +0.069    --        20     not recorded
release-first        e72a8aa  imb_lane  final        +0.146    0.00       +0.071    0 edges   0      736,880
release-first        e72a8aa  imb       final        +0.784    0.00       +0.043    0 edges   4      4,822,514
release-first        68e1b49  imb       final        +0.784    0.00       +0.043    0 edges   0      4,822,514
closure              057912e  imb_lane  final        -0.059    -0.098     +0.070    --        --     not recorded
closure              0880f2e  imb_lane  final        +0.068    0.00       +0.070    --        0      742,301
release-1            c8371ef  imb_lane  final        +0.068    0.00       +0.070    --        0      742,301
release-1            c8371ef  imb       final        +0.129    0.00       +0.093    --        0      4,829,657
hotspots             22b0732  imb       final        +0.129    0.00       +0.093    --        --     4,829,657
release-1-1          22b0732  imb_lane  final        +0.068    0.00       +0.070    --        0      742,301
release-1-1          22b0732  imb       final        +0.129    0.00       +0.093    --        0      4,829,657
hotspots             ea11aee  imb       final        +0.838    0.00       +0.096    --        --     4,829,526
release-1-2          ea11aee  imb_lane  final        +0.068    0.00       +0.070    --        0      742,301
release-1-2          ea11aee  imb       final        +0.838    0.00       +0.096    --        0      4,829,526
eco1                 51934ce  imb_lane  final        +0.068    0.00       +0.070    --        0      742,338
release-1-3          51934ce  imb_lane  final        +0.068    0.00       +0.070    --        0      742,338
release-1-3          51934ce  imb       final        +0.838    0.00       +0.096    --        0      4,829,526
eco2                 a1faf5f  imb_lane  final        +0.068    0.00       +0.070    --        0      748,840
eco2                 a1faf5f  imb       final        +0.822    0.00       +0.098    --        0      4,833,184
release-1-4          a1faf5f  imb_lane  final        +0.068    0.00       +0.070    --        0      748,840
release-1-4          a1faf5f  imb       final        +0.822    0.00       +0.098    --        0      4,833,184
eco3                 5b5baed  imb_lane  final        +0.065    0.00       +0.069    --        0      748,840
eco3                 5b5baed  imb       final        +0.822    0.00       +0.096    --        0      4,833,184
release-1-5          5b5baed  imb_lane  final        +0.065    0.00       +0.069    --        0      748,840
release-1-5          5b5baed  imb       final        +0.822    0.00       +0.096    --        0      4,833,184
em                   a279645  imb_lane  final        +0.065    0.00       +0.069    --        0      748,840
em                   a279645  imb       final        +0.822    0.00       +0.096    --        0      4,833,184
decap-drc            432d598  imb_lane  final        +0.065    0.00       +0.069    --        0      748,840
decap-drc            432d598  imb       final        +0.822    0.00       +0.096    --        0      4,833,184
dynamic-drop         6d21fb5  imb       final        +0.821    0.00       +0.096    --        0      4,833,184
eco4                 6d21fb5  imb_lane  final        +0.065    0.00       +0.069    --        0      748,840
eco4                 6d21fb5  imb       final        +0.821    0.00       +0.096    --        0      4,833,184
release-1-6          6d21fb5  imb_lane  final        +0.065    0.00       +0.069    --        0      748,840
release-1-6          6d21fb5  imb       final        +0.821    0.00       +0.096    --        0      4,833,184
release-1-6          52acedf  imb_lane  final        +0.065    0.00       +0.069    --        0      748,840
release-1-6          52acedf  imb       final        +0.821    0.00       +0.096    --        0      4,833,184
routed-gate          9a48c60  imb_lane  final        +0.227    0.00       +0.091    --        0      not recorded
routed-gate          9a48c60  imb       final        +1.027    0.00       +0.102    --        0      not recorded
===================  =======  ========  ===========  ========  =========  ========  ========  =====  =============

The synthesis rows give the ideal-clock figure, with wires by fan-out alone. The final rows are
sign-off's slack check on the routed layouts (setup at the slow corner, hold at the fast corner, in
every mode), and their overflow column counts global-route edges over the real track count. The DRC
column of the final rows is sign-off's DRC count, or the check that failed where DRC was not
reached. The decap-drc rows give the sign-off figures of release 1.5, whose layouts the trial
filled, and the dynamic-drop row those of release 1.6, whose layouts it solved with release 1.5's
figures beside them in the record. The routed-gate rows are the flow's own final timing reports of
release 1.2's layouts, as the landing checks' gate reads them (the worst setup over the modes at the
slow corner and the worst hold at the fast corner), and the router's findings in their reports. The
own checks' results stand in the records. The records:

.. toctree::

   synthesis-first
   placement-first
   retiming
   routing-first
   signoff-first
   signoff-top-first
   own-checks-first
   partition-grown
   release-first
   closure
   release-1
   hotspots
   release-1-1
   release-1-2
   eco1
   release-1-3
   eco2
   release-1-4
   eco3
   release-1-5
   em
   decap-drc
   dynamic-drop
   eco4
   release-1-6
   routed-gate
