#!/usr/bin/env python3
# ============================================================================
# igu_rsp_arb.py : response arbitration of the bank ports
# ============================================================================

import argparse
import copy
import random
import sys
from dataclasses import dataclass

PORTS = 8
SLICES = 8
REORDER_SLOTS = 256

# Cycles from a head response's win to the first cycle in which the next head
# slot can win: top output register, slice input register, valid bit, head
# read and slice head register, then the top's copy of the head slot.
HEAD_LOOP = 5


# ============================================================================
# Port and slice arbiter, release 1.0
# ============================================================================

def port_offer(kept, skid, older, is_head):
    """The entry that a port offers: kept, else a skid head, else the older."""
    if kept is not None:
        return kept
    for entry in skid:
        if entry is not None and is_head(entry):
            return entry
    if skid[0] is not None and skid[1] is not None:
        return skid[older]
    return skid[0] if skid[0] is not None else skid[1]


class SliceArbiter:
    """Head response first, then the first offered port after the last winner."""

    def __init__(self, ports=PORTS):
        self.ports = ports
        self.start = 0

    def pick(self, offered, head=None, counted=()):
        if head is not None:
            winner = head
        else:
            order = [(self.start + k) % self.ports for k in range(self.ports)]
            winner = next((port for port in order if port in offered), None)
        if winner is not None:
            self.start = (winner + 1) % self.ports
        return winner


# ============================================================================
# Slice arbiter, release 1.1
# ============================================================================

class WaitingArbiter:
    """Head response first, then a rotation that waits on its first counted port.

    A port is counted when its older skid entry, or its only one, belongs to
    the slice. The first counted port from the starting point on is the
    waiting port. The starting point moves up to it and stays there until the
    rotation serves it, and then moves just past it.
    """

    def __init__(self, ports=PORTS):
        self.ports = ports
        self.start = 0

    def pick(self, offered, head=None, counted=()):
        order = [(self.start + k) % self.ports for k in range(self.ports)]
        waiting = next((port for port in order if port in counted), None)
        rotation = next((port for port in order if port in offered), None)
        winner = head if head is not None else rotation
        if waiting is not None:
            served = head is None and waiting in offered
            self.start = (waiting + 1) % self.ports if served else waiting
        return winner


ARBITERS = {"1.0": SliceArbiter, "1.1": WaitingArbiter}


# ============================================================================
# Bank response port
# ============================================================================
# One port as the RTL builds it: two skid entries, the kept entry, the ready
# register, the kept-entry mode and the sample of a response that waits with
# ready low. An entry is any object; is_head tells whether it answers its
# slice's head slot in the current cycle.

class BankPort:

    def __init__(self):
        self.skid = [None, None]
        self.older = 0
        self.kept = None
        self.ready = False
        self.kept_mode = False
        self.sampled = None

    def pick(self, is_head):
        """Index of the offered entry: "kept", 0, 1 or None."""
        if self.kept is not None:
            return "kept"
        for index in (0, 1):
            if self.skid[index] is not None and is_head(self.skid[index]):
                return index
        return self.older_index()

    def older_index(self):
        """Index of the entry offered when there is no head entry, or None."""
        if self.skid[0] is not None and self.skid[1] is not None:
            return self.older
        if self.skid[1] is not None:
            return 1
        if self.skid[0] is not None:
            return 0
        return None

    def entry(self, index):
        if index is None:
            return None
        return self.kept if index == "kept" else self.skid[index]

    def head_waits(self, kept, is_head):
        """A head response waits at the pins, and the kept entry is free."""
        return self.sampled is not None and not self.ready and kept is None and is_head(self.sampled)

    def update(self, pin, won, is_head):
        """One clock edge. pin is the response presented this cycle or None;
        won tells whether a slice took the offered entry."""
        pick = self.pick(is_head)
        accept = pin is not None and self.ready
        store_kept = accept and self.kept_mode
        store_skid = accept and not self.kept_mode
        store_index = 1 if self.skid[0] is not None else 0

        skid = list(self.skid)
        kept = self.kept
        if won and pick == "kept":
            kept = None
        elif won:
            skid[pick] = None
        if store_skid:
            if self.skid[0] is not None and self.skid[1] is not None:
                raise AssertionError("skid entries overflow")
            skid[store_index] = pin
        if store_kept:
            if kept is not None:
                raise AssertionError("kept entry overflows")
            kept = pin

        if skid[0] is not None and skid[1] is not None:
            older = (1 - store_index) if store_skid else self.older
        else:
            older = 1 if skid[1] is not None else 0
        room = skid[0] is None or skid[1] is None
        head_waits = self.head_waits(kept, is_head)

        self.sampled = pin if (pin is not None and not self.ready) else None
        self.skid = skid
        self.older = older
        self.kept = kept
        self.kept_mode = not room and head_waits
        self.ready = room or head_waits


