import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from memory_test_model import (  # noqa: E402
    ACCESS_COUNT, ALL_MACROS, ELEMENTS, MACROS, RUNS, STATUS_DONE, STATUS_HELD, Fault, Memory,
    fault_lines, macro_number, run_test, sequence)

BANK = macro_number("u_bank3")
MAP = macro_number("u_map1")
SIZES = [(512, 64), (256, 32)]

ELEMENT_ORDER = ["up"] * 3 + ["down"] * 2 + ["up"]
ELEMENT_ORDER = ELEMENT_ORDER * 2 + ["up", "up"]
ELEMENT_OPERATIONS = [
    ["w B"], ["r B", "w ~B"], ["r ~B", "w B"], ["r B", "w ~B"], ["r ~B", "w B"], ["r B"],
] * 2 + [["w ~B even", "r M"], ["w ~M odd", "r ~B"]]


def only(macro, **fields):
    return Fault(macro=macro, **fields)


def checkerboard(address, bits):
    return sum(1 << i for i in range(bits) if (i + address) % 2)


def mixed(address, bits):
    word = checkerboard(address, bits)
    return sum(1 << i for i in range(bits) if ((word >> i) & 1) != (i % 2 == 0))


def by_element(words, bits):
    elements = {}
    for access in sequence(words, bits):
        elements.setdefault(access.element, []).append(access)
    return elements


# SEQUENCE

def test_access_count():
    assert ACCESS_COUNT == 12288
    assert len(sequence(512, 64)) == 12288
    assert [access.index for access in sequence(512, 64)] == list(range(12288))


def test_small_macro_takes_the_low_addresses_in_the_same_order():
    large = sequence(512, 64)
    small = sequence(256, 32)
    assert len(small) == 6144
    low = [(a.index, a.element, a.address, a.operation) for a in large if a.address < 256]
    assert [(a.index, a.element, a.address, a.operation) for a in small] == low


@pytest.mark.parametrize("words,bits", SIZES)
def test_element_orders_and_operations(words, bits):
    elements = by_element(words, bits)
    assert sorted(elements) == list(range(14))
    assert len(ELEMENTS) == 14
    for element, accesses in elements.items():
        per_address = len(ELEMENT_OPERATIONS[element])
        addresses = [a.address for a in accesses[::per_address]]
        expected = list(range(words)) if ELEMENT_ORDER[element] == "up" else list(range(words - 1, -1, -1))
        assert addresses == expected, element
        operations = [a.operation[0] for a in accesses[:per_address]]
        assert operations == [name[0] for name in ELEMENT_OPERATIONS[element]], element
        for start in range(0, len(accesses), per_address):
            group = accesses[start:start + per_address]
            assert len({a.address for a in group}) == 1
            assert [a.index for a in group] == list(range(group[0].index, group[0].index + per_address))


@pytest.mark.parametrize("words,bits", SIZES)
def test_elements_follow_one_another(words, bits):
    elements = by_element(words, bits)
    for element in range(13):
        assert elements[element][-1].index < elements[element + 1][0].index


@pytest.mark.parametrize("words,bits", SIZES)
def test_backgrounds(words, bits):
    full = (1 << bits) - 1
    for access in sequence(words, bits):
        word = access.data if access.operation == "write" else access.expected
        if access.element < 6:
            assert word in (0, full)
            solid = ELEMENT_OPERATIONS[access.element]
            inverted = any(name.split()[1] == "~B" for name in solid if name[0] == access.operation[0])
            assert word == (full if inverted else 0), access
        elif access.element < 12:
            board = checkerboard(access.address, bits)
            assert word in (board, board ^ full), access
    assert checkerboard(0, 64) == 0xAAAA_AAAA_AAAA_AAAA
    assert checkerboard(1, 64) == 0x5555_5555_5555_5555
    assert checkerboard(0, 32) == 0xAAAA_AAAA
    elements = by_element(words, bits)
    assert elements[6][0].data == checkerboard(0, bits)
    assert elements[6][1].data == checkerboard(1, bits)


