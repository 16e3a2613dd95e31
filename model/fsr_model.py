from dataclasses import dataclass, replace

# RASTER CONSTANTS

RING_WORDS = 1 << 20
BURST_WORDS = 8
GROUP_SAMPLES = 16
GROUP_WORDS = 5
SAMPLE_MASK = 0x3FF
WORD_MASK = 0xFFFFFFFF
FRAME_NUMBERS = 896             # the picture repeats after 896 frames

EDH_WORDS = 23
EDH_DID = 0x1F4
EDH_DBN = 0x200
EDH_DC = 0x110
EDH_RESERVED = 0x200

CRC_REFLECTED_POLY = 0x8408     # x^16 + x^12 + x^5 + 1, shifted out least significant bit first


@dataclass(frozen=True)
class Geometry:
    samples: int                # samples per line, fixed by the standard
    active_start: int           # first active sample
    lines: int
    first_line: int
    field2_line: int
    act1_first: int
    act1_last: int
    act2_first: int
    act2_last: int
    edh1_line: int
    edh2_line: int
    switch_word: int
    frame_words: int

    def frame_lines(self):
        return [(self.first_line - 1 + i) % self.lines + 1 for i in range(self.lines)]

    def field_of(self, line):
        return 0 if self.first_line <= line < self.field2_line else 1

    def is_active(self, line):
        return self.act1_first <= line <= self.act1_last or self.act2_first <= line <= self.act2_last

    def field_lines(self, field):
        return [l for l in self.frame_lines() if self.field_of(l) == field]

    def frame_samples(self):
        return self.lines * self.samples


