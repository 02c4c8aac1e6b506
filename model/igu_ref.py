#!/usr/bin/env python3
# ============================================================================
# igu_ref.py : expected element stream of one slice
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

INDICES_PER_BEAT = 8
BEAT_BYTES = 32


# ============================================================================
# Memory contents
# ============================================================================

def mix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def bank_data(addr):
    return mix64((addr & MASK40) >> 3)


def random_index(seed, position):
    return mix64(((seed & MASK32) << 32) | (position & MASK32)) & MASK32


BANK_DATA_SV = """\
// bank_data(addr) = mix64({27'd0, addr[39:3]}), random index i = mix64({seed, i})[31:0]
function automatic logic [63:0] mix64(input logic [63:0] value);
  logic [63:0] z;
  z = value + 64'h9E37_79B9_7F4A_7C15;
  z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
  z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
  return z ^ (z >> 31);
endfunction

function automatic logic [63:0] bank_data(input logic [39:0] addr);
  return mix64({27'd0, addr[39:3]});
endfunction
"""


# ============================================================================
# Descriptor and index memory
# ============================================================================

@dataclass
class Descriptor:
    idx_base: int
    idx_count: int
    elem_base: int
    elem_shift: int

    def __post_init__(self):
        # Register fields: the low address bits read 0 and upper bits are dropped.
        self.idx_base &= MASK40 & ~0x1F
        self.idx_count &= MASK32
        self.elem_base &= MASK40 & ~0x7
        self.elem_shift &= 0x7

    @property
    def beat_count(self):
        return (self.idx_count + INDICES_PER_BEAT - 1) // INDICES_PER_BEAT

    def beat_address(self, beat):
        return (self.idx_base + BEAT_BYTES * beat) & MASK40


@dataclass
class IndexMemory:
    """Index memory in 32-byte beats.

    beats maps a beat address to eight 32-bit indices (or 32 little-endian
    bytes); errors holds beat addresses whose read returns an error response;
    default(addr) gives the beats that are not in the map.
    """
    beats: dict = field(default_factory=dict)
    errors: set = field(default_factory=set)
    default: object = None

    def read_beat(self, addr):
        addr &= MASK40
        if addr & 0x1F:
            raise ValueError(f"beat address {addr:#x} is not 32-byte aligned")
        if addr in self.errors:
            return None, True
        if addr in self.beats:
            words = self.beats[addr]
        elif self.default is not None:
            words = self.default(addr)
        else:
            raise KeyError(f"no index beat at {addr:#012x}")
        if isinstance(words, (bytes, bytearray)):
            if len(words) != BEAT_BYTES:
                raise ValueError("a beat holds 32 bytes")
            words = [int.from_bytes(words[4 * k:4 * k + 4], "little")
                     for k in range(INDICES_PER_BEAT)]
        words = list(words)
        if len(words) != INDICES_PER_BEAT:
            raise ValueError("a beat holds eight indices")
        return [word & MASK32 for word in words], False

    def store_indices(self, base, indices):
        """Place a list of indices at base, padding the last beat with zeros."""
        base &= MASK40
        if base & 0x1F:
            raise ValueError("index array base must be 32-byte aligned")
        for start in range(0, len(indices), INDICES_PER_BEAT):
            chunk = list(indices[start:start + INDICES_PER_BEAT])
            chunk += [0] * (INDICES_PER_BEAT - len(chunk))
            self.beats[(base + 4 * start) & MASK40] = chunk


# ============================================================================
# Expected stream
# ============================================================================

@dataclass
class Element:
    position: int
    index: int
    addr: int
    data: int


@dataclass
class StreamResult:
    elements: list
    done: bool
    error: bool

    @property
    def data(self):
        return [element.data for element in self.elements]


def element_address(desc, index):
    return ((desc.elem_base + ((index & MASK32) << desc.elem_shift)) & MASK40) & ~0x7


def bank_of(addr):
    return (addr >> 3) & 0x7


def read_element(element_memory, addr):
    if callable(element_memory):
        return element_memory(addr) & MASK64
    return element_memory[addr] & MASK64


def iter_stream(desc, index_memory, element_memory=bank_data, status=None):
    """Yield the expected elements in order.

    The stream stops at the first beat with an error response, and status
    (a dict, if given) receives the error flag once the stream ends.
    """
    error = False
    for beat in range(desc.beat_count):
        indices, beat_error = index_memory.read_beat(desc.beat_address(beat))
        if beat_error:
            error = True
            break
        first = beat * INDICES_PER_BEAT
        used = min(INDICES_PER_BEAT, desc.idx_count - first)
        for offset in range(used):
            index = indices[offset]
            addr = element_address(desc, index)
            yield Element(first + offset, index, addr, read_element(element_memory, addr))
    if status is not None:
        status["done"] = True
        status["error"] = error


