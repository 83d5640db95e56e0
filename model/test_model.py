import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fbc_model as model
import make_cases

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def encoded_cases():
    if not hasattr(encoded_cases, "results"):
        results = {}
        for name, picture in make_cases.CASES:
            frame = picture()
            results[name] = (frame,) + model.encode_frame(frame)
        encoded_cases.results = results
    return encoded_cases.results


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


# ARITHMETIC
@test
def worst_group_table():
    assert model.W == [100, 100, 92, 84, 76, 68, 60, 52, 44, 36], model.W


@test
def masked_form_exhaustive():
    # Every v, p and k, about 10.5 million points.
    for k in range(model.MAX_STEP + 1):
        for p in range(1024):
            for v in range(1024):
                q, shifted = model.quantize_shift(v, p, k)
                assert shifted == model.reconstruct_masked(v, p, k), (v, p, k)
                assert model.dequantize(q, p, k) == shifted, (v, p, k)


@test
def overflow_corner():
    # r + h = 1024 at k = 1 must not wrap to -1024.
    assert model.quantize(1023, 0, 1) == (512, 1023)
    assert model.quantize(0, 1023, 9) == (-2, 0)


@test
def prediction_choice():
    recon = [7] * model.SEGMENT_PIXELS
    above = [0] * model.SEGMENT_PIXELS
    above[8], above[9], above[11] = 100, 100, 300
    assert model.predict(recon, above, 10, model.G_SPACING) == 100
    assert model.predict(recon, above, 10, model.RB_SPACING) == 100
    above[13] = 300
    assert model.predict(recon, above, 10, model.G_SPACING) == 100
    assert model.predict(recon, above, 10, model.RB_SPACING) == 300
    above[8], above[11], above[12] = 0, 120, 300
    assert model.predict(recon, above, 10, model.G_SPACING) == 7

    # Substitutes
    flat = [300] * model.SEGMENT_PIXELS
    assert model.predict(recon, flat, 10, model.RB_SPACING) == 7
    assert model.predict(recon, flat, 1, model.RB_SPACING) == 512
    assert model.predict(recon, flat, 0, model.G_SPACING) == 512
    assert model.predict(recon, flat, 2, model.RB_SPACING) == 7
    assert model.predict(recon, flat, 359, model.G_SPACING) == 300
    assert model.predict(recon, None, 5, model.G_SPACING) == 7


@test
def known_record():
    g_plane = [512] * model.SEGMENT_PIXELS
    g_plane[1:3] = [513, 511]
    rb_plane = [512] * model.SEGMENT_PIXELS
    record = model.encode_segment(g_plane, rb_plane)
    assert record["bits"] == 20 + 89 * 12, record["bits"]
    assert model.stream_words(record["stream"], 32, 2) == [0x00064020, 0], hex(record["stream"])


@test
def frame_address():
    assert model.word_address(0, 1, 2, 3) == 87 + 58 + 3
    assert model.word_address(44644, 2499, 2, 28) == (1 << 18) - 1
    assert model.word_address(44645, 2499, 2, 28) == 0


# CASES
@test
def cases_round_trip():
    for name, (frame, words, recon, records) in encoded_cases().items():
        assert model.decode_frame(words, make_cases.LINES) == recon, name


@test
def cases_within_record():
    for name, (frame, words, recon, records) in encoded_cases().items():
        largest = max(record["bits"] for record in records)
        assert largest <= model.RECORD_BITS, (name, largest)


