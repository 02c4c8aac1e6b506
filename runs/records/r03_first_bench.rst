..
   ===========================================================================
   r03_first_bench.rst : first testbench runs on the whole RTL
   ===========================================================================

===========================
R03 First testbench runs
===========================

The eleven runs of the testbench ran in Verilator on the whole RTL as
``tb/run.sh`` builds it, and then in the sign-off command's bench check.
Three runs failed at first, and the results before and after the fixes are
given below.

============= ======================= ==================================
Run           First result            After the fix
============= ======================= ==================================
idx_latency   FAIL, 7.88 elements a   PASS, 8.00 and 8.00
              cycle at latency 100
stalls        FAIL, directed case not PASS, longest head response 8
              reached                 cycles against 9
reset_min     FAIL, empty stream with PASS
              DONE after a register
              reset during START
============= ======================= ==================================

The index latency miss was the shared read channel held behind one slice
(record R02). It went with one read every four cycles per slice.

The stalls run did not reach its directed case, because bank 0 took slice
0's head response at once. The bench now sends four young slice-1 responses
on bank 0 ahead of it, so the head response waits at the pins with
``bank_rsp_ready`` low, and it still leaves in 8 cycles.

In reset_min a register reset two or three core cycles after the START
handshake cleared the descriptor between the core's start detection and the
slice's load, and the slice ran an empty stream. The start is now dropped,
with its status left alone, when the register reset is asserted before the
start leaves for the slice. The four-state simulator also failed every run
on two RTL assertions that an unknown reset did not disable; they now wait
for a known reset.

The sign-off command's bench check then passed all 15 items in 132 s,
including the build, with these figures::

   bench_random_elements_per_cycle=7.39
   bench_conflict_free_elements_per_cycle=8