def expected_stream(desc, index_memory, element_memory=bank_data):
    status = {}
    elements = list(iter_stream(desc, index_memory, element_memory, status))
    return StreamResult(elements, status["done"], status["error"])


def check_stream(expected, received_data, received_error):
    """Compare a received stream with the expected one; return a list of faults."""
    faults = []
    for position, (want, got) in enumerate(zip(expected.data, received_data)):
        if want != got:
            faults.append(f"element {position}: expected {want:#018x}, got {got:#018x}")
    if len(received_data) != len(expected.elements):
        faults.append(f"expected {len(expected.elements)} elements, got {len(received_data)}")
    if bool(received_error) != expected.error:
        faults.append(f"expected ERROR {int(expected.error)}, got {int(bool(received_error))}")
    return faults


# ============================================================================
# Index patterns
# ============================================================================

def pattern_index(pattern, position, seed=0, bank=0):
    if pattern == "unit":
        return position & MASK32
    if pattern == "bank":
        return (8 * position + bank) & MASK32
    if pattern == "random":
        return random_index(seed, position)
    raise ValueError(f"unknown pattern {pattern}")


def pattern_memory(desc, pattern, seed=0, bank=0, error_beats=()):
    def beat(addr):
        first = ((addr - desc.idx_base) & MASK40) // 4
        return [pattern_index(pattern, first + k, seed, bank) for k in range(INDICES_PER_BEAT)]

    errors = {desc.beat_address(number) for number in error_beats}
    return IndexMemory(default=beat, errors=errors)


def file_memory(desc, path):
    indices = []
    with open(path) as handle:
        for line in handle:
            text = line.split("#")[0].strip()
            if text:
                indices.append(int(text, 16))
    memory = IndexMemory()
    memory.store_indices(desc.idx_base, indices)
    return memory


# ============================================================================
# Command line
# ============================================================================

def parse_arguments(argv):
    parser = argparse.ArgumentParser(description="Expected element stream of one descriptor.")
    number = lambda text: int(text, 0)
    parser.add_argument("--idx-base", type=number, default=0x10000)
    parser.add_argument("--idx-count", type=number, default=16)
    parser.add_argument("--elem-base", type=number, default=0x100000)
    parser.add_argument("--elem-shift", type=number, default=3)
    parser.add_argument("--pattern", choices=["unit", "bank", "random"], default="unit")
    parser.add_argument("--seed", type=number, default=1)
    parser.add_argument("--bank", type=number, default=0, help="index offset of the bank pattern")
    parser.add_argument("--indices", help="file of hexadecimal indices, one a line")
    parser.add_argument("--error-beat", type=number, action="append", default=[],
                        help="beat number (from the base) that returns an error")
    parser.add_argument("--format", choices=["text", "hex"], default="text")
    parser.add_argument("--data-function", action="store_true",
                        help="print the bank data function in SystemVerilog and stop")
    return parser.parse_args(argv)


def main(argv=None):
    args = parse_arguments(argv)
    if args.data_function:
        sys.stdout.write(BANK_DATA_SV)
        return 0

    desc = Descriptor(args.idx_base, args.idx_count, args.elem_base, args.elem_shift)
    if args.indices:
        memory = file_memory(desc, args.indices)
        memory.errors = {desc.beat_address(number) for number in args.error_beat}
    else:
        memory = pattern_memory(desc, args.pattern, args.seed, args.bank, args.error_beat)

    status = {}
    out = sys.stdout
    if args.format == "text":
        out.write("# bank_data(addr) = splitmix64 finalizer of addr[39:3] (see --data-function)\n")
        out.write(f"# IDX_BASE {desc.idx_base:#012x} IDX_COUNT {desc.idx_count} "
                  f"ELEM_BASE {desc.elem_base:#012x} ELEM_SHIFT {desc.elem_shift}\n")
    count = 0
    for element in iter_stream(desc, memory, bank_data, status):
        if args.format == "text":
            out.write(f"ELEM {element.position:10d} index {element.index:08x} "
                      f"addr {element.addr:010x} bank {bank_of(element.addr)} "
                      f"data {element.data:016x}\n")
        else:
            out.write(f"{element.data:016x}\n")
        count += 1
    if args.format == "text":
        out.write(f"END elements {count} done {int(status['done'])} error {int(status['error'])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
