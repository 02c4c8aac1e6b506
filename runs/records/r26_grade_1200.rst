..
   ===========================================================================
   r26_grade_1200.rst : both levels implemented again at 833 ps
   ===========================================================================

=============================================
R26 Release 1.2: both levels at 833 ps
=============================================

Release 1.2 lays out release 1.1's sources (the patched copy) again at
833 ps, in ``build/flow_1200`` with ``make GRADE=1200``. Record R25 had
found release 1.1's layouts 40 to 62 ps short at that period, the top's
worst in the response skid gates' enables, the bank ports and the head
compare. This record gives the slice's two netlists, the top's three
attempts, flat timing before routing, and the sign-off figures of the
layouts that release 1.2 keeps. The figures are from the flow's scripts at
commits ca77a6d to 311a31d, and the sign-off runs used ``--only`` on the
routed databases of commit 311a31d; the whole runs are those of the clean
rebuild (record R27).

Slice: release 1.1's netlist, closed by threshold swaps
=======================================================

The slice was first synthesized at 833 ps. Synthesis met its estimate with
1 ps to spare, for 0.5% more area (3,161.7 against 3,145.8 um2) and 317 more
cells, and the routed slice held 54.5% of its core against the grade's limit
of 54.5% (``layout_figures``: FAIL). An area recovery pass after the repair
on routed estimates changed no cell, so the slice was laid out again from
release 1.1's own netlist (synthesized at 909 ps, byte for byte release
1.1's), and the flow's repair closed 833 ps by threshold swaps and sizing.

=================================== ================ ================
Figure                              Netlist at 833   Release 1.1's
=================================== ================ ================
Cells after synthesis               15,204           14,887
Setup after the tree (flow)         +27.1 ps         +25.5 ps
Setup, routed (flow)                +27.5 ps         +21.0 ps
Utilization of the core, routed     54.5%, FAIL      54.1%
Cells and taps, routed              18,752           18,346
Sign-off setup and hold             not run          +27.6 ps, +9.1 ps
=================================== ================ ================

The slice's sign-off run with ``--only slack,clocks,electrical`` passed all
three checks at 833 ps, with 72, 20 and 25 items. Its SLVT share is 2.9% of
its cells (release 1.1: 3.1%).

Top: three attempts
===================

Each attempt was judged after the clock tree, on wires estimated from
placement, and the last one was routed.

============================= =========== =========== ============ =============
Attempt                       Tree        Global      Routed       Sign-off
                              (flow)      route       (flow)       (setup/hold)
============================= =========== =========== ============ =============
1 Release 1.1's settings      -69.2 ps    not routed  not routed   not run
2 Scan flops and gates sized, -13.1 ps    -42.6 ps    -26.2 ps     not run
  hold cap 50%                [1]
3 As 2, with clock gate       +9.6 ps     -55.2 ps    +11.0 ps,    +5.0 ps,
  copies                                              TNS 0        +7.3 ps
============================= =========== =========== ============ =============

[1] On the placed slice's views; -1.9 ps on the routed slice's views.

Attempt 1 took release 1.1's settings. Functional hold repair stopped at
its cap of 20% of the cells (10,933 buffers) with -61 ps left, and the
capture-mode pass, which times setup at 10 ns, finished it with 6,259 more.
Some of these sat on the bank inputs into the skid gates' enables: the worst
path, ``bank_rsp_valid[2]`` into ``gen_store[2].u_kept_gate``, carried four
hold buffers (65 ps) to a gate whose clock arrived 191 ps ahead of the port
registers' mean, with 64 ps of setup.

.. code-block:: text

   bank_rsp_valid[2] (in)         3.2  1105.1
   input9400/Y (BUFx6f_SL)       18.5  1123.5
   hold30969..30972 (4 buffers)  65.2  1188.7
   remap14148/Y (AND2x4_SL)      22.0  1210.7
   u_kept_gate.u_icg/ENA (ICGx1_R)     1213.0   required 1143.2 (setup 64.5)

Attempt 2 let repair change the threshold and size of the scan flops and
clock gates, which synthesis and the scan stages place at RVT and size 1,
and raised the functional hold pass's cap to 50%, so that the capture pass
no longer repairs functional paths. The tree stage reached -13.1 ps, and
the routed top -26.2 ps with 1,067 failing endpoints, the worst again a
kept gate's enable and the bank inputs into the skid data registers.

