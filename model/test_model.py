#!/usr/bin/env python3
# ============================================================================
# test_model.py : hand cases for the reference and throughput models
# ============================================================================

import contextlib
import io
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import igu_perf  # noqa: E402
import igu_ref  # noqa: E402
import igu_rsp_arb  # noqa: E402
from igu_ref import Descriptor, IndexMemory, bank_data, expected_stream  # noqa: E402


def memory_with(base, indices, errors=()):
    memory = IndexMemory()
    memory.store_indices(base, indices)
    memory.errors = {base + 32 * beat for beat in errors}
    return memory


# ============================================================================
# Bank data function
# ============================================================================

class BankData(unittest.TestCase):

    def test_splitmix64_outputs(self):
        self.assertEqual(igu_ref.mix64(0), 0xE220A8397B1DCDAF)
        self.assertEqual(igu_ref.mix64(0x9E3779B97F4A7C15), 0x6E789E6AA1B965F4)

    def test_word_address_only(self):
        self.assertEqual(bank_data(0x1238), bank_data(0x123F))
        self.assertEqual(bank_data(0x100_0000_0000), bank_data(0x0))
        self.assertNotEqual(bank_data(0x1238), bank_data(0x1240))

    def test_every_bit_moves(self):
        changed = 0
        for addr in range(0, 8 * 64, 8):
            changed |= bank_data(addr) ^ bank_data(addr + 8)
        self.assertEqual(changed, (1 << 64) - 1)


# ============================================================================
# Expected streams
# ============================================================================

class Streams(unittest.TestCase):

    def test_unit_stride(self):
        desc = Descriptor(0x4000, 16, 0x20_0000, 3)
        result = expected_stream(desc, memory_with(0x4000, list(range(16))))
        self.assertEqual([e.addr for e in result.elements], [0x20_0000 + 8 * i for i in range(16)])
        self.assertEqual([igu_ref.bank_of(e.addr) for e in result.elements], [i % 8 for i in range(16)])
        self.assertEqual(result.data, [bank_data(0x20_0000 + 8 * i) for i in range(16)])
        self.assertTrue(result.done)
        self.assertFalse(result.error)

    def test_shift_values(self):
        cases = [
            (0, 5, 0x1000),
            (1, 7, 0x1008),
            (3, 5, 0x1028),
            (4, 3, 0x1030),
            (7, 0xFFFF_FFFF, (0x1000 + (0xFFFF_FFFF << 7)) & igu_ref.MASK40),
        ]
        for shift, index, addr in cases:
            with self.subTest(shift=shift):
                desc = Descriptor(0x100, 1, 0x1000, shift)
                element = expected_stream(desc, memory_with(0x100, [index])).elements[0]
                self.assertEqual(element.addr, addr)
                self.assertEqual(element.data, bank_data(addr))

    def test_address_wraps_at_40_bits(self):
        desc = Descriptor(0x0, 1, 0xFF_FFFF_FFF8, 3)
        element = expected_stream(desc, memory_with(0x0, [2])).elements[0]
        self.assertEqual(element.addr, 0x8)

    def test_register_fields(self):
        desc = Descriptor(0x100_0000_401F, 1 << 32 | 3, 0xAB_12_3456_789F, 0xB)
        self.assertEqual(desc.idx_base, 0x4000)
        self.assertEqual(desc.idx_count, 3)
        self.assertEqual(desc.elem_base, 0x12_3456_7898)
        self.assertEqual(desc.elem_shift, 3)

    def test_partial_final_beat(self):
        indices = [100 + i for i in range(16)]
        desc = Descriptor(0x800, 11, 0x0, 3)
        result = expected_stream(desc, memory_with(0x800, indices))
        self.assertEqual([e.index for e in result.elements], indices[:11])
        self.assertEqual(desc.beat_count, 2)

    def test_error_beat(self):
        desc = Descriptor(0x800, 20, 0x0, 3)
        result = expected_stream(desc, memory_with(0x800, list(range(20)), errors=[1]))
        self.assertEqual([e.position for e in result.elements], list(range(8)))
        self.assertTrue(result.done)
        self.assertTrue(result.error)

    def test_error_in_first_and_final_beat(self):
        desc = Descriptor(0x800, 20, 0x0, 3)
        first = expected_stream(desc, memory_with(0x800, list(range(20)), errors=[0]))
        self.assertEqual(first.elements, [])
        self.assertTrue(first.error)
        final = expected_stream(desc, memory_with(0x800, list(range(20)), errors=[2]))
        self.assertEqual(len(final.elements), 16)
        self.assertTrue(final.error)

    def test_error_beyond_count_is_not_read(self):
        desc = Descriptor(0x800, 8, 0x0, 3)
        result = expected_stream(desc, memory_with(0x800, list(range(16)), errors=[1]))
        self.assertEqual(len(result.elements), 8)
        self.assertFalse(result.error)

    def test_zero_count(self):
        desc = Descriptor(0x800, 0, 0x0, 3)
        result = expected_stream(desc, memory_with(0x800, [], errors=[0]))
        self.assertEqual(result.elements, [])
        self.assertTrue(result.done)
        self.assertFalse(result.error)

    def test_dictionary_element_memory(self):
        desc = Descriptor(0x0, 2, 0x40, 3)
        words = {0x48: 0x1111, 0x50: 0x2222}
        result = expected_stream(desc, memory_with(0x0, [1, 2]), words)
        self.assertEqual(result.data, [0x1111, 0x2222])

    def test_wrong_expected_value_fails(self):
        desc = Descriptor(0x4000, 10, 0x20_0000, 3)
        expected = expected_stream(desc, memory_with(0x4000, list(range(10))))
        self.assertEqual(igu_ref.check_stream(expected, expected.data, False), [])

        flipped = list(expected.data)
        flipped[4] ^= 1 << 63
        self.assertEqual(len(igu_ref.check_stream(expected, flipped, False)), 1)
        self.assertTrue(igu_ref.check_stream(expected, expected.data[:9], False))
        self.assertTrue(igu_ref.check_stream(expected, expected.data, True))

        wrong_hand_value = [bank_data(0x20_0000 + 8 * i + 8) for i in range(10)]
        with self.assertRaises(AssertionError):
            self.assertEqual(expected.data, wrong_hand_value)

    def test_command_line(self):
        out = io.StringIO()
        with contextlib.redirect_stdout(out):
            igu_ref.main(["--idx-count", "11", "--error-beat", "1"])
        lines = out.getvalue().splitlines()
        self.assertEqual(lines[-1], "END elements 8 done 1 error 1")
        self.assertEqual(sum(line.startswith("ELEM") for line in lines), 8)


