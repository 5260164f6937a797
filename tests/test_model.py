import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

from slice_conceal_model import (  # noqa: E402
    COMPLETION, LOSS, PICTURE_END, Entry, FrameStore, Picture, Settings, SliceConceal,
    Token, blend, chroma_phase, conceal_position, entry_word, footprint, footprint_words,
    luma_phase, map_bit, map_word_address, median9, normalize, reciprocal, release_word,
    replay, token_word)

CASES = ["basic_conceal", "gap_before_loss", "map_corners", "decoded_then_lost", "tag_rules"]


def configure(width, height, stride=64, luma_base=(0x1000, 0x2000, 0, 0),
              chroma_base=(0x3000, 0x3800, 0, 0)):
    config = [(0x0010, width | height << 8), (0x0014, stride)]
    config += [(0x0020 + 4 * k, base) for k, base in enumerate(luma_base)]
    config += [(0x0030 + 4 * k, base) for k, base in enumerate(chroma_base)]
    return config + [(0x0004, 1)]


def engine_for(config, frame_store=None):
    engine = SliceConceal(frame_store)
    for address, data in config:
        engine.write_register(address, data)
    return engine


def settle(engine):
    while engine.release_next() or engine.conceal_next():
        pass


def offer_all(engine, offer, words):
    for word in words:
        assert offer(word)


# WORD FORMATS

def test_token_and_entry_fields():
    token = Token.decode(token_word(LOSS, 0x123, 0xABC, 9))
    assert (token.first, token.last, token.kind, token.tag, token.reserved) == (0x123, 0xABC, 1, 9, 0)

    entry = Entry.decode(entry_word(0x456, 7, mvx=-3, mvy=-2048, dist=15))
    assert (entry.mvx, entry.mvy, entry.dist, entry.intra, entry.mb, entry.tag) == \
        (-3, -2048, 15, False, 0x456, 7)
    assert entry_word(1, 2, intra=True) == 0x2001_4400_0000

    assert release_word(3, 7, 5, no_reference=True, dropped=True) == 0xA005_0073


# VECTOR NORMALIZATION

@pytest.mark.parametrize("dist, expected", [
    (0, 16384), (1, 16384), (2, 8192), (3, 5461), (5, 3277), (7, 2341), (9, 1820), (15, 1092)])
def test_reciprocal_table(dist, expected):
    assert reciprocal(dist) == expected


@pytest.mark.parametrize("value, dist, expected", [
    (-37, 1, -37),
    (-37, 0, -37),
    (5, 2, 3),          # 2.5 rounds up
    (-5, 2, -2),        # -2.5 rounds up as well
    (10, 3, 3),
    (-10, 3, -3),
    (-1, 3, 0),
    (-2, 3, -1),
    (6, 4, 2),
    (-6, 4, -1),
    (100, 7, 14),
    (8191, 15, 546),
    (-8192, 15, -546),  # -545.5 after the reciprocal's rounding
])
def test_normalize(value, dist, expected):
    assert normalize(value, dist) == expected


# MEDIAN AND CLAMP

def test_median_ties():
    assert median9([3, 3, 3, 1, 1, 1, 5, 5, 5]) == 3
    assert median9([0, 0, 0, 0, 0, 7, 7, 7, 7]) == 0
    assert median9([-2, -2, -2, -2, 9, 9, 9, 9, 9]) == 9


def test_neighbourhood_at_picture_corner():
    engine = SliceConceal()
    settings = Settings(3, 2, 64, (0,) * 4, (0,) * 4)
    engine.motion_field[0] = {
        0: (8, -4, False),
        1: (5, 5, True),
        2: (40, 40, False),
        3: (2, 6, False),
        4: (-3, 1, False),
        5: (40, 40, False),
    }
    picture = Picture(1, False, settings)

    # Five outside neighbours repeat (0, 0), the intra one counts as zero:
    # horizontal -3 0 2 8 8 8 8 8 8, vertical -4 -4 -4 -4 -4 -4 0 1 6.
    assert engine.extrapolate(picture, 0, 0) == (8, -4)
    assert engine.hazards == []