def padded_words(samples):
    groups = -(-samples // GROUP_SAMPLES)
    words = groups * GROUP_WORDS
    return -(-words // BURST_WORDS) * BURST_WORDS


# GEOMETRIES

GEOMETRY_625 = Geometry(samples=1728, active_start=288, lines=625, first_line=1, field2_line=313,
                        act1_first=23, act1_last=310, act2_first=336, act2_last=623,
                        edh1_line=5, edh2_line=318, switch_word=2800, frame_words=337504)

GEOMETRY_525 = Geometry(samples=1716, active_start=276, lines=525, first_line=4, field2_line=266,
                        act1_first=20, act1_last=263, act2_first=283, act2_last=525,
                        edh1_line=9, edh2_line=272, switch_word=3320, frame_words=281536)

# Short frames of full-length lines for the testbench: two fields of three lines,
# each with one blanking line that carries the EDH packet and two active lines.
# The switch word falls in the blanking line 1 at sample 384.
BENCH_625 = replace(GEOMETRY_625, lines=6, first_line=1, field2_line=4, act1_first=2, act1_last=3,
                    act2_first=5, act2_last=6, edh1_line=1, edh2_line=4, switch_word=120,
                    frame_words=padded_words(6 * 1728))

BENCH_525 = replace(GEOMETRY_525, lines=6, first_line=1, field2_line=4, act1_first=2, act1_last=3,
                    act2_first=5, act2_last=6, edh1_line=1, edh2_line=4, switch_word=120,
                    frame_words=padded_words(6 * 1716))

GEOMETRIES = {"625": GEOMETRY_625, "525": GEOMETRY_525, "bench625": BENCH_625, "bench525": BENCH_525}


# TIMING REFERENCES

def trs_xyz(f, v, h):
    p3 = v ^ h
    p2 = f ^ h
    p1 = f ^ v
    p0 = f ^ v ^ h
    return (1 << 9) | (f << 8) | (v << 7) | (h << 6) | (p3 << 5) | (p2 << 4) | (p1 << 3) | (p0 << 2)


def trs(f, v, h):
    return [0x3FF, 0x000, 0x000, trs_xyz(f, v, h)]


def line_flags(geometry, line):
    return geometry.field_of(line), 0 if geometry.is_active(line) else 1


# EDH

def _crc_table(bits):
    table = []
    for value in range(1 << bits):
        crc = value
        for _ in range(bits):
            crc = (crc >> 1) ^ CRC_REFLECTED_POLY if crc & 1 else crc >> 1
        table.append(crc)
    return table


CRC_TABLE = _crc_table(10)


def crc_bits(data, width, crc=0):
    """Bit-serial CRC, each value least significant bit first."""
    for value in data:
        for i in range(width):
            feedback = (crc ^ (value >> i)) & 1
            crc >>= 1
            if feedback:
                crc ^= CRC_REFLECTED_POLY
    return crc


def crc_samples(samples, crc=0):
    # Table form of crc_bits for 10-bit samples; valid because 10 bits fit the 16-bit register.
    for sample in samples:
        crc = (crc >> 10) ^ CRC_TABLE[(crc ^ sample) & SAMPLE_MASK]
    return crc


def with_parity(value):
    value &= 0xFF
    parity = bin(value).count("1") & 1
    return value | (parity << 8) | ((parity ^ 1) << 9)


def edh_packet(ap_crc, ff_crc, ap_valid=True, ff_valid=True):
    user = [0] * 16
    user[0] = (ap_crc & 0x3F) << 2
    user[1] = ((ap_crc >> 6) & 0x3F) << 2
    user[2] = ((ap_crc >> 12) & 0xF) << 2 | (int(ap_valid) << 7)
    user[3] = (ff_crc & 0x3F) << 2
    user[4] = ((ff_crc >> 6) & 0x3F) << 2
    user[5] = ((ff_crc >> 12) & 0xF) << 2 | (int(ff_valid) << 7)
    user_words = [with_parity(u) for u in user[:9]] + [EDH_RESERVED] * 7
    body = [EDH_DID, EDH_DBN, EDH_DC] + user_words
    total = sum(word & 0x1FF for word in body) & 0x1FF
    checksum = total | ((((total >> 8) & 1) ^ 1) << 9)
    return [0x000, 0x3FF, 0x3FF] + body + [checksum]


def parse_edh_packet(packet):
    user = packet[6:22]
    ap = (user[0] >> 2 & 0x3F) | (user[1] >> 2 & 0x3F) << 6 | (user[2] >> 2 & 0xF) << 12
    ff = (user[3] >> 2 & 0x3F) | (user[4] >> 2 & 0x3F) << 6 | (user[5] >> 2 & 0xF) << 12
    return ap, ff, bool(user[2] >> 7 & 1), bool(user[5] >> 7 & 1)


def edh_slice(geometry):
    end = geometry.active_start - 4
    return slice(end - EDH_WORDS, end)


def field_crcs(geometry, line_of, field):
    """AP and FF CRCs of one field; line_of(l) gives the line's samples."""
    ap = 0
    ff = 0
    for line in geometry.field_lines(field):
        if not geometry.is_active(line):
            continue
        samples = line_of(line)
        ap = crc_samples(samples[geometry.active_start:], ap)
        ff = crc_samples(samples[4:geometry.active_start - 4], ff)
        ff = crc_samples(samples[geometry.active_start:], ff)
    return ap, ff


# TEST PICTURE

def blank_line(geometry, line):
    f, v = line_flags(geometry, line)
    samples = [0x200 if x % 2 == 0 else 0x040 for x in range(geometry.samples)]
    samples[0:4] = trs(f, v, 1)
    samples[geometry.active_start - 4:geometry.active_start] = trs(f, v, 0)
    return samples


def picture_line_without_edh(geometry, source, frame, line):
    samples = blank_line(geometry, line)
    if geometry.is_active(line):
        base = 251 * source + 97 * frame + 31 * line
        for x in range(geometry.active_start, geometry.samples):
            samples[x] = 0x040 + (base + 7 * x) % 896
    return samples


class Picture:
    def __init__(self, geometry, source):
        self.geometry = geometry
        self.source = source
        self._crcs = {}

    def field_crcs(self, frame, field):
        frame %= FRAME_NUMBERS
        key = (frame, field)
        if key not in self._crcs:
            self._crcs[key] = field_crcs(
                self.geometry, lambda l: picture_line_without_edh(self.geometry, self.source, frame, l), field)
        return self._crcs[key]

    def previous_field(self, frame, field):
        return (frame, 0) if field == 1 else (frame - 1, 1)

    def line(self, frame, line):
        g = self.geometry
        samples = picture_line_without_edh(g, self.source, frame % FRAME_NUMBERS, line)
        if line in (g.edh1_line, g.edh2_line):
            described = self.previous_field(frame, g.field_of(line))
            samples[edh_slice(g)] = edh_packet(*self.field_crcs(*described))
        return samples

    def frame(self, frame):
        samples = []
        for line in self.geometry.frame_lines():
            samples.extend(self.line(frame, line))
        return samples


# PACKING

def pack(samples):
    words = []
    for start in range(0, len(samples), GROUP_SAMPLES):
        group = list(samples[start:start + GROUP_SAMPLES])
        group += [0] * (GROUP_SAMPLES - len(group))
        bits = 0
        for k, sample in enumerate(group):
            bits |= (sample & SAMPLE_MASK) << (10 * k)
        words.extend((bits >> (32 * i)) & WORD_MASK for i in range(GROUP_WORDS))
    return words


def pack_frame(samples):
    words = pack(samples)
    words += [0] * (-len(words) % BURST_WORDS)
    return words


def unpack(words, count):
    samples = []
    for start in range(0, len(words) - GROUP_WORDS + 1, GROUP_WORDS):
        bits = 0
        for i in range(GROUP_WORDS):
            bits |= words[start + i] << (32 * i)
        samples.extend((bits >> (10 * k)) & SAMPLE_MASK for k in range(GROUP_SAMPLES))
        if len(samples) >= count:
            break
    return samples[:count]


# FRAME STORE

class SourceRing:
    def __init__(self):
        self.words = {}
        self.write_address = 0
        self.frame_start = 0
        self.complete = [None, None]        # start addresses, None when not valid
        self.frame_length = 0

    def write_burst(self, burst):
        assert len(burst) == BURST_WORDS
        for i, word in enumerate(burst):
            self.words[(self.write_address + i) % RING_WORDS] = word
        self.write_address = (self.write_address + BURST_WORDS) % RING_WORDS
        self.frame_length += BURST_WORDS

    def mark(self, complete):
        if complete:
            self.complete = [self.frame_start, self.complete[0]]
            self.frame_start = self.write_address
        else:
            self.write_address = self.frame_start
        self.frame_length = 0

    def receive_reset(self):
        self.write_address = self.frame_start
        self.frame_length = 0

    def read(self, start, count):
        return [self.words.get((start + i) % RING_WORDS, 0) for i in range(count)]


class FrameStore:
    def __init__(self, geometry, sources=3):
        self.geometry = geometry
        self.rings = [SourceRing() for _ in range(sources)]
        self.offset_two = [False] * sources
        self.decisions = {}                 # (source, output frame) -> start or None

    def ingest(self, source, words, lines_ok=True):
        """One frame from an ingest port; returns True when it is recorded complete."""
        ring = self.rings[source]
        limit = self.geometry.frame_words
        kept = words[:limit]
        for i in range(0, len(kept), BURST_WORDS):
            ring.write_burst(kept[i:i + BURST_WORDS])
        complete = lines_ok and len(words) == limit
        ring.mark(complete)
        return complete

    def choose(self, source, output_frame):
        key = (source, output_frame)
        if key not in self.decisions:
            ring = self.rings[source]
            self.decisions[key] = ring.complete[1 if self.offset_two[source] else 0]
        return self.decisions[key]

    def fetch(self, source, output_frame):
        start = self.choose(source, output_frame)
        if start is None:
            return None
        return self.rings[source].read(start, self.geometry.frame_words)

    def fetch_switched(self, old_source, new_source, output_frame):
        """Output frame whose fetch changes source at the switch word."""
        head = self.fetch(old_source, output_frame) if old_source is not None else None
        tail = self.fetch(new_source, output_frame) if new_source is not None else None
        if head is None or tail is None:
            return None
        cut = self.geometry.switch_word
        return head[:cut] + tail[cut:]


# PLAYOUT

class Playout:
    """Regenerates TRS and EDH on a stream of output frames."""

    def __init__(self, geometry):
        self.geometry = geometry
        self.previous = None                # CRCs of the last output field, None after reset

    def reset(self):
        self.previous = None

    def frame(self, words):
        g = self.geometry
        count = g.frame_samples()
        samples = unpack(words, count) if words is not None else black_frame_samples(g)
        lines = {}
        for i, line in enumerate(g.frame_lines()):
            lines[line] = list(samples[i * g.samples:(i + 1) * g.samples])
            f, v = line_flags(g, line)
            lines[line][0:4] = trs(f, v, 1)
            lines[line][g.active_start - 4:g.active_start] = trs(f, v, 0)

        packets = []
        for field in (0, 1):
            edh_line = g.edh1_line if field == 0 else g.edh2_line
            if self.previous is None:
                packet = edh_packet(0, 0, ap_valid=False, ff_valid=False)
            else:
                packet = edh_packet(*self.previous)
            lines[edh_line][edh_slice(g)] = packet
            packets.append(packet)
            self.previous = field_crcs(g, lambda l: lines[l], field)

        out = []
        for line in g.frame_lines():
            out.extend(lines[line])
        return out, packets


def black_frame_samples(geometry):
    samples = []
    for line in geometry.frame_lines():
        samples.extend(blank_line(geometry, line))
    return samples


# VECTOR FILES

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")