# ============================================================================
# Response crossbar
# ============================================================================

@dataclass(eq=False)
class Response:
    slice: int
    slot: int
    stay: int = 0
    passed: int = 0
    waited: int = 0


class Crossbar:
    """The bank ports and one arbiter a slice, one cycle a step."""

    def __init__(self, release="1.1", ports=PORTS, slices=SLICES):
        self.ports = [BankPort() for _ in range(ports)]
        self.arbiters = [ARBITERS[release](ports) for _ in range(slices)]

    def step(self, pins, head_slot):
        """pins[b] is the response on port b or None, head_slot[s] the top's
        copy of slice s's head slot. Returns the ready of this cycle and, for
        each slice, the response that it takes or None."""
        def is_head(entry):
            return entry.slot == head_slot[entry.slice]

        ready = [port.ready for port in self.ports]
        picks = [port.pick(is_head) for port in self.ports]
        offers = [port.entry(pick) for port, pick in zip(self.ports, picks)]
        taken = [None] * len(self.arbiters)
        won = [False] * len(self.ports)
        for s, arbiter in enumerate(self.arbiters):
            offered = {b for b, entry in enumerate(offers) if entry is not None and entry.slice == s}
            heads = [b for b in offered if is_head(offers[b])]
            if len(heads) > 1:
                raise AssertionError(f"two head responses for slice {s}")
            counted = set()
            for b, port in enumerate(self.ports):
                older = port.entry(port.older_index())
                if older is not None and older.slice == s:
                    counted.add(b)
            winner = arbiter.pick(offered, heads[0] if heads else None, counted)
            if winner is not None:
                taken[s] = offers[winner]
                won[winner] = True
        for b, port in enumerate(self.ports):
            port.update(pins[b], won[b], is_head)
        return ready, taken


# ============================================================================
# Port search
# ============================================================================
# One port with abstract entries, searched over every input: an entry is
# (slice, head), where slice is "s" for the slice under study and "o" for any
# other. Another slice's entry can become a head in any cycle. An entry of
# slice s can become its head only HEAD_LOOP cycles after the slice's last
# head win, and only one at a time. Slice s may also win a head response at
# another port, at the same rate.

ENTRY_KINDS = [("s", False), ("s", True), ("o", False), ("o", True)]


def _abstract_head(entry):
    return entry[1]


def _port_key(port):
    return (tuple(port.skid), port.older, port.kept, port.ready, port.kept_mode, port.sampled)


def _port_from_key(key, port_class=BankPort):
    port = port_class()
    skid, port.older, port.kept, port.ready, port.kept_mode, port.sampled = key
    port.skid = list(skid)
    return port


def _counts_s(key):
    port = _port_from_key(key)
    older = port.entry(port.older_index())
    return older is not None and older[0] == "s"


def _promotions(key, since_head):
    """The port with any choice of entries that become heads this cycle."""
    port = _port_from_key(key)
    places = [("skid", index) for index in (0, 1)
              if port.skid[index] is not None and not port.skid[index][1]]
    if port.sampled is not None and not port.sampled[1]:
        places.append(("pin", 0))
    head_of_s = _has_head_of_s(port)
    results = []
    for mask in range(1 << len(places)):
        chosen = [places[i] for i in range(len(places)) if mask >> i & 1]
        skid = list(port.skid)
        sampled = port.sampled
        new_heads_of_s = 0
        for where, index in chosen:
            entry = skid[index] if where == "skid" else sampled
            new_heads_of_s += entry[0] == "s"
            if where == "skid":
                skid[index] = (entry[0], True)
            else:
                sampled = (entry[0], True)
        if new_heads_of_s > 1 or (new_heads_of_s == 1 and (head_of_s or since_head < HEAD_LOOP)):
            continue
        results.append((tuple(skid), port.older, port.kept, port.ready, port.kept_mode, sampled))
    return results


