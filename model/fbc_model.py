# FORMAT
SEGMENTS = 3
SEGMENT_PIXELS = 360
LINE_PIXELS = SEGMENTS * SEGMENT_PIXELS
GROUP_PIXELS = 4
GROUPS = SEGMENT_PIXELS // GROUP_PIXELS
OUTSIDE = 512                   # substitute for every position outside the segment
MAX_VALUE = 1023
MAX_STEP = 9

# RECORD
RECORD_BITS = 3600
STREAM_BITS = 3712
RECORD_WORDS32 = STREAM_BITS // 32
RECORD_WORDS128 = STREAM_BITS // 128
LINE_WORDS128 = SEGMENTS * RECORD_WORDS128
HEADER_BITS = 12
FIELD_BITS = 4
WIDTH_LIMIT = 11
ADDRESS_BITS = 18

G_SPACING = 1
RB_SPACING = 2

REVISIONS = ("base", "final")


def clamp(value):
    return min(max(value, 0), MAX_VALUE)


def rounding(k):
    return (1 << (k - 1)) if k > 0 else 0


def width(values):
    """Smallest two's complement width that holds every value, 0 if all are zero."""
    w = 0
    while not all(-(1 << w) <= 2 * v < (1 << w) for v in values):
        w += 1
    return w


def coded_range(k):
    return ((-MAX_VALUE + rounding(k)) >> k, (MAX_VALUE + rounding(k)) >> k)


def worst_group_bits(k):
    return HEADER_BITS + 2 * GROUP_PIXELS * width(coded_range(k))


W = [worst_group_bits(k) for k in range(MAX_STEP + 1)]


# QUANTIZER
def quantize_shift(v, p, k):
    q = (v - p + rounding(k)) >> k
    return q, clamp(p + (q << k))


def to_signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def reconstruct_masked(v, p, k):
    # The encoder's form, with every intermediate held to 12 bits as in the loop.
    mask = ~((1 << k) - 1) & 0xFFF
    residual = to_signed12(v - p)
    rounded = to_signed12(residual + rounding(k))
    total = to_signed12(p + (rounded & mask))
    return clamp(total)


def quantize(v, p, k):
    q, recon = quantize_shift(v, p, k)
    assert recon == reconstruct_masked(v, p, k), (v, p, k)
    return q, recon


def dequantize(q, p, k):
    return clamp(p + (q << k))


# PREDICTION
def mean_candidate(upper_far_left, upper_left, upper_right, upper_far_right):
    """Quotient of the final revision's interpolation, unclamped (-128 to 1151)."""
    inner = upper_left + upper_right
    outer = upper_far_left + upper_far_right
    return (9 * inner - outer + 8) >> 4


def predict(recon, above, x, spacing, revision="base"):
    def upper(i):
        if above is None or i < 0 or i >= SEGMENT_PIXELS:
            return OUTSIDE
        return above[i]

    left = recon[x - spacing] if x >= spacing else OUTSIDE
    upper_far_left = upper(x - 1 - spacing)
    upper_left = upper(x - 1)
    upper_right = upper(x + 1)
    upper_far_right = upper(x + 1 + spacing)

    gradient_left = abs(upper_left - upper_far_left)
    gradient_centre = abs(upper_right - upper_left)
    gradient_right = abs(upper_far_right - upper_right)

    # The mean candidate is used only where UR lies inside the segment. At
    # x = 359 both outer samples on the right are substitutes and the mean
    # would be pulled towards 512.
    if revision == "final" and x + 1 < SEGMENT_PIXELS:
        bend = (upper_left - upper_far_left) - (upper_far_right - upper_right)
        if -gradient_centre < bend < gradient_centre:
            mean = mean_candidate(upper_far_left, upper_left, upper_right, upper_far_right)
            if not min(upper_left, upper_right) <= mean <= max(upper_left, upper_right):
                raise ArithmeticError("mean candidate %d outside UL %d and UR %d at x = %d"
                                      % (mean, upper_left, upper_right, x))
            return mean

    if gradient_centre <= gradient_left and gradient_centre <= gradient_right:
        return left
    if gradient_left <= gradient_right:
        return upper_left
    return upper_right


# RATE CONTROL
def choose_step(group, steps, sizes):
    if group < 2:
        return 0
    used = sum(sizes[:group - 2]) + W[steps[group - 2]] + W[steps[group - 1]]
    later = W[MAX_STEP] * (GROUPS - 1 - group)
    for k in range(MAX_STEP + 1):
        if used + W[k] + later <= RECORD_BITS:
            return k
    raise AssertionError("no step fits group %d" % group)


# BIT STREAM
class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, bits):
        self.value |= (field & ((1 << bits) - 1)) << self.length
        self.length += bits


