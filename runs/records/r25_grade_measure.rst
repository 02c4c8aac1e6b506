..
   ===========================================================================
   r25_grade_measure.rst : release 1.1's layouts timed at 833 ps
   ===========================================================================

=============================================
R25 Release 1.1's layouts timed at 833 ps
=============================================

Release 1.2 runs the core clock at 833 ps (specification, section 14).
Before any layout is built for it, the routed layouts of release 1.1's clean
rebuild (record R24) were timed at 833 ps by static timing alone, to find
which paths fail, by how much, and what closes each kind. Nothing was placed
or routed again, so the figures hold release 1.1's clock tree, placement and
cell choice, and they say where the grade's own layouts must differ.

Method
======

The slice's final netlist and parasitics, its Liberty views and the ECO top's
final netlist and parasitics were read from the clean rebuild's build folder.
``flow/measure/measure.sh`` times them in 48 sessions of the open static
timer: three levels, four modes (func, shift, capture and mbist), the slow
and fast corners, and the periods 909 ps and 833 ps. Each session is
single-threaded, and four run at once. The levels are the following.

========= =============================================================== =======================
Level     Design and constraints                                          Time a session
========= =============================================================== =======================
slice     the slice's netlist and parasitics with its own SDC             0.5 min
top       the ECO top with the slice's Liberty views, as it is signed off 2 to 3.5 min
flat      both levels linked flat by the flat checks' session script      7 to 11 min
========= =============================================================== =======================

The period comes from ``CORE_PERIOD`` in both SDC files. The scan modes keep
10 ns and are the same at both periods. In the functional modes the slice's
west ports keep the top's absolute share of 545 ps, so the slice's own side
of a boundary span is 261 ps at 833 ps. Clocks are propagated, and port
budgets count from the register nearest the mean clock arrival, as in
sign-off. The SDC files were copied once at the start of the run, and every
session read the copies.

Each session writes every endpoint's worst path with a setup slack below
+80 ps and a hold slack below +20 ps, with each point's pin, cell and
arrival and the clock latency at launch and capture. ``classify.py`` then
puts every endpoint into exactly one class, by the first rule that matches
its start and end. The rules were taken from the RTL's instance names as
they appear in both netlists.

============================== ==========================================================================
Class                          Rule, in order
============================== ==========================================================================
register-clock crossing        launch and capture clocks are ``core_clk`` and ``reg_clk`` or ``csr_clk``
clock-gate enable              endpoint is the ENA or SE pin of a kit ICG
bank, index, element ports     start or end is a top port ``bank_*``, ``idx_*`` or ``elem_*``, or in
                               the slice alone an ``elem_*`` port
descriptor, TAP, scan ports    start or end is a ``csr_*``, ``tap_*`` or ``scan_*`` port or a reset
slice boundary span            start and end on different levels or slices (flat), a slice pin (top
                               alone) or a west port (slice alone)
BIST into the macros           endpoint on a macro pin, in mbist mode or from the BIST bus or a collar
issue select                   endpoint in ``u_issue_window``
reorder drain                  endpoint in ``u_reorder``, or from it into the macros
response arbiter head compare  from ``head_slot_q`` into ``u_rsp_xbar``
any other                      named by the units of its start and end, such as ``bank allocator``
other                          no unit recognised, listed with its name in ``others.txt``
============================== ==========================================================================

At 909 ps the sessions reproduce the setup figures of record R24, +35.7 ps
in the slice, +16.8 ps at the top and +14.0 ps flat, and the flat hold of
+8.5 ps. The top's hold reads +8.5 ps, 1.5 ps above the sign-off run's
+7.0 ps, and the slice's +11.4 ps.

Results
=======

At 833 ps only the slow corner's functional paths fail, in func and mbist
alike. Hold and the scan modes do not change, and the fast corner keeps
+141.6 ps in the slice, +96.1 ps at the top and +88.7 ps flat. The
following table gives func at the slow corner and the worst hold of every
mode.