def _has_head_of_s(port):
    entries = list(port.skid) + [port.sampled]
    if port.kept is not None:
        entries.append(port.kept)
    return any(entry == ("s", True) for entry in entries)


def port_moves(key, since_head, waiting, port_class=BankPort):
    """Every move of the port in one cycle. Yields (next key, next cycles since
    slice s's last head win, the offered index, the older index, the event).
    The event is "served" when the rotation takes the older entry of slice s,
    "head" when slice s takes it as a head, else None. With waiting set, the
    port is slice s's waiting port, so the rotation takes its older entry
    whenever it is offered and slice s has no head win."""
    for promoted in _promotions(key, since_head):
        port = _port_from_key(promoted, port_class)
        head_of_s = _has_head_of_s(port)
        if port.sampled is not None:
            pins = [port.sampled]
        else:
            pins = [None] + [kind for kind in ENTRY_KINDS
                             if kind != ("s", True) or (not head_of_s and since_head >= HEAD_LOOP)]
        pick = port.pick(_abstract_head)
        older = port.older_index()
        offered = port.entry(pick)
        for pin in pins:
            elsewhere_choices = [False]
            if not head_of_s and pin != ("s", True) and since_head >= HEAD_LOOP:
                elsewhere_choices.append(True)
            for elsewhere in elsewhere_choices:
                if offered is None:
                    won_choices = [False]
                elif offered[1]:
                    won_choices = [True]
                elif offered[0] == "o":
                    won_choices = [False, True]
                elif waiting:
                    won_choices = [not elsewhere]
                else:
                    won_choices = [False] if elsewhere else [False, True]
                for won in won_choices:
                    following = _port_from_key(promoted, port_class)
                    following.update(pin, won, _abstract_head)
                    head_win = elsewhere or (won and offered == ("s", True))
                    since = 1 if head_win else min(since_head + 1, HEAD_LOOP)
                    event = None
                    if won and pick != "kept" and pick == older and offered[0] == "s":
                        event = "head" if offered[1] else "served"
                    yield _port_key(following), since, pick, older, event


def reachable_ports(port_class=BankPort):
    """Every (port, cycles since slice s's last head win) reachable from reset."""
    start = (_port_key(BankPort()), HEAD_LOOP)
    seen = {start}
    todo = [start]
    while todo:
        key, since = todo.pop()
        for following, since_next, _, _, _ in port_moves(key, since, False, port_class):
            if (following, since_next) not in seen:
                seen.add((following, since_next))
                todo.append((following, since_next))
    return seen


def _longest(states, moves):
    """Longest path from any of states. moves(state) yields (length, next state
    or None), and a repeated state on one path is an error."""
    memo = {}
    active = set()

    def walk(state):
        if state in memo:
            return memo[state]
        if state in active:
            raise RuntimeError("unbounded path through " + repr(state))
        active.add(state)
        best = 0
        for length, following in moves(state):
            best = max(best, length + (walk(following) if following is not None else 0))
        active.discard(state)
        memo[state] = best
        return best

    return max((walk(state) for state in states), default=0)


@dataclass
class PortSearch:
    states: int
    missed: int
    waiting_port: int
    chain: list


def search_port(windows=PORTS, port_class=BankPort):
    """Exhaustive search of one port. missed is the longest run of cycles in
    which the older entry stays without being offered. waiting_port is the
    most cycles that the port can stay slice s's waiting port, the cycle that
    serves it included. chain[k-1] is the most cycles that k waiting ports in
    turn can take, when the head wins of slice s fall among them."""
    reachable = reachable_ports(port_class)

    def missed_moves(state):
        key, since = state
        for following, since_next, pick, older, _ in port_moves(key, since, False, port_class):
            if older is not None and pick != older:
                yield 1, (following, since_next)

    def window_moves(state, tail):
        key, since = state
        for following, since_next, _, _, event in port_moves(key, since, True, port_class):
            if event == "served" or not _counts_s(following):
                yield 1 + tail[since_next], None
            else:
                yield 1, (following, since_next)

    missed = _longest(reachable, missed_moves)
    starts = [state for state in reachable if _counts_s(state[0])]
    tail = {since: 0 for since in range(1, HEAD_LOOP + 1)}
    chain = []
    for _ in range(windows):
        tail = {since: _longest([state for state in starts if state[1] == since],
                                lambda state, tail=tail: window_moves(state, tail))
                for since in range(1, HEAD_LOOP + 1)}
        chain.append(max(tail.values()))
    return PortSearch(len(reachable), missed, chain[0], chain)


