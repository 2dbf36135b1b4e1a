#!/usr/bin/env python3
import argparse
import math
import random
import sys
import tempfile
from pathlib import Path

sys.dont_write_bytecode = True
import dsc_model as dm

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "dsc_pkg.sv"
CASES = ROOT / "tests" / "cases"


# content

def natural(width, height, seed, texture=2):
    rng = random.Random(seed)
    spots = [(rng.uniform(0, width), rng.uniform(0, height * 4), rng.uniform(20, 90),
              [rng.randint(-60, 60) for _ in range(3)]) for _ in range(max(2, width // 160))]
    frame = []
    for y in range(height):
        row = []
        for x in range(width):
            u = x / width
            v = y / max(height, 16)
            base = [70 + 120 * u + 25 * math.sin(6.0 * v + 2.0 * u),
                    150 - 60 * u + 40 * v + 15 * math.sin(9.0 * u),
                    90 + 50 * math.cos(4.0 * u + 3.0 * v)]
            for cx, cy, radius, tint in spots:
                weight = max(0.0, 1.0 - math.hypot(x - cx, 4 * y - cy) / radius)
                for c in range(3):
                    base[c] += tint[c] * weight * weight
            row.append(tuple(min(255, max(0, int(base[c] + rng.randint(-texture, texture)))) for c in range(3)))
        frame.append(row)
    return frame


def uniform_noise(width, height, seed):
    rng = random.Random(seed)
    return [[tuple(rng.randrange(256) for _ in range(3)) for _ in range(width)] for _ in range(height)]


def flat_then_textured(width, height, seed):
    rng = random.Random(seed)
    frame = []
    for y in range(height):
        if y < height // 2:
            colour = (40 + 20 * y, 200 - 10 * y, 120)
            frame.append([colour] * width)
        else:
            frame.append([tuple(rng.randrange(256) for _ in range(3)) for _ in range(width)])
    return frame


def mixed(width, height, seed):
    rng = random.Random(seed)
    smooth = natural(width, height, seed + 1)
    palette = [tuple(rng.randrange(256) for _ in range(3)) for _ in range(4)]
    frame = []
    for y in range(height):
        row = []
        for x in range(width):
            region = (x // 48) % 4
            if region == 0:
                row.append(smooth[y][x])
            elif region == 1:
                row.append(tuple(rng.randrange(256) for _ in range(3)))
            elif region == 2:
                row.append((200, 30, 90) if y < height // 2 else (20, 20, 20))
            else:
                row.append(palette[(x // 5 + y) % len(palette)])
        frame.append(row)
    return frame


def palette_slice(groups_per_line, height, entries, rng, palette):
    """History-heavy content of one slice, in episodes of 16 groups. A fresh colour X enters at the first
    group as pixel 0 (index 2 after the update), filler groups move it to index N-3 or beyond, three new
    colours then push X out, and the next group needs X. The remaining groups reuse colours from the history."""
    evict_step = 1 + (entries - 3) // 3
    recent = []
    lines = []
    marked = None

    def fresh(count, exclude=()):
        absent = [p for p in palette if p not in recent[:entries + 3] and p not in exclude]
        return rng.sample(absent, count)

    for y in range(height):
        line = []
        for g in range(groups_per_line):
            n = y * groups_per_line + g
            step = n % 16
            live = [p for p in dict.fromkeys(recent[:entries]) if p != marked]
            if n < 16 or len(live) < 3:
                group = rng.sample(palette, 3)
            elif step == 0:
                marked = fresh(1)[0]
                group = [marked] + rng.sample(live, 2)
            elif step == evict_step:
                group = fresh(3, (marked,))
            elif step == evict_step + 1:
                group = [marked] + rng.sample(live, 2)
                rng.shuffle(group)
                marked = None
            else:
                group = rng.sample(live, 3)
            line.extend(group)
            recent = [group[2], group[1], group[0]] + recent
        lines.append(line)
    return lines


def history_content(width, height, entries, seed):
    rng = random.Random(seed)
    levels = [17, 49, 81, 113, 145, 177, 209, 241]
    palette = sorted({(rng.choice(levels), rng.choice(levels), rng.choice(levels)) for _ in range(80)})[:24]
    halves = [palette_slice(width // 6, height, entries, rng, palette) for _ in range(2)]
    return [halves[0][y] + halves[1][y] for y in range(height)]


def gradient(width, height):
    half = width // 2
    return [[(128 + x % half // 3 + y, 128 + x % half // 2, 128 - x % half // 4) for x in range(width)]
            for y in range(height)]


# input encoding

class BlockStyle:
    """Random departures from the plain block encoding, for the decoder case."""

    def __init__(self, seed, wide=0.0, early=0.0, late=0.0, extra=0.0):
        self.rng = random.Random(seed)
        self.wide = wide
        self.early = early
        self.late = late
        self.extra = extra
        self.counts = dict.fromkeys(("over-wide fields", "fields above 8", "early tlast", "late tlast",
                                     "beats past the fourth"), 0)

    def widths(self, minimum):
        fields = list(minimum)
        for c in range(3):
            if self.rng.random() < self.wide:
                fields[c] = self.rng.randint(minimum[c], 15)
        self.counts["over-wide fields"] += sum(1 for f, m in zip(fields, minimum) if f > m)
        self.counts["fields above 8"] += sum(1 for f in fields if f > 8)
        return fields

    def beat_count(self, needed):
        roll = self.rng.random()
        if roll < self.early and needed > 1:
            self.counts["early tlast"] += 1
            return self.rng.randint(1, needed - 1)
        roll -= self.early
        if roll < self.extra:
            self.counts["beats past the fourth"] += 1
            return self.rng.randint(5, 7)
        roll -= self.extra
        if roll < self.late and needed < 4:
            self.counts["late tlast"] += 1
            return self.rng.randint(needed + 1, 4)
        return needed

    def filler(self, bits):
        return self.rng.getrandbits(bits)

    def later_user(self, n):
        return self.rng.random() < 0.25


def encode_frame(pixels, config, style=None, blocks=None):
    beats = []
    for k, block in enumerate(dm.frame_blocks(pixels, config)[:blocks]):
        user = k == 0
        if style:
            value, length = dm.encode_block(block, style.widths(dm.block_widths(block)))
            count = style.beat_count(dm.beats_needed(length))
            beats += dm.block_to_beats(value, length, user, count, style.filler, style.later_user)
        else:
            value, length = dm.encode_block(block)
            beats += dm.block_to_beats(value, length, user)
    return beats


def random_width_frame(width, height, seed):
    """Blocks whose deltas span a random width per component, so every width 0 to 8 occurs."""
    rng = random.Random(seed)
    pixels = [[None] * width for _ in range(height)]
    for tile_row in range(height // 2):
        for column in range(width // 8):
            widths = [rng.randint(0, 8) for _ in range(3)]
            base = [rng.randrange(256) for _ in range(3)]
            for i in range(16):
                pixel = []
                for c in range(3):
                    w = widths[c]
                    d = 0 if i == 0 or w == 0 else rng.randint(-(1 << (w - 1)), (1 << (w - 1)) - 1)
                    pixel.append((base[c] + d) & 0xFF)
                pixels[2 * tile_row + i // 8][8 * column + i % 8] = tuple(pixel)
    return pixels


# cases

class Case:
    def __init__(self, name, content):
        self.name = name
        self.content = content
        self.beats = []
        self.ring = []
        self.configs = []
        self.notes = []
        self.expected_drops = 0
        self.expected_frame_drops = 0

    def add_frame(self, config, pixels, style=None, blocks=None):
        """blocks cuts the frame after that many blocks, so the next frame start drops it."""
        config.validate()
        previous = self.configs[-1] if self.configs else None
        if previous != config:
            frame = len(self.configs)
            self.ring += [(frame, a, d) for a, d in dm.config_writes(config, previous)]
        self.configs.append(config)
        self.beats += encode_frame(pixels, config, style, blocks)
        if blocks is not None and blocks < config.blocks:
            self.expected_frame_drops += 1

    def add_stray_block(self, pixels):
        value, length = dm.encode_block(pixels)
        self.beats += dm.block_to_beats(value, length, False)
        self.expected_drops += 1


def build_cases(entries, only=None):
    cases = []

    def wanted(name):
        return only is None or name in only

    def config(width, height, bpp, thresholds=None):
        return dm.Config(width, height, bpp, tuple(thresholds or dm.default_thresholds()), entries)

    def scaled(bpp, fractions):
        model = dm.MODEL_GROUPS * 3 * bpp
        return [int(model * f) for f in fractions]

    if wanted("workload"):
        case = Case("workload", "smooth gradients with soft spots and +-2 texture, default thresholds")
        case.add_frame(config(1344, 16, 8), natural(1344, 16, 101))
        cases.append(case)

    if wanted("noisy6"):
        case = Case("noisy6", "uniform random pixels, so most groups fall back")
        case.add_frame(config(192, 8, 6), uniform_noise(192, 8, 202))
        cases.append(case)

    if wanted("resets"):
        case = Case("resets", "base frame that the testbench sends again after each reset scenario")
        case.add_frame(config(192, 4, 8), natural(192, 4, 303, texture=3))
        cases.append(case)

    if wanted("flat_textured8"):
        case = Case("flat_textured8", "four flat lines, then four lines of uniform random pixels; T6 at D "
                                      "keeps QP at 6 or below, so the texture fills the model")
        case.add_frame(config(384, 8, 8, [400, 800, 1200, 1600, 2000, 2400, 3072]), flat_then_textured(384, 8, 404))
        cases.append(case)

    if wanted("bpp12"):
        case = Case("bpp12", "columns of 48 pixels: smooth, random, two flat colours, small palette; "
                             "thresholds at eighths of D")
        case.add_frame(config(192, 6, 12, scaled(12, [k / 8 for k in range(1, 8)])), mixed(192, 6, 505))
        cases.append(case)

    if wanted("history"):
        case = Case("history", "24-colour palette, groups reuse colours in the history; in every 16 groups "
                               "a colour enters, three new colours evict it and the next group needs it")
        high = [2900, 2950, 3000] + [dm.THRESHOLD_MASK] * 4
        case.add_frame(config(192, 8, 8, high), history_content(192, 8, entries, 606))
        cases.append(case)

    if wanted("commit_straddle"):
        case = Case("commit_straddle", "three frames; frame 1 changes width, height, bpp and thresholds, "
                                       "frame 2 changes them again")
        case.add_frame(config(192, 4, 8), natural(192, 4, 701))
        case.add_frame(config(384, 2, 10, scaled(10, [k / 8 for k in range(1, 8)])), natural(384, 2, 702))
        case.add_frame(config(192, 4, 6, [200, 400, 600, 800, 1000, 1200, 1400]), natural(192, 4, 703))
        cases.append(case)

    if wanted("starve12"):
        case = Case("starve12", "12 bpp at full width, left half flat and right half uniform random, so slice 1 "
                                "fills its rate buffer while slice 0 runs ahead; the rate model keeps a whole "
                                "chunk in the slice that is due")
        noise = uniform_noise(1344, 6, 909)
        content = [[(60, 60, 60) if x < 672 else noise[y][x] for x in range(1344)] for y in range(6)]
        case.add_frame(config(1344, 6, 12), content)
        cases.append(case)

    if wanted("odd9"):
        case = Case("odd9", "chunks of an odd number of words: 192 x 4 at 9 bpp and 1344 x 2 at 7 bpp")
        case.add_frame(config(192, 4, 9), natural(192, 4, 911))
        case.add_frame(config(1344, 2, 7), natural(1344, 2, 912))
        cases.append(case)

    if wanted("drops"):
        case = Case("drops", "five frame starts of 192 x 2 at 8 bpp; the first four frames are cut after 4, 1, 1 and 1 "
                             "blocks, so each start after the first drops the open frame while the previous copy "
                             "handshake may still be finishing; the fifth frame is complete")
        cfg = config(192, 2, 8)
        for n, blocks in enumerate([4, 1, 1, 1, None]):
            case.add_frame(cfg, natural(192, 2, 951 + n), blocks=blocks)
        cases.append(case)

    if wanted("fetch_cut"):
        case = Case("fetch_cut", "uniform random pixels: two frames of 192 x 4 at 8 bpp, two of 192 x 4 at 7 bpp and "
                                 "one of 384 x 4 at 12 bpp, which the testbench cuts with fetch resets")
        for n, (width, bpp) in enumerate([(192, 8), (192, 8), (192, 7), (192, 7), (384, 12)]):
            case.add_frame(config(width, 4, bpp), uniform_noise(width, 4, 1001 + n))
        cases.append(case)

    if wanted("decoder"):
        case = Case("decoder", "random block widths 0 to 8; a quarter of the widths over-wide (fields up to 15), "
                               "early tlast, late tlast, beats past the fourth, random bits after a block's "
                               "end, tuser set on later beats; a stray block before the frame and one after it")
        stray = [(9, 9, 9)] * 16
        case.add_stray_block(stray)
        style = BlockStyle(808, wide=0.25, early=0.15, late=0.1, extra=0.1)
        case.add_frame(config(192, 4, 8), random_width_frame(192, 4, 809), style)
        case.add_stray_block(stray)
        case.notes.append("blocks: " + ", ".join(f"{name} {count}" for name, count in style.counts.items()))
        cases.append(case)

    return cases


# checks

def lossless_check(entries):
    top = [dm.THRESHOLD_MASK] * 7
    cfg = dm.Config(384, 4, 12, tuple(top), entries).validate()
    pixels = gradient(384, 4)
    frames, _, _ = dm.frames_from_stream(encode_frame(pixels, cfg), [(0, a, d) for a, d in dm.config_writes(cfg)],
                                         entries)
    coded = dm.code_frame(frames[0])
    dm.check(all(s.fallback == 0 and s.qp_histogram[0] == s.groups for s in coded.stats),
             f"lossless run left QP 0 or fell back: {coded.stats}")
    dm.check(coded.recon == pixels, "QP 0 coding is not lossless")
    words = [w for p in coded.packets for w in dm.lane_words(p)]
    dm.check(dm.decode_link(words, [cfg]) == [pixels], "QP 0 stream does not decode to the input")


def block_check(seed=909):
    rng = random.Random(seed)
    for _ in range(2000):
        block = [tuple(rng.randrange(256) for _ in range(3))]
        widths = [rng.randint(0, 8) for _ in range(3)]
        for _ in range(15):
            block.append(tuple((block[0][c] + (rng.randint(-(1 << (widths[c] - 1)), (1 << (widths[c] - 1)) - 1)
                                               if widths[c] else 0)) & 0xFF for c in range(3)))
        minimum = dm.block_widths(block)
        dm.check(all(m <= w for m, w in zip(minimum, widths)), "smallest width above the generating width")
        fields = [rng.randint(m, 15) for m in minimum]
        for choice in (None, fields):
            value, length = dm.encode_block(block, choice)
            beats = dm.block_to_beats(value, length, False, filler=rng.getrandbits)
            dm.check(dm.decode_block([b.data for b in beats]) == block, "block round trip")


def verify(case, coded, words):
    for frame in coded:
        for s, stats in enumerate(frame.stats):
            dm.check(stats.fullness_min >= 0 and stats.fullness_max <= frame.config.model_bits, "fullness bounds")
    decoded = dm.decode_link(words, [frame.config for frame in coded])
    for n, frame in enumerate(coded):
        dm.check(decoded[n] == frame.recon, f"{case.name}: frame {n} decodes differently from the encoder")


# output

def write_case(case, coded, words, dropped, statuses, directory):
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "beats.hex", "w") as f:
        f.write(f"{len(case.beats):x}\n")
        for beat in case.beats:
            f.write(beat.hex() + "\n")
    with open(directory / "ring.hex", "w") as f:
        f.write(f"{len(case.ring):x}\n")
        for frame, address, data in case.ring:
            f.write(f"{frame:02x}{address:02x}{data:02x}\n")
    with open(directory / "lanes.hex", "w") as f:
        f.write(f"{len(words):x}\n")
        for word in words:
            f.write(f"{word:08x}\n")
    with open(directory / "status.hex", "w") as f:
        f.write(f"{len(statuses):x}\n")
        for status in statuses:
            f.write(f"{status:02x}\n")

    packets = []
    word_index = 0
    for n, frame in enumerate(coded):
        for packet in frame.packets:
            crc = (packet[-2] << 8) | packet[-1]
            packets.append(f"{n:02x} {word_index:08x} {packet[:dm.HEADER_BYTES].hex()} {crc:04x}")
            word_index += len(packet) // 4
    with open(directory / "packets.txt", "w") as f:
        f.write("\n".join(packets) + "\n")

    lines = [
        "generated by model/make_cases.py, do not edit",
        f"case {case.name}: {case.content}",
        f"history entries {case.configs[0].history_entries}",
        f"beats {len(case.beats)}, blocks dropped by the frame rules {dropped}, ring writes {len(case.ring)}, "
        f"lane words {len(words)}, packets {len(packets)}",
        f"frame starts {len(statuses)}, frames dropped as incomplete {(statuses[-1] >> 1) & 7}, "
        f"STATUS after the last start {statuses[-1]:02x}",
    ] + case.notes + [""]
    for n, frame in enumerate(coded):
        cfg = frame.config
        lines.append(f"frame {n}: W {cfg.width}, H {cfg.height}, B {cfg.bpp}, C {cfg.chunk_bytes} bytes, "
                     f"D {cfg.model_bits} bits, thresholds {' '.join(str(t) for t in cfg.thresholds)}")
        for s, st in enumerate(frame.stats):
            lines.append(
                f"  slice {s}: groups {st.groups}, predictive {st.predictive}, history {st.history}, "
                f"fallback {st.fallback} (forced {st.forced_fallback}), padding {st.padding_bits} bits, "
                f"end padding {st.end_padding_bits} bits, fullness {st.fullness_min} to {st.fullness_max}, "
                f"longest group {st.longest_group} bits, evicted-entry hits {st.evicted_pixel_hits} pixels "
                f"{st.evicted_group_hits} groups, QP use {' '.join(str(v) for v in st.qp_histogram)}")
    lines += [
        "",
        "packets.txt: frame, first word in lanes.hex, header bytes 0 to 5, CRC (hex)",
        "status.hex: STATUS after each frame start, dropped frames counted in bits 3:1 (hex)",
    ]
    (directory / "case.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare with the files in --out, write nothing")
    arguments = parser.parse_args()
    target = arguments.out
    if arguments.check:
        scratch = tempfile.TemporaryDirectory()
        arguments.out = Path(scratch.name)

    entries = dm.read_history_entries(PACKAGE)
    dm.self_test()
    block_check()
    lossless_check(entries)

    requirements = {
        "noisy6": lambda st: st.fallback > st.groups // 2,
        "history": lambda st: st.history > st.groups // 3 and st.evicted_group_hits >= 4,
        "flat_textured8": lambda st: st.padding_bits > 0 and st.forced_fallback > 0,
    }
    for case in build_cases(entries, set(arguments.cases) or None):
        coded, words, dropped, statuses = dm.run_link(case.beats, case.ring, entries)
        dm.check(dropped == case.expected_drops, f"{case.name}: {dropped} blocks dropped")
        frame_drops = len(case.configs) - len(coded)
        dm.check(frame_drops == case.expected_frame_drops and (statuses[-1] >> 1) & 7 == frame_drops % 8,
                 f"{case.name}: {frame_drops} frames dropped, STATUS {statuses[-1]:02x}")
        verify(case, coded, words)
        for frame in coded:
            for stats in frame.stats:
                if case.name in requirements:
                    dm.check(requirements[case.name](stats), f"{case.name}: content misses its purpose: {stats}")
        write_case(case, coded, words, dropped, statuses, arguments.out / case.name)
        print(f"{case.name}: {len(case.beats)} beats, {len(words)} words")

    if arguments.check:
        stale = []
        for path in sorted(arguments.out.rglob("*")):
            if path.is_file():
                committed = target / path.relative_to(arguments.out)
                if not committed.is_file() or committed.read_bytes() != path.read_bytes():
                    stale.append(str(committed))
        if stale:
            print("out of date: " + " ".join(stale))
            return 1
        print("cases up to date")
    return 0


if __name__ == "__main__":
    sys.exit(main())