@pytest.mark.parametrize("c, r, mx, my, expected", [
    (5, 0, 40, 0, (316, 0)),
    (4, 0, 60, 0, (316, 0)),
    (4, 0, 59, 0, (315, 0)),
    (0, 0, -1, -1, (0, 0)),
    (0, 3, 0, -3, (0, 188)),
    (0, 3, 0, -4, (0, 188)),
    (0, 3, 0, -5, (0, 187)),
])
def test_clamp_ends(c, r, mx, my, expected):
    assert conceal_position(c, r, mx, my, 6, 4) == expected


# BILINEAR SAMPLES

def test_luma_sample_by_hand():
    assert luma_phase(43, 21) == (10, 5, 6, 2)
    # 12 * 10 + 36 * 200 + 4 * 50 + 12 * 90 + 32 = 8632, and 8632 >> 6 = 134
    assert blend(6, 2, 10, 200, 50, 90) == 134


def test_chroma_sample_by_hand():
    assert chroma_phase(43, 21) == (5, 2, 3, 5)
    # 15 * 10 + 9 * 200 + 25 * 50 + 15 * 90 + 32 = 4582, and 4582 >> 6 = 71
    assert blend(3, 5, 10, 200, 50, 90) == 71


def test_concealed_samples_in_frame_store():
    lines = {
        0x1140: bytes(10) + bytes([10, 200]) + bytes(4),
        0x1180: bytes(10) + bytes([50, 90]) + bytes(4),
        0x3080: bytes(10) + bytes([10, 200, 200, 10]) + bytes(2),
        0x30C0: bytes(10) + bytes([50, 90, 90, 50]) + bytes(2),
    }
    tokens = [token_word(COMPLETION, 0, 3, 0), token_word(PICTURE_END, 0, 0, 0),
              token_word(LOSS, 0, 0, 1), token_word(COMPLETION, 1, 3, 1),
              token_word(PICTURE_END, 0, 0, 1)]
    entries = [entry_word(mb, 0, mvx=43, mvy=21) for mb in range(4)]
    entries += [entry_word(mb, 1, intra=True) for mb in range(1, 4)]

    engine = replay(configure(2, 2), tokens, entries, FrameStore(lines))

    written = engine.frame_store.written
    assert written[0x2000][0] == 134
    assert written[0x3800][0] == 71
    # Cr: 15 * 200 + 9 * 10 + 25 * 90 + 15 * 50 + 32 = 6122, and 6122 >> 6 = 95
    assert written[0x3800][1] == 95
    assert len(written) == 24
    assert engine.releases == [release_word(0, 4, 0, no_reference=True), release_word(1, 1, 1)]


def test_first_picture_is_grey_without_reads():
    tokens = [token_word(COMPLETION, 0, 2, 4), token_word(LOSS, 3, 3, 4),
              token_word(PICTURE_END, 0, 0, 4)]
    entries = [entry_word(mb, 4, intra=True) for mb in range(3)]
    engine = replay(configure(2, 2, luma_base=(0x1000, 0x2000, 0, 0)), tokens, entries)

    assert engine.bursts == []
    assert set(engine.frame_store.written.values()) == {bytes([128] * 16)}
    assert 0x1000 + 16 * 64 + 16 in engine.frame_store.written
    assert engine.releases == [release_word(4, 1, 1, no_reference=True)]


# MAP FOOTPRINT

def test_footprint_at_tile_corner():
    # x0 = 144 - 24 = 120 and y0 = 48 - 24 = 24, widened to 118..138 and 22..42
    columns, rows = footprint(9, 3, -95, -94, 18, 6)
    assert (columns, rows) == ((7, 8), (1, 2))
    assert footprint_words(columns, rows) == {0, 1, 10, 11}
    assert map_word_address(8, 2) == 11
    assert map_bit(7, 1) == 30


def test_footprint_widening():
    assert footprint(9, 3, -64, -64, 18, 6) == ((8, 8), (2, 2))
    # a quarter sample more reads 126..146, which reaches column 7
    assert footprint(9, 3, -63, -64, 18, 6) == ((7, 9), (2, 2))


def test_footprint_clamped_at_edges():
    assert footprint(0, 0, -40, 0, 18, 6) == ((0, 0), (0, 0))
    assert footprint(17, 5, 9, 9, 18, 6) == ((17, 17), (5, 5))


