..
   ===========================================================================
   r19_top_audit_whole_runs.rst : top constraint audit and whole runs
   ===========================================================================

=========================================================
R19 Constraint audit of the top and the whole runs
=========================================================

R13's whole run left sdc, constrained, exceptions and clocks unjudged,
because each mode's constraint audit ran past the 60-minute time-out. This
record gives the cause of that time, and the whole sign-off runs of R16's
slice and R17's top.

Where the audit's time goes
===========================

The audit's log and script in each mode's timing folder show that almost
all its time goes to one loop, a census of the paths at each port. For each
of the 950 input ports it searches every path that starts at the port,
once before and once after the exceptions are applied again: 1,900 searches.
The 1,014 output ports search to the port and take milliseconds each.

A search from a port without an end point visits all 26,883 endpoints and
every path kept on them. A profile put 95% of the time in gathering path
ends, while the search from the port itself touched 11 to 160 points. Each
search took 1.1 to 2.7 s on R13. The timing graph keeps 10.2 million paths,
because clock reconvergence pessimism removal keeps a separate path for
each launching register whose clock arrival lies close to the worst one,
and 4,277 register inputs with more than 32 paths hold 81% of them (the
most, 521, at ``u_rsp_xbar.rsp_data_q[4][54]/D``, launched from the head
slot registers). With that removal switched off in the same session, as a
diagnostic only, the graph kept 0.98 million paths and a search took 0.3 s.

The candidates in the constraints were each ruled out on R13:

- no query walks the hierarchy; reading the SDC takes 150 to 240 s, which is
  the first full timing update that the mean-arrival helper asks for;
- the timer cuts no combinational loop;
- no search from a port hangs, with or without the reference pins;
- the exceptions cost 20 to 30% of the second pass, and a form of the
  ``core_clk`` to ``tck`` bounds that starts at the BIST status registers
  gave the same slack at every endpoint but no gain, so it was not taken.

The time therefore comes from the audit's method on this design's wide
fan-in and deep clock tree under the 5% derates, which the constraints do
not set. The constraints are unchanged. The func audit alone on R13 took
65 minutes (setup 12, each census pass 25).

In R17's whole run the four audits ran side by side with the other checks
and ended within the raised time-out, so sdc, constrained, exceptions and
clocks were judged in every mode for the first time at the top.

========= ============ ============ ==========
Mode      Audit start  Audit end    Minutes
========= ============ ============ ==========
func      03:22        04:34        72
shift     03:22        04:31        69
capture   03:28        04:40        73
mbist     04:31        05:34        62
========= ============ ============ ==========

Since the time is the audit's own and exceeds the default time-out of 60
minutes, ``patience`` is now 2 (it was 6), with that reason beside it in the
sign-off file. R13's audits had covered about three quarters of their
searches at 60 minutes, so they needed about 85.

Whole runs
==========

The slice's whole run with ``--record`` on R16 ends in SIGNOFF PASS (28
checks, record R15), and its run with the release bars too (29 checks, own
folder, 56 minutes).

The top's whole run with ``--record`` on R17 (commit cac9f23 for the
repository, layout of commit 24ded92) took 186 minutes and ends in SIGNOFF
FAIL with 24 checks passed.

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 11097 s
           fail pending/*: nothing fails under the pending row igu_top:exceptions: remove the row
   FAIL  clocks       44 of 45 items passed, 11100 s
           fail pending/*: nothing fails under the pending row igu_top:clocks: remove the row
   FAIL  constrained  33 of 34 items passed, 11101 s
   FAIL  sdc          39 of 40 items passed, 11109 s
   SIGNOFF FAIL igu_top (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; open: ir

Every item of the four audited checks passed. Each failed only on its own
pending row, which had expected it not to be judged; the rows are removed.
The IR item stays open as a fault of the check (record R18). With the rows
removed, the run's items give SIGNOFF OPEN with only that 'tool:' row, but
that verdict has not been seen from one run.

The clocks check reads these worst port registers against the mean
arrival, against 45.5 ps:

.. code-block:: text

   port_skew/func/SS/core_clk  13.7 ps, u_rsp_xbar.skid_valid_q[3][0] at 563.8, mean 577.4; 0 of 3437 over
   port_skew/func/SS/reg_clk   26.6 ps (at most 90.9), u_csr.field_resp_q[1]; 0 of 101 over
   slew/func/TT                32.2 ps (at most 60); 0 of 11029 pins over
   port_skew_ns                26.8 ps, worst of every mode and corner

The figures of the top's run are given below against R13's.

=============================================== ============= =============
Figure                                          R13           R17
=============================================== ============= =============
Setup, worst mode, SS (ps)                      +6.9          +14.1
Hold, worst mode and corner (ps)                +9.7          +8.9
Die area (um2), goal 108,600                    108,515       107,313
Port registers from the mean, worst (ps)        not judged    26.8
Constraint audits                               time-out      judged, every item passed
Cross-level skew, own check, slow / fast (ps)   43.7 / 33.6   31.2 / 26.3
Flat timing, own check, setup / hold (ps)       +8.7 / +8.4   +27.6 / +7.5
IR, sign-off check, VDD / VSS                   3.69 / 3.11%  3.68 / 3.02%
IR, ir_spread, VDD / VSS                        1.45 / 1.19%  1.65 / 1.25% (miss)
Power (mW)                                      306.3         304.2
Mutants, control                                90%, 95%      93.3%, 95%
Verdict                                         FAIL          FAIL, on stale rows only
=============================================== ============= =============

The project's own checks on R17's final netlists and layouts passed except
ir_spread: scan shift with the capture cycle 36 of 36 chains, BIST 24 of 24
with macro 13 named, the four-state run with 0 unknown outputs in 630,056
samples, the layout figures (SLVT 15.6% at the top, 7.3% with the slices),
cross-level skew and flat timing as above. R18, which mends ir_spread, is
in record R18; it has had no whole run.

Not run
=======

The release bars were applied to the slice only. No whole run of the top
was started after the stale rows were removed or on R18, and ``make
signoff`` has not been run in a fresh clone with an empty build, so no
figure here comes from a clean rebuild.
