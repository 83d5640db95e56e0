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


def encoded_cases(revision="base"):
    if not hasattr(encoded_cases, "results"):
        encoded_cases.results = {}
    if revision not in encoded_cases.results:
        results = {}
        for name, picture in make_cases.CASES:
            frame = picture(revision)
            results[name] = (frame,) + model.encode_frame(frame, revision)
        encoded_cases.results[revision] = results
    return encoded_cases.results[revision]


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


# FINAL REVISION
def mean_reference(upper_far_left, upper_left, upper_right, upper_far_right):
    # The 13-bit form of the candidate, as the predictor builds it from the
    # differences of the outer gradients.
    inner = upper_left + upper_right
    bend = (upper_left - upper_far_left) - (upper_far_right - upper_right)
    quotient = (inner + (bend >> 3) + 1) >> 1
    assert -128 <= quotient <= 1151
    return quotient


@test
def mean_candidate_values():
    assert model.mean_candidate(0, 0, 0, 0) == 0
    assert model.mean_candidate(1023, 1023, 1023, 1023) == 1023
    assert model.mean_candidate(512, 512, 512, 512) == 512

    # The quotient is not clamped, and its ends lie outside the sample range
    assert model.mean_candidate(0, 1023, 1023, 0) == 1151
    assert model.mean_candidate(1023, 0, 0, 1023) == -128
    assert model.mean_candidate(1023, 0, 1, 1023) == -127
    assert model.mean_candidate(0, 1023, 1000, 0) == 1138

    # Straight line above gives the plain mean
    assert model.mean_candidate(100, 200, 300, 400) == 250
    assert model.mean_candidate(400, 300, 200, 100) == 250

    # Halves round upward, other fractions to the nearest
    assert model.mean_candidate(32, 4, 4, 32) == 1
    assert model.mean_candidate(33, 4, 4, 32) == 0
    assert model.mean_candidate(0, 0, 1, 0) == 1
    assert model.mean_candidate(0, 0, 1, 5) == 0
    assert model.mean_candidate(0, 100, 101, 0) == 113


@test
def mean_candidate_short_form():
    # Every sum of the inner and of the outer pair, about 4.2 million points.
    for inner in range(2047):
        upper_left = min(inner, 1023)
        upper_right = inner - upper_left
        for outer in range(2047):
            far_left = min(outer, 1023)
            far_right = outer - far_left
            assert model.mean_candidate(far_left, upper_left, upper_right, far_right) == \
                mean_reference(far_left, upper_left, upper_right, far_right), (inner, outer)


def plane_above(values, x, spacing):
    """Line above with ULL, UL, UR, URR of position x set to values and 512 elsewhere."""
    above = [512] * model.SEGMENT_PIXELS
    for offset, value in zip((-1 - spacing, -1, 1, 1 + spacing), values):
        if 0 <= x + offset < model.SEGMENT_PIXELS:
            above[x + offset] = value
    return above


@test
def final_choice_order():
    recon = [7] * model.SEGMENT_PIXELS
    for spacing in (model.G_SPACING, model.RB_SPACING):
        def final(values):
            return model.predict(recon, plane_above(values, 20, spacing), 20, spacing, "final")

        def base(values):
            return model.predict(recon, plane_above(values, 20, spacing), 20, spacing)

        # Straight slope: mean ahead of L and of the diagonals
        assert final((100, 200, 300, 400)) == 250
        assert base((100, 200, 300, 400)) == 7

        # Edge between UL and UR with flat sides: gd = 0 < gc
        assert final((0, 0, 1000, 1000)) == 500
        assert base((0, 0, 1000, 1000)) == 0

        # bend equal to gc leaves the base order: bend = -10, gc = 10, gl = 0, gr = 10
        assert final((100, 100, 110, 120)) == 100
        # bend one inside gc: bend = -9, gc = 10
        assert final((100, 100, 110, 119)) == model.mean_candidate(100, 100, 110, 119) == 104
        # The same on the other side: bend = 10 and 9
        assert final((90, 100, 110, 110)) == base((90, 100, 110, 110)) == 110
        assert final((91, 100, 110, 110)) == model.mean_candidate(91, 100, 110, 110) == 106

        # Flat across the sample: gc = 0, so L
        assert final((0, 300, 300, 0)) == 7
        assert final((300, 300, 300, 300)) == 7

        # Edge beside the sample: gd = 500 > gc = 20, base order picks UR
        assert final((0, 500, 520, 520)) == base((0, 500, 520, 520)) == 520
        # gd > gc with gl <= gr picks UL
        assert final((510, 500, 520, 1020)) == base((510, 500, 520, 1020)) == 500