def test_footprint_damage_through_widening():
    probes = {
        57: entry_word(57, 1, mvx=0, mvy=-64),
        58: entry_word(58, 1, mvx=-63, mvy=-64),
    }
    tokens = [token_word(COMPLETION, 0, 37, 0), token_word(LOSS, 38, 38, 0),
              token_word(COMPLETION, 39, 107, 0), token_word(PICTURE_END, 0, 0, 0),
              token_word(COMPLETION, 0, 107, 1), token_word(PICTURE_END, 0, 0, 1)]
    entries = [entry_word(mb, 0, intra=True) for mb in range(108) if mb != 38]
    entries += [probes.get(mb, entry_word(mb, 1, intra=True)) for mb in range(108)]

    engine = replay(configure(18, 6, stride=320), tokens, entries)

    # Macroblock 38, at (2, 2), is grey. From (3, 3) the block lands on
    # x 48..63 and stays clean. From (4, 3) a quarter sample less lands on
    # x 48 as well, but the widened 46..66 reaches column 2.
    assert engine.releases == [release_word(0, 1, 1, no_reference=True), release_word(1, 1, 0)]


# SLICE TRACKER

def test_gap_before_loss_token():
    engine = engine_for(configure(5, 4))
    offer_all(engine, engine.offer_token, [
        token_word(COMPLETION, 0, 4, 0),
        token_word(LOSS, 8, 11, 0),
        token_word(COMPLETION, 12, 19, 0),
        token_word(PICTURE_END, 0, 0, 0),
    ])
    picture = engine.head
    assert picture.queue == [[5, 11]]
    assert picture.missing == list(range(5, 12))
    assert picture.closed and not picture.dropped

    offer_all(engine, engine.offer_token, [
        token_word(COMPLETION, 0, 9, 1),
        token_word(COMPLETION, 5, 12, 1),
        token_word(LOSS, 11, 15, 1),
        token_word(COMPLETION, 18, 19, 1),
        token_word(PICTURE_END, 0, 0, 1),
    ])
    second = engine.unreleased[1]
    assert second.queue == [[13, 17]]
    assert second.dropped
    assert engine.counters["TOKENS_DROPPED"] == 2

    offer_all(engine, engine.offer_entry,
              [entry_word(mb, 0, intra=True) for mb in list(range(5)) + list(range(12, 20))])
    settle(engine)
    assert engine.releases == [0x2007_0070]


def test_tokens_before_first_picture():
    engine = engine_for(configure(5, 4)[:-1])
    assert engine.offer_token(token_word(COMPLETION, 0, 4, 0))
    assert not engine.started

    engine.write_register(0x0004, 1)
    offer_all(engine, engine.offer_token, [
        token_word(COMPLETION, 3, 4, 2),
        token_word(PICTURE_END, 0, 0, 2),
        token_word(LOSS, 0, 1, 6),
    ])
    assert engine.started and engine.head.tag == 6 and engine.head.first
    assert engine.counters["TOKENS_DROPPED"] == 3
    assert not engine.offer_entry(entry_word(2, 7, intra=True))


def test_stale_and_skipped_tags():
    engine = engine_for(configure(5, 4))
    offer_all(engine, engine.offer_token, [
        token_word(COMPLETION, 0, 19, 3),
        token_word(COMPLETION, 0, 9, 4),
        token_word(COMPLETION, 0, 19, 3),
    ])
    assert engine.counters["TOKENS_DROPPED"] == 1
    assert engine.unreleased[0].dropped

    # Both slots are taken until picture 3 is released
    assert not engine.offer_token(token_word(COMPLETION, 0, 19, 6))
    offer_all(engine, engine.offer_entry, [entry_word(mb, 3, intra=True) for mb in range(20)])
    settle(engine)
    assert engine.offer_token(token_word(COMPLETION, 0, 19, 6))

    restarted = engine.open
    assert restarted.first and restarted.tag == 6
    assert engine.unreleased[0].missing == list(range(10, 20))
    assert engine.counters["TAG_ERRORS"] == 1


# PROPAGATION MAP