def search_lost_margin(port_class=BankPort):
    """Most cycles lost to head entries, less the cycles in which the older
    entry is offered and passed over, on any path of one port that keeps the
    same older entry of slice s. A path that could raise it without end is an
    error."""
    reachable = reachable_ports(port_class)
    edges = {}
    for state in reachable:
        if not _counts_s(state[0]):
            continue
        edges[state] = []
        for following, since_next, pick, older, event in port_moves(*state, False, port_class):
            if event is None and _counts_s(following):
                edges[state].append((following, since_next, 1 if pick != older else -1))
    margin = {state: 0 for state in edges}
    for _ in range(len(edges) + 1):
        changed = False
        for state, moves in edges.items():
            for following, since_next, weight in moves:
                target = (following, since_next)
                if margin[state] + weight > margin[target]:
                    margin[target] = margin[state] + weight
                    changed = True
        if not changed:
            return max(margin.values())
    raise RuntimeError("lost cycles can outnumber offers without end")


def search_port_relation(deadline):
    """Exhaustive search of one port whose older entry is taken at the latest
    in the deadline-th cycle in which it is the older entry. Every entry can
    become a head, and the offered older entry may be taken or passed over.
    Returns the longest wait at the pins (cycles with valid high and ready
    low) and the longest stay in a skid entry (cycles, the taking one
    included)."""
    start = ((None, None), 0, None, False, False, None, 0, 0)
    seen = {start}
    todo = [start]
    longest_pin = 0
    longest_stay = 0
    while todo:
        skid, older, kept, ready, kept_mode, sampled, older_age, pin_wait = todo.pop()
        places = [index for index in (0, 1) if skid[index] is not None and not skid[index][0]]
        promotions = []
        for mask in range(1 << (len(places) + 1)):
            promoted = list(skid)
            for i, index in enumerate(places):
                if mask >> i & 1:
                    promoted[index] = (True, promoted[index][1])
            pending = sampled
            if mask >> len(places) & 1:
                if sampled is None or sampled:
                    continue
                pending = True
            promotions.append((promoted, pending))
        for promoted, pending in promotions:
            port = BankPort()
            port.skid = [("o", e[0]) if e is not None else None for e in promoted]
            port.older, port.kept, port.ready, port.kept_mode = older, kept, ready, kept_mode
            port.sampled = ("o", pending) if pending is not None else None
            pick = port.pick(_abstract_head)
            older_index = port.older_index()
            offered = port.entry(pick)
            pins = [pending] if pending is not None else [None, False, True]
            for pin in pins:
                won_choices = [False] if offered is None else [True] if offered[1] else [False, True]
                for won in won_choices:
                    taken_older = won and pick == older_index
                    if older_index is not None and not taken_older and older_age >= deadline:
                        continue
                    following = copy.copy(port)
                    following.skid = list(port.skid)
                    following.update(("o", pin) if pin is not None else None, won, _abstract_head)
                    stays = []
                    for index in (0, 1):
                        entry = following.skid[index]
                        if entry is None:
                            stays.append(None)
                        elif promoted[index] is not None and not (won and pick == index):
                            stays.append((entry[1], promoted[index][1] + 1))
                        else:
                            stays.append((entry[1], 1))
                    if won and pick in (0, 1):
                        longest_stay = max(longest_stay, promoted[pick][1])
                    next_older = following.older_index()
                    if next_older is None:
                        age = 0
                    elif older_index is not None and next_older == older_index and not taken_older:
                        age = older_age + 1
                    else:
                        age = 1
                    if pin is not None and not ready:
                        wait = pin_wait + 1
                        longest_pin = max(longest_pin, wait)
                        pending_next = following.sampled[1]
                    else:
                        wait = 0
                        pending_next = None
                    state = (tuple(stays), following.older, following.kept, following.ready,
                             following.kept_mode, pending_next, age, wait)
                    if state not in seen:
                        seen.add(state)
                        todo.append(state)
    return longest_pin, longest_stay


# ============================================================================
# Bounds
# ============================================================================

def offered_wait_bound(slots=REORDER_SLOTS):
    # Each cycle lost is another slot of the slice: the slots before the
    # waiting one, back to the head, and those after it.
    return 2 * (slots - 1)