========= ============== ============== ============== ============ ============
Level     Setup, 909 ps  Setup, 833 ps  TNS, 833 ps    Failing      Worst hold
                                                       endpoints    (fast)
========= ============== ============== ============== ============ ============
slice     +35.7 ps       -40.3 ps       -358 ps        21           +11.4 ps
top       +16.8 ps       -59.2 ps       -38,620 ps     1,908        +8.5 ps
flat      +14.0 ps       -62.0 ps       -57,020 ps     2,589        +8.5 ps
========= ============== ============== ============== ============ ============

The failing endpoints are given by class in the following table, for func
at the slow corner. Mbist gives the same counts but for one or two fewer
boundary-span endpoints, and no other mode or corner fails. The worst slack at 909 ps
is the class's own worst within the window. The last column gives the SLVT
cells among all cells on the class's failing paths at 833 ps.

=============================== ===== ======= ======= ======= =========== ===========
Class                           Level Count   Count   Worst   Worst       SLVT of the
                                      909 ps  833 ps  909 ps  833 ps      cells
=============================== ===== ======= ======= ======= =========== ===========
slice control to address gen.   slice 0       7       +35.7   -40.3       26/66
reorder drain                   slice 0       9       +47.7   -28.3       3/36
issue select                    slice 0       2       +66.0   -9.9        20/37
index fetcher                   slice 0       1       +66.4   -9.6        3/21
BIST collar                     slice 0       1       +69.0   -7.0        0/14
slice control                   slice 0       1       +70.5   -5.5        19/22
response arbiter head compare   top   0       480     +16.8   -59.2       599/1943
clock-gate enable               top   0       34      +18.9   -57.1       74/129
bank ports                      top   0       1,060   +19.6   -56.4       2044/4375
slice boundary span             top   0       238     +19.6   -56.4       2358/2683
descriptor port                 top   0       17      +20.3   -55.7       184/205
element ports                   top   0       6       +25.6   -50.4       9/26
index port                      top   0       53      +27.6   -48.4       109/210
index arbiter                   top   0       3       +35.6   -40.4       22/42
response crossbar               top   0       2       +53.8   -22.2       25/27
register-clock crossing         top   0       2       +62.7   -13.3       16/18
bank allocator                  top   0       13      +63.7   -12.3       104/172
clock-gate enable               flat  0       34      +14.0   -62.0       74/129
bank ports                      flat  0       1,191   +14.8   -61.2       2193/4879
response arbiter head compare   flat  0       480     +16.8   -59.2       599/1943
descriptor port                 flat  0       17      +20.3   -55.7       184/205
index port                      flat  0       68      +22.8   -53.2       148/269
slice boundary span             flat  0       236     +24.6   -51.4       2350/3574
element ports                   flat  0       375     +24.8   -51.2       63/1592
index arbiter                   flat  0       3       +35.6   -40.4       22/42
slice control to address gen.   flat  0       56      +35.6   -40.4       208/528
reorder drain                   flat  0       72      +47.7   -28.3       24/288
response crossbar               flat  0       2       +53.8   -22.2       25/27
register-clock crossing         flat  0       2       +62.7   -13.3       16/18
bank allocator                  flat  0       13      +63.7   -12.3       104/172
issue select                    flat  0       16      +66.0   -10.0       160/296
index fetcher                   flat  0       8       +66.4   -9.6        24/168
BIST collar                     flat  0       8       +68.9   -7.1        0/112
slice control                   flat  0       8       +70.5   -5.5        152/176
=============================== ===== ======= ======= ======= =========== ===========

Every failing endpoint matched a class, and none is listed as other. The
BIST paths into the macros do not fail: their worst is +55.7 ps flat at
833 ps. Every class loses close to the whole 76 ps, because the paths are
timed on the same clock tree at both periods.

The slice's own side of the boundary span meets 261 ps. Its west ports'
worst path at 833 ps is +10.8 ps (``u_issue_window.req_slot[2]`` to the
port ``req_slot[2]``). The span fails on the top's side, by port group as
the following table gives for func at the slow corner.