@pytest.mark.parametrize("words,bits", SIZES)
def test_write_masks(words, bits):
    full = (1 << bits) - 1
    even = int("01" * (bits // 2), 2)
    for access in sequence(words, bits):
        if access.operation == "read":
            assert access.mask is None and access.data is None
        elif access.element == 12:
            assert access.mask == even
        elif access.element == 13:
            assert access.mask == full ^ even
        else:
            assert access.mask == full


@pytest.mark.parametrize("words,bits", SIZES)
def test_bit_mask_elements(words, bits):
    full = (1 << bits) - 1
    elements = by_element(words, bits)
    for write, read in zip(elements[12][::2], elements[12][1::2]):
        board = checkerboard(write.address, bits)
        assert write.data == board ^ full
        assert read.expected == mixed(read.address, bits)
        for i in range(bits):
            expected_bit = (board >> i) & 1 if i % 2 else 1 - ((board >> i) & 1)
            assert (read.expected >> i) & 1 == expected_bit
    for write, read in zip(elements[13][::2], elements[13][1::2]):
        assert write.data == mixed(write.address, bits) ^ full
        assert read.expected == checkerboard(read.address, bits) ^ full


@pytest.mark.parametrize("words,bits", SIZES)
def test_every_read_expects_the_last_word_written(words, bits):
    stored = {}
    reads = 0
    for access in sequence(words, bits):
        if access.operation == "write":
            old = stored.get(access.address, 0)
            stored[access.address] = (old & ~access.mask) | (access.data & access.mask)
        else:
            assert access.address in stored, "a read before the first write"
            assert stored[access.address] == access.expected
            reads += 1
    assert reads == words * 12


# MEMORY MODEL

def test_memory_starts_at_all_ones():
    assert Memory(512, 64).read(0) == (1 << 64) - 1
    assert Memory(256, 32).read(255) == (1 << 32) - 1


def test_memory_faults_at_the_cell():
    full = (1 << 64) - 1
    memory = Memory(512, 64, only(BANK, kind="stuck_bit", address=3, bit=5, value=0))
    assert memory.read(3) == full ^ (1 << 5)
    memory = Memory(512, 64, only(BANK, kind="stuck_bit", address=3, bit=5, value=1))
    memory.write(3, 0, full)
    assert memory.read(3) == 1 << 5
    memory.write(4, 0, full)
    assert memory.read(4) == 0

    memory = Memory(512, 64, only(BANK, kind="no_rise", address=3, bit=5))
    memory.write(3, 0, full)
    memory.write(3, full, full)
    assert memory.read(3) == full ^ (1 << 5)

    memory = Memory(512, 64, only(BANK, kind="no_fall", address=3, bit=5))
    memory.write(3, 0, full)
    assert memory.read(3) == 1 << 5

    memory = Memory(512, 64, only(BANK, kind="coupling_flip", address=3, bit=5))
    memory.write(3, 0, full)
    assert memory.read(3) == 1 << 6
    memory.write(3, 1 << 5, full)
    assert memory.read(3) == 0b11 << 5
    memory.write(3, 0, 1 << 6)
    assert memory.read(3) == 1 << 5

    memory = Memory(512, 64, only(BANK, kind="coupling_set", address=3, bit=5, value=0))
    memory.write(3, 0, full)
    memory.write(3, 0b11 << 5, full)
    assert memory.read(3) == 1 << 5


def test_memory_address_and_mask_faults():
    full = (1 << 32) - 1
    memory = Memory(256, 32, only(MAP, kind="address_alias", address=5, target=9))
    memory.write(5, 0x1234, full)
    assert memory.cells[9] == 0x1234 and memory.cells[5] == full
    assert memory.read(5) == 0x1234

    memory = Memory(256, 32, only(MAP, kind="address_double", address=5, target=9))
    memory.write(5, 0xF0F0, full)
    assert memory.cells[5] == memory.cells[9] == 0xF0F0
    memory.write(9, 0xFF00, full)
    assert memory.read(5) == 0xF000

    memory = Memory(256, 32, only(MAP, kind="mask_stuck", bit=2, value=1))
    memory.write(7, 0, full)
    memory.write(7, full, 0)
    assert memory.read(7) == 1 << 2

    memory = Memory(256, 32, only(MAP, kind="mask_stuck", bit=2, value=0))
    memory.write(7, 0, full)
    assert memory.read(7) == 1 << 2


def test_faults_outside_the_macro_are_refused():
    with pytest.raises(ValueError):
        Fault("stuck_bit", MAP, address=256)
    with pytest.raises(ValueError):
        Fault("stuck_bit", MAP, bit=32)
    with pytest.raises(ValueError):
        Fault("coupling_flip", BANK, bit=63)
    with pytest.raises(ValueError):
        Fault("address_alias", BANK, address=4, target=4)
    with pytest.raises(ValueError):
        Fault("open_bit", BANK)


# FAIL RECORD

def test_good_memory_passes():
    record = run_test()
    assert record.fail == 0
    assert record.first_fail == 0
    assert record.status == 0xB100_0000 | STATUS_DONE | STATUS_HELD
    assert record.reads == [512 * 12] * 8 + [256 * 12] * 4


# (fault fields, first element, first address) worked out by hand from the
# elements' table and the all-ones start, for both macro sizes.
DETECTIONS = [
    (dict(kind="stuck_bit", address=300, bit=17, value=1), 1, 300),
    (dict(kind="stuck_bit", address=300, bit=17, value=0), 2, 300),
    (dict(kind="no_rise", address=77, bit=40), 2, 77),
    (dict(kind="no_fall", address=200, bit=3), 1, 200),
    (dict(kind="address_alias", address=5, target=450), 1, 450),
    (dict(kind="address_alias", address=450, target=5), 1, 450),
    (dict(kind="address_double", address=5, target=450), 1, 450),
    (dict(kind="address_double", address=450, target=5), 2, 450),
    (dict(kind="coupling_flip", address=511, bit=62), 1, 511),
    (dict(kind="coupling_set", address=0, bit=30, value=1), 1, 0),
    (dict(kind="coupling_set", address=9, bit=30, value=0), 2, 9),
    (dict(kind="mask_stuck", bit=9, value=1), 12, 0),
    (dict(kind="mask_stuck", bit=8, value=1), 13, 0),
    (dict(kind="mask_stuck", bit=14, value=0), 1, 0),
]


def fitted(fields, words, bits):
    fields = dict(fields)
    for name in ("address", "target"):
        if name in fields:
            fields[name] = fields[name] % words
    if "bit" in fields:
        fields["bit"] = fields["bit"] % bits
    return fields


@pytest.mark.parametrize("macro", [BANK, MAP])
@pytest.mark.parametrize("fields,element,address", DETECTIONS)
def test_fault_detected_with_first_element_and_address(macro, fields, element, address):
    _, words, bits = MACROS[macro]
    fields = fitted(fields, words, bits)
    address %= words
    record = run_test([Fault(macro=macro, **fields)])
    assert record.fail == 1 << macro
    assert (record.first_macro, record.first_element, record.first_address) == (macro, element, address)
    assert record.first_fail == 1 << 31 | macro << 24 | element << 16 | address
    assert record.status == 0xB100_000A | 1 << (4 + macro)


def sample_bits(bits):
    return [0, 1, 2, 3, bits - 2, bits - 1]


@pytest.mark.parametrize("macro", [0, 11])
@pytest.mark.parametrize("kind", ["stuck_bit", "no_rise", "no_fall", "coupling_flip", "coupling_set"])
def test_cell_faults_detected_at_edge_and_parity_bits(macro, kind):
    _, words, bits = MACROS[macro]
    values = (0, 1) if kind in ("stuck_bit", "coupling_set") else (0,)
    for bit in sample_bits(bits):
        if kind.startswith("coupling") and bit == bits - 1:
            continue
        for value in values:
            record = run_test([Fault(kind, macro, address=words - 2, bit=bit, value=value)], select=1 << macro)
            assert record.fail == 1 << macro, (kind, bit, value)
            assert record.first_address == words - 2


@pytest.mark.parametrize("macro", [2, 10])
def test_mask_faults_detected_at_edge_and_parity_bits(macro):
    _, words, bits = MACROS[macro]
    for bit in sample_bits(bits):
        for value in (0, 1):
            record = run_test([Fault("mask_stuck", macro, bit=bit, value=value)], select=1 << macro)
            expected = 1 if value == 0 else 12 + (bit % 2 == 0)
            assert (record.fail, record.first_element, record.first_address) == (1 << macro, expected, 0)


def test_invert_alone():
    for macro in range(12):
        record = run_test(invert=1 << macro)
        assert record.fail == 1 << macro
        assert (record.first_macro, record.first_element, record.first_address) == (macro, 1, 0)


def test_invert_fails_every_read():
    record = run_test(invert=1 << MAP)
    assert record.fail == 1 << MAP
    assert record.reads[MAP] == 256 * 12


def test_lowest_macro_kept_on_a_tie():
    record = run_test(invert=1 << 9 | 1 << 4)
    assert record.fail == 1 << 9 | 1 << 4
    assert record.first_macro == 4
    record = run_test([Fault("stuck_bit", 10, address=7, bit=1, value=1), Fault("stuck_bit", 2, address=7, bit=60, value=1)])
    assert record.fail == 1 << 10 | 1 << 2
    assert (record.first_macro, record.first_element, record.first_address) == (2, 1, 7)


def test_first_fail_follows_the_access_order_not_the_macro_number():
    record = run_test([Fault("stuck_bit", 1, address=10, bit=0, value=0), Fault("stuck_bit", 11, address=200, bit=0, value=1)])
    assert record.fail == 1 << 1 | 1 << 11
    assert (record.first_macro, record.first_element, record.first_address) == (11, 1, 200)


def test_descending_elements_reach_the_small_macro_last():
    large = {(a.element, a.address, a.operation): a.index for a in sequence(512, 64)}
    small = {(a.element, a.address, a.operation): a.index for a in sequence(256, 32)}
    assert small[(3, 255, "read")] == large[(3, 255, "read")] == large[(3, 511, "read")] + 2 * 256
    assert large[(3, 300, "read")] < small[(3, 255, "read")]
    assert small[(3, 0, "write")] == large[(3, 0, "write")] == large[(4, 511, "read")] - 1


def test_unselected_macro_is_not_tested():
    fault = Fault("stuck_bit", BANK, address=300, bit=17, value=0)
    record = run_test([fault], select=ALL_MACROS & ~(1 << BANK))
    assert record.fail == 0 and record.first_fail == 0
    assert record.reads[BANK] == 0
    record = run_test([fault], select=1 << BANK)
    assert record.fail == 1 << BANK


# FAULT LIST

def test_fault_list_is_current():
    committed = (ROOT / "tests" / "bist" / "faults.txt").read_text().splitlines()
    command = "python3 model/memory_test_model.py --faults tests/bist/faults.txt"
    assert committed == fault_lines(command)
    assert committed[0] == f"# Generated by {command}"


FAMILIES = {"stuck_bit": "stuck", "no_rise": "transition", "no_fall": "transition", "address_alias": "address",
            "address_double": "address", "coupling_flip": "coupling", "coupling_set": "coupling", "mask_stuck": "mask"}


def test_fault_list_covers_every_kind_in_both_macros():
    tested = [run.fault for run in RUNS if run.fault and run.select == ALL_MACROS]
    for macro in (BANK, MAP):
        families = sorted(FAMILIES[fault.kind] for fault in tested if fault.macro == macro)
        assert families == ["address", "coupling", "mask", "stuck", "transition"]
    assert any(run.fault is None and run.invert == 0 for run in RUNS)


def test_fault_list_records(tmp_path):
    output = tmp_path / "faults.txt"
    subprocess.run([sys.executable, str(ROOT / "model" / "memory_test_model.py"), "--faults", str(output)], check=True)
    rows = {line.split()[0]: line.split() for line in output.read_text().splitlines() if not line.startswith("#")}
    assert rows["clean"][1:8] == ["fff", "000", "000", "00000000", "-", "-", "-"]
    assert rows["bank3_stuck_bit"][3:8] == ["008", "8302012c", "3", "2", "300"]
    assert rows["map1_address_double"][3:8] == ["200", "89020082", "9", "2", "130"]
    assert rows["map1_no_fall"][3:8] == ["200", "890100c8", "9", "1", "200"]
    assert rows["invert_tie"][3:8] == ["210", "84010000", "4", "1", "0"]
    assert "+fault_instance=u_map1" in rows["map1_mask_stuck"]
    assert "+fault_kind=mask_stuck" in rows["map1_mask_stuck"]
