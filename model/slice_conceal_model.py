import random
from collections import Counter
from dataclasses import dataclass, field

COMPLETION = 0
LOSS = 1
PICTURE_END = 2

MAX_RANGES = 32
GREY = 128

COUNTERS = (
    "PICTURES_RELEASED",
    "TOKENS_DROPPED",
    "TAG_ERRORS",
    "FORMAT_ERRORS",
    "ENTRIES_DISCARDED",
    "ENTRIES_IGNORED",
    "LATE_CONCEALS",
    "READ_ERRORS",
    "WRITE_ERRORS",
    "MACROBLOCKS_CONCEALED",
    "DEADLINE_ROWS",
)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# WORD FORMATS

@dataclass(frozen=True)
class Token:
    first: int
    last: int
    kind: int
    tag: int
    reserved: int

    @classmethod
    def decode(cls, word):
        return cls(
            first=word & 0xFFF,
            last=(word >> 12) & 0xFFF,
            kind=(word >> 24) & 3,
            tag=(word >> 28) & 15,
            reserved=((word >> 26) & 3) | (word >> 32),
        )


@dataclass(frozen=True)
class Entry:
    mvx: int
    mvy: int
    dist: int
    intra: bool
    mb: int
    tag: int

    @classmethod
    def decode(cls, word):
        return cls(
            mvx=signed(word, 14),
            mvy=signed(word >> 14, 12),
            dist=(word >> 26) & 15,
            intra=bool((word >> 30) & 1),
            mb=(word >> 32) & 0xFFF,
            tag=(word >> 44) & 15,
        )


def token_word(kind, first, last, tag):
    return (first & 0xFFF) | (last & 0xFFF) << 12 | (kind & 3) << 24 | (tag & 15) << 28


def entry_word(mb, tag, mvx=0, mvy=0, dist=1, intra=False):
    low = (mvx & 0x3FFF) | (mvy & 0xFFF) << 14 | (dist & 15) << 26 | int(intra) << 30
    return low | (mb & 0xFFF) << 32 | (tag & 15) << 44


def release_word(tag, damaged, concealed, late=False, no_reference=False,
                 bus_error=False, dropped=False):
    return ((tag & 15) | (damaged & 0xFFF) << 4 | (concealed & 0xFFF) << 16
            | int(late) << 28 | int(no_reference) << 29 | int(bus_error) << 30
            | int(dropped) << 31)


# VECTOR ARITHMETIC

def reciprocal(dist):
    dist = dist or 1
    return (32768 + dist) // (2 * dist)


def normalize(value, dist):
    return (value * reciprocal(dist) + 8192) >> 14


def median9(values):
    return sorted(values)[4]


def conceal_position(c, r, mx, my, width, height):
    qx = clamp(64 * c + mx, 0, 4 * (16 * width - 17))
    qy = clamp(64 * r + my, 0, 4 * (16 * height - 17))
    return qx, qy


# SAMPLE ARITHMETIC

def blend(a, b, top_left, top_right, bottom_left, bottom_right):
    return ((8 - a) * (8 - b) * top_left + a * (8 - b) * top_right
            + (8 - a) * b * bottom_left + a * b * bottom_right + 32) >> 6


def luma_phase(qx, qy):
    return qx >> 2, qy >> 2, 2 * (qx & 3), 2 * (qy & 3)


def chroma_phase(qx, qy):
    return qx >> 3, qy >> 3, qx & 7, qy & 7


# MAP FOOTPRINT

def footprint_span(start, fraction, samples):
    low, high = start, start + 15
    if fraction:
        low -= 2
        high += 3
    # Each end is clamped on its own, as the decoder clamps sample coordinates.
    return clamp(low, 0, samples - 1) // 16, clamp(high, 0, samples - 1) // 16


def footprint(c, r, mvx, mvy, width, height):
    columns = footprint_span(16 * c + (mvx >> 2), mvx & 3, 16 * width)
    rows = footprint_span(16 * r + (mvy >> 2), mvy & 3, 16 * height)
    return columns, rows