# ============================================================================
# Throughput model
# ============================================================================

class Throughput(unittest.TestCase):

    def test_wavefront_full_matching(self):
        for start in range(8):
            self.assertEqual(len(igu_perf.wavefront_allocate([0xFF] * 8, start)), 8)

    def test_grants_are_a_matching(self):
        requests = [0b00000011, 0b00000001, 0b00000110, 0, 0b10000000, 0b10000000, 0b01000000, 0b00100000]
        for allocator in (igu_perf.WavefrontAllocator(), igu_perf.RoundRobinAllocator()):
            for _ in range(8):
                grants = allocator.allocate(requests)
                self.assertEqual(len({s for s, _ in grants}), len(grants))
                self.assertEqual(len({b for _, b in grants}), len(grants))
                for s, b in grants:
                    self.assertTrue((requests[s] >> b) & 1)

    def test_round_robin_misses_full_matching(self):
        grants = igu_perf.RoundRobinAllocator().allocate([0xFF] * 8)
        self.assertLess(len(grants), 8)

    def test_own_bank_reaches_eight(self):
        config = igu_perf.Config(window=16, idx_latency=20, bank_latency=4, pattern="bank",
                                 warmup=500, cycles=1000)
        self.assertEqual(igu_perf.simulate(config)["elements_per_cycle"], 8.0)


# ============================================================================
# Response arbitration
# ============================================================================