def decoded_then_lost_streams():
    first = [token_word(COMPLETION, 0, 6, 0), token_word(LOSS, 7, 7, 0),
             token_word(PICTURE_END, 0, 0, 0), token_word(COMPLETION, 0, 3, 1)]
    late = [token_word(LOSS, 4, 5, 1), token_word(COMPLETION, 6, 7, 1),
            token_word(PICTURE_END, 0, 0, 1)]
    entries = [entry_word(mb, 0, intra=True) for mb in range(7)]
    second = [entry_word(mb, 1, intra=True) for mb in range(8)]
    second[5] = entry_word(5, 1, mvx=0, mvy=0, dist=1)
    return first, late, entries, second


def test_decoded_macroblock_later_lost():
    first, late, entries, second = decoded_then_lost_streams()
    engine = engine_for(configure(4, 2, stride=64))
    offer_all(engine, engine.offer_token, first)
    offer_all(engine, engine.offer_entry, entries)
    settle(engine)
    offer_all(engine, engine.offer_entry, second)
    picture = engine.head
    assert picture.state[4:6] == [1, 1]
    assert picture.final == 8 and picture.damaged == 0

    offer_all(engine, engine.offer_token, late)
    settle(engine)
    assert picture.state[4:6] == [3, 3]
    assert engine.releases[1] == release_word(1, 2, 2)
    assert engine.counters["ENTRIES_IGNORED"] == 0
    assert engine.hazards == []


def test_lost_macroblock_decoded_after_its_mark():
    first, late, entries, second = decoded_then_lost_streams()
    engine = engine_for(configure(4, 2, stride=64))
    offer_all(engine, engine.offer_token, first + late)
    offer_all(engine, engine.offer_entry, entries)
    settle(engine)
    offer_all(engine, engine.offer_entry, second)
    settle(engine)
    assert engine.releases[1] == release_word(1, 2, 2)
    assert engine.counters["ENTRIES_IGNORED"] == 2


# MOTION FIELD ENTRIES

ENTRY_ORDERS = ["tokens", "entries", "work", 1, 2, 3]


def whole(tag, size):
    return [token_word(COMPLETION, 0, size - 1, tag), token_word(PICTURE_END, 0, 0, tag)]


def lost(tag, size):
    return [token_word(LOSS, 0, size - 1, tag), token_word(PICTURE_END, 0, 0, tag)]


def intra_entries(tag, size):
    return [entry_word(mb, tag, intra=True) for mb in range(size)]


def test_entries_of_a_picture_to_come_wait():
    tokens = whole(10, 4) + lost(11, 4) + lost(12, 4) + whole(13, 4)
    entries = intra_entries(10, 4) + intra_entries(13, 4)
    for order in ENTRY_ORDERS:
        engine = replay(configure(2, 2), tokens, entries, order=order)
        assert [word & 15 for word in engine.releases] == [10, 11, 12, 13]
        assert engine.counters["ENTRIES_DISCARDED"] == 0

    engine = engine_for(configure(2, 2))
    offer_all(engine, engine.offer_token, tokens[:4])
    offer_all(engine, engine.offer_entry, intra_entries(10, 4))
    assert engine.head.tag == 10 and engine.head.first
    assert not engine.offer_entry(entry_word(0, 13, intra=True))


def test_entries_after_a_long_tag_skip_wait():
    # Head 1 is not a first picture, and tag 14 lies 13 ahead of it.
    tokens = whole(0, 4) + whole(1, 4) + lost(2, 4) + lost(3, 4) + whole(14, 4)
    entries = intra_entries(0, 4) + intra_entries(1, 4) + intra_entries(14, 4)
    for order in ENTRY_ORDERS:
        engine = replay(configure(2, 2), tokens, entries, order=order)
        assert [word & 15 for word in engine.releases] == [0, 1, 2, 3, 14]
        assert engine.counters["ENTRIES_DISCARDED"] == 0
        assert engine.counters["TAG_ERRORS"] == 1


