import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fbc_model as model  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases")
LINES = 16
RECORD_WORDS32 = model.RECORD_WORDS32


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def record_words(words128, y, s):
    """The 116 32-bit words of segment s of line y."""
    words = []
    for n in range(model.RECORD_WORDS128):
        word = words128[model.LINE_WORDS128 * y + model.RECORD_WORDS128 * s + n]
        words.extend(model.stream_words(word, 32, 4))
    return words


def segment_pixels(beats, y, s):
    pixels = []
    for x in range(model.SEGMENT_PIXELS):
        beat = beats[model.SEGMENT_PIXELS * y + x]
        pixels.append((beat >> (20 * s)) & 0xFFFFF)
    return pixels


def case_stream(name, s):
    """Records of a case as they are, against the case's own expected pixels."""
    words128 = read_hex(os.path.join(CASE_DIR, name + ".rec.hex"))
    beats = read_hex(os.path.join(CASE_DIR, name + ".out.hex"))
    records = [(record_words(words128, y, s), y == 0) for y in range(LINES)]
    expected = []
    for y in range(LINES):
        expected.extend((p, y == 0 and x == 0) for x, p in enumerate(segment_pixels(beats, y, s)))
    return records, expected


def model_pixels(records):
    """Expected pixels of any record sequence, from the reference decoder."""
    expected = []
    above = None
    for words, sof in records:
        if sof:
            above = None
        result = model.decode_segment(words, 0, above)
        above = result["recon"]
        g_plane, rb_plane = above
        for x in range(model.SEGMENT_PIXELS):
            expected.append(((rb_plane[x] << 10) | g_plane[x], sof and x == 0))
    return expected


def ones_stream(name, s, where):
    """All-ones records at the start of a stream or in the middle of a case's frame."""
    ones = [0xFFFFFFFF] * RECORD_WORDS32
    records, expected = case_stream(name, s)
    if where == "first":
        records = [(ones, True), (ones, False)] + records
        expected = model_pixels(records[:2]) + expected
    else:
        records[5] = (ones, False)
        expected = model_pixels(records)
    return records, expected


def synthetic_stream(seed):
    """Records of random groups, one residual width a line (0 to 15), so that wide lines are cut."""
    generator = random.Random(seed)
    records = []
    for y in range(LINES):
        width = y if y < 16 else generator.randrange(16)
        stream = model.BitWriter()
        for _ in range(model.GROUPS):
            stream.put(generator.randrange(16), 4)
            stream.put(width, 4)
            stream.put(width, 4)
            for _ in range(2 * model.GROUP_PIXELS):
                stream.put(generator.getrandbits(width) if width else 0, width)
        words = model.stream_words(stream.value, 32, RECORD_WORDS32)
        records.append((words, y == 0))
    return records, model_pixels(records)


def write(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--case")
    parser.add_argument("--segment", type=int, default=0)
    parser.add_argument("--ones", choices=["none", "first", "middle"], default="none")
    parser.add_argument("--synthetic", type=int, help="random groups with this seed instead of a case")
    args = parser.parse_args()

    if args.synthetic is not None:
        records, expected = synthetic_stream(args.synthetic)
    elif args.ones == "none":
        records, expected = case_stream(args.case, args.segment)
        # The model must agree with the case files, or the comparison means little.
        assert [p for p, _ in model_pixels(records)] == [p for p, _ in expected], args.case
    else:
        records, expected = ones_stream(args.case, args.segment, args.ones)

    # Word: {sof, sol, data}. Pixel: {sof, R/B, G}.
    words = []
    for data, sof in records:
        for m, word in enumerate(data):
            words.append(((int(sof and m == 0)) << 33) | (int(m == 0) << 32) | word)
    pixels = [(int(sof) << 20) | p for p, sof in expected]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write(args.out + ".words.hex", words, 9)
    write(args.out + ".pixels.hex", pixels, 6)


if __name__ == "__main__":
    main()