Attempt 3 copies each clock gate that drives more than 24 registers before
the tree, one copy for each cluster of its registers, placed at the
cluster's centre. The response skid and kept gates drove 80 registers each,
the index arbiter's skid and beat gates 257 to 260, and the request
crossbar's and descriptor's gates 35 to 46. The 229 gates became 427. Each
copy heads a leaf of the tree, so its clock lands close to its registers'
and its enable gets the period. The tree stage reached +9.6 ps. Global
routing fell to -55.2 ps on the request crossbar's bank inputs, and the
router's repair on extracted wires ended at +11.0 ps with no failing
endpoint, hold +4.8 ps and no route marker.

Sign-off's timing of attempt 3 (``--only slack,clocks,electrical``) passed
the slack check's 84 items and the electrical check's 25: worst setup
+5.0 ps (func and mbist, slow corner) and worst hold +7.3 ps (fast corner).
The clocks check was stopped with the run, which the whole run of the clean
rebuild repeats.

Flat timing before routing
==========================

``make GRADE=1200 flat-placed`` places the top and builds its tree on the
slice's views from its tree stage, and times both levels flat on wires
estimated from placement. The estimate leaves clock, tie and some repair
nets without wire (up to 8,940 drivers), which the check counts instead of
failing on, so the figures are a judgement before routing only.

=================== ================= =================
Top settings        Setup             Hold
=================== ================= =================
Attempt 1           -54.8 ps          -27.0 ps
Attempt 3           -1.5 ps           -8.7 ps
=================== ================= =================

Attempt 3's worst setup path runs from the BIST controller's address
register into slice 7's address register, a boundary span, and its worst
hold path is a scan shift path between the index arbiter's skid entries,
which the routed stages repair.

Drop-in
=======

The grade's top takes release 1.1's west column (54.324 um) and every signal
pin from a table written from release 1.1's routed top. ``make GRADE=1200
dropin-floorplan`` checks the abstract of the grid stage, and ``make
GRADE=1200 dropin-check`` the routed top's, against release 1.1's abstract:
both pass (2,067 pins, 181.818 x 590.22 um). The routed top's abstract is
byte for byte release 1.1's (sha256 2d26f9f3...c35e).

Path classes at 833 ps
======================

The routed layouts of attempt 3 were timed by ``flow/measure`` (record R25)
on the sign-off run's netlists and parasitics, at 833 ps, in four modes and
two corners: no endpoint fails at any level. The worst setup slack is
+27.6 ps in the slice alone, +7.2 ps at the top on the slice's views and
+3.2 ps flat, and the worst hold slack +9.1, +6.9 and +7.2 ps, all at the
fast corner. The classes are given in the following table, flat, in the
functional and BIST modes at the slow corner, with release 1.1's layouts at
909 and 833 ps from record R25 and the count of failing endpoints in
parentheses. A class whose worst slack is over +80 ps is marked ``> +80``.

=================================== ============ ================ ============
Class (flat)                        1.1, 909 ps  1.1, 833 ps      1.2, 833 ps
=================================== ============ ================ ============
bank ports                          +14.8        -61.2 (1,191)    +3.2
clock-gate enable                   +14.0        -62.0 (34)       +6.6
index port                          +22.8        -53.2 (68)       +10.2
element ports                       +24.8        -51.2 (375)      +15.3
index arbiter                       +35.6        -40.4 (3)        +16.4
bank allocator                      +63.7        -12.3 (13)       +19.9
response arbiter head compare       +16.8        -59.2 (480)      +23.9
slice control to address generator  +35.6        -40.4 (56)       +27.6
slice control                       +70.5        -5.5 (8)         +28.7
slice boundary span                 +24.6        -51.4 (236)      +32.0
issue select                        +66.0        -10.0 (16)       +42.0
BIST collar                         +68.9        -7.1 (8)         +47.5
reorder drain                       +47.7        -28.3 (72)       +61.5
response crossbar                   +53.8        -22.2 (2)        +61.8
descriptor port                     +20.3        -55.7 (17)       > +80
register-clock crossing             +62.7        -13.3 (2)        > +80
index fetcher                       +66.4        -9.6 (8)         > +80
Worst of all                        +14.0        -62.0 (2,589)    +3.2
=================================== ============ ================ ============

The bank ports stay the tightest class. Their paths keep hold buffers that
the port's minimum input delay asks for at the fast corner, and the capture
pass no longer adds them to setup-critical paths. The head compare, which
R25 found 85% SLVT already, gained 83 ps in the new layout, which places
and sizes its cone afresh; the cause was not traced further.

Not run
=======

The whole sign-off runs, the clocks check of the top, the own checks on the
sign-off's parasitics and the IR figures of this build were not run here.
The clean rebuild of record R27 runs them on the same scripts.