def pin_wait_bound(slots=REORDER_SLOTS):
    # One cycle for a kept entry ahead of the older skid entry, one for ready.
    return offered_wait_bound(slots) + 2


@dataclass
class WaitBounds:
    missed: int
    waiting_port: int
    older_wait: int
    pin_wait: int
    skid_stay: int


def wait_bounds(ports=PORTS, missed=3, head_loop=HEAD_LOOP):
    """Release 1.1's bounds, in cycles, as the specification derives them.
    A waiting port misses at most `missed` cycles in a row, is offered once,
    which a head win of its slice can take, misses one more and is then
    served. An older entry has at most `ports` waiting ports to wait through,
    its own included, and is passed over in every cycle of them but the last.
    """
    if head_loop <= missed + 1:
        raise ValueError("two head wins of one slice could fall in one waiting port's turn")
    waiting_port = missed + 1 + 1 + 1
    older_wait = ports * waiting_port - 1
    return WaitBounds(missed, waiting_port, older_wait, older_wait, 2 * older_wait + 1)


# ============================================================================
# Random search on the crossbar
# ============================================================================

class Slice:
    """The head slot as the top sees it: output register, slice input
    register, valid bit, head read, slice head register, top copy."""

    def __init__(self, slots, in_flight, drain_rate, generator):
        self.slots = slots
        self.in_flight = in_flight
        self.drain_rate = drain_rate
        self.random = generator
        self.valid = [False] * slots
        self.head = 0
        self.tail = 0
        self.output = None
        self.input = None
        self.head_register = 0
        self.head_copy = 0

    def allocate(self):
        if (self.tail - self.head) % (2 * self.slots) >= self.in_flight:
            return None
        slot = self.tail % self.slots
        self.tail = (self.tail + 1) % (2 * self.slots)
        return slot

    def clock(self, taken):
        slot = self.head % self.slots
        if self.valid[slot] and self.random.random() < self.drain_rate:
            self.valid[slot] = False
            self.head = (self.head + 1) % (2 * self.slots)
        if self.input is not None:
            self.valid[self.input] = True
        self.head_copy = self.head_register
        self.head_register = self.head % self.slots
        self.input = self.output
        self.output = taken.slot if taken is not None else None


@dataclass
class SearchResult:
    cycles: int
    responses: int
    pin_wait: int
    skid_stay: int
    older_passed: int


def random_search(release="1.1", cycles=20000, seed=1, slices=SLICES, in_flight=24,
                  bank_rate=0.9, head_bias=0.5, drain_rate=0.8, latency=12, trace=None):
    """Random traffic on every port, with banks that prefer to present head
    responses. Returns the longest pin wait, skid stay and older-entry wait
    seen. trace, if given, collects (pins, head slots, ready, taken) a cycle."""
    generator = random.Random(seed)
    crossbar = Crossbar(release, PORTS, slices)
    streams = [Slice(REORDER_SLOTS, in_flight, drain_rate, generator) for _ in range(slices)]
    owed = [[] for _ in range(PORTS)]
    presenting = [None] * PORTS
    result = SearchResult(cycles, 0, 0, 0, 0)

    for cycle in range(cycles):
        for s, stream in enumerate(streams):
            slot = stream.allocate()
            if slot is not None:
                owed[generator.randrange(PORTS)].append((cycle + generator.randint(1, latency),
                                                         Response(s, slot)))
        heads = [stream.head_copy for stream in streams]
        for b in range(PORTS):
            if presenting[b] is None and owed[b] and generator.random() < bank_rate:
                due = [item for item in owed[b] if item[0] <= cycle]
                head_items = [item for item in due if item[1].slot == heads[item[1].slice]]
                if head_items and generator.random() < head_bias:
                    item = head_items[0]
                elif due:
                    item = generator.choice(due)
                else:
                    item = None
                if item is not None:
                    owed[b].remove(item)
                    presenting[b] = item[1]

        pins = list(presenting)
        ready, taken = crossbar.step(pins, heads)
        if trace is not None:
            trace.append((pins, heads, ready, taken))

        for b, port in enumerate(crossbar.ports):
            if pins[b] is not None and ready[b]:
                presenting[b] = None
                result.responses += 1
            elif pins[b] is not None:
                pins[b].waited += 1
                result.pin_wait = max(result.pin_wait, pins[b].waited)
        for response in taken:
            if response is not None:
                result.skid_stay = max(result.skid_stay, response.stay)
                result.older_passed = max(result.older_passed, response.passed)
        for port in crossbar.ports:
            older = port.entry(port.older_index())
            for entry in port.skid:
                if entry is not None:
                    entry.stay += 1
                    if entry is older:
                        # Counted from its first cycle as the older entry; the
                        # taking cycle is not a cycle passed over.
                        entry.passed += 1
        for s, stream in enumerate(streams):
            stream.clock(taken[s])
    result.older_passed = max(0, result.older_passed - 1)
    return result


