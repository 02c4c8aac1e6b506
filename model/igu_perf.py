#!/usr/bin/env python3
# ============================================================================
# igu_perf.py : cycle model of the eight-slice gather throughput
# ============================================================================

import argparse
import os
import sys
from collections import defaultdict
from dataclasses import dataclass, replace
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import igu_ref  # noqa: E402

SLICES = 8
BANKS = 8
INDICES_PER_BEAT = 8
WORDS_PER_BEAT = 4

QUEUE_INDICES = 256
REORDER_SLOTS = 256
FETCH_MAX_OUT = 16
FETCH_CREDITS = 2
BEAT_CREDITS = 2
REQ_FIFO_DEPTH = 8

# Pipeline delays in core cycles, from the cycle in which a step is decided
# to the first cycle in which its result can be used.
QUEUE_WRITE_TO_READ = 2      # word write edge, then a read on the next cycle
AGEN_TO_WINDOW = 2           # queue macro read, address add and window write
WINDOW_TO_COUNT = 2          # slice report register, top input register
GRANT_TO_SLICE = 2           # top grant register, slice grant register
GRANT_TO_POP = 6             # grant, grant regs, request reg, top input, FIFO write, pop
SLICE_GRANT_TO_BANK = 4      # request reg, top input, FIFO write, pop to the port register
RESPONSE_TO_VALID = 4        # skid entry, crossbar register, slice input, valid bit
WINDOW_FREE = 1              # entry removed at the edge after the grant arrives
FETCH_TO_TOP = 2             # slice fetch register, top input register
ARB_TO_AR = 1                # AR register
ARB_TO_FETCH_CREDIT = 3      # entry freed, credit register, slice input
R_TO_SLICE = 3               # R skid register, top beat register, slice input
STAGING_TO_BEAT_CREDIT = 3   # credit register, top input, credit counter
DRAIN_TO_CREDIT = 1


@dataclass(frozen=True)
class Config:
    window: int = 32
    idx_latency: int = 100
    bank_latency: int = 20
    allocator: str = "wavefront"
    pattern: str = "unit"
    start_spacing: int = 0
    fetch_spacing: int = 4
    warmup: int = 2000
    cycles: int = 8000
    seed: int = 1


# ============================================================================
# Stream patterns
# ============================================================================

def bank_sequence(pattern, slice_number, length, seed):
    desc = igu_ref.Descriptor(0, length, 0x100000 * (slice_number + 1), 3)
    banks = bytearray(length)
    for position in range(length):
        index = igu_ref.pattern_index(pattern, position, seed + slice_number, slice_number)
        banks[position] = igu_ref.bank_of(igu_ref.element_address(desc, index))
    return banks


# ============================================================================
# Allocators
# ============================================================================

def wavefront_allocate(requests, start):
    # requests[s] is a bank mask. Cells of one diagonal share no row or column,
    # so a whole diagonal is granted at once and the start diagonal rotates.
    grants = []
    slices_free = 0xFF
    banks_free = 0xFF
    for step in range(SLICES):
        diagonal = (start + step) % SLICES
        for s in range(SLICES):
            bank = (s + diagonal) % BANKS
            if (requests[s] >> bank) & 1 and (slices_free >> s) & 1 and (banks_free >> bank) & 1:
                grants.append((s, bank))
                slices_free &= ~(1 << s)
                banks_free &= ~(1 << bank)
    return grants


class WavefrontAllocator:
    def __init__(self):
        self.start = 0

    def allocate(self, requests):
        grants = wavefront_allocate(requests, self.start)
        self.start = (self.start + 1) % SLICES
        return grants


