import argparse
from dataclasses import dataclass, field
from functools import cache
from pathlib import Path

# MACROS
# Numbered as in the fail fields: the store's banks, then the map's macros.
MACROS = tuple((f"u_bank{n}", 512, 64) for n in range(8)) + tuple((f"u_map{n}", 256, 32) for n in range(4))
ALL_MACROS = (1 << len(MACROS)) - 1
ADDRESSES = 512

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 1
STATUS_REFUSED = 1 << 2
STATUS_HELD = 1 << 3
STATUS_MARKER = 0xB1 << 24
CONTROL_RESET = 0x0000_FFF0


def macro_number(instance):
    return [name for name, _, _ in MACROS].index(instance)


# ELEMENTS
# Each element is its order and its operations at one address, as
# (operation, pattern, mask) with patterns B, ~B, M and ~M and masks all,
# even and odd.
ASCENDING = "ascending"
DESCENDING = "descending"

MARCH = (
    (ASCENDING, (("write", "B", "all"),)),
    (ASCENDING, (("read", "B", None), ("write", "~B", "all"))),
    (ASCENDING, (("read", "~B", None), ("write", "B", "all"))),
    (DESCENDING, (("read", "B", None), ("write", "~B", "all"))),
    (DESCENDING, (("read", "~B", None), ("write", "B", "all"))),
    (ASCENDING, (("read", "B", None),)),
)

ELEMENTS = MARCH + MARCH + (
    (ASCENDING, (("write", "~B", "even"), ("read", "M", None))),
    (ASCENDING, (("write", "~M", "odd"), ("read", "~B", None))),
)

CHECKERBOARD_FROM = 6


def ones(bits):
    return (1 << bits) - 1