================== ============ ============= ============ =============
Slice port group   Top alone    Top alone     Flat         Flat
                   count        worst         count        worst
================== ============ ============= ============ =============
``beat_``          182          -56.4 ps      182          -51.4 ps
``cfg_``           17           -37.5 ps      17           -40.8 ps
``mbist_``         14           -38.6 ps      12           -39.1 ps
``rsp_``           25           -34.5 ps      25           -36.0 ps
================== ============ ============= ============ =============

Worst paths
===========

The worst path of each main class at 833 ps (func, slow) is given below, as
``classify.py`` writes it to ``worst_paths.txt``. The skew is the capture
latency less the launch latency plus the clock reconvergence credit.

.. code-block:: text

   top setup response arbiter head compare: -59.2 ps
       head_slot_q[51]$_SDFF_PP0_/QN -> u_rsp_xbar.kept_valid_q[7]$_SDFF_PP0_/D
       launch latency 574.6 ps, capture latency 502.9 ps, reconvergence credit 42.9 ps, skew -28.7 ps
       clock to output 100.2 ps, cells 697.2 ps in 26 cells, wire 9.4 ps, setup 29.7 ps
       SLVT 23 of 27 cells (85%), LVT 1, RVT 3
         stage _37418_ (OR5x2_ASAP7_75t_SL): wire 0.1 ps, 2 um from the driver, cell 58.7 ps

   top setup clock-gate enable: -57.1 ps (flat -62.0 ps)
       bank_rsp_valid[1] -> u_rsp_xbar.gen_store[1].gen_skid[1].u_gate.u_icg/ENA
       launch at a port, arrival 1081.7 ps, capture latency 395.9 ps
       cells 104.1 ps in 6 cells, wire 7.7 ps, setup 65.6 ps, 54 um along the placed cells
       SLVT 6 of 7 cells (86%), LVT 0, RVT 1

   top setup bank ports: -56.4 ps (flat -61.2 ps)
       bank_rsp_data[446] -> u_rsp_xbar.gen_store[6].gen_skid[0].data_q[62]$_DFF_P_/D
       launch at a port, arrival 1081.7 ps, capture latency 512.3 ps
       cells 268.2 ps in 12 cells, wire 6.1 ps, setup 18.8 ps, 52 um along the placed cells
       SLVT 8 of 13 cells (62%), LVT 2, RVT 3
         stage hold51558 (BUFx2_ASAP7_75t_L): wire 3.9 ps, 43 um from the driver, cell 30.0 ps
         stage hold51448 (BUFx2_ASAP7_75t_R): wire 0.2 ps, 2 um from the driver, cell 28.9 ps
         stage hold51559 (BUFx2_ASAP7_75t_R): wire 0.0 ps, 0 um from the driver, cell 28.0 ps
         stage hold51449 (BUFx2_ASAP7_75t_L): wire 0.1 ps, 1 um from the driver, cell 21.8 ps

   top setup slice boundary span: -56.4 ps
       u_idx_arb.beat_data_q[234]$_DFF_P_/QN -> u_slice_7/beat_data[234]
       launch latency 576.7 ps, capture latency 356.3 ps, reconvergence credit 29.5 ps
       clock to output 93.8 ps, cells 510.9 ps in 14 cells, wire 83.5 ps, setup -16.9 ps
       start (7.0, 435.5) um, end (55.5, 1.2) um, 483 um apart, 503 um along the cells
       SLVT 13 of 14 cells (93%), LVT 1, RVT 0

   flat setup slice boundary span: -51.4 ps
       u_idx_arb.beat_data_q[120]$_DFF_P_/QN -> u_slice_0/beat_data_q[120]$_DFF_P_/D
       clock to output 93.7 ps, cells 584.1 ps in 13 cells, wire 108.5 ps, setup 27.4 ps
       start (41.9, 128.0) um, end (82.8, 552.9) um, 466 um apart, 481 um along the cells

   top setup descriptor port: -55.7 ps
       csr_arvalid -> u_csr.rdata_q[17]$_SDFFE_PP0P_/D (csr_clk -> reg_clk)
       cells 651.4 ps in 27 cells, wire 108.9 ps, setup 22.2 ps, 587 um along the placed cells
       SLVT 27 of 28 cells (96%)

   flat setup element ports: -51.2 ps
       elem_ready[6] -> u_slice_6/u_reorder.elem_data[22]$_SDFFE_PP0P_/D
       cells 434.7 ps in 16 cells, wire 14.1 ps, setup 18.0 ps
       SLVT 11 of 17 cells (65%), LVT 0, RVT 6
         stage u_slice_6/_18248_ (OA222x2_ASAP7_75t_R): wire 7.6 ps, 13 um from the driver, cell 73.7 ps

   slice setup slice control to address generator: -40.3 ps
       u_slice_ctrl.elem_base[0]$_DFF_P_/QN -> u_addr_gen.push_addr[31]$_DFFE_PP_/D
       launch latency 224.8 ps, capture latency 184.6 ps, reconvergence credit 8.6 ps, skew -31.6 ps
       clock to output 99.1 ps, cells 693.7 ps in 30 cells, wire 2.2 ps, setup 19.7 ps
       SLVT 19 of 31 cells (61%), LVT 11, RVT 1

   slice setup reorder drain: -28.3 ps
       u_reorder.head_pointer[4]$_SDFF_PP0_/QN -> u_reorder.head_pointer[7]$_SDFF_PP0_/D
       clock to output 133.7 ps, cells 663.1 ps in 17 cells, wire 3.6 ps, setup 20.7 ps
       SLVT 3 of 18 cells (17%), LVT 4, RVT 11

