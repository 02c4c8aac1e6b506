..
   ===========================================================================
   r02_throughput_model.rst : throughput model and the index read spacing
   ===========================================================================

======================================
R02 Throughput model and read spacing
======================================

The cycle-level model (``python3 model/igu_perf.py``) ran the grant, index
and credit loops of the specification for window depths of 16 to 48,
index-port latencies of 20 and 100 cycles, and bank latencies of 4 and 20.

With the index arbiter as first planned, every pattern read only 4.47
elements a cycle at an index latency of 20 and 3.13 at 100. The read channel
is shared, and ``idx_rready`` falls for the whole channel while one slice's
staging buffer is full. Slices started some 40 cycles apart took every read
in turn, their beats returned in runs, and the runs repeated on every round
trip. The fix is that each slice gets at most one read every four cycles,
the rate at which its staging buffer empties. The interface specification
(section 2.4) now states it.

The figures with the fix, the worst of three start spacings, are given below
for the wavefront allocator and, in the last column, a plain round robin.

====== ============ ============= ============ =================
Window Index lat.   Conflict-free Random       Random, round robin
====== ============ ============= ============ =================
16     20 and 100   8.00          7.20         4.92 to 4.99
24     20 and 100   8.00          7.39 to 7.41 4.82 to 4.85
32     20 and 100   8.00          7.50 to 7.51 4.63 to 4.71
48     20 and 100   8.00          7.63 to 7.64 4.03 to 4.36
====== ============ ============= ============ =================

The wavefront allocator with a rotating start diagonal is built, because a
plain round robin misses the random goal of 6.0. With 16 reads outstanding
the conflict-free figure holds 8.00 up to an index latency of 110 cycles
(``python3 model/igu_perf.py --latency-bound``), so the specification's bound
of 100 cycles has margin.

The model leaves out variable latencies, bank and element backpressure,
resets and the response crossbar's entries.
