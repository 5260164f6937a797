import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from slice_conceal_model import (  # noqa: E402
    COMPLETION, LOSS, PICTURE_END, FrameStore, clamp, entry_word, footprint_span,
    normalize, random_fill, reciprocal, replay, token_word)

ORDERS = ["tokens", "entries", "work", 1, 2, 3, 4, 5, 6]


def shifted_span(start, fraction, samples):
    low = start - (2 if fraction else 0)
    length = 15 + (5 if fraction else 0)
    low = clamp(low, 0, samples - 1 - length)
    return low // 16, (low + length) // 16


def edge_safe(c, r, mvx, mvy, width, height):
    # The footprint is clamped end by end in the model. A reading that shifts
    # the whole footprint into the picture differs only at the edges, so the
    # cases keep away from the footprints where the two readings part.
    for start, fraction, samples in ((16 * c + (mvx >> 2), mvx & 3, 16 * width),
                                     (16 * r + (mvy >> 2), mvy & 3, 16 * height)):
        if footprint_span(start, fraction, samples) != shifted_span(start, fraction, samples):
            return False
    return True


def rounding_vector(target, dist):
    # Near target, take the vector that most other roundings would divide
    # wrongly: a truncating shift, a table without the half, and rounding
    # away from zero.
    scale = max(dist, 1)

    def misses(value):
        result = normalize(value, dist)
        magnitude = normalize(abs(value), dist)
        others = [(value * reciprocal(dist)) >> 14,
                  (value * (16384 // scale) + 8192) >> 14,
                  -magnitude if value < 0 else magnitude]
        return sum(other != result for other in others), -abs(result - target)

    values = range((target - 10) * scale, (target + 10) * scale + 1)
    return max(values, key=misses)


class Case:
    def __init__(self, name, width, height, stride, luma_base, chroma_base):
        self.name = name
        self.random = random.Random(name)
        self.width, self.height = width, height
        self.size = width * height
        self.config = [(0x0010, width | height << 8), (0x0014, stride)]
        self.config += [(0x0020 + 4 * k, base) for k, base in enumerate(luma_base)]
        self.config += [(0x0030 + 4 * k, base) for k, base in enumerate(chroma_base)]
        self.config += [(0x0004, 1)]
        self.tokens = []
        self.entries = []

    def completion(self, tag, first, last):
        self.tokens.append(token_word(COMPLETION, first, last, tag))

    def loss(self, tag, first, last):
        self.tokens.append(token_word(LOSS, first, last, tag))

    def end(self, tag):
        self.tokens.append(token_word(PICTURE_END, 0, 0, tag))

    def random_inter(self, c, r, reach, distances, held=()):
        while True:
            dist = self.random.choice(distances)
            mvx = self.random.randint(-reach * dist, reach * dist)
            mvy = self.random.randint(-reach * dist, reach * dist)
            if dist not in held or edge_safe(c, r, mvx, mvy, self.width, self.height):
                return dict(mvx=mvx, mvy=mvy, dist=dist)

    def picture(self, tag, decoded, choose):
        for mb in sorted(decoded):
            c, r = mb % self.width, mb // self.width
            fields = choose(c, r)
            self.entries.append(entry_word(mb, tag, **fields))

    def mixed(self, intra_share, reach, distances, held=()):
        def choose(c, r):
            if self.random.random() < intra_share:
                return dict(intra=True)
            return self.random_inter(c, r, reach, distances, held)
        return choose

    def all_but(self, *missing):
        excluded = set()
        for low, high in missing:
            excluded.update(range(low, high + 1))
        return [mb for mb in range(self.size) if mb not in excluded]


# CASES

def basic_conceal():
    case = Case("basic_conceal", 9, 5, 160,
                [0x00100000 + 0x4000 * k for k in range(4)],
                [0x00120000 + 0x2000 * k for k in range(4)])

    case.completion(0, 0, 37)
    case.loss(0, 38, 42)
    case.completion(0, 43, 44)
    case.end(0)
    extremes = {3: dict(mvx=-8192, mvy=2047, dist=3), 13: dict(mvx=8191, mvy=-2048, dist=2)}
    choose = case.mixed(0.25, 96, [1, 2, 3])
    case.picture(0, case.all_but((38, 42)),
                 lambda c, r: extremes.get(r * 9 + c) or choose(c, r))

    case.completion(1, 0, 11)
    case.loss(1, 12, 20)
    case.completion(1, 21, 44)
    case.end(1)
    case.picture(1, case.all_but((12, 20)), case.mixed(0.25, 48, [1, 2, 3], held=[1]))

    case.completion(2, 0, 21)
    case.loss(2, 22, 23)
    case.completion(2, 24, 44)
    case.end(2)
    case.picture(2, case.all_but((22, 23)), case.mixed(0.1, 32, [1, 1, 2, 3], held=[1, 2]))

    case.end(3)
    return case


def gap_before_loss():
    case = Case("gap_before_loss", 9, 8, 176,
                [0x00200000 + 0x8000 * k for k in range(4)],
                [0x00240000 + 0x4000 * k for k in range(4)])

    case.completion(0, 0, 9)
    case.loss(0, 20, 27)
    case.completion(0, 28, 71)
    case.end(0)
    case.picture(0, case.all_but((10, 27)), case.mixed(0.5, 64, [1, 2]))

    case.completion(1, 0, 44)
    case.loss(1, 52, 58)
    case.completion(1, 59, 71)
    case.end(1)
    case.picture(1, case.all_but((45, 58)), case.mixed(0.3, 48, [1, 2], held=[1]))

    case.completion(2, 0, 9)
    case.completion(2, 5, 14)
    case.loss(2, 12, 16)
    case.loss(2, 15, 18)
    case.completion(2, 19, 30)
    case.completion(2, 19, 30)
    case.completion(2, 33, 40)
    case.loss(2, 36, 38)
    case.completion(2, 41, 71)
    case.end(2)
    # One vector a row, monotonic down the picture, so that every concealed
    # macroblock of picture 3 takes its own row's vector as the median. The
    # rounded table entries for distances 5 and 7 only matter from 2048 up,
    # which the first columns of the bottom rows can still use unclamped.
    rows = [(0, -90, 70), (6, -61, 45), (11, -34, 19), (4, -8, -3),
            (13, 13, -26), (15, 39, -50), (5, 410, -77), (7, 430, -99)]

    def by_row(c, r):
        dist, x, y = rows[r]
        mvx, mvy = rounding_vector(x, dist), rounding_vector(y, dist)
        if dist <= 1 and not edge_safe(c, r, mvx, mvy, case.width, case.height):
            return dict(intra=True)
        return dict(mvx=mvx, mvy=mvy, dist=dist)
    case.picture(2, case.all_but((15, 18), (31, 32)), by_row)

    # 34 single-macroblock gaps, two more than a picture's range queue holds
    for mb in range(1, 68, 2):
        case.completion(3, mb, mb)
    case.completion(3, 68, 71)
    case.end(3)
    case.picture(3, [mb for mb in range(72) if mb % 2 or mb >= 68],
                 case.mixed(0.3, 48, [1, 2, 3], held=[1, 2, 3]))
    return case


def map_corners():
    width, height = 18, 6
    case = Case("map_corners", width, height, 304,
                [0x00300000 + 0x8000 * k for k in range(4)],
                [0x00340000 + 0x4000 * k for k in range(4)])
    corners = [(8, 2), (8, 4), (16, 2), (16, 4)]

    # Every probe picture takes one probe from each corner and direction, so
    # that no quadrant runs out of macroblocks to start from.
    groups = []
    for corner in corners:
        for sx in (1, -1):
            for sy in (1, -1):
                fractions = [(fx, fy) for fx in range(4) for fy in range(4)]
                case.random.shuffle(fractions)
                groups.append([(corner, fx, fy, sx, sy) for fx, fy in fractions])
    batches = [[group[k] for group in groups] for k in range(16)]

    def place(start, sign, cells):
        if sign > 0:
            choices = [k for k in range(cells) if 1 <= start - 16 * k <= 48]
        else:
            choices = [k for k in range(cells) if -48 <= start - 16 * k <= -1]
        return case.random.choice(choices) if choices else None

    def probe_entries(batch, dist):
        placed = {}
        for (corner, fx, fy, sx, sy) in batch:
            for _ in range(1000):
                tx = 16 * corner[0] - 16 + case.random.randrange(32)
                ty = 16 * corner[1] - 16 + case.random.randrange(32)
                c, r = place(tx, sx, width), place(ty, sy, height)
                if c is None or r is None or (c, r) in placed:
                    continue
                mvx = 4 * (tx - 16 * c) + fx
                mvy = 4 * (ty - 16 * r) + fy
                if edge_safe(c, r, mvx, mvy, width, height):
                    placed[(c, r)] = dict(mvx=mvx, mvy=mvy, dist=dist)
                    break
            else:
                raise SystemExit(f"map_corners: no room for probe {corner, fx, fy, sx, sy}")

        # two entries four pictures back, which the map never holds
        while len(placed) < len(batch) + 2:
            spot = (case.random.randrange(width), case.random.randrange(height))
            if spot not in placed:
                placed[spot] = dict(mvx=case.random.randint(-64, 64),
                                    mvy=case.random.randint(-64, 64), dist=4)
        return lambda c, r: placed.get((c, r)) or dict(intra=True)

    def send(tag, lost):
        low = 0
        for mb in sorted(lost):
            if mb > low:
                case.completion(tag, low, mb - 1)
            case.loss(tag, mb, mb)
            low = mb + 1
        if low < case.size:
            case.completion(tag, low, case.size - 1)
        case.end(tag)

    # Probes reference only damage pictures, whose sole damage is one lost
    # macroblock beside each corner, so that each probe's state shows whether
    # its footprint reached that macroblock.
    sequence = 0
    for k, batch in enumerate(batches):
        if k % 3 == 0:
            lost = {(r - case.random.randint(0, 1)) * width + c - case.random.randint(0, 1)
                    for c, r in corners}
            send(sequence % 16, lost)
            case.picture(sequence % 16, [mb for mb in range(case.size) if mb not in lost],
                         lambda c, r: dict(intra=True))
            sequence += 1
        send(sequence % 16, set())
        case.picture(sequence % 16, range(case.size), probe_entries(batch, k % 3 + 1))
        sequence += 1
    return case


def decoded_then_lost():
    case = Case("decoded_then_lost", 6, 4, 112,
                [0x00400000 + 0x2000 * k for k in range(4)],
                [0x00410000 + 0x1000 * k for k in range(4)])

    case.completion(0, 0, 22)
    case.loss(0, 23, 23)
    case.end(0)
    case.picture(0, range(23), lambda c, r: dict(intra=True))

    # Macroblocks 8 to 13 get entries but end up missing: 8 to 11 by a loss
    # token, 12 and 13 by the gap in front of the last completion. The repeated
    # completion sets the dropped flag, so the flag does not hang on whether
    # the entries count as late.
    case.completion(1, 0, 7)
    case.completion(1, 0, 7)
    case.loss(1, 8, 11)
    case.completion(1, 14, 23)
    case.end(1)
    lost_then = {
        8: dict(intra=True),
        9: dict(mvx=0, mvy=0, dist=1),
        10: dict(mvx=17, mvy=-14, dist=1),
        11: dict(mvx=0, mvy=128, dist=1),
        12: dict(mvx=4, mvy=4, dist=2),
        13: dict(mvx=-6, mvy=9, dist=1),
    }
    others = case.mixed(0.3, 24, [1], held=[1])
    case.picture(1, range(24), lambda c, r: lost_then.get(r * 6 + c) or others(c, r))

    case.completion(2, 0, 20)
    case.loss(2, 21, 22)
    case.completion(2, 23, 23)
    case.end(2)
    toward = {0: dict(mvx=4 * 24 + 1, mvy=4 * 16 + 2, dist=1),
              1: dict(mvx=4 * 20, mvy=4 * 12 + 3, dist=1),
              18: dict(mvx=4 * 24 + 2, mvy=-4 * 12 - 1, dist=1),
              19: dict(mvx=4 * 36, mvy=-4 * 16, dist=1)}
    others = case.mixed(0.3, 32, [1, 2], held=[1, 2])
    case.picture(2, case.all_but((21, 22)), lambda c, r: toward.get(r * 6 + c) or others(c, r))
    return case


def tag_rules():
    case = Case("tag_rules", 6, 4, 128,
                [0x0050F000 + 0x3000 * k for k in range(4)],
                [0x00520000 + 0x1800 * k for k in range(4)])

    # Dropped before the first picture: no token yet starts at macroblock 0
    case.completion(4, 3, 7)
    case.end(4)

    case.completion(5, 0, 2)
    case.loss(5, 3, 4)
    case.completion(5, 5, 23)
    case.end(5)
    case.picture(5, case.all_but((3, 4)), case.mixed(0.4, 40, [1, 2]))

    case.completion(6, 0, 13)
    case.completion(6, 0, 13)
    case.loss(6, 14, 15)
    case.completion(6, 16, 19)
    others = case.mixed(0.3, 32, [1, 2], held=[1])
    case.picture(6, case.all_but((14, 15), (20, 23)),
                 lambda c, r: dict(intra=True) if r < 2 else others(c, r))

    # Tag 8 skips 7: tag error, picture 6 closed with 20 to 23 missing, and 8
    # restarts as a first picture. Tag 7 then lies one behind and is stale.
    # Entries of 8 wait while 6 is the oldest picture, which by then has an
    # entry for each of its decoded macroblocks.
    case.completion(8, 0, 4)
    case.completion(7, 0, 23)
    case.loss(8, 5, 6)
    case.completion(8, 7, 23)
    case.end(8)
    case.picture(8, case.all_but((5, 6)), case.mixed(0.4, 32, [1, 2, 3]))

    case.completion(9, 0, 15)
    case.completion(6, 0, 3)
    case.loss(9, 16, 17)
    case.loss(9, 16, 17)
    case.completion(9, 18, 23)
    case.end(9)
    # Row 0 refers three pictures back to the clean top rows of picture 6,
    # which the restart has made unreachable.
    others = case.mixed(0.2, 24, [1, 2], held=[1])
    case.picture(9, case.all_but((16, 17)),
                 lambda c, r: dict(mvx=c - 2, mvy=r + 3, dist=3) if r == 0 else others(c, r))

    case.loss(10, 0, 23)
    case.end(10)
    return case


CASES = [basic_conceal, gap_before_loss, map_corners, decoded_then_lost, tag_rules]


# OUTPUT

def line_text(address, data):
    return f"{address:08x} {int.from_bytes(data, 'little'):032x}"


def run(case):
    results = []
    for order in ORDERS:
        engine = replay(case.config, case.tokens, case.entries,
                        FrameStore(fill=random_fill(case.name)), order)
        if engine.hazards:
            raise SystemExit(f"{case.name}: order-dependent neighbours {engine.hazards[:4]}")
        outcome = (engine.releases,
                   sorted(engine.frame_store.written.items()),
                   sorted(engine.frame_store.initial.items()))
        if results and outcome != results[0][1]:
            raise SystemExit(f"{case.name}: order {order} differs from order {ORDERS[0]}")
        results.append((engine, outcome))
    return results[0][0]


def write_case(case, engine, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "config.txt": [f"{address:04x} {data:08x}" for address, data in case.config],
        "tokens.txt": [f"{word:012x}" for word in case.tokens],
        "entries.txt": [f"{word:012x}" for word in case.entries],
        "memory.txt": [line_text(a, d) for a, d in sorted(engine.frame_store.initial.items())],
        "expect_memory.txt": [line_text(a, d) for a, d in sorted(engine.frame_store.written.items())],
        "expect_release.txt": [f"{word:08x}" for word in engine.releases],
    }
    for name, lines in files.items():
        (folder / name).write_text("".join(line + "\n" for line in lines))
    return {name: len(lines) for name, lines in files.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    for make in CASES:
        case = make()
        engine = run(case)

        if case.name == "basic_conceal":
            if not any(beats == 1 for _, beats in engine.bursts):
                raise SystemExit("basic_conceal: no read pair crosses a 4 KB boundary")
            if not any((64 * (mb % case.width) + mx, 64 * (mb // case.width) + my) != (qx, qy)
                       for _, mb, mx, my, qx, qy in engine.vectors):
                raise SystemExit("basic_conceal: no position is clamped")
        if case.name == "map_corners" and not {1, 2, 4} <= set(engine.map_reads):
            raise SystemExit(f"map_corners: map reads {dict(engine.map_reads)}")

        sizes = write_case(case, engine, arguments.output / case.name)
        print(case.name, " ".join(f"{name}={count}" for name, count in sizes.items()))


if __name__ == "__main__":
    main()