At the top alone a boundary path ends on a pin of the slice's Liberty view,
whose setup arc (-16.9 ps above) holds the slice's own clock insertion.

Cause and closure plan
======================

Every class fails by close to the 76 ps that the period lost, and none by
more. Each is closed by the lever that its worst path points to, in the
order of the specification (section 14.3). The plan by class is given in
the following table.

=============================== ======================================== ==============================================
Class                           Figure                                   Fix
=============================== ======================================== ==============================================
clock-gate enable               The gate's clock pin is at 395.9 ps,     Clock the skid and kept-entry gates from the
                                186 ps before the port's reference       leaf level beside their registers, or use
                                register (581.7 ps), and its setup is    enable registers at the west pins, whose
                                65.6 ps. The wire is only 7.7 ps over    latency is about 512 ps. Moving the gate
                                54 um.                                   nearer the pins cannot help.
bank ports                      Four hold buffers carry 108.7 ps of the  Remove hold buffers down to the hold margin,
                                268.2 ps of cells, while the endpoints   or meet hold with the port registers' clock
                                behind them keep +43.5 ps of hold at     latency near the reference, then Vt swap.
                                the fast corner. 5 of 13 cells are not
                                SLVT.
response arbiter head compare   26 cells give 697.2 ps at 85% SLVT,      Sizing and restructuring of the compare cone
                                with 9.4 ps of wire and a skew of        (two levels fewer), and useful skew on the
                                -28.7 ps.                                ``kept_*`` registers, which are not port
                                                                         registers. An RTL change if these fall short.
slice boundary span             245 of the 256 ``beat_data_q`` sit at    Place the beat bus registers at mid-height
                                y 110 to 150 um or 400 to 440 um, so     (y about 283 um), which cuts the worst span to
                                the far slice is 466 to 483 um away.     about 310 um at 1.2 to 1.4 ps/um of repeated
                                The worst trunks are 50% to 93% SLVT.    trunk. Stronger repeaters on the ``cfg_``,
                                                                         ``mbist_`` and ``rsp_`` buses.
descriptor port                 27 cells along 587 um, with 108.9 ps of  Place the read decode and the ``rdata`` mux
                                wire, at 96% SLVT.                       in the north band beside the AXI4-Lite pins.