class RoundRobinAllocator:
    """One round-robin arbiter per bank, then one per slice to accept a bank."""

    def __init__(self):
        self.bank_pointer = [0] * BANKS
        self.slice_pointer = [0] * SLICES

    def allocate(self, requests):
        offers = [0] * SLICES
        for bank in range(BANKS):
            pointer = self.bank_pointer[bank]
            for step in range(SLICES):
                s = (pointer + step) % SLICES
                if (requests[s] >> bank) & 1:
                    offers[s] |= 1 << bank
                    self.bank_pointer[bank] = (s + 1) % SLICES
                    break
        grants = []
        for s in range(SLICES):
            if not offers[s]:
                continue
            pointer = self.slice_pointer[s]
            for step in range(BANKS):
                bank = (pointer + step) % BANKS
                if (offers[s] >> bank) & 1:
                    grants.append((s, bank))
                    self.slice_pointer[s] = (bank + 1) % BANKS
                    break
        return grants


ALLOCATORS = {"wavefront": WavefrontAllocator, "round_robin": RoundRobinAllocator}


# ============================================================================
# Slice state
# ============================================================================

class Slice:
    def __init__(self, number, banks, window_depth):
        self.number = number
        self.banks = banks
        self.window_depth = window_depth

        # Index fetch
        self.fetch_credits = FETCH_CREDITS
        self.outstanding = 0
        self.beats_requested = 0
        self.staging = 0
        self.staging_word = 0

        # Index queue
        self.written = 0
        self.consumed = 0

        # Address generator and window
        self.window = []
        self.window_used = 0
        self.reorder_free = REORDER_SLOTS
        self.tail = 0

        # Reorder buffer
        self.valid = [False] * REORDER_SLOTS
        self.head = 0
        self.drained = 0
        self.responses_this_cycle = 0


# ============================================================================
# Simulation
# ============================================================================

