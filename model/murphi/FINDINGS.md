<!--
===========================================================================
FINDINGS.md : protocol model results and the rules they set
===========================================================================
-->

# Protocol model findings

The tag, slot, credit and grant protocol of Mullet-IGU is checked by two explicit-state models written for rumur. `igu_messages.m` covers the messages between slices, the bank allocator, the crossbars, the banks and the reorder buffers. Every rule in it is one message step, in any interleaving, and the model includes a core reset alone and the joint reset. `igu_pipeline.m` covers one slice and its allocator loop, one core cycle a step, with the loop registers of the architecture plan (section 6). `make model` (`run.sh`) runs both, and then runs each model again once for every fault switch. Every fault variant must fail.

## 1. Sizes

Both models are at the smallest size at which requests collide. The sizes are given below.

| Parameter                    | Messages | Pipeline | Design |
|------------------------------|----------|----------|--------|
| Slices                       | 2        | 1        | 8      |
| Banks                        | 2        | 2        | 8      |
| Window entries               | 2        | 2        | 32     |
| Reorder slots per slice      | 2        | 3        | 256    |
| Bank request FIFO            | 2        | 2        | 8      |
| Requests held by a bank      | 2        | 3        | any    |
| Response skid entries        | 2 + kept | none     | 2 + kept |
| Drain skid entries           | none     | 2        | 3      |
| Resets in one run            | 1        | none     | any    |

Slot numbers run modulo the slot count, with one lap bit as the data, so streams never end.

## 2. Results

Both models pass with rumur's stuttering deadlock check and a liveness property ("every outstanding request can complete": from every state a state with no slot in use can be reached). The run figures, with 4 threads, are given below.

| Model        | States  | Rules fired | Time | Result |
|--------------|---------|-------------|------|--------|
| igu_messages | 569,321 | 2,637,965   | 46 s | pass   |
| igu_pipeline | 116,724 | 4,355,136   | 47 s | pass   |

A whole `make model` takes about 4 minutes, including the C compiles and the seven fault variants. The checks in both models are listed below.

| Check       | How it is checked |
|-------------|-------------------|
| Ownership   | Each slot in use has exactly one copy in the window, the request path, the FIFOs, the port registers, the banks, the response path or the valid map, and a free slot has none |
| Data        | The element drained for slot k carries the sequence number and stream of slot k |
| Order       | The head drains in slot order, and the east output gives elements in stream order |
| Counts      | Each allocator count plus the reports and grants in flight equals the window entries of that bank |
| Credits     | Each bank credit plus the grants and requests in flight plus the FIFO occupancy equals the FIFO depth |
| Reset       | No response of an old stream reaches a slice, and slices stay idle while the port stage drains |
| Deadlock    | rumur deadlock check and the liveness property |

## 3. Counterexamples and rules

Each counterexample below is kept in the model as a fault switch that brings it back. The rule that settles it is one that the RTL must follow.

| Id | Model    | Trace in brief | Rule for the RTL |
|----|----------|----------------|------------------|
| M1 | messages | Slices 0 and 1 are granted bank 1 three times while its FIFO is still empty, because the allocator compares only the FIFO occupancy. The third request finds the two-entry FIFO full. | The allocator keeps one credit counter per bank, reset to the FIFO depth. A grant takes a credit in the cycle in which it is decided, the FIFO pop returns it, and a bank is granted only while its credit is above zero. |
| M2 | messages | A request of slice 1 is presented on bank 1 with `bank_req_ready` low when a core reset arrives. The owed count is zero, so the drain ends at once. The bank then accepts the request, and its response enters the skid buffer of the new stream. | A request counts as owed from the cycle in which the port register presents it, not from its acceptance. The drain ends only when every owed count is zero. |
| M3 | messages | A response of slice 0 sits in the skid buffer of bank 0 when a core reset arrives. After the reset it is delivered to slice 0, whose slot 0 is not outstanding. | A core reset empties both skid entries and the kept entry of every bank response port. The owed count covers only responses not yet accepted at the pins. |
| M4 | messages | A bank keeps an accepted request through the joint reset, which clears the owed counts. Its response then arrives on a port that owes none. | The banks reset with the joint reset, as the interface specification (section 5.3) requires. A response on a port whose owed count is zero is a protocol error, and the testbench asserts on it. |
| P1 | pipeline | A new entry of bank 0 is reported in cycle 0 and counted from cycle 3. The allocator grants bank 0 in cycles 3 and 4, because the count falls only when the request reaches the top. The second grant reaches the slice in cycle 6 and finds no entry. | The count of a slice and bank falls by one in the cycle in which the grant is decided. Demand is never sent or held as a level. |
| P2 | pipeline | With `elem_ready` low, responses for slots 0, 1 and 2 return so that the head is read in consecutive cycles. One element is in the output register, one is in the skid buffer and one read is in flight when a further read is issued, and the two-entry skid buffer overflows. | A head read is issued only while the output register, the skid entries and the read in flight together hold fewer than the skid depth plus one. The count is taken from the registers at the start of the cycle and never uses `elem_ready`. |
| P3 | pipeline | With the output enable taken from `elem_ready` of the previous cycle, the element taken in the cycle in which `elem_ready` rises is offered again, and the stream repeats it. | `elem_ready` drives the enable of the output register directly, as the architecture review (R8) states. |