index port                      The path runs 249 um along its cells,    Place the credit and AR registers at the
                                with 54.8 ps of wire, and 4 of its 9     index pins (y about 397 um), then Vt swap.
                                cells are not SLVT.
element ports                   4 of the top's 5 port cells are hold     Vt swap in the slice's enable cone. Only a
                                buffers, with +28.9 ps of hold at the    part of the hold buffers can go.
                                fast corner. 6 RVT cells carry 212.1 ps
                                of the flat path's 434.7 ps.
slice control to address gen.   A ripple chain of full adders, whose 11  Vt swap, then a faster adder structure in
                                LVT cells carry 296.9 ps of 693.7 ps.    synthesis.
reorder drain                   11 RVT and 4 LVT cells carry 558.4 ps    Vt swap.
                                of 663.1 ps.
index arbiter                   Its registers are 9 um apart, but the    Placement of the cone, then Vt swap.
                                path runs 237 um, and 7 of 19 cells are
                                not SLVT.
issue select, index fetcher,    9, 18, 14 and 3 cells that are not SLVT  Vt swap, and sizing for slice control.
BIST collar, slice control      on paths of -10.0 to -5.5 ps.
bank allocator                  One OR4x2 RVT stage of 99.8 ps.          Vt swap and sizing.
response crossbar               The ECO's cells, 96% SLVT, spread 130    Placed as ordinary logic in the grade's
                                um along the path.                       layout.
register-clock crossing         A ``reg_clk`` gate's enable 285 um from  Place ``csr_busy_q`` by the descriptor
                                its core register, with 78.0 ps of wire. registers, and clock the gate as above.
=============================== ======================================== ==============================================

The SLVT budget allows the swaps where they close a path, not across every
failing path. The failing top paths pass through 9,792 cells, of which
4,273 are not SLVT. Swapping all of them would take the top from 17.4% to
about 31% SLVT, close to the 32% cap, while one slice's failing paths hold
only 125 cells that are not SLVT. The slice therefore has room for its Vt
swaps, and the top's swaps must be chosen path by path.

No class needs a register stage on the trunk. The only candidate for an RTL
change is the head compare, and only if sizing, restructuring and skew leave
it short. Its 4 cells that are not SLVT carry 102.2 ps and its wire 9.4 ps,
so Vt swaps and placement alone cannot recover 59 ps.

Not run or not read
===================

- The figures are for release 1.1's layouts. A layout built at 833 ps will
  have another clock tree, placement and repair, so the fixes are to be
  confirmed on the grade's placed and routed databases.
- The gain of a Vt swap, a register moved or a gate clocked lower in the
  tree was not measured. The table gives the figures that point to each fix.
- The hold slack at the fast corner of the worst bank, element and
  gate-enable endpoints was read by hand in one more top session (func,
  fast, 833 ps), outside the scripts: +70.4 ps at
  ``gen_store[6].gen_skid[0].data_q[62]``, +43.5 ps at the other skid entry
  behind the same hold buffers, +55.8 ps at ``u_req_xbar.fill_q[3][3]``,
  +95.0 ps at the skid gate's enable and +28.9 ps at ``u_slice_6/elem_ready``.
  Other hold slacks are known only to lie above the +20 ps window.
- Timing through the register-file macros rests on their typical-only
  Liberty with a 10% derate, so those paths are estimates.
- Wire lengths are the Manhattan distances between placed cells from the
  DEF, not the routed lengths.
- Slew, capacitance and fanout were not checked.

Running it
==========

The run took 47 minutes, with the commands below from the project's root,
``RELEASE_BUILD`` naming the clean rebuild's build folder. The second
command shows the classifier refusing a report line that it cannot parse, a
report cut short and a missing session.

.. code-block:: text

   RELEASE_BUILD=<build folder of record R24> flow/measure/measure.sh
   flow/measure/bad_input.sh

   classify: read 48 sessions, 155928 endpoints within the windows, 9033 failing at 833 ps in 68 class rows
   bad_input: PASS, the unbroken case read and 3 of 3 broken inputs refused