def map_word_address(c, r):
    return 10 * (r // 2) + c // 8


def map_bit(c, r):
    return 2 * (8 * (r % 2) + c % 8)


def footprint_words(columns, rows):
    return {map_word_address(c, r)
            for r in range(rows[0], rows[1] + 1)
            for c in range(columns[0], columns[1] + 1)}


# FRAME STORE

class FrameStore:
    def __init__(self, lines=None, fill=None):
        self.initial = dict(lines or {})
        self.written = {}
        self.fill = fill

    def read_line(self, address):
        if address in self.written:
            return self.written[address]
        if address not in self.initial:
            self.initial[address] = self.fill(address) if self.fill else bytes(16)
        return self.initial[address]

    def write_line(self, address, data):
        assert address % 16 == 0 and len(data) == 16
        self.written[address] = bytes(data)


def random_fill(seed):
    def fill(address):
        return random.Random(f"{seed}:{address:08x}").randbytes(16)
    return fill


# PICTURES

@dataclass(frozen=True)
class Settings:
    width: int
    height: int
    stride: int
    luma_base: tuple
    chroma_base: tuple

    @property
    def size(self):
        return self.width * self.height


@dataclass
class Picture:
    tag: int
    first: bool
    settings: Settings
    frontier: int = 0
    closed: bool = False
    queue: list = field(default_factory=list)
    current: list = None
    missing: list = field(default_factory=list)
    marks: int = 0
    taken: int = 0
    dropped: bool = False
    state: list = None
    final: int = 0
    damaged: int = 0
    decoded: set = field(default_factory=set)
    written_back: set = field(default_factory=set)

    def __post_init__(self):
        self.state = [0] * self.settings.size

    @property
    def size(self):
        return self.settings.size

    @property
    def complete(self):
        return self.closed and self.marks == len(self.missing)

    @property
    def decoded_count(self):
        return self.frontier - len(self.missing)


class SliceConceal:
    """Transaction-level, bit-exact model of slice_conceal.

    Tokens, motion-field entries and register writes go in through
    offer_token, offer_entry and write_register; offer_* return False where
    the engine would hold its ready low. conceal_next and release_next do one
    step of the engine's own work each. The frame store, the release tokens
    and the counters are the observable results.

    Row deadlines are left out. The model has no rel_start input, so the
    late flag is always 0 and LATE_CONCEALS and DEADLINE_ROWS never count.
    Every frame-store response is taken as OKAY, so bus_error is always 0.

    A concealment whose neighbourhood holds a motion-field entry that depends
    on the order of the input streams is listed in hazards. That is the case
    for a macroblock that has both a decoded entry and a concealed write-back
    in one picture, and for every write-back of a first picture.
    """

    def __init__(self, frame_store=None):
        self.frame_store = frame_store if frame_store is not None else FrameStore()
        self.enable = False
        self.width, self.height = 80, 45
        self.stride = 0x500
        self.luma_base = [0] * 4
        self.chroma_base = [0] * 4
        self.counters = Counter({name: 0 for name in COUNTERS})

        self.started = False
        self.open = None
        self.last_tag = 0
        self.unreleased = []
        self.macro_tag = [0] * 4
        self.macro_valid = [False] * 4
        self.macro_picture = [None] * 4
        self.motion_field = [{}, {}]
        self.unsettled = [set(), set()]

        self.releases = []
        self.hazards = []
        self.bursts = []
        self.map_reads = Counter()
        self.vectors = []

    # REGISTERS

    def write_register(self, address, data):
        if address == 0x0004:
            self.enable = bool(data & 1)
        elif address == 0x0010:
            width, height = data & 0x7F, (data >> 8) & 0x3F
            if 1 <= width <= 80 and 1 <= height <= 45:
                self.width, self.height = width, height
        elif address == 0x0014:
            self.stride = data & 0xFFF0
        elif 0x0020 <= address <= 0x002C:
            self.luma_base[(address - 0x0020) // 4] = data & 0xFFFFFFF0
        elif 0x0030 <= address <= 0x003C:
            self.chroma_base[(address - 0x0030) // 4] = data & 0xFFFFFFF0
        elif 0x0080 <= address <= 0x00A8:
            self.counters[COUNTERS[(address - 0x0080) // 4]] = data & 0xFFFF

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFF

    def settings(self):
        return Settings(self.width, self.height, self.stride,
                        tuple(self.luma_base), tuple(self.chroma_base))

    # SLICE TRACKER

    @property
    def head(self):
        return self.unreleased[0] if self.unreleased else None

    def offer_token(self, word):
        token = Token.decode(word)
        if not self.enable:
            self.count("TOKENS_DROPPED")
            return True

        # Settings take effect from the next picture, so only the open
        # picture's own tokens are checked against the size it opened with.
        own = self.open and token.tag == self.open.tag
        size = self.open.size if own else self.width * self.height
        ranged = token.kind in (COMPLETION, LOSS)
        if (token.kind == 3 or token.reserved
                or ranged and (token.first > token.last or token.last >= size)):
            self.count("FORMAT_ERRORS")
            return True

        if not self.started:
            if not ranged or token.first != 0:
                self.count("TOKENS_DROPPED")
                return True
            return self.start_picture(token, first=True)

        reference = self.open.tag if self.open else self.last_tag
        step = (token.tag - reference) % 16
        if step == 0:
            if self.open:
                return self.apply(self.open, token)
            # A token for the picture that a picture end already closed lies
            # wholly below its frontier.
            self.count("TOKENS_DROPPED")
            if self.unreleased and self.unreleased[-1].tag == token.tag:
                self.unreleased[-1].dropped = True
            return True
        if step >= 12:
            # A stale token flags its picture only while that picture is still
            # held, so cases must not depend on whether it was released yet.
            self.count("TOKENS_DROPPED")
            for picture in self.unreleased:
                if picture.tag == token.tag:
                    picture.dropped = True
            return True
        return self.start_picture(token, first=step != 1)

    def start_picture(self, token, first):
        if len(self.unreleased) >= 2:
            return False
        if self.open and not self.can_add(self.open, self.open.frontier):
            return False
        if first and self.started:
            self.count("TAG_ERRORS")
        if self.open:
            self.close(self.open)

        picture = Picture(token.tag, first, self.settings())
        self.unreleased.append(picture)
        self.open = picture
        self.last_tag = token.tag
        self.started = True
        if len(self.unreleased) == 1:
            self.make_head(picture)
        taken = self.apply(picture, token)
        assert taken
        return True

    def can_add(self, picture, low):
        if low >= picture.size:
            return True
        if picture.queue and picture.queue[-1][1] + 1 >= low:
            return True
        return len(picture.queue) < MAX_RANGES

    def add_missing(self, picture, low, high):
        if low > high:
            return
        picture.missing.extend(range(low, high + 1))
        if picture.queue and picture.queue[-1][1] + 1 >= low:
            picture.queue[-1][1] = max(picture.queue[-1][1], high)
        else:
            picture.queue.append([low, high])

    def close(self, picture):
        self.add_missing(picture, picture.frontier, picture.size - 1)
        picture.frontier = picture.size
        picture.closed = True
        if self.open is picture:
            self.open = None

    def apply(self, picture, token):
        if token.kind == PICTURE_END:
            if not self.can_add(picture, picture.frontier):
                return False
            self.close(picture)
            return True

        if token.last < picture.frontier:
            self.count("TOKENS_DROPPED")
            picture.dropped = True
            return True

        if token.first > picture.frontier or token.kind == LOSS:
            if not self.can_add(picture, picture.frontier):
                return False
        if token.first < picture.frontier:
            self.count("TOKENS_DROPPED")
            picture.dropped = True

        if token.first > picture.frontier:
            self.add_missing(picture, picture.frontier, token.first - 1)
        if token.kind == LOSS:
            self.add_missing(picture, max(token.first, picture.frontier), token.last)
        picture.frontier = token.last + 1
        return True

    # MOTION FIELD AND MAP

    def make_head(self, picture):
        macro = picture.tag % 4
        self.macro_tag[macro] = picture.tag
        self.macro_valid[macro] = True
        self.macro_picture[macro] = picture
        if picture.first:
            for other in range(4):
                if other != macro:
                    self.macro_valid[other] = False
        self.unsettled[picture.tag % 2].clear()

    def held(self, picture, dist):
        if dist > 3 or picture.first:
            return None
        tag = (picture.tag - dist) % 16
        macro = tag % 4
        if self.macro_valid[macro] and self.macro_tag[macro] == tag:
            return self.macro_picture[macro]
        return None

    def offer_entry(self, word):
        entry = Entry.decode(word)
        head = self.head
        if head is None:
            return False
        if entry.tag != head.tag:
            # Entries come in picture order, so another tag is old while the
            # head still has fewer entries than decoded macroblocks, and may be
            # of a picture to come once it has as many.
            if head.taken >= head.decoded_count:
                return False
            self.count("ENTRIES_DISCARDED")
            return True
        if entry.mb >= head.size:
            self.count("ENTRIES_DISCARDED")
            return True
        head.taken = min(head.taken + 1, 0xFFF)

        dist = entry.dist or 1
        slot = head.tag % 2
        self.motion_field[slot][entry.mb] = (normalize(entry.mvx, dist),
                                             normalize(entry.mvy, dist), entry.intra)
        head.decoded.add(entry.mb)
        if entry.mb in head.written_back:
            self.unsettled[slot].add(entry.mb)

        if head.state[entry.mb] != 0:
            self.count("ENTRIES_IGNORED")
            return True
        head.state[entry.mb] = 1 if entry.intra else self.inter_state(head, entry, dist)
        head.final += 1
        if head.state[entry.mb] == 2:
            head.damaged += 1
        return True

    def inter_state(self, picture, entry, dist):
        reference = self.held(picture, dist)
        if reference is None:
            return 2
        width = picture.settings.width
        c, r = entry.mb % width, entry.mb // width
        columns, rows = footprint(c, r, entry.mvx, entry.mvy, width, picture.settings.height)
        self.map_reads[len(footprint_words(columns, rows))] += 1
        for row in range(rows[0], rows[1] + 1):
            for column in range(columns[0], columns[1] + 1):
                if reference.state[row * width + column] >= 2:
                    return 2
        return 1

    def mark(self, picture, mb):
        old = picture.state[mb]
        picture.state[mb] = 3
        if old < 2:
            picture.damaged += 1
        if old == 0:
            picture.final += 1
        picture.marks += 1
        self.count("MACROBLOCKS_CONCEALED")

    # EXTRAPOLATION AND DATAPATH

    def conceal_next(self):
        picture = self.head
        if picture is None:
            return False
        if picture.current is None:
            if not picture.queue:
                return False
            picture.current = picture.queue.pop(0)
        mb = picture.current[0]
        picture.current[0] += 1
        if picture.current[0] > picture.current[1]:
            picture.current = None
        self.conceal(picture, mb)
        return True

    def conceal(self, picture, mb):
        settings = picture.settings
        c, r = mb % settings.width, mb // settings.width
        slot = picture.tag % 2
        if picture.first:
            # Nothing states the vector written back without a predecessor.
            # Zero is stored and the entry is kept out of later neighbourhoods.
            mx = my = 0
            self.unsettled[slot].add(mb)
            luma = [[GREY] * 16 for _ in range(16)]
            chroma = [[GREY] * 16 for _ in range(8)]
        else:
            mx, my = self.extrapolate(picture, c, r)
            qx, qy = conceal_position(c, r, mx, my, settings.width, settings.height)
            self.vectors.append((picture.tag, mb, mx, my, qx, qy))
            source = (picture.tag - 1) % 4
            luma = self.luma_block(settings, source, qx, qy)
            chroma = self.chroma_block(settings, source, qx, qy)

        self.motion_field[slot][mb] = (mx, my, False)
        picture.written_back.add(mb)
        if mb in picture.decoded:
            self.unsettled[slot].add(mb)

        target = picture.tag % 4
        for row in range(16):
            address = settings.luma_base[target] + (16 * r + row) * settings.stride + 16 * c
            self.frame_store.write_line(address, bytes(luma[row]))
        for row in range(8):
            address = settings.chroma_base[target] + (8 * r + row) * settings.stride + 16 * c
            self.frame_store.write_line(address, bytes(chroma[row]))
        self.mark(picture, mb)

    def extrapolate(self, picture, c, r):
        width, height = picture.settings.width, picture.settings.height
        slot = (picture.tag - 1) % 2
        reference_field = self.motion_field[slot]
        horizontal, vertical = [], []
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                column, row = c + dc, r + dr
                if not (0 <= column < width and 0 <= row < height):
                    column, row = c, r
                neighbour = row * width + column
                if neighbour in self.unsettled[slot] or neighbour not in reference_field:
                    self.hazards.append((picture.tag, r * width + c, neighbour))
                mvx, mvy, intra = reference_field.get(neighbour, (0, 0, True))
                horizontal.append(0 if intra else mvx)
                vertical.append(0 if intra else mvy)
        return median9(horizontal), median9(vertical)

    def fetch_row(self, base, stride, row, byte_offset):
        line = base + row * stride + (byte_offset & ~15)
        if line % 4096 == 4080:
            self.bursts.append((line, 1))
            self.bursts.append((line + 16, 1))
        else:
            self.bursts.append((line, 2))
        data = self.frame_store.read_line(line) + self.frame_store.read_line(line + 16)
        return data[byte_offset & 15:]

    def luma_block(self, settings, source, qx, qy):
        x, y, a, b = luma_phase(qx, qy)
        rows = [self.fetch_row(settings.luma_base[source], settings.stride, y + j, x)[:17]
                for j in range(17)]
        return [[blend(a, b, rows[j][i], rows[j][i + 1], rows[j + 1][i], rows[j + 1][i + 1])
                 for i in range(16)] for j in range(16)]

    def chroma_block(self, settings, source, qx, qy):
        x, y, a, b = chroma_phase(qx, qy)
        rows = [self.fetch_row(settings.chroma_base[source], settings.stride, y + j, 2 * x)[:18]
                for j in range(9)]
        block = []
        for j in range(8):
            line = []
            for i in range(8):
                for component in range(2):
                    k = 2 * i + component
                    line.append(blend(a, b, rows[j][k], rows[j][k + 2],
                                      rows[j + 1][k], rows[j + 1][k + 2]))
            block.append(line)
        return block

    # RELEASE

    def release_next(self):
        picture = self.head
        if picture is None or not picture.complete or picture.final != picture.size:
            return False
        self.releases.append(release_word(
            picture.tag, picture.damaged, picture.marks,
            no_reference=picture.first, dropped=picture.dropped))
        self.count("PICTURES_RELEASED")
        self.unreleased.pop(0)
        if self.unreleased:
            self.make_head(self.unreleased[0])
        return True


# REPLAY

class ReplayError(Exception):
    pass


def replay(config, tokens, entries, frame_store=None, order="tokens"):
    """Run one case through the model.

    order picks which ready party moves first: "tokens", "entries", "work"
    (the engine's own steps) or an integer seed for a random interleaving.
    """
    engine = SliceConceal(frame_store)
    for address, data in config:
        engine.write_register(address, data)

    token_index = entry_index = 0

    def take_token():
        nonlocal token_index
        if token_index < len(tokens) and engine.offer_token(tokens[token_index]):
            token_index += 1
            return True
        return False

    def take_entry():
        nonlocal entry_index
        if entry_index < len(entries) and engine.offer_entry(entries[entry_index]):
            entry_index += 1
            return True
        return False

    parties = {"tokens": take_token, "entries": take_entry,
               "conceal": engine.conceal_next, "release": engine.release_next}
    priorities = {
        "tokens": ["tokens", "release", "conceal", "entries"],
        "entries": ["entries", "release", "conceal", "tokens"],
        "work": ["release", "conceal", "entries", "tokens"],
    }
    shuffle = random.Random(order) if isinstance(order, int) else None

    while True:
        names = list(priorities.get(order, parties))
        if shuffle:
            shuffle.shuffle(names)
        if not any(parties[name]() for name in names):
            break

    if token_index < len(tokens) or entry_index < len(entries) or engine.unreleased:
        raise ReplayError(
            f"stalled with {len(tokens) - token_index} tokens, "
            f"{len(entries) - entry_index} entries and "
            f"{len(engine.unreleased)} pictures left (order {order})")
    return engine