@test
def final_candidate_between_diagonals():
    rng = random.Random(17)
    corners = [0, 1, 2, 511, 512, 1021, 1022, 1023]
    points = [(a, b, c, d) for a in corners for b in corners for c in corners for d in corners]
    points += [tuple(rng.randrange(1024) for _ in range(4)) for _ in range(100000)]
    chosen = 0
    for values in points:
        far_left, upper_left, upper_right, far_right = values
        gradient_centre = abs(upper_right - upper_left)
        # Two compares on the bend and its negation, as the predictor makes them
        bend_down = (upper_left - far_left) - (far_right - upper_right)
        bend_up = (far_right - upper_right) - (upper_left - far_left)
        inside = bend_down < gradient_centre and bend_up < gradient_centre
        assert inside == (abs(upper_left + upper_right - far_left - far_right) < gradient_centre), values
        if not inside:
            continue
        chosen += 1
        quotient = model.mean_candidate(*values)
        assert min(upper_left, upper_right) <= quotient <= max(upper_left, upper_right), values
        above = plane_above(values, 20, model.G_SPACING)
        assert model.predict([7] * model.SEGMENT_PIXELS, above, 20, model.G_SPACING, "final") == quotient
    assert chosen > 10000, chosen


@test
def final_candidate_check_raises():
    # A candidate outside UL and UR must stop the model, not be predicted.
    above = plane_above((100, 200, 300, 400), 20, model.G_SPACING)
    recon = [7] * model.SEGMENT_PIXELS
    proper = model.mean_candidate
    model.mean_candidate = lambda far_left, left, right, far_right: left + right
    try:
        model.predict(recon, above, 20, model.G_SPACING, "final")
    except ArithmeticError:
        pass
    else:
        raise AssertionError("candidate outside the diagonals accepted")
    finally:
        model.mean_candidate = proper
    assert model.predict(recon, above, 20, model.G_SPACING, "final") == 250


@test
def final_segment_edges():
    recon = [7] * model.SEGMENT_PIXELS
    for spacing in (model.G_SPACING, model.RB_SPACING):
        # Line 0: L everywhere, 512 where L is outside
        for x in range(model.SEGMENT_PIXELS):
            expected = 7 if x >= spacing else 512
            assert model.predict(recon, None, x, spacing, "final") == expected, (spacing, x)

        # x = 0: D if gr < gc, else 512
        above = plane_above((0, 0, 600, 620), 0, spacing)
        assert model.predict(recon, above, 0, spacing, "final") == model.mean_candidate(512, 512, 600, 620)
        above = plane_above((0, 0, 600, 700), 0, spacing)
        assert model.predict(recon, above, 0, spacing, "final") == 512
        above = plane_above((0, 0, 512, 900), 0, spacing)
        assert model.predict(recon, above, 0, spacing, "final") == 512

        # x = 359 chooses as the base revision: L if UL = 512, else UL if
        # UL = ULL, else 512
        for values in ((620, 600, 0, 0), (700, 600, 0, 0), (900, 512, 0, 0), (1000, 1000, 0, 0)):
            above = plane_above(values, 359, spacing)
            assert model.predict(recon, above, 359, spacing, "final") == \
                model.predict(recon, above, 359, spacing), (spacing, values)
        assert model.predict(recon, plane_above((620, 600, 0, 0), 359, spacing), 359, spacing, "final") == 512
        assert model.predict(recon, plane_above((900, 512, 0, 0), 359, spacing), 359, spacing, "final") == 7
        assert model.predict(recon, plane_above((600, 600, 0, 0), 359, spacing), 359, spacing, "final") == 600

        # A flat line above at 1000: the mean would give 756 at x = 359, UL is exact
        level = [1000] * model.SEGMENT_PIXELS
        assert model.predict(recon, level, 359, spacing, "final") == 1000
        assert model.predict(recon, level, 0, spacing, "final") == 756
        assert model.predict(recon, level, 180, spacing, "final") == 7

        # x = 1 and 358: only the outer sample is a substitute, and D is chosen
        # only because it reads as 512
        above = plane_above((0, 520, 600, 680), 1, spacing)
        assert model.predict(recon, above, 1, spacing, "final") == model.mean_candidate(512, 520, 600, 680) == 556
        above = plane_above((680, 600, 520, 0), 358, spacing)
        assert model.predict(recon, above, 358, spacing, "final") == model.mean_candidate(680, 600, 520, 512) == 556
        above = plane_above((680, 600, 520, 0), 358, spacing)
        assert model.predict(recon, above, 358, spacing) == 520

    # R/B x = 2 and 357 still read a substitute, G does not
    above = plane_above((0, 520, 600, 680), 2, model.RB_SPACING)
    assert model.predict(recon, above, 2, model.RB_SPACING, "final") == 556
    above = plane_above((680, 600, 520, 0), 357, model.RB_SPACING)
    assert model.predict(recon, above, 357, model.RB_SPACING, "final") == 556
    above = plane_above((0, 520, 600, 680), 2, model.G_SPACING)
    assert model.predict(recon, above, 2, model.G_SPACING, "final") == 7
    above = plane_above((680, 600, 520, 0), 357, model.G_SPACING)
    assert model.predict(recon, above, 357, model.G_SPACING, "final") == 7