class ResponseArbitration(unittest.TestCase):

    def test_rotation_after_last_winner(self):
        arbiter = igu_rsp_arb.SliceArbiter()
        self.assertEqual(arbiter.pick({3, 5, 1}), 1)
        self.assertEqual(arbiter.pick({3, 5, 1}), 3)
        self.assertEqual(arbiter.pick({3, 5, 1}), 5)
        self.assertEqual(arbiter.pick({3, 5, 1}), 1)
        self.assertIsNone(arbiter.pick(set()))
        self.assertEqual(arbiter.pick({0, 2}), 2)

    def test_head_first_moves_rotation(self):
        arbiter = igu_rsp_arb.SliceArbiter()
        self.assertEqual(arbiter.pick({1, 2, 6}, head=6), 6)
        self.assertEqual(arbiter.pick({1, 2, 6}), 1)

    def test_port_offer_order(self):
        def head(entry):
            return entry.startswith("h")
        offer = igu_rsp_arb.port_offer
        self.assertEqual(offer("kept", ["h0", "h1"], 1, head), "kept")
        self.assertEqual(offer(None, ["a", "h1"], 0, head), "h1")
        self.assertEqual(offer(None, ["a", "b"], 1, head), "b")
        self.assertEqual(offer(None, [None, "b"], 0, head), "b")
        self.assertIsNone(offer(None, [None, None], 0, head))

    def test_eight_cycles_without_heads(self):
        ports = igu_rsp_arb.PORTS
        worst = 0
        for waiting in range(ports):
            for start in range(ports):
                for mask in range(1 << ports):
                    others = [p for p in range(ports) if (mask >> p) & 1 and p != waiting]
                    worst = max(worst, igu_rsp_arb.rotation_wait(waiting, others, start))
        self.assertEqual(worst, 8)

    def test_near_head_ports_are_reached(self):
        for distance in range(1, 5):
            self.assertLessEqual(igu_rsp_arb.bypass_wait(distance, 50), igu_rsp_arb.HEAD_LOOP)

    def test_far_ports_are_passed_over(self):
        heads = 40
        for distance in range(5, 9):
            wait = igu_rsp_arb.bypass_wait(distance, heads)
            self.assertGreater(wait, igu_rsp_arb.HEAD_LOOP * (heads - 1))
            self.assertLessEqual(wait, igu_rsp_arb.HEAD_LOOP * heads + igu_rsp_arb.PORTS)

    def test_wait_bounds(self):
        self.assertEqual(igu_rsp_arb.offered_wait_bound(), 510)
        self.assertEqual(igu_rsp_arb.pin_wait_bound(), 512)
        # A head response and four others a round use five slots of the slice,
        # so 510 slots last for 102 rounds.
        self.assertLessEqual(igu_rsp_arb.bypass_wait(5, 102), igu_rsp_arb.offered_wait_bound() + 1)


# ============================================================================
# Response arbitration, release 1.1
# ============================================================================

class KeptWithoutSample(igu_rsp_arb.BankPort):
    """A port that fills its kept entry for a head seen at the pins with ready
    high as well, so that a later response that is no head can enter it."""

    def head_waits(self, kept, is_head):
        return self.sampled is not None and kept is None and is_head(self.sampled)


def drive(crossbar, queues, heads, cycles):
    """Runs the crossbar with each port presenting its queue in order, and
    returns the cycle in which each response was taken."""
    taken_in = {}
    for cycle in range(cycles):
        pins = [queue[0] if queue else None for queue in queues]
        ready, taken = crossbar.step(pins, heads)
        for b, queue in enumerate(queues):
            if queue and ready[b]:
                queue.pop(0)
        for response in taken:
            if response is not None:
                taken_in[response] = cycle
    return taken_in


