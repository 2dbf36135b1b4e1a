#!/usr/bin/env python3
import dataclasses
import re
from pathlib import Path

# register map
REG_ID = 0x00
REG_STATUS = 0x01
REG_WIDTH = 0x02
REG_HEIGHT_LO = 0x03
REG_HEIGHT_HI = 0x04
REG_BPP = 0x05
REG_THRESHOLD_BASE = 0x08
REG_COMMIT = 0x1F
ID_VALUE = 0xD5

# format constants
WIDTH_UNIT = 192
MAX_WIDTH_UNITS = 7
MAX_TILE_ROWS = 1496
MIN_BPP = 6
MAX_BPP = 12
QP_THRESHOLDS = 7
THRESHOLD_MASK = (1 << 13) - 1
MODEL_GROUPS = 128
RATE_BUFFER_BYTES = 2048
LONGEST_GROUP_BITS = 112
HEADER_BYTES = 6
CRC_BYTES = 2
SYNC_BYTE = 0xA5
BEAT_BITS = 128
MAX_BLOCK_BEATS = 4
DEFAULT_HISTORY_ENTRIES = 16


def default_thresholds():
    return tuple(384 * (k + 1) for k in range(QP_THRESHOLDS))


def read_history_entries(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"HISTORY_ENTRIES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"HISTORY_ENTRIES not found in {package_path}")
    return int(match.group(1))


class ModelError(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


@dataclasses.dataclass(frozen=True)
class Config:
    width: int
    height: int
    bpp: int
    thresholds: tuple = default_thresholds()
    history_entries: int = DEFAULT_HISTORY_ENTRIES

    @property
    def slice_width(self):
        return self.width // 2

    @property
    def groups_per_line(self):
        return self.slice_width // 3

    @property
    def group_bits(self):
        return 3 * self.bpp

    @property
    def model_bits(self):
        return MODEL_GROUPS * self.group_bits

    @property
    def chunk_bytes(self):
        return self.slice_width * self.bpp // 8

    @property
    def packet_bytes(self):
        return HEADER_BYTES + self.chunk_bytes + CRC_BYTES

    @property
    def fallback_width(self):
        return min(8, (self.group_bits - 2) // 3)

    @property
    def index_bits(self):
        return self.history_entries.bit_length() - 1

    @property
    def blocks(self):
        return self.width * self.height // 16

    def validate(self):
        check(self.width % WIDTH_UNIT == 0 and WIDTH_UNIT <= self.width <= WIDTH_UNIT * MAX_WIDTH_UNITS,
              f"width {self.width} is not a multiple of 192 from 192 to 1344")
        check(self.height % 2 == 0 and 2 <= self.height <= 2 * MAX_TILE_ROWS,
              f"height {self.height} is not even from 2 to 2992")
        check(MIN_BPP <= self.bpp <= MAX_BPP, f"bpp {self.bpp} outside 6 to 12")
        check(len(self.thresholds) == QP_THRESHOLDS, "seven thresholds are needed")
        check(all(0 <= t <= THRESHOLD_MASK for t in self.thresholds), "threshold outside 13 bits")
        entries = self.history_entries
        check(entries in (8, 16, 32), f"history entries {entries} not a power of two from 8 to 32")
        check(self.chunk_bytes % 4 == 0, "chunk is not a whole number of words")
        check(self.fallback_width * 3 + 2 <= self.group_bits, "fallback group exceeds the budget")

        # rate buffer deadlock bound
        bound = self.model_bits // 8 + self.chunk_bytes + LONGEST_GROUP_BITS // 8
        check(bound < RATE_BUFFER_BYTES, f"D/8 + C + 16 = {bound} is not below {RATE_BUFFER_BYTES}")
        return self


# ring registers

class RingRegisters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.frames_started = 0
        self.frames_dropped = 0
        self.applied = False
        self.staging = {
            REG_WIDTH: 7,
            REG_HEIGHT_LO: 0xD8,
            REG_HEIGHT_HI: 0x05,
            REG_BPP: 8,
        }
        for k, value in enumerate(default_thresholds()):
            self.staging[REG_THRESHOLD_BASE + 2 * k] = value & 0xFF
            self.staging[REG_THRESHOLD_BASE + 2 * k + 1] = value >> 8
        self.committed = self._clipped(self.staging)
        self.commits = 0

    def write(self, address, data):
        check(0 <= address <= 0x7F and 0 <= data <= 0xFF, "ring write out of range")
        if address == REG_COMMIT:
            self.committed = self._clipped(self.staging)
            self.commits += 1
            self.applied = False
        elif address in self.staging:
            self.staging[address] = data

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return (self.frames_started << 4) | (self.frames_dropped << 1) | int(self.applied)
        return self.staging.get(address, 0)

    def frame_start(self, drop):
        """The snapshot copy at a frame start, counted in STATUS; drop says that it ended an incomplete frame."""
        self.frames_started = (self.frames_started + 1) % 16
        if drop:
            self.frames_dropped = (self.frames_dropped + 1) % 8
        self.applied = True

    @staticmethod
    def _clipped(staging):
        values = dict(staging)
        values[REG_WIDTH] = min(max(values[REG_WIDTH], 1), MAX_WIDTH_UNITS)
        tile_rows = ((values[REG_HEIGHT_HI] & 0x07) << 8) | values[REG_HEIGHT_LO]
        tile_rows = min(max(tile_rows, 1), MAX_TILE_ROWS)
        values[REG_HEIGHT_LO] = tile_rows & 0xFF
        values[REG_HEIGHT_HI] = tile_rows >> 8
        values[REG_BPP] = min(max(values[REG_BPP], MIN_BPP), MAX_BPP)
        for k in range(QP_THRESHOLDS):
            values[REG_THRESHOLD_BASE + 2 * k + 1] &= 0x1F
        return values

    def snapshot(self, history_entries=DEFAULT_HISTORY_ENTRIES):
        values = self.committed
        tile_rows = (values[REG_HEIGHT_HI] << 8) | values[REG_HEIGHT_LO]
        thresholds = tuple(
            (values[REG_THRESHOLD_BASE + 2 * k + 1] << 8) | values[REG_THRESHOLD_BASE + 2 * k]
            for k in range(QP_THRESHOLDS))
        return Config(WIDTH_UNIT * values[REG_WIDTH], 2 * tile_rows, values[REG_BPP],
                      thresholds, history_entries).validate()


def config_writes(config, previous=None):
    """Ring writes (address, data) that take the committed set from previous to config, COMMIT last."""
    def registers(cfg):
        tile_rows = cfg.height // 2
        values = {
            REG_WIDTH: cfg.width // WIDTH_UNIT,
            REG_HEIGHT_LO: tile_rows & 0xFF,
            REG_HEIGHT_HI: tile_rows >> 8,
            REG_BPP: cfg.bpp,
        }
        for k, value in enumerate(cfg.thresholds):
            values[REG_THRESHOLD_BASE + 2 * k] = value & 0xFF
            values[REG_THRESHOLD_BASE + 2 * k + 1] = value >> 8
        return values

    new = registers(config)
    old = registers(previous or RingRegisters().snapshot())
    writes = []
    for address in sorted(new):
        geometry = address in (REG_WIDTH, REG_HEIGHT_LO, REG_HEIGHT_HI, REG_BPP)
        if new[address] != old[address] or (previous is None and geometry):
            writes.append((address, new[address]))
    writes.append((REG_COMMIT, 0x01))
    return writes


# block format

def signed_delta(value, base):
    d = (value - base) & 0xFF
    return d - 256 if d >= 128 else d


def signed_width(values):
    if all(v == 0 for v in values):
        return 0
    for s in range(1, 10):
        if all(-(1 << (s - 1)) <= v < (1 << (s - 1)) for v in values):
            return s
    raise ModelError(f"value out of range for 9 bits: {values}")


def effective_width(field):
    return min(field, 8)


def block_widths(pixels):
    return [signed_width([signed_delta(p[c], pixels[0][c]) for p in pixels[1:]]) for c in range(3)]


def block_bits(width_fields):
    return 36 + 15 * sum(effective_width(w) for w in width_fields)


def encode_block(pixels, width_fields=None):
    """Pack 16 RGB pixels into (value, length). width_fields default to the smallest widths."""
    check(len(pixels) == 16, "a block has 16 pixels")
    minimum = block_widths(pixels)
    if width_fields is None:
        width_fields = minimum
    for c in range(3):
        check(0 <= width_fields[c] <= 15, "width field is 4 bits")
        check(effective_width(width_fields[c]) >= minimum[c], "width too small for the deltas")
    base = pixels[0]
    value = base[0] | (base[1] << 8) | (base[2] << 16)
    value |= (width_fields[0] << 24) | (width_fields[1] << 28) | (width_fields[2] << 32)
    position = 36
    for c in range(3):
        w = effective_width(width_fields[c])
        for p in pixels[1:]:
            if w:
                value |= (signed_delta(p[c], base[c]) & ((1 << w) - 1)) << position
                position += w
    check(position == block_bits(width_fields), "block length mismatch")
    return value, position


def beats_needed(length):
    return (length + BEAT_BITS - 1) // BEAT_BITS


def split_beats(value, count):
    mask = (1 << BEAT_BITS) - 1
    return [(value >> (BEAT_BITS * n)) & mask for n in range(count)]


def decode_block(beat_data):
    """Pixels of a block from the data of its beats up to tlast; missing bits are 0, beats past the fourth unused."""
    value = 0
    for n, data in enumerate(beat_data[:MAX_BLOCK_BEATS]):
        value |= data << (BEAT_BITS * n)
    base = [(value >> (8 * c)) & 0xFF for c in range(3)]
    fields = [(value >> (24 + 4 * c)) & 0xF for c in range(3)]
    pixels = [[base[0], base[1], base[2]] for _ in range(16)]
    position = 36
    for c in range(3):
        w = effective_width(fields[c])
        for p in range(1, 16):
            if w:
                raw = (value >> position) & ((1 << w) - 1)
                d = raw - (1 << w) if raw >> (w - 1) else raw
                pixels[p][c] = (base[c] + d) & 0xFF
                position += w
    return [tuple(p) for p in pixels]


def frame_blocks(pixels, config):
    """Blocks of a frame (rows of RGB tuples) in input order, each a list of 16 pixels."""
    blocks = []
    for tile_row in range(config.height // 2):
        for column in range(config.width // 8):
            blocks.append([pixels[2 * tile_row + i // 8][8 * column + i % 8] for i in range(16)])
    return blocks


def place_blocks(blocks, config):
    pixels = [[None] * config.width for _ in range(config.height)]
    per_row = config.width // 8
    for k, block in enumerate(blocks):
        tile_row, column = divmod(k, per_row)
        for i, pixel in enumerate(block):
            pixels[2 * tile_row + i // 8][8 * column + i % 8] = pixel
    return pixels


# beats and frames

@dataclasses.dataclass
class Beat:
    data: int
    last: bool
    user: bool

    def hex(self):
        return f"{(int(self.user) << 129) | (int(self.last) << 128) | self.data:033x}"


def block_to_beats(value, length, user, beat_count=None, filler=None, user_on_later_beats=None):
    """AXI beats of one block. beat_count below the need truncates (early tlast), above it adds beats.
    filler(n) gives n bits of data for the ignored bits after the block's end and for added beats."""
    needed = beats_needed(length)
    count = needed if beat_count is None else beat_count
    check(count >= 1, "a block has at least one beat")
    if filler:
        value |= (filler(needed * BEAT_BITS) >> length) << length
    data = split_beats(value, min(count, needed))
    while len(data) < count:
        data.append(filler(BEAT_BITS) if filler else 0)
    beats = []
    for n, word in enumerate(data):
        later_user = bool(user_on_later_beats and user_on_later_beats(n))
        beats.append(Beat(word, n == count - 1, user if n == 0 else later_user))
    return beats


def split_blocks(beats):
    """Group beats into blocks: list of (user, [data of each beat])."""
    blocks = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            blocks.append((current[0].user, [b.data for b in current]))
            current = []
    check(not current, "beat stream ends inside a block")
    return blocks


@dataclasses.dataclass
class Frame:
    config: Config
    pixels: list


def frames_from_stream(beats, ring_writes, history_entries=DEFAULT_HISTORY_ENTRIES):
    """Apply the frame rules to a beat stream. ring_writes are (frame, address, data), made after
    frame - 1 starts and before frame's first beat, where frame counts every frame start. An incomplete
    frame is dropped at the next frame start and has no frame in the result. Returns (frames, dropped
    block count, STATUS after each frame start)."""
    ring = RingRegisters()
    pending = sorted(ring_writes, key=lambda w: w[0])
    frames = []
    statuses = []
    open_blocks = None
    open_config = None
    dropped = 0

    def close():
        check(len(open_blocks) == open_config.blocks, "frame drop: its output is not predictable bit-exactly")
        frames.append(Frame(open_config, place_blocks(open_blocks, open_config)))

    for user, data in split_blocks(beats):
        if user:
            drop = open_blocks is not None and len(open_blocks) < open_config.blocks
            if open_blocks is not None and not drop:
                close()
            while pending and pending[0][0] <= len(statuses):
                _, address, value = pending.pop(0)
                ring.write(address, value)
            open_config = ring.snapshot(history_entries)
            open_blocks = []
            ring.frame_start(drop)
            statuses.append(ring.read(REG_STATUS))
        if open_blocks is None or len(open_blocks) == open_config.blocks:
            dropped += 1
            continue
        open_blocks.append(decode_block(data))
    if open_blocks is not None:
        close()
    check(not pending, "ring writes for a frame that never starts")
    return frames, dropped, statuses


# slice coding

def median(a, b, c):
    return sorted((a, b, c))[1]


def clamp(value):
    return 0 if value < 0 else 255 if value > 255 else value


def quantize(e, qp):
    r = (1 << qp) >> 1
    magnitude = (abs(e) + r) >> qp
    return -magnitude if e < 0 else magnitude


def predict_group(previous, current, y, g):
    """Predictions of the three pixels of group g, from the previous and current reconstructed lines."""
    x0 = 3 * g
    if g > 0:
        a = current[x0 - 1]
    elif y > 0:
        a = previous[0]
    else:
        a = (128, 128, 128)
    if y == 0:
        return [a, a, a]
    predictions = []
    for i in range(3):
        x = x0 + i
        b = previous[x]
        c = previous[x - 1] if x > 0 else previous[0]
        predictions.append(tuple(median(a[k], b[k], a[k] + b[k] - c[k]) for k in range(3)))
    return predictions


def fallback_value(value, k):
    drop = 8 - k
    return ((value >> drop) << drop) + ((1 << drop) >> 1)


def history_index(pixel, history, r):
    for j, entry in enumerate(history):
        if max(abs(pixel[0] - entry[0]), abs(pixel[1] - entry[1]), abs(pixel[2] - entry[2])) <= r:
            return j
    return None


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for n in range(width - 1, -1, -1):
            self.bits.append((value >> n) & 1)

    def __len__(self):
        return len(self.bits)

    def to_bytes(self):
        check(len(self.bits) % 8 == 0, "stream is not a whole number of bytes")
        out = bytearray()
        for n in range(0, len(self.bits), 8):
            byte = 0
            for bit in self.bits[n:n + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


@dataclasses.dataclass
class SliceStats:
    groups: int = 0
    predictive: int = 0
    history: int = 0
    fallback: int = 0
    forced_fallback: int = 0
    padding_bits: int = 0
    end_padding_bits: int = 0
    longest_group: int = 0
    fullness_min: int = 1 << 30
    fullness_max: int = 0
    evicted_pixel_hits: int = 0
    evicted_group_hits: int = 0
    qp_histogram: list = dataclasses.field(default_factory=lambda: [0] * 8)


class SliceEncoder:
    """Codes one slice of one frame. encode() returns the coded bytes; recon and trace are kept."""

    def __init__(self, config):
        self.config = config
        self.stats = SliceStats()
        self.trace = []

    def encode(self, lines):
        cfg = self.config
        entries = cfg.history_entries
        bpg = cfg.group_bits
        model = cfg.model_bits
        k = cfg.fallback_width
        fullness = model
        history = [(0, 0, 0)] * entries
        history_before = None
        writer = BitWriter()
        previous = None
        recon_lines = []
        stats = self.stats

        for y, line in enumerate(lines):
            check(len(line) == cfg.slice_width, "slice line length")
            current = [None] * cfg.slice_width
            for g in range(cfg.groups_per_line):
                qp = sum(1 for t in cfg.thresholds if fullness > t)
                r = (1 << qp) >> 1
                stats.qp_histogram[qp] += 1
                pixels = line[3 * g:3 * g + 3]
                predictions = predict_group(previous, current, y, g)

                # predictive candidate
                q = [[0] * 3 for _ in range(3)]
                predictive_recon = []
                for i in range(3):
                    values = []
                    for c in range(3):
                        q[c][i] = quantize(pixels[i][c] - predictions[i][c], qp)
                        values.append(clamp(predictions[i][c] + q[c][i] * (1 << qp)))
                    predictive_recon.append(tuple(values))
                sizes = [signed_width(q[c]) for c in range(3)]
                predictive_bits = 4 + 4 * sum(sizes)

                # history candidate
                indices = [history_index(p, history, r) for p in pixels]
                history_bits = 2 + 3 * cfg.index_bits
                usable = all(j is not None for j in indices)
                self._count_evicted(pixels, history, history_before, indices, r)

                # mode choice and rate check
                if usable and history_bits < predictive_bits:
                    mode, size = "history", history_bits
                else:
                    mode, size = "predictive", predictive_bits
                if not self.fits(fullness, size):
                    mode, size = "fallback", 2 + 3 * k
                    stats.forced_fallback += 1
                start = len(writer)
                if mode == "predictive":
                    writer.put(0, 1)
                    for c in range(3):
                        writer.put((1 << (sizes[c] + 1)) - 2, sizes[c] + 1)
                        for i in range(3):
                            writer.put(q[c][i] & ((1 << sizes[c]) - 1), sizes[c])
                    recon = predictive_recon
                    stats.predictive += 1
                elif mode == "history":
                    writer.put(0b10, 2)
                    for j in indices:
                        writer.put(j, cfg.index_bits)
                    recon = [history[j] for j in indices]
                    stats.history += 1
                else:
                    writer.put(0b11, 2)
                    for c in range(3):
                        writer.put(pixels[1][c] >> (8 - k), k)
                    value = tuple(fallback_value(pixels[1][c], k) for c in range(3))
                    recon = [value, value, value]
                    stats.fallback += 1
                check(len(writer) - start == size, "coded size mismatch")
                check(size <= LONGEST_GROUP_BITS, "group longer than 112 bits")
                stats.longest_group = max(stats.longest_group, size)
                current[3 * g:3 * g + 3] = recon

                # rate model
                fullness += size - bpg
                check(fullness <= model, f"fullness {fullness} above D {model}")
                padding = 0
                if fullness < 0:
                    padding = -fullness
                    writer.put(0, padding)
                    stats.padding_bits += padding
                    fullness = 0
                check(0 <= fullness <= model, "fullness outside 0 to D")
                stats.fullness_min = min(stats.fullness_min, fullness)
                stats.fullness_max = max(stats.fullness_max, fullness)

                # history update
                history_before = history
                history = [recon[2], recon[1], recon[0]] + history[:entries - 3]

                stats.groups += 1
                self.trace.append((y, g, qp, mode, size, padding, fullness, len(writer)))
            recon_lines.append(current)
            previous = current

        # end of frame padding
        stats.end_padding_bits = model - fullness
        writer.put(0, model - fullness)
        check(len(writer) == cfg.height * cfg.chunk_bytes * 8,
              f"slice stream {len(writer)} bits, expected {cfg.height * cfg.chunk_bytes * 8}")
        self.recon = recon_lines
        return writer.to_bytes()

    def fits(self, fullness, size):
        return fullness + size - self.config.group_bits <= self.config.model_bits

    def _count_evicted(self, pixels, history, history_before, indices, r):
        # hits that exist only in entries N-3 to N-1 of the history before the previous update,
        # which that update evicted; a correct search never selects them
        if history_before is None:
            return
        entries = self.config.history_entries
        evicted = history_before[entries - 3:]
        stale = [j is None and history_index(p, evicted, r) is not None for p, j in zip(pixels, indices)]
        self.stats.evicted_pixel_hits += sum(stale)
        if any(stale) and all(s or j is not None for s, j in zip(stale, indices)):
            self.stats.evicted_group_hits += 1


def slice_lines(pixels, config, slice_index):
    sw = config.slice_width
    return [row[slice_index * sw:(slice_index + 1) * sw] for row in pixels]


# packets and lanes

def crc16_ccitt_false(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def packet_header(config, slice_index, chunk_index):
    first = slice_index == 0 and chunk_index == 0
    last = chunk_index == config.height - 1
    flags = slice_index | (int(first) << 1) | (int(last) << 2) | (config.bpp << 4)
    c = config.chunk_bytes
    return bytes([SYNC_BYTE, flags, chunk_index >> 8, chunk_index & 0xFF, c >> 8, c & 0xFF])


def make_packet(config, slice_index, chunk_index, chunk):
    check(len(chunk) == config.chunk_bytes, "chunk length")
    body = packet_header(config, slice_index, chunk_index) + chunk
    crc = crc16_ccitt_false(body)
    packet = body + bytes([crc >> 8, crc & 0xFF])
    check(len(packet) % 4 == 0, "packet is not a whole number of words")
    return packet


def frame_packets(config, streams):
    c = config.chunk_bytes
    packets = []
    for j in range(config.height):
        for s in range(2):
            packets.append(make_packet(config, s, j, streams[s][j * c:(j + 1) * c]))
    return packets


def lane_words(packet):
    return [packet[n] | (packet[n + 1] << 8) | (packet[n + 2] << 16) | (packet[n + 3] << 24)
            for n in range(0, len(packet), 4)]


# whole link

@dataclasses.dataclass
class CodedFrame:
    config: Config
    pixels: list
    recon: list
    streams: list
    packets: list
    stats: list
    traces: list


def code_frame(frame):
    config = frame.config
    streams, recon_slices, stats, traces = [], [], [], []
    for s in range(2):
        encoder = SliceEncoder(config)
        streams.append(encoder.encode(slice_lines(frame.pixels, config, s)))
        recon_slices.append(encoder.recon)
        stats.append(encoder.stats)
        traces.append(encoder.trace)

    # coded streams at the same group never differ by more than D
    for t0, t1 in zip(traces[0], traces[1]):
        check(abs(t0[7] - t1[7]) <= config.model_bits, "slice streams differ by more than D")

    recon = [recon_slices[0][y] + recon_slices[1][y] for y in range(config.height)]
    return CodedFrame(config, frame.pixels, recon, streams, frame_packets(config, streams), stats, traces)


def run_link(beats, ring_writes, history_entries=DEFAULT_HISTORY_ENTRIES):
    """Beats and ring writes in, coded frames, lane words, dropped blocks and STATUS after each frame start out."""
    frames, dropped, statuses = frames_from_stream(beats, ring_writes, history_entries)
    coded = [code_frame(f) for f in frames]
    words = [w for cf in coded for p in cf.packets for w in lane_words(p)]
    return coded, words, dropped, statuses


# receiver side

class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def get(self, width):
        value = 0
        for _ in range(width):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def skip_zeros(self, count):
        check(self.get(count) == 0, "padding bits are not zero")


def parse_packets(words):
    """Split lane words into packets, checking sync, CRC and word alignment; null words skipped."""
    data = bytearray()
    for w in words:
        data += bytes([(w >> (8 * n)) & 0xFF for n in range(4)])
    packets = []
    position = 0
    while position < len(data):
        if data[position:position + 4] == b"\0\0\0\0":
            position += 4
            continue
        check(data[position] == SYNC_BYTE, f"no sync byte at {position}")
        length = (data[position + 4] << 8) | data[position + 5]
        packet = bytes(data[position:position + HEADER_BYTES + length + CRC_BYTES])
        crc = crc16_ccitt_false(packet[:-2])
        check(crc == (packet[-2] << 8) | packet[-1], "CRC mismatch")
        packets.append(packet)
        position += len(packet)
    return packets


def decode_slice(stream, config):
    cfg = config
    entries = cfg.history_entries
    bpg = cfg.group_bits
    model = cfg.model_bits
    k = cfg.fallback_width
    reader = BitReader(stream)
    fullness = model
    history = [(0, 0, 0)] * entries
    previous = None
    lines = []
    for y in range(cfg.height):
        current = [None] * cfg.slice_width
        for g in range(cfg.groups_per_line):
            qp = sum(1 for t in cfg.thresholds if fullness > t)
            start = reader.position
            if reader.get(1) == 0:
                predictions = predict_group(previous, current, y, g)
                recon = [[0] * 3 for _ in range(3)]
                for c in range(3):
                    size = 0
                    while reader.get(1):
                        size += 1
                        check(size <= 9, "size code longer than 9")
                    for i in range(3):
                        raw = reader.get(size)
                        q = raw - (1 << size) if size and raw >> (size - 1) else raw
                        recon[i][c] = clamp(predictions[i][c] + (q << qp))
                recon = [tuple(p) for p in recon]
            elif reader.get(1) == 0:
                recon = [history[reader.get(cfg.index_bits)] for _ in range(3)]
            else:
                value = tuple(fallback_value(reader.get(k) << (8 - k), k) for _ in range(3))
                recon = [value, value, value]
            current[3 * g:3 * g + 3] = recon
            fullness += reader.position - start - bpg
            if fullness < 0:
                reader.skip_zeros(-fullness)
                fullness = 0
            history = [recon[2], recon[1], recon[0]] + history[:entries - 3]
        lines.append(current)
        previous = current
    reader.skip_zeros(model - fullness)
    check(reader.position == len(stream) * 8, "stream longer than the frame")
    return lines


def decode_link(words, configs):
    """Reconstruct every frame from lane words. configs give the thresholds and history size per frame;
    geometry is checked against the packet headers."""
    packets = parse_packets(words)
    frames = []
    position = 0
    for config in configs:
        count = 2 * config.height
        chunk = config.chunk_bytes
        streams = [bytearray(), bytearray()]
        for n, packet in enumerate(packets[position:position + count]):
            j, s = divmod(n, 2)
            check(packet[:HEADER_BYTES] == packet_header(config, s, j), f"header of packet {n}")
            check(((packet[1] >> 4) * config.slice_width) // 8 == chunk, "chunk length against B")
            streams[s] += packet[HEADER_BYTES:HEADER_BYTES + chunk]
        check(len(packets[position:position + count]) == count, "frame is missing packets")
        position += count
        halves = [decode_slice(bytes(streams[s]), config) for s in range(2)]
        frames.append([halves[0][y] + halves[1][y] for y in range(config.height)])
    check(position == len(packets), "packets after the last frame")
    return frames


def self_test():
    check(crc16_ccitt_false(b"123456789") == 0x29B1, "CRC-16/CCITT-FALSE check value")
    check(Config(192, 2, 6).fallback_width == 5 and Config(192, 2, 8).fallback_width == 7
          and Config(192, 2, 12).fallback_width == 8, "fallback widths")
    check(Config(1344, 2, 12).validate().model_bits // 8 + 1008 + 16 == 1600, "deadlock bound at 12 bpp")
    check(quantize(-5, 2) == -1 and quantize(6, 2) == 2 and quantize(3, 0) == 3, "quantizer rounding")
    check(signed_width([0, 0, 0]) == 0 and signed_width([-1, 0, 0]) == 1 and signed_width([1, 0, 0]) == 2
          and signed_width([255, 0, -256]) == 9, "size rule")
    check(fallback_value(0xB7, 5) == 0xB4 and fallback_value(0xB7, 8) == 0xB7, "fallback reconstruction")


if __name__ == "__main__":
    self_test()
    print("model self-test passed")