@test
def full_scale_segment_within_record():
    g_plane = [1023 * (x % 2) for x in range(model.SEGMENT_PIXELS)]
    rb_plane = [1023 * (x // 2 % 2) for x in range(model.SEGMENT_PIXELS)]
    record = model.encode_segment(g_plane, rb_plane)
    assert record["bits"] <= model.RECORD_BITS, record["bits"]


@test
def steps_reach_every_chosen_k():
    frame, words, recon, records = encoded_cases()["steps"]
    seen = {k for record in records for k in record["steps"]}
    missing = sorted(set(range(model.MAX_STEP + 1)) - {1} - seen)
    assert not missing, "k never chosen: %s" % missing


@test
def step_one_never_chosen():
    assert model.W[1] == model.W[0]
    for name, (frame, words, recon, records) in encoded_cases().items():
        seen = {k for record in records for k in record["steps"]}
        assert 1 not in seen, name


@test
def case_files_current():
    for name, (frame, words, recon, records) in encoded_cases().items():
        prefix = os.path.join(make_cases.CASE_DIR, name)
        assert read_hex(prefix + ".pix.hex") == [int(b, 16) for b in make_cases.beat_lines(frame)], name
        assert read_hex(prefix + ".out.hex") == [int(b, 16) for b in make_cases.beat_lines(recon)], name
        assert read_hex(prefix + ".rec.hex") == words, name
        assert read_hex(prefix + ".bits.hex") == [record["bits"] for record in records], name
    ones = read_hex(os.path.join(make_cases.CASE_DIR, "ones.rec.hex"))
    assert ones == [(1 << 128) - 1] * (make_cases.LINES * model.LINE_WORDS128)


# RECORDS THE ENCODER DID NOT WRITE
@test
def all_ones_record():
    words = [0xFFFFFFFF] * model.RECORD_WORDS32 * 2
    result = model.decode_segment(words)
    assert result["next"] == 116, result["next"]
    assert result["highest"] < model.RECORD_BITS
    assert result["cut"]
    lines = model.decode_frame([(1 << 128) - 1] * (make_cases.LINES * model.LINE_WORDS128), make_cases.LINES)
    assert len(lines) == make_cases.LINES


def full_groups(count, lead=0):
    """A stream of groups at k = 0 with both widths 11, after `lead` empty groups."""
    stream = model.BitWriter()
    rng = random.Random(5)
    for group in range(lead + count):
        wide = 11 if group >= lead else 0
        stream.put(0, 4)
        stream.put(wide, 4)
        stream.put(wide, 4)
        for _ in range(8):
            stream.put(rng.randrange(2048), wide)
    return stream


def words_of(value):
    return model.stream_words(value, 32, model.RECORD_WORDS32)


@test
def record_ending_at_limit():
    stream = full_groups(36)
    assert stream.length == model.RECORD_BITS
    result = model.decode_segment(words_of(stream.value))
    assert result["highest"] == model.RECORD_BITS - 1
    assert result["cut"]

    # Bits past the limit are never read.
    tail = ((1 << (model.STREAM_BITS - model.RECORD_BITS)) - 1) << model.RECORD_BITS
    assert model.decode_segment(words_of(stream.value | tail))["recon"] == result["recon"]


@test
def record_cut_at_limit():
    stream = full_groups(36, lead=1)
    cut_start = 12 + 35 * 100
    assert stream.length == cut_start + 100
    clipped = stream.value & ((1 << cut_start) - 1)
    filled = clipped | (((1 << (model.STREAM_BITS - cut_start)) - 1) << cut_start)

    # Group 36 runs past bit 3,600, so it and every later group decode as the prediction.
    result = model.decode_segment(words_of(stream.value))
    assert result["cut"]
    assert result["highest"] < model.RECORD_BITS
    assert model.decode_segment(words_of(clipped))["recon"] == result["recon"]
    assert model.decode_segment(words_of(filled))["recon"] == result["recon"]
    g_recon, rb_recon = result["recon"]
    for x in range(36 * 4, model.SEGMENT_PIXELS):
        assert g_recon[x] == model.predict(g_recon, None, x, model.G_SPACING)
        assert rb_recon[x] == model.predict(rb_recon, None, x, model.RB_SPACING)


@test
def invalid_fields():
    stream = model.BitWriter()
    stream.put(15, 4)
    stream.put(15, 4)
    stream.put(0, 4)
    for _ in range(4):
        stream.put(0x7FFF, 15)
    result = model.decode_segment(words_of(stream.value))
    g_recon = result["recon"][0]
    assert g_recon[:4] == [0, 0, 0, 0], g_recon[:4]
    assert not result["cut"]


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            reason = traceback.format_exc().strip().splitlines()[-1]
            print("FAIL %s: %s" % (function.__name__, reason))
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