@test
def revision_switch():
    rng = random.Random(29)
    g_plane = [rng.randrange(1024) for _ in range(model.SEGMENT_PIXELS)]
    rb_plane = [rng.randrange(1024) for _ in range(model.SEGMENT_PIXELS)]
    first = model.encode_segment(g_plane, rb_plane)
    assert model.encode_segment(g_plane, rb_plane, revision="base") == first
    second = model.encode_segment(g_plane, rb_plane, first["recon"], "final")
    assert second != model.encode_segment(g_plane, rb_plane, first["recon"])
    words = model.stream_words(second["stream"], 32, model.RECORD_WORDS32)
    assert model.decode_segment(words, 0, first["recon"], "final")["recon"] == second["recon"]
    try:
        model.encode_segment(g_plane, rb_plane, revision="other")
    except AssertionError:
        pass
    else:
        raise AssertionError("unknown revision accepted")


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
    for revision in model.REVISIONS:
        for name, (frame, words, recon, records) in encoded_cases(revision).items():
            assert model.decode_frame(words, make_cases.LINES, revision) == recon, (revision, name)


@test
def cases_within_record():
    for revision in model.REVISIONS:
        for name, (frame, words, recon, records) in encoded_cases(revision).items():
            largest = max(record["bits"] for record in records)
            assert largest <= model.RECORD_BITS, (revision, name, largest)


@test
def full_scale_segment_within_record():
    g_plane = [1023 * (x % 2) for x in range(model.SEGMENT_PIXELS)]
    rb_plane = [1023 * (x // 2 % 2) for x in range(model.SEGMENT_PIXELS)]
    record = model.encode_segment(g_plane, rb_plane)
    assert record["bits"] <= model.RECORD_BITS, record["bits"]


@test
def steps_reach_every_chosen_k():
    for revision in model.REVISIONS:
        frame, words, recon, records = encoded_cases(revision)["steps"]
        seen = {k for record in records for k in record["steps"]}
        missing = sorted(set(range(model.MAX_STEP + 1)) - {1} - seen)
        assert not missing, "%s: k never chosen: %s" % (revision, missing)


@test
def step_one_never_chosen():
    assert model.W[1] == model.W[0]
    for revision in model.REVISIONS:
        for name, (frame, words, recon, records) in encoded_cases(revision).items():
            seen = {k for record in records for k in record["steps"]}
            assert 1 not in seen, (revision, name)


@test
def case_files_current():
    for revision in model.REVISIONS:
        for name, (frame, words, recon, records) in encoded_cases(revision).items():
            prefix = os.path.join(make_cases.CASE_DIRS[revision], name)
            assert read_hex(prefix + ".pix.hex") == [int(b, 16) for b in make_cases.beat_lines(frame)], (revision, name)
            assert read_hex(prefix + ".out.hex") == [int(b, 16) for b in make_cases.beat_lines(recon)], (revision, name)
            assert read_hex(prefix + ".rec.hex") == words, (revision, name)
            assert read_hex(prefix + ".bits.hex") == [record["bits"] for record in records], (revision, name)
        ones = read_hex(os.path.join(make_cases.CASE_DIRS[revision], "ones.rec.hex"))
        assert ones == [(1 << 128) - 1] * (make_cases.LINES * model.LINE_WORDS128), revision


@test
def case_file_headers():
    for revision in model.REVISIONS:
        for name in os.listdir(make_cases.CASE_DIRS[revision]):
            path = os.path.join(make_cases.CASE_DIRS[revision], name)
            if name.endswith(".hex"):
                with open(path) as handle:
                    assert handle.readline() == make_cases.HEADERS[revision], path


@test
def base_cases_unchanged_by_switch():
    # The base cases stand in the repository and this compares against them, so
    # a change to the base revision shows up here as well as in case_files_current.
    for name, (frame, words, recon, records) in encoded_cases("base").items():
        assert model.encode_frame(frame)[0] == words, name
        prefix = os.path.join(make_cases.CASE_DIR, name)
        assert read_hex(prefix + ".rec.hex") == words, name


@test
def final_first_line_as_base():
    line_words = model.LINE_WORDS128
    for name, (frame, words, recon, records) in encoded_cases("final").items():
        base_words = encoded_cases("base")[name][1]
        assert words[:line_words] == base_words[:line_words], name


# RECORDS THE ENCODER DID NOT WRITE
@test
def all_ones_record():
    words = [0xFFFFFFFF] * model.RECORD_WORDS32 * 2
    result = model.decode_segment(words)
    assert result["next"] == 116, result["next"]
    assert result["highest"] < model.RECORD_BITS
    assert result["cut"]
    for revision in model.REVISIONS:
        lines = model.decode_frame([(1 << 128) - 1] * (make_cases.LINES * model.LINE_WORDS128),
                                   make_cases.LINES, revision)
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
