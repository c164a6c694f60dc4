"""Reference model of the line log index as seen at its ports."""

from collections import deque

import h3

ID_VALUE = 0x4C4C4931
POSITIONS = 8
LINES_PER_SEGMENT = 256
BEATS_PER_SEGMENT = 2 * LINES_PER_SEGMENT
SLOTS = POSITIONS * LINES_PER_SEGMENT
MASK32 = 0xFFFFFFFF

REGISTERS = {
    "ID": 0x00,
    "CTRL": 0x01,
    "STATUS": 0x02,
    "SEGMENTS": 0x03,
    "LINES": 0x04,
    "LOOKUPS": 0x05,
    "HITS": 0x06,
    "MISFRAMED": 0x07,
    "EARLY_RETIRE": 0x08,
    "DROPPED": 0x09,
    "DROP_SHARD": 0x0A,
    "PARITY_ERR": 0x0B,
    "RD_STALLS": 0x0C,
    "SCRATCH": 0x0D,
    "ERRORS": 0x0E,
}

ERROR_MISFRAMED = 1 << 0
ERROR_DROPPED = 1 << 1
ERROR_PARITY = 1 << 2
ERROR_EARLY_RETIRE = 1 << 3


class LineLogIndex:
    """Transaction-level model: every request takes effect when it is accepted.

    Lookups return the exact answer with no timing tolerance, so the model fits
    vector generation and offline checks of ordered traces. Placement in the
    cuckoo table is not modelled; a caller that knows an entry could not be
    placed reports it with cannot_place().
    """

    def __init__(self):
        self.scratch = 0
        self.ctrl = 4
        self.core_reset()

    # core reset
    def core_reset(self):
        self.ctrl = 4
        self.scratch = 0
        self.errors = 0
        self.counters = {name: 0 for name in (
            "SEGMENTS", "LINES", "LOOKUPS", "HITS", "MISFRAMED",
            "EARLY_RETIRE", "DROPPED", "PARITY_ERR", "RD_STALLS")}
        self.drop_shard = 0
        self.pending_first = None
        self.segment = 0
        self.line_in_segment = 0
        self.indexed = [False] * POSITIONS
        self.indexed[0] = True
        self.entries = {}
        self.drain_queue = deque()
        self.open_beats = []

    @property
    def open_position(self):
        return self.segment % POSITIONS

    # append port
    def append_beat(self, address, data, last):
        """Apply one accepted beat. Returns the slot given, or None."""
        if self.pending_first is None:
            if last:
                self._misframed()
                return None
            self.pending_first = (address, data)
            return None
        if not last:
            self._misframed()
            self.pending_first = (address, data)
            return None
        first_address, first_data = self.pending_first
        self.pending_first = None
        return self._give_slot(first_address, first_data, data)

    def _misframed(self):
        self.counters["MISFRAMED"] = (self.counters["MISFRAMED"] + 1) & MASK32
        self.errors |= ERROR_MISFRAMED

    def _give_slot(self, address, beat0, beat1):
        position = self.open_position
        slot = (position << 8) | self.line_in_segment
        injected = bool(self.ctrl & 0x10)
        self.entries[address] = (slot, position, injected)
        self.counters["LINES"] = (self.counters["LINES"] + 1) & MASK32
        last_line = self.line_in_segment == LINES_PER_SEGMENT - 1
        self.open_beats.append((beat0, False))
        self.open_beats.append((beat1, last_line))
        self.line_in_segment += 1
        if last_line:
            self._seal()
        return slot

    def _seal(self):
        position = self.open_position
        for data, last in self.open_beats:
            self.drain_queue.append((data, last, position))
        self.open_beats = []
        self.segment += 1
        self.line_in_segment = 0
        self.counters["SEGMENTS"] = (self.counters["SEGMENTS"] + 1) & MASK32
        self.indexed[self.open_position] = True
        self._retire((self.open_position + 1) % POSITIONS)

    def _retire(self, position):
        self.indexed[position] = False
        for address in [a for a, e in self.entries.items() if e[1] == position]:
            del self.entries[address]

    def cannot_place(self, address):
        """An entry of this address found no way and no stash room."""
        others = [p for p in range(POSITIONS)
                  if self.indexed[p] and p != self.open_position]
        if others:
            oldest = min(others, key=lambda p: (p - self.open_position) % POSITIONS)
            self._retire(oldest)
            self.counters["EARLY_RETIRE"] = (self.counters["EARLY_RETIRE"] + 1) & MASK32
            self.errors |= ERROR_EARLY_RETIRE
            return "early_retire"
        self.entries.pop(address, None)
        self.counters["DROPPED"] = (self.counters["DROPPED"] + 1) & MASK32
        self.drop_shard = h3.fields(address)[0]
        self.errors |= ERROR_DROPPED
        return "dropped"

    # lookup port
    def lookup(self, address):
        """Returns (hit, slot)."""
        self.counters["LOOKUPS"] = (self.counters["LOOKUPS"] + 1) & MASK32
        entry = self.entries.get(address)
        if entry is None:
            return False, 0
        slot, position, injected = entry
        if injected:
            self.counters["PARITY_ERR"] = (self.counters["PARITY_ERR"] + 1) & MASK32
            self.errors |= ERROR_PARITY
            return False, 0
        self.counters["HITS"] = (self.counters["HITS"] + 1) & MASK32
        return True, slot

    # drain port
    def drain(self):
        """Next drained beat as (data, last, position), or None."""
        if not self.drain_queue:
            return None
        return self.drain_queue.popleft()

    # register port
    def status(self):
        mask = sum(1 << p for p in range(POSITIONS) if self.indexed[p])
        busy = 1 if self.drain_queue else 0
        return 1 | (self.open_position << 1) | (mask << 4) | (busy << 12)

    def read(self, index):
        if index == REGISTERS["ID"]:
            return ID_VALUE
        if index == REGISTERS["CTRL"]:
            return self.ctrl
        if index == REGISTERS["STATUS"]:
            return self.status()
        if index == REGISTERS["DROP_SHARD"]:
            return self.drop_shard
        if index == REGISTERS["SCRATCH"]:
            return self.scratch
        if index == REGISTERS["ERRORS"]:
            return self.errors
        for name, counter_index in REGISTERS.items():
            if counter_index == index and name in self.counters:
                return self.counters[name]
        return 0

    def write(self, index, value):
        value &= MASK32
        if index == REGISTERS["CTRL"]:
            self.ctrl = value & 0x1F
        elif index == REGISTERS["SCRATCH"]:
            self.scratch = value
        elif index == REGISTERS["ERRORS"]:
            self.errors &= ~value & 0xF

    def kick_limit(self):
        limit = self.ctrl & 0xF
        return limit if limit else 1


# address sets
def kernel_basis(bits=34):
    """Basis of the addresses whose hash bits [bits-1:0] are all zero.

    The hash is linear over GF(2), so adding any of these vectors to an address
    keeps its shard and its four way rows.
    """
    pivots = {}
    basis = []
    for bit in range(h3.ADDRESS_BITS):
        column = 0
        for index in range(bits):
            column |= (h3.MATRIX[index] >> bit & 1) << index
        combination = 1 << bit
        while column:
            pivot = column.bit_length() - 1
            if pivot not in pivots:
                pivots[pivot] = (column, combination)
                break
            column ^= pivots[pivot][0]
            combination ^= pivots[pivot][1]
        if not column:
            basis.append(combination)
    return basis


def same_rows(base, count, bits=34):
    """count distinct addresses equal to base in shard and in all four way rows."""
    basis = kernel_basis(bits)
    if count > 1 << len(basis):
        raise ValueError("kernel too small")
    addresses = []
    for index in range(count):
        address = base
        for bit, vector in enumerate(basis):
            if index >> bit & 1:
                address ^= vector
        addresses.append(address)
    return addresses