def simulate(config):
    total = config.warmup + config.cycles
    slices = [Slice(s, bank_sequence(config.pattern, s, total + 64, config.seed), config.window)
              for s in range(SLICES)]
    allocator = ALLOCATORS[config.allocator]()

    counts = [[0] * BANKS for _ in range(SLICES)]
    bank_credits = [REQ_FIFO_DEPTH] * BANKS
    fetch_pending = [0] * SLICES
    fetch_pointer = 0
    last_read = [-config.fetch_spacing] * SLICES
    beat_credits = [BEAT_CREDITS] * SLICES
    read_returns = []
    read_head = 0

    events = defaultdict(list)
    measured = 0
    grants_total = 0
    ar_total = 0
    window_total = 0

    for cycle in range(total):
        measuring = cycle >= config.warmup

        # Arrivals
        for kind, s, value in events.pop(cycle, ()):
            unit = slices[s]
            if kind == "count":
                counts[s][value] += 1
            elif kind == "bank_credit":
                bank_credits[value] += 1
            elif kind == "grant":
                for position, (bank, slot) in enumerate(unit.window):
                    if bank == value:
                        del unit.window[position]
                        break
                else:
                    raise AssertionError(f"slice {s}: grant for bank {value} found no entry")
                events[cycle + WINDOW_FREE].append(("window_free", s, 0))
                arrival = cycle + SLICE_GRANT_TO_BANK + config.bank_latency + RESPONSE_TO_VALID
                events[arrival].append(("valid", s, slot))
            elif kind == "window_free":
                unit.window_used -= 1
            elif kind == "window":
                unit.window.append(value)
            elif kind == "valid":
                unit.valid[value] = True
                unit.responses_this_cycle += 1
                assert unit.responses_this_cycle == 1, "two responses for one slice in a cycle"
            elif kind == "fetch_request":
                fetch_pending[s] += 1
            elif kind == "fetch_credit":
                unit.fetch_credits += 1
            elif kind == "beat":
                unit.staging += 1
                unit.outstanding -= 1
                assert unit.staging <= BEAT_CREDITS
            elif kind == "beat_credit":
                beat_credits[s] += 1
            elif kind == "written":
                unit.written += value
            elif kind == "reorder_credit":
                unit.reorder_free += 1

        for unit in slices:
            unit.responses_this_cycle = 0

        # Bank allocator
        requests = [0] * SLICES
        for s in range(SLICES):
            row = counts[s]
            mask = 0
            for bank in range(BANKS):
                if row[bank] and bank_credits[bank]:
                    mask |= 1 << bank
            requests[s] = mask
        for s, bank in allocator.allocate(requests):
            counts[s][bank] -= 1
            bank_credits[bank] -= 1
            events[cycle + GRANT_TO_SLICE].append(("grant", s, bank))
            events[cycle + GRANT_TO_POP].append(("bank_credit", s, bank))
            if measuring:
                grants_total += 1

        # Index port arbiter
        # A slice waits fetch_spacing cycles between reads, so that its beats
        # cannot return faster than its staging buffer writes them.
        for step in range(SLICES):
            s = (fetch_pointer + step) % SLICES
            if fetch_pending[s] and cycle - last_read[s] >= config.fetch_spacing:
                fetch_pending[s] -= 1
                last_read[s] = cycle
                fetch_pointer = (s + 1) % SLICES
                read_returns.append((cycle + ARB_TO_AR + config.idx_latency, s))
                events[cycle + ARB_TO_FETCH_CREDIT].append(("fetch_credit", s, 0))
                if measuring:
                    ar_total += 1
                break

        # Read data, in request order, held while the slice has no staging room
        if read_head < len(read_returns):
            due, s = read_returns[read_head]
            if due <= cycle and beat_credits[s]:
                beat_credits[s] -= 1
                read_head += 1
                events[cycle + R_TO_SLICE].append(("beat", s, 0))
        if read_head > 4096:
            del read_returns[:read_head]
            read_head = 0

        # Slices
        for unit in slices:
            s = unit.number

            # Index fetch against reserved queue space
            reserved = INDICES_PER_BEAT * unit.beats_requested - unit.consumed
            if (cycle >= s * config.start_spacing and unit.fetch_credits and unit.outstanding < FETCH_MAX_OUT
                    and reserved + INDICES_PER_BEAT <= QUEUE_INDICES):
                unit.fetch_credits -= 1
                unit.outstanding += 1
                unit.beats_requested += 1
                events[cycle + FETCH_TO_TOP].append(("fetch_request", s, 0))

            # Address generator
            if (unit.written > unit.consumed and unit.window_used < unit.window_depth
                    and unit.reorder_free):
                bank = unit.banks[unit.consumed]
                slot = unit.tail
                unit.consumed += 1
                unit.window_used += 1
                unit.reorder_free -= 1
                unit.tail = (slot + 1) % REORDER_SLOTS
                events[cycle + AGEN_TO_WINDOW].append(("window", s, (bank, slot)))
                events[cycle + AGEN_TO_WINDOW + WINDOW_TO_COUNT].append(("count", s, bank))

            # Staging buffer, one queue word a cycle
            if unit.staging:
                unit.staging_word += 1
                events[cycle + QUEUE_WRITE_TO_READ].append(("written", s, 2))
                if unit.staging_word == WORDS_PER_BEAT:
                    unit.staging_word = 0
                    unit.staging -= 1
                    events[cycle + STAGING_TO_BEAT_CREDIT].append(("beat_credit", s, 0))

            # In-order drain
            if unit.valid[unit.head]:
                unit.valid[unit.head] = False
                unit.head = (unit.head + 1) % REORDER_SLOTS
                events[cycle + DRAIN_TO_CREDIT].append(("reorder_credit", s, 0))
                if measuring:
                    measured += 1

            if measuring:
                window_total += unit.window_used

    return {
        "elements_per_cycle": measured / config.cycles,
        "grants_per_cycle": grants_total / config.cycles,
        "reads_per_cycle": ar_total / config.cycles,
        "window_mean": window_total / (config.cycles * SLICES),
    }


# ============================================================================
# Figures
# ============================================================================

START_SPACINGS = (0, 7, 40)