## 4. Decisions made for the models

The plan left the following points open. The models settle them as stated, and the RTL must follow them.

- Window room and reorder credit are read from the registers. An entry issued or a slot drained in a cycle frees its room in the next cycle, so there is no bypass.
- A new-entry report raises the count at the edge after it reaches the top input register. A grant can therefore follow its entry by no less than three cycles.
- A full bank request FIFO takes a write in a cycle in which it pops. The credit counter makes this safe at any depth.
- The issue window picks the oldest entry of the granted bank from the entries held at the start of the cycle. An entry added in the same cycle cannot be picked.
- With the drain room counted as in P2, two skid entries never overflow and still allow one read per cycle at full rate, because the count is then 2 against a limit of 3. The planned three entries leave one cycle for registering the room check.
- The allocator's grants in one cycle are independent, because each bank and each slice takes at most one grant a cycle. The message model makes them one at a time, which covers every matching.
- After a core reset, a response of the old stream is recognised only by the port's drain state. Slices cannot tell it from a response of their own, so the drain must end before any slice issues.

## 5. What the models leave out

The message model leaves out the following.

- The index port, its owed beats and its error responses. The drain of owed index beats after a core reset is not checked.
- Timing. The 9-cycle bound from the bank response pins to the east edge and every throughput figure need the testbench and the reference model.
- The rotation over the bank ports among responses that are not head responses, and its fairness. The model lets them go in any order, which covers the rotation.
- A lag in the head slot that the top sees. The model uses the current head. A head one cycle old only delays the response.
- The delay of new-entry reports. The model counts each entry when it is added, which only brings grants earlier.
- A third reorder slot. With three slots the model passed 3.2 million states at 300 s without finishing, so it was cut to two slots per slice.
- More than one reset in a run, the descriptor, START and the end of a stream.

The pipeline model leaves out the following.

- The other slices. They appear only as cycles in which the allocator does not offer a bank to this slice. They take no FIFO room, so the FIFO overflow of M1 is found by the message model alone.
- The response crossbar. Its skid buffers, arbitration and output register are reduced to one slice input register.
- Resets, and the FIFO depth of the design. With three slots and one slice, no more than three requests can be in flight.

## 6. Bench cases

Each counterexample gives one directed test. The cases are described below.

| Id | Directed test |
|----|---------------|
| M1 | Two slices fill their windows with entries of one bank while that bank holds `bank_req_ready` low. Check that the bank FIFO never takes more requests than its depth, and that every grant is followed by its request. |
| M2 | Hold `bank_req_ready` low on a port that presents a request, assert `core_rst_n` alone for the minimum length, and write START in the first cycle after release. Raise ready only after the release. Check that the response is discarded, that the slice stays busy without issuing until the drain ends, and that the new stream delivers only its own elements. |
| M3 | Stall `elem_ready` and the response arbiter so that both skid entries and the kept entry of a port are full, then assert `core_rst_n` alone. Check that none of those responses reaches a slice after the release. |
| M4 | Assert the joint reset while the scratchpad model holds accepted requests, and reset the model with it. Check that no response arrives on a port that owes none (an assertion), and that a stream started after the release is correct. |
| P1 | Run a stream of one bank with that bank always ready and the longest loop latency. Assert that every grant finds an entry of its bank and that no bank cycle is wasted. |
| P2 | Hold `elem_ready` low while responses return out of order so that the head is read in consecutive cycles. Check that no element is lost or repeated when `elem_ready` rises. |
| P3 | Toggle `elem_ready` every cycle, and in random patterns at full rate. Check order, no loss, no repeat and the element rate. |