class ResponseArbitrationRelease11(unittest.TestCase):

    def test_rotation_waits_on_its_port(self):
        arbiter = igu_rsp_arb.WaitingArbiter()
        self.assertEqual(arbiter.pick({5}, counted={3, 5}), 5)
        self.assertEqual(arbiter.start, 3)
        self.assertEqual(arbiter.pick({5}, counted={3, 5}), 5)
        self.assertEqual(arbiter.start, 3)
        self.assertEqual(arbiter.pick({3, 5}, counted={3, 5}), 3)
        self.assertEqual(arbiter.start, 4)
        self.assertEqual(arbiter.pick({5}, counted={5}), 5)
        self.assertEqual(arbiter.start, 6)

    def test_head_win_leaves_start(self):
        arbiter = igu_rsp_arb.WaitingArbiter()
        arbiter.start = 6
        self.assertEqual(arbiter.pick({1, 2}, head=2, counted={1}), 2)
        self.assertEqual(arbiter.start, 1)
        self.assertEqual(arbiter.pick({1, 2}, head=2, counted=set()), 2)
        self.assertEqual(arbiter.start, 1)
        release_1_0 = igu_rsp_arb.SliceArbiter()
        release_1_0.pick({1, 2}, head=2)
        self.assertEqual(release_1_0.start, 3)

    def test_later_port_does_not_take_the_place(self):
        # Review E5: port 2 starts to count while port 5 waits.
        arbiter = igu_rsp_arb.WaitingArbiter()
        arbiter.pick(set(), counted={5})
        self.assertEqual(arbiter.start, 5)
        self.assertEqual(arbiter.pick({2}, counted={2, 5}), 2)
        self.assertEqual(arbiter.start, 5)
        self.assertEqual(arbiter.pick({2, 5}, counted={2, 5}), 5)
        self.assertEqual(arbiter.start, 6)

    def test_far_port_reached_between_heads(self):
        # Review E4: heads at cycles 1 and 6, seven ports ahead offering.
        for distance in range(1, 9):
            wait = igu_rsp_arb.bypass_wait(distance, 100, release="1.1", start=1)
            self.assertLessEqual(wait, 10)
        self.assertEqual(igu_rsp_arb.bypass_wait(1, 100, release="1.1", start=1), 10)
        self.assertGreater(igu_rsp_arb.bypass_wait(5, 100, release="1.0"), 500)

    def test_crossed_older_entries_do_not_lock(self):
        # Review E1: ports 1 and 3 hold the older entry of one slice and a
        # younger entry of the other, while banks 2 and 4 keep both busy.
        Response = igu_rsp_arb.Response
        crossbar = igu_rsp_arb.Crossbar("1.1")
        older_y, younger_r = Response(1, 10), Response(0, 20)
        older_x, younger_v = Response(0, 21), Response(1, 11)
        crossbar.ports[1].skid = [older_y, younger_r]
        crossbar.ports[3].skid = [older_x, younger_v]
        crossbar.ports[2].skid = [Response(0, 98), Response(0, 99)]
        crossbar.ports[4].skid = [Response(1, 98), Response(1, 99)]
        crossbar.arbiters[0].start = 1
        crossbar.arbiters[1].start = 3
        queues = [[] for _ in range(igu_rsp_arb.PORTS)]
        queues[2] = [Response(0, 100 + k) for k in range(100)]
        queues[4] = [Response(1, 100 + k) for k in range(100)]
        taken_in = drive(crossbar, queues, [0] * igu_rsp_arb.SLICES, 100)
        self.assertLessEqual(taken_in[older_x], 2)
        self.assertLessEqual(taken_in[older_y], 2)
        self.assertLessEqual(max(taken_in[younger_r], taken_in[younger_v]), 4)

    def test_port_search(self):
        search = igu_rsp_arb.search_port()
        self.assertEqual(search.missed, 3)
        self.assertEqual(search.waiting_port, 6)
        self.assertEqual(search.chain, [6 * k for k in range(1, igu_rsp_arb.PORTS + 1)])
        bounds = igu_rsp_arb.wait_bounds(missed=search.missed)
        self.assertEqual(bounds.waiting_port, search.waiting_port)
        self.assertEqual(bounds.older_wait, search.chain[-1] - 1)
        self.assertEqual((bounds.older_wait, bounds.pin_wait, bounds.skid_stay), (47, 47, 95))

    def test_lost_cycles_per_offer(self):
        # Release 1.0's bound: 510 offers passed over, as many lost cycles
        # and three more.
        self.assertEqual(igu_rsp_arb.search_lost_margin(), 3)

    def test_port_search_fails_on_a_bad_port(self):
        with self.assertRaises(RuntimeError):
            igu_rsp_arb.search_port(1, KeptWithoutSample)

    def test_pin_and_skid_from_older_wait(self):
        for deadline in (3, 6, 9):
            with self.subTest(deadline=deadline):
                self.assertEqual(igu_rsp_arb.search_port_relation(deadline), (deadline - 1, 2 * deadline - 1))

    def test_head_rate_needed(self):
        with self.assertRaises(ValueError):
            igu_rsp_arb.wait_bounds(head_loop=4)

    def test_random_traffic_within_bounds(self):
        bounds = igu_rsp_arb.wait_bounds()
        found = igu_rsp_arb.random_search("1.1", 4000, seed=5)
        self.assertGreater(found.responses, 15000)
        self.assertLessEqual(found.pin_wait, bounds.pin_wait)
        self.assertLessEqual(found.skid_stay, bounds.skid_stay)
        self.assertLessEqual(found.older_passed, bounds.older_wait)


if __name__ == "__main__":
    unittest.main()