def pattern_figure(config, pattern):
    # Slices started together get their first reads one cycle apart and fall
    # onto successive banks. Starts seven cycles apart put them on one bank
    # phase, and starts 40 cycles apart (about one descriptor written over the
    # register port) let the first slices take every index read. The figure
    # is the worst of the three.
    return min(simulate(replace(config, pattern=pattern, start_spacing=spacing))["elements_per_cycle"]
               for spacing in START_SPACINGS)


def figures(config):
    unit = pattern_figure(config, "unit")
    bank = pattern_figure(config, "bank")
    random = pattern_figure(config, "random")
    return config, unit, bank, random


def conflict_free(config):
    return min(pattern_figure(config, "unit"), pattern_figure(config, "bank"))


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Throughput of the eight slices.")
    parser.add_argument("--window", type=int, action="append")
    parser.add_argument("--idx-latency", type=int, action="append")
    parser.add_argument("--bank-latency", type=int, action="append")
    parser.add_argument("--allocator", choices=sorted(ALLOCATORS), action="append")
    parser.add_argument("--fetch-spacing", type=int, action="append",
                        help="least cycles between two index reads of one slice (0: none)")
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--latency-bound", action="store_true",
                        help="find the largest index-port latency that keeps 8.0")
    return parser.parse_args(argv)


def print_bounds(pool, configs, latencies):
    # A latency passes when the conflict-free figure rounds to 8.00; the bound
    # is the last latency before the first one that fails.
    jobs = [replace(config, idx_latency=latency) for config in configs for latency in latencies]
    results = iter(pool.map(conflict_free, jobs))
    for config in configs:
        passing = [round(next(results), 2) >= 8.0 for _ in latencies]
        bound = None
        for latency, passed in zip(latencies, passing):
            if not passed:
                break
            bound = latency
        print(f"CONFIG window {config.window} bank_latency {config.bank_latency} "
              f"allocator {config.allocator} fetch_spacing {config.fetch_spacing}")
        if bound is None:
            print(f"RESULT below 8.0 at every index-port latency from {latencies[0]}")
        else:
            print(f"FIGURE conflict_free_idx_latency_bound {bound}")


def main(argv=None):
    args = parse_arguments(argv)
    windows = args.window or [16, 24, 32, 48]
    idx_latencies = args.idx_latency or [20, 100]
    bank_latencies = args.bank_latency or [4, 20]
    allocators = args.allocator or ["wavefront", "round_robin"]
    fetch_spacings = args.fetch_spacing or [4, 0]
    if args.latency_bound:
        allocators = args.allocator or ["wavefront"]
        fetch_spacings = args.fetch_spacing or [4]
    base = Config(warmup=args.warmup, cycles=args.cycles, seed=args.seed)

    with Pool(max(1, min(args.jobs, 4))) as pool:
        if args.latency_bound:
            configs = [replace(base, window=w, bank_latency=lb, allocator=a, fetch_spacing=f)
                       for f in fetch_spacings for a in allocators for w in (args.window or [32])
                       for lb in bank_latencies]
            print_bounds(pool, configs, list(range(20, 161, 2)))
            return 0

        configs = [replace(base, window=w, idx_latency=li, bank_latency=lb, allocator=a, fetch_spacing=f)
                   for f in fetch_spacings for a in allocators for w in windows
                   for li in idx_latencies for lb in bank_latencies]
        for config, unit, bank, random in pool.imap(figures, configs):
            print(f"CONFIG window {config.window} idx_latency {config.idx_latency} "
                  f"bank_latency {config.bank_latency} allocator {config.allocator} "
                  f"fetch_spacing {config.fetch_spacing}")
            print(f"RESULT unit_stride {unit:.2f} own_bank {bank:.2f} random {random:.2f}")
            print(f"FIGURE conflict_free_elements_per_cycle {min(unit, bank):.2f}")
            print(f"FIGURE random_elements_per_cycle {random:.2f}")
            sys.stdout.flush()
    return 0


if __name__ == "__main__":
    sys.exit(main())