def even_bits(bits):
    return int("01" * (bits // 2), 2)


def background(element, address, bits):
    if element < CHECKERBOARD_FROM:
        return 0
    odd_bits = ones(bits) ^ even_bits(bits)
    return odd_bits if address % 2 == 0 else even_bits(bits)


def pattern_word(pattern, element, address, bits):
    word = background(element, address, bits)
    mixed = (~word & even_bits(bits)) | (word & ~even_bits(bits) & ones(bits))
    return {"B": word, "~B": ~word & ones(bits), "M": mixed, "~M": ~mixed & ones(bits)}[pattern]


def mask_word(mask, bits):
    return {"all": ones(bits), "even": even_bits(bits), "odd": ones(bits) ^ even_bits(bits)}[mask]


# SEQUENCE
@dataclass(frozen=True)
class Access:
    index: int
    element: int
    address: int
    operation: str
    data: int | None
    mask: int | None
    expected: int | None


def steps():
    index = 0
    for element, (order, operations) in enumerate(ELEMENTS):
        addresses = range(ADDRESSES) if order == ASCENDING else range(ADDRESSES - 1, -1, -1)
        for address in addresses:
            for operation in operations:
                yield index, element, address, operation
                index += 1


@cache
def sequence(words, bits):
    accesses = []
    for index, element, address, (operation, pattern, mask) in steps():
        if address >= words:
            continue
        word = pattern_word(pattern, element, address, bits)
        if operation == "write":
            accesses.append(Access(index, element, address, operation, word, mask_word(mask, bits), None))
        else:
            accesses.append(Access(index, element, address, operation, None, None, word))
    return tuple(accesses)


ACCESS_COUNT = sum(1 for _ in steps())


# FAULTS
# Every fault sits in one macro. Cell faults name an address and a bit, the
# address faults a second word, and a stuck mask bit acts on every write.
FAULT_KINDS = ("stuck_bit", "no_rise", "no_fall", "address_alias", "address_double",
               "coupling_flip", "coupling_set", "mask_stuck")


@dataclass(frozen=True)
class Fault:
    kind: str
    macro: int
    address: int = 0
    bit: int = 0
    value: int = 0
    target: int = 0

    def __post_init__(self):
        if self.kind not in FAULT_KINDS:
            raise ValueError(f"unknown fault kind {self.kind}")
        _, words, bits = MACROS[self.macro]
        if not (0 <= self.address < words and 0 <= self.target < words and 0 <= self.bit < bits):
            raise ValueError(f"{self} lies outside its macro")
        if self.kind.startswith("coupling") and self.bit == bits - 1:
            raise ValueError(f"{self}: bit {self.bit} has no upper neighbour")
        if self.kind.startswith("address") and self.target == self.address:
            raise ValueError(f"{self}: the address faults need two words")

    def plusargs(self):
        return (f"+fault_instance={MACROS[self.macro][0]} +fault_kind={self.kind} +fault_address={self.address} "
                f"+fault_bit={self.bit} +fault_value={self.value} +fault_target={self.target}")


# MEMORY
# The words start at all ones, not unknown, so that a bit that no write
# reaches (a mask bit stuck at 0) reads back a defined value, and so that a
# word that the first element misses reads back wrong. The fault bench's
# macro model starts the same way.
class Memory:

    def __init__(self, words, bits, fault=None):
        self.words = words
        self.bits = bits
        self.fault = fault
        self.cells = [ones(bits)] * words
        if fault and fault.kind == "stuck_bit":
            self.cells[fault.address] = self.forced(fault.address, ones(bits))

    def forced(self, address, word):
        fault = self.fault
        if fault and fault.kind == "stuck_bit" and address == fault.address:
            word = (word & ~(1 << fault.bit)) | (fault.value << fault.bit)
        return word

    def words_reached(self, address):
        fault = self.fault
        if fault and address == fault.address:
            if fault.kind == "address_alias":
                return [fault.target]
            if fault.kind == "address_double":
                return [address, fault.target]
        return [address]

    def write(self, address, data, mask):
        fault = self.fault
        if fault and fault.kind == "mask_stuck":
            mask = mask | (1 << fault.bit) if fault.value else mask & ~(1 << fault.bit)
        for word in self.words_reached(address):
            old = self.cells[word]
            new = (old & ~mask) | (data & mask)
            self.cells[word] = self.cell_write(word, old, new)

    def cell_write(self, word, old, new):
        fault = self.fault
        if not fault or word != fault.address:
            return new
        bit = 1 << fault.bit
        changed = (old ^ new) & bit
        if fault.kind == "no_rise" and changed and not old & bit:
            new &= ~bit
        elif fault.kind == "no_fall" and changed and old & bit:
            new |= bit
        elif fault.kind == "coupling_flip" and changed:
            new ^= bit << 1
        elif fault.kind == "coupling_set" and changed:
            new = (new & ~(bit << 1)) | (fault.value << (fault.bit + 1))
        return self.forced(word, new)

    def read(self, address):
        # Two word lines on one bit line read as the AND of their cells.
        result = ones(self.bits)
        for word in self.words_reached(address):
            result &= self.cells[word]
        return result


# FAIL RECORD
@dataclass
class Record:
    fail: int = 0
    first_macro: int | None = None
    first_element: int = 0
    first_address: int = 0
    reads: list = field(default_factory=lambda: [0] * len(MACROS))

    @property
    def first_fail(self):
        if self.first_macro is None:
            return 0
        return 1 << 31 | self.first_macro << 24 | self.first_element << 16 | self.first_address

    @property
    def status(self):
        return STATUS_MARKER | self.fail << 4 | STATUS_HELD | STATUS_DONE


def run_test(faults=(), select=ALL_MACROS, invert=0):
    by_macro = {}
    for fault in faults:
        if fault.macro in by_macro:
            raise ValueError(f"two faults in macro {fault.macro}")
        by_macro[fault.macro] = fault
    record = Record()
    first = None

    # Each macro runs alone, and the first failure is the lowest access
    # index, the lowest macro number on a tie.
    for number, (_, words, bits) in enumerate(MACROS):
        if not select >> number & 1:
            continue
        memory = Memory(words, bits, by_macro.get(number))
        flip = ones(bits) if invert >> number & 1 else 0
        for access in sequence(words, bits):
            if access.operation == "write":
                memory.write(access.address, access.data, access.mask)
                continue
            record.reads[number] += 1
            if memory.read(access.address) == access.expected ^ flip:
                continue
            record.fail |= 1 << number
            if first is None or access.index < first[0]:
                first = (access.index, number, access.element, access.address)

    if first:
        _, record.first_macro, record.first_element, record.first_address = first
    return record


# FAULT LIST
# The runs of the fault bench: each kind in one 512 x 64 bank and in one
# 256 x 32 map macro, a good memory, and runs on INVERT and SELECT.
@dataclass(frozen=True)
class Run:
    name: str
    fault: Fault | None = None
    select: int = ALL_MACROS
    invert: int = 0


BANK = macro_number("u_bank3")
MAP = macro_number("u_map1")

RUNS = (
    Run("clean"),
    Run("bank3_stuck_bit", Fault("stuck_bit", BANK, address=300, bit=17, value=0)),
    Run("bank3_no_rise", Fault("no_rise", BANK, address=77, bit=40)),
    Run("bank3_address_alias", Fault("address_alias", BANK, address=5, target=450)),
    Run("bank3_coupling_flip", Fault("coupling_flip", BANK, address=511, bit=62)),
    Run("bank3_mask_stuck", Fault("mask_stuck", BANK, bit=9, value=1)),
    Run("map1_stuck_bit", Fault("stuck_bit", MAP, address=201, bit=31, value=1)),
    Run("map1_no_fall", Fault("no_fall", MAP, address=200, bit=3)),
    Run("map1_address_double", Fault("address_double", MAP, address=130, target=20)),
    Run("map1_coupling_set", Fault("coupling_set", MAP, address=97, bit=30, value=0)),
    Run("map1_mask_stuck", Fault("mask_stuck", MAP, bit=14, value=0)),
    Run("invert_tie", invert=1 << macro_number("u_bank4") | 1 << MAP),
    Run("bank3_unselected", Fault("stuck_bit", BANK, address=300, bit=17, value=0), select=ALL_MACROS & ~(1 << BANK)),
)


def fault_lines(command):
    lines = [f"# Generated by {command}",
             "# run select invert fail first_fail macro element address injection"]
    for run in RUNS:
        record = run_test([run.fault] if run.fault else [], run.select, run.invert)
        if record.first_macro is None:
            where = "- - -"
        else:
            where = f"{record.first_macro} {record.first_element} {record.first_address}"
        injection = run.fault.plusargs() if run.fault else ""
        lines.append(f"{run.name} {run.select:03x} {run.invert:03x} {record.fail:03x} {record.first_fail:08x} "
                     f"{where} {injection}".rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", type=Path, required=True)
    arguments = parser.parse_args()
    command = f"python3 model/memory_test_model.py --faults {arguments.faults}"
    arguments.faults.write_text("".join(line + "\n" for line in fault_lines(command)))


if __name__ == "__main__":
    main()