class BitReader:
    """Reads a record from 32-bit words and never looks past the record limit."""

    def __init__(self, words, start=0):
        self.words = words
        self.start = start
        self.position = 0
        self.highest = -1

    def fits(self, bits):
        return self.position + bits <= RECORD_BITS

    def get(self, bits):
        assert self.fits(bits)
        field = 0
        for i in range(bits):
            bit = self.position + i
            word = self.words[self.start + bit // 32]
            field |= ((word >> (bit % 32)) & 1) << i
        if bits:
            self.highest = self.position + bits - 1
        self.position += bits
        return field

    def end(self):
        # Whole record is consumed whatever it held.
        return self.start + RECORD_WORDS32


def signed(field, bits):
    if bits and field & (1 << (bits - 1)):
        return field - (1 << bits)
    return field


# ENCODER
def encode_segment(g_line, rb_line, above=None, revision="base"):
    """Code one segment line; above is the (G, R/B) reconstruction of the line above or None."""
    assert revision in REVISIONS, revision
    g_above, rb_above = above if above is not None else (None, None)
    g_recon = [0] * SEGMENT_PIXELS
    rb_recon = [0] * SEGMENT_PIXELS
    steps, sizes = [], []
    stream = BitWriter()

    for group in range(GROUPS):
        k = choose_step(group, steps, sizes)
        g_codes, rb_codes = [], []

        for x in range(GROUP_PIXELS * group, GROUP_PIXELS * (group + 1)):
            p = predict(g_recon, g_above, x, G_SPACING, revision)
            q, g_recon[x] = quantize(g_line[x], p, k)
            g_codes.append(q)
            p = predict(rb_recon, rb_above, x, RB_SPACING, revision)
            q, rb_recon[x] = quantize(rb_line[x], p, k)
            rb_codes.append(q)

        g_width = width(g_codes)
        rb_width = width(rb_codes)
        start = stream.length
        stream.put(k, FIELD_BITS)
        stream.put(g_width, FIELD_BITS)
        stream.put(rb_width, FIELD_BITS)
        for q in g_codes:
            stream.put(q, g_width)
        for q in rb_codes:
            stream.put(q, rb_width)

        steps.append(k)
        sizes.append(stream.length - start)
        assert sizes[-1] <= W[k]

    assert stream.length <= RECORD_BITS
    return {"stream": stream.value, "bits": stream.length, "steps": steps,
            "sizes": sizes, "recon": (g_recon, rb_recon)}


def stream_words(stream, bits_per_word, count):
    mask = (1 << bits_per_word) - 1
    return [(stream >> (bits_per_word * n)) & mask for n in range(count)]


# DECODER
def decode_segment(words, start=0, above=None, revision="base"):
    """Decode the record at words[start] (32-bit words); returns the reconstruction and the next word index."""
    assert revision in REVISIONS, revision
    g_above, rb_above = above if above is not None else (None, None)
    g_recon = [0] * SEGMENT_PIXELS
    rb_recon = [0] * SEGMENT_PIXELS
    reader = BitReader(words, start)
    cut = False

    for group in range(GROUPS):
        k, g_codes, rb_codes = 0, [0] * GROUP_PIXELS, [0] * GROUP_PIXELS
        if not cut and reader.fits(HEADER_BITS):
            mark = reader.position
            k = min(reader.get(FIELD_BITS), MAX_STEP)
            g_width = reader.get(FIELD_BITS)
            rb_width = reader.get(FIELD_BITS)
            if reader.fits(GROUP_PIXELS * (g_width + rb_width)):
                g_codes = [decode_code(reader.get(g_width), g_width) for _ in range(GROUP_PIXELS)]
                rb_codes = [decode_code(reader.get(rb_width), rb_width) for _ in range(GROUP_PIXELS)]
            else:
                reader.position = mark
                cut = True
        else:
            cut = True

        for i in range(GROUP_PIXELS):
            x = GROUP_PIXELS * group + i
            g_recon[x] = dequantize(g_codes[i], predict(g_recon, g_above, x, G_SPACING, revision), k)
            rb_recon[x] = dequantize(rb_codes[i], predict(rb_recon, rb_above, x, RB_SPACING, revision), k)

    return {"recon": (g_recon, rb_recon), "next": reader.end(), "highest": reader.highest,
            "cut": cut}


def decode_code(field, bits):
    # Widths above 11 keep only their low 11 bits, sign included.
    if bits > WIDTH_LIMIT:
        return signed(field & ((1 << WIDTH_LIMIT) - 1), WIDTH_LIMIT)
    return signed(field, bits)


# FRAMES
def split_line(line):
    """line is 1080 (G, R/B) pixels; returns per segment its G and R/B planes."""
    planes = []
    for s in range(SEGMENTS):
        pixels = line[SEGMENT_PIXELS * s:SEGMENT_PIXELS * (s + 1)]
        planes.append(([g for g, _ in pixels], [rb for _, rb in pixels]))
    return planes


def join_line(planes):
    line = []
    for g_plane, rb_plane in planes:
        line.extend(zip(g_plane, rb_plane))
    return line


def word_address(base, y, s, n):
    return (base + LINE_WORDS128 * y + RECORD_WORDS128 * s + n) % (1 << ADDRESS_BITS)


def encode_frame(lines, revision="base"):
    """Returns the 128-bit words (index 87y + 29s + n), the reconstruction and the record results."""
    words, recon, records = [], [], []
    above = [None] * SEGMENTS
    for line in lines:
        planes = []
        for s, (g_plane, rb_plane) in enumerate(split_line(line)):
            record = encode_segment(g_plane, rb_plane, above[s], revision)
            words.extend(stream_words(record["stream"], 128, RECORD_WORDS128))
            above[s] = record["recon"]
            planes.append(record["recon"])
            records.append(record)
        recon.append(join_line(planes))
    return words, recon, records


def decode_frame(words128, line_count, revision="base"):
    words = []
    for word in words128[:line_count * LINE_WORDS128]:
        words.extend(stream_words(word, 32, 4))

    lines = []
    above = [None] * SEGMENTS
    position = 0
    for _ in range(line_count):
        planes = []
        for s in range(SEGMENTS):
            result = decode_segment(words, position, above[s], revision)
            position = result["next"]
            above[s] = result["recon"]
            planes.append(result["recon"])
        lines.append(join_line(planes))
    assert position == len(words)
    return lines


# BEATS
def line_beats(line):
    beats = []
    for x in range(SEGMENT_PIXELS):
        beat = 0
        for s in range(SEGMENTS):
            g, rb = line[SEGMENT_PIXELS * s + x]
            beat |= ((rb << 10) | g) << (20 * s)
        beats.append(beat)
    return beats
