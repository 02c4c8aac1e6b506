#!/usr/bin/env python3
# ============================================================================
# igu_rsp_arb.py : response arbitration of one slice over the bank ports
# ============================================================================

import argparse
import sys

PORTS = 8
REORDER_SLOTS = 256

# Cycles from a head response's win to the first cycle in which the next head
# slot can win: top output register, slice input register, valid bit, head
# read and slice head register, then the top's copy of the head slot.
HEAD_LOOP = 5


# ============================================================================
# Port and slice arbiter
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

    def pick(self, offered, head=None):
        if head is not None:
            winner = head
        else:
            order = [(self.start + k) % self.ports for k in range(self.ports)]
            winner = next((port for port in order if port in offered), None)
        if winner is not None:
            self.start = (winner + 1) % self.ports
        return winner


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


def bypass_wait(distance, heads, waiting=0):
    """Cycles until a response at port `waiting` wins, every other port always
    offering a response of the same slice, while a head response arrives at
    the port `distance` places before it once every HEAD_LOOP cycles, `heads`
    times. At a distance of eight the head response stands in the waiting
    port's other entry and is offered in its place. Returns the cycle of the
    win, or None if it never won."""
    arbiter = SliceArbiter()
    head_port = (waiting - distance) % PORTS
    offered = set(range(PORTS))
    for cycle in range(HEAD_LOOP * heads + 2 * PORTS):
        head = head_port if cycle % HEAD_LOOP == 0 and cycle // HEAD_LOOP < heads else None
        if arbiter.pick(offered, head) == waiting and head is None:
            return cycle + 1
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Response arbitration cases of one slice.")
    parser.add_argument("--heads", type=int, default=100, help="head responses in the bypass case")
    args = parser.parse_args(argv)

    worst = max(rotation_wait(waiting, [p for p in range(PORTS) if p != waiting], start)
                for waiting in range(PORTS) for start in range(PORTS))
    print(f"RESULT no head response: taken within {worst} cycles")
    for distance in range(1, PORTS + 1):
        wait = bypass_wait(distance, args.heads)
        print(f"RESULT head port {distance} before the waiting port, {args.heads} head responses: "
              f"taken in cycle {wait}")
    print(f"FIGURE offered_response_wait_bound {offered_wait_bound()}")
    print(f"FIGURE pin_response_wait_bound {pin_wait_bound()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