# ============================================================================
# Cases
# ============================================================================

def rotation_wait(waiting, others, start):
    """Cycles until an offered port wins with no head response, others always offered."""
    arbiter = SliceArbiter()
    arbiter.start = start
    offered = set(others) | {waiting}
    for cycle in range(1, 4 * PORTS):
        if arbiter.pick(offered) == waiting:
            return cycle
    return None


def bypass_wait(distance, heads, waiting=0, release="1.0", start=0):
    """Cycles until a response at port `waiting` wins, every other port always
    offering a response of the same slice, while a head response arrives at
    the port `distance` places before it once every HEAD_LOOP cycles, `heads`
    times. At a distance of eight the head response stands in the waiting
    port's other entry and is offered in its place. The rotation starts at
    port `start`. Returns the cycle of the win, or None if it never won."""
    arbiter = ARBITERS[release]()
    arbiter.start = start
    head_port = (waiting - distance) % PORTS
    offered = set(range(PORTS))
    for cycle in range(HEAD_LOOP * heads + 2 * PORTS):
        head = head_port if cycle % HEAD_LOOP == 0 and cycle // HEAD_LOOP < heads else None
        if arbiter.pick(offered, head, offered) == waiting and head is None:
            return cycle + 1
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Response arbitration cases and wait bounds.")
    parser.add_argument("--heads", type=int, default=100, help="head responses in the bypass case")
    parser.add_argument("--release", choices=sorted(ARBITERS), default="1.1")
    parser.add_argument("--cycles", type=int, default=20000, help="cycles of each random run")
    parser.add_argument("--seeds", type=int, default=4, help="random runs")
    args = parser.parse_args(argv)

    worst = max(rotation_wait(waiting, [p for p in range(PORTS) if p != waiting], start)
                for waiting in range(PORTS) for start in range(PORTS))
    print(f"RESULT no head response: taken within {worst} cycles")
    # Release 1.1 is shown with the rotation starting just past the waiting
    # port, its longest way round.
    start = 0 if args.release == "1.0" else 1
    for distance in range(1, PORTS + 1):
        wait = bypass_wait(distance, args.heads, release=args.release, start=start)
        print(f"RESULT release {args.release}, head port {distance} before the waiting port, "
              f"{args.heads} head responses: taken in cycle {wait}")
    margin = search_lost_margin()
    if args.release == "1.0":
        print(f"FIGURE offered_response_wait_bound {offered_wait_bound()}")
        print(f"FIGURE pin_response_wait_bound {pin_wait_bound()}")
        print(f"RESULT with the cycles lost to heads of other slices, at most {margin} more than "
              f"the offers: pin wait at most {2 * offered_wait_bound() + margin}")
        return 0

    search = search_port()
    print(f"RESULT port search: {search.states} port states, older entry missed at most "
          f"{search.missed} cycles in a row, a waiting port served within {search.waiting_port} cycles")
    print("RESULT port search: waiting ports in turn " +
          " ".join(f"{k + 1}:{cycles}" for k, cycles in enumerate(search.chain)))
    for deadline in (4, 8, 12):
        pin, stay = search_port_relation(deadline)
        print(f"RESULT older entry taken by its cycle {deadline}: pin wait {pin}, skid stay {stay}")
    bounds = wait_bounds(missed=search.missed)
    print(f"FIGURE rsp_waiting_port_bound {bounds.waiting_port}")
    print(f"FIGURE rsp_older_wait_bound {bounds.older_wait}")
    print(f"FIGURE rsp_pin_wait_bound {bounds.pin_wait}")
    print(f"FIGURE rsp_skid_stay_bound {bounds.skid_stay}")
    for seed in range(1, args.seeds + 1):
        found = random_search(args.release, args.cycles, seed)
        print(f"RESULT random run {seed}: {found.responses} responses, longest pin wait "
              f"{found.pin_wait}, skid stay {found.skid_stay}, older entry passed over "
              f"{found.older_passed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