def test_entries_left_over_before_the_first_picture():
    # Entries of tag 6 lie ahead of those of the first picture, tag 5.
    tokens = whole(5, 4) + whole(6, 4)
    entries = intra_entries(6, 2) + intra_entries(5, 4) + intra_entries(6, 4)
    for order in ENTRY_ORDERS:
        engine = replay(configure(2, 2), tokens, entries, order=order)
        assert [word & 15 for word in engine.releases] == [5, 6]
        assert engine.counters["ENTRIES_DISCARDED"] == 2

    # With no macroblock reported decoded the head may still be waiting for
    # its own tokens, so an entry of another tag waits.
    engine = engine_for(configure(2, 2))
    assert engine.offer_token(token_word(LOSS, 0, 1, 5))
    assert not engine.offer_entry(entry_word(0, 6, intra=True))
    assert engine.offer_token(token_word(COMPLETION, 2, 3, 5))
    assert engine.offer_entry(entry_word(0, 6, intra=True))
    assert engine.counters["ENTRIES_DISCARDED"] == 1


def test_late_entry_of_the_released_picture():
    # In picture order a late entry of tag 0 comes ahead of tag 1's own.
    engine = engine_for(configure(2, 2))
    offer_all(engine, engine.offer_token, whole(0, 4) + whole(1, 4))
    offer_all(engine, engine.offer_entry, intra_entries(0, 4))
    assert engine.release_next()
    assert engine.offer_entry(entry_word(2, 0, intra=True))
    assert engine.counters["ENTRIES_DISCARDED"] == 1
    offer_all(engine, engine.offer_entry, intra_entries(1, 4))
    assert engine.release_next()
    assert [word & 15 for word in engine.releases] == [0, 1]

    # After the head's own entries the same word may be of a picture to come.
    engine = engine_for(configure(2, 2))
    offer_all(engine, engine.offer_token, whole(0, 4) + whole(1, 4))
    offer_all(engine, engine.offer_entry, intra_entries(0, 4))
    assert engine.release_next()
    offer_all(engine, engine.offer_entry, intra_entries(1, 4))
    assert not engine.offer_entry(entry_word(2, 0, intra=True))


def test_picture_with_the_released_tag_after_a_tag_error():
    # Picture 0 is released, a tag error restarts at 11, and 16 (tag 0 again)
    # follows four lost pictures. Its entries come right after those of 11.
    tokens = whole(0, 4)
    tokens += [token_word(COMPLETION, 0, 2, 11), token_word(LOSS, 3, 3, 11),
               token_word(PICTURE_END, 0, 0, 11)]
    tokens += lost(12, 4) + lost(13, 4) + lost(14, 4) + lost(15, 4) + whole(0, 4)
    entries = intra_entries(0, 4) + intra_entries(11, 3) + intra_entries(0, 4)
    for order in ENTRY_ORDERS:
        engine = replay(configure(2, 2), tokens, entries, order=order)
        assert [word & 15 for word in engine.releases] == [0, 11, 12, 13, 14, 15, 0]
        assert engine.counters["ENTRIES_DISCARDED"] == 0
        assert engine.counters["TAG_ERRORS"] == 1


def test_waiting_token_checked_against_the_new_size():
    # Both slots are taken while PIC_SIZE changes to 2 x 2, so the waiting
    # token 0-7 of picture 2 is malformed for the picture that it would open.
    engine = engine_for(configure(4, 3))
    offer_all(engine, engine.offer_token, whole(0, 12) + whole(1, 12))
    assert not engine.offer_token(token_word(COMPLETION, 0, 7, 2))
    engine.write_register(0x0010, 2 | 2 << 8)
    offer_all(engine, engine.offer_entry, intra_entries(0, 12))
    settle(engine)
    offer_all(engine, engine.offer_entry, intra_entries(1, 12))
    settle(engine)
    assert engine.offer_token(token_word(COMPLETION, 0, 7, 2))
    assert engine.counters["FORMAT_ERRORS"] == 1
    offer_all(engine, engine.offer_token, whole(2, 4))
    offer_all(engine, engine.offer_entry, intra_entries(2, 4))
    settle(engine)
    assert engine.releases[-1] == 0x00000002


# GENERATED CASES

def test_cases_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for case in CASES:
        for path in sorted((tmp_path / case).iterdir()):
            committed = ROOT / "tests" / "cases" / case / path.name
            assert committed.read_text() == path.read_text(), f"{case}/{path.name} is stale"
