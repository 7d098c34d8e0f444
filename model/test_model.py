# Reference model self-tests

import filecmp
import random
import shutil
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import sra_model
from coefficients import coefficient_rom
from sra_model import (ASCANS, BEATS, DEPTHS, GAIN_ENTRIES, GAIN_ONE, LAGS, RESET_GAINS, WINDOWS, SraModel,
                       encode_header, estimate_peak, fit_register, fit_window, store_gain, to_signed,
                       unpack_beats)

REPO = Path(__file__).resolve().parent.parent
SPEC = REPO / "doc" / "spec.rst"
CASES = REPO / "tests" / "cases"
FULL_GAIN = [GAIN_ONE] * 16
SCORE_BITS = 25
LOW_BITS = 8


def zero_sums():
    return [[0] * DEPTHS for _ in range(ASCANS)]


def speckle_profile(seed, length):
    rng = random.Random(seed)
    return [[rng.randrange(8000, 56000) for _ in range(length)] for _ in range(ASCANS)]


def shifted_pair(seed, offset, motion):
    # Reference row r is profile row r + 200, and live row d holds reference row d + offset + motion
    profile = speckle_profile(seed, 700)
    ref = [[profile[a][d + 200] for d in range(DEPTHS)] for a in range(ASCANS)]
    live = [[profile[a][d + offset + motion + 200] for d in range(DEPTHS)] for a in range(ASCANS)]
    return live, ref


def spec_rom():
    lines = SPEC.read_text().splitlines()
    start = next(n for n, line in enumerate(lines) if line.strip().startswith(".. table:: Coefficient ROM"))
    rows = {}
    for line in lines[start + 1:]:
        fields = line.split()
        if fields and fields[0].isdigit():
            if len(fields) != 10:
                raise AssertionError(f"unexpected ROM row in the specification: {line!r}")
            values = [int(field) for field in fields]
            rows[values[0]] = values[1:5]
            rows[values[5]] = values[6:10]
        elif rows and not line.strip():
            break
    return rows


# Coefficient ROM

def test_rom_matches_specification():
    rows = spec_rom()
    assert sorted(rows) == list(range(32)), f"specification table has phases {sorted(rows)}"
    rom = coefficient_rom()
    for phase in range(32):
        assert rom[phase] == rows[phase], f"phase {phase}: computed {rom[phase]}, specified {rows[phase]}"


def test_rom_unit_gain_and_width():
    for phase, taps in enumerate(coefficient_rom()):
        assert sum(taps) == 256, f"phase {phase} sums to {sum(taps)}"
        assert all(-512 <= tap < 512 for tap in taps), f"phase {phase} exceeds 10 bits: {taps}"


# Peak estimate

def test_peak_ties_and_edges():
    scores = {lag: -abs(lag) for lag in LAGS}
    scores[-3] = scores[3] = 10
    assert estimate_peak(scores).lag == -3

    scores = {lag: 0 for lag in LAGS}
    scores[-5] = scores[2] = 7
    assert estimate_peak(scores).lag == 2

    scores = {lag: 5 for lag in LAGS}
    peak = estimate_peak(scores)
    assert (peak.lag, peak.frac, peak.quality) == (0, 0, 0)

    scores = {lag: lag for lag in LAGS}
    peak = estimate_peak(scores)
    assert (peak.lag, peak.frac, peak.quality, peak.shift) == (8, 0, 0, 256)


def test_peak_fraction_rounding():
    # Samples of -(x - 0.25)^2 around lag 2 put the vertex at frac 8
    scores = {lag: -1000 for lag in LAGS}
    scores.update({1: -25, 2: -1, 3: -9})
    peak = estimate_peak(scores)
    assert (peak.lag, peak.frac, peak.shift) == (2, 8, 72)
    assert (peak.curvature, peak.spread, peak.quality) == (32, 1998, (255 * 32) // 1998)

    # Exactly half a step rounds away from zero, just under half rounds to zero
    scores = {lag: -100 for lag in LAGS}
    scores.update({-1: 0, 0: 33, 1: 2})
    assert estimate_peak(scores).frac == 1
    scores.update({-1: 2, 0: 33, 1: 0})
    assert estimate_peak(scores).frac == -1
    scores.update({-1: 0, 0: 34, 1: 2})
    assert estimate_peak(scores).frac == 0


# Whole strips

def test_identical_strip():
    live, ref = shifted_pair(11, 0, 0)
    result = SraModel().run_strip(live, ref, encode_header(0, 1), RESET_GAINS, 0, zero_sums())
    for w, peak in enumerate(result.peaks):
        assert (peak.lag, peak.frac) == (0, 0), f"window {w}: Lb {peak.lag} frac {peak.frac}"
        assert peak.quality > 0, f"window {w}: q {peak.quality}"


def test_live_three_rows_ahead():
    # Live row d holds reference row d + off + 3, so the correlator finds L = +3 for every offset
    for offset in (0, -20, 37):
        live, ref = shifted_pair(12, offset, 3)
        result = SraModel().run_strip(live, ref, encode_header(offset, 1), FULL_GAIN, 0, zero_sums())
        for w, peak in enumerate(result.peaks):
            assert (peak.lag, peak.frac) == (3, 0), f"offset {offset} window {w}: {peak}"
            assert peak.quality >= 128, f"offset {offset} window {w}: q {peak.quality}"
        assert result.field == [3 * 1024] * WINDOWS

        # Full gain moves every row back onto its reference row
        for a in range(ASCANS):
            for d in range(DEPTHS):
                source = d - offset - 3
                if 0 <= source < DEPTHS:
                    assert result.resampled[a][d] == ref[a][d], f"offset {offset} A-scan {a} depth {d}"


def test_blink_keeps_field():
    model = SraModel()
    live, ref = shifted_pair(13, 0, 2)
    first = model.run_strip(live, ref, encode_header(0, 1), RESET_GAINS, 0, zero_sums())
    assert all(shift > 0 for shift in first.field)

    blink = [[31000] * DEPTHS for _ in range(ASCANS)]
    result = model.run_strip(blink, ref, encode_header(0, 0), RESET_GAINS, 0, zero_sums())
    assert result.qualities == [0] * WINDOWS
    assert all(peak.frac == 0 for peak in result.peaks)
    assert result.field == first.field
    assert result.psum_out == zero_sums()


def test_recursion_gain_and_restart():
    assert store_gain(0x1FF) == 256 and store_gain(0x101) == 256 and store_gain(255) == 255
    assert fit_window(-700, 100, 256) == 3200
    assert fit_window(1000, 0, 0) == 1000
    assert fit_window(0, 1, 128) == 16
    assert fit_window(0, -4, 1) == 0 and fit_window(0, -5, 1) == -1

    live, ref = shifted_pair(14, 0, 2)
    model = SraModel()
    gains = [GAIN_ONE // 2] * 16
    first = model.run_strip(live, ref, encode_header(0, 1), gains, 0, zero_sums())
    assert first.field == [1024] * WINDOWS and first.previous_field == first.field

    second = model.run_strip(live, ref, encode_header(0, 0), gains, 0, zero_sums())
    assert second.frame_start == 0 and second.previous_field == first.field
    assert second.field == [1536] * WINDOWS

    restarted = model.run_strip(live, ref, encode_header(0, 0), gains, 1, zero_sums())
    assert restarted.frame_start == 1 and restarted.field == [1024] * WINDOWS
    assert restarted.offset_register() == 0x100


def test_accumulator_wraps():
    live, ref = shifted_pair(15, 0, 0)
    sums = [[(1 << 32) - 1] * DEPTHS for _ in range(ASCANS)]
    result = SraModel().run_strip(live, ref, encode_header(0, 1), RESET_GAINS, 0, sums)
    for a in range(ASCANS):
        for d in range(DEPTHS):
            expected = result.qualities[d >> 6] * result.resampled[a][d] - 1
            assert result.psum_out[a][d] == expected % (1 << 32)


# Case files

def scratch_folder():
    base = REPO / "build" / "model"
    try:
        base.mkdir(parents=True, exist_ok=True)
        return Path(tempfile.mkdtemp(prefix="check_", dir=base))
    except OSError:
        return Path(tempfile.mkdtemp(prefix="sra_model_"))


def test_cases_reproducible():
    folder = scratch_folder()
    try:
        for name in gen_cases.CASES:
            gen_cases.generate_case(name, folder / name, quiet=True)
            expected = sorted(path.name for path in (CASES / name).iterdir())
            assert sorted(path.name for path in (folder / name).iterdir()) == expected, name
            match, mismatch, errors = filecmp.cmpfiles(CASES / name, folder / name, expected, shallow=False)
            assert not mismatch and not errors, f"{name}: differs in {mismatch + errors}"
    finally:
        shutil.rmtree(folder)


def test_cases_replay():
    for name in gen_cases.CASES:
        mismatches = gen_cases.check_case(CASES / name)
        assert not mismatches, f"{name}: {mismatches[:3]}"


def test_wrong_expectation_detected():
    folder = scratch_folder()
    try:
        shutil.copytree(CASES / "short", folder / "short")
        psum_out = folder / "short" / "psum_out.hex"
        lines = psum_out.read_text().splitlines()
        lines[1 + 512 + 77] = f"{int(lines[1 + 512 + 77], 16) ^ (1 << 100):064x}"
        psum_out.write_text("\n".join(lines) + "\n")

        fit = folder / "short" / "fit.hex"
        lines = fit.read_text().splitlines()
        lines[1 + 4 * 2 + 3] = f"{int(lines[1 + 4 * 2 + 3], 16) + 1:08x}"
        fit.write_text("\n".join(lines) + "\n")

        mismatches = gen_cases.check_case(folder / "short")
        assert len(mismatches) == 2, mismatches
        assert mismatches[0].startswith("strip 1 beat 77:"), mismatches
        assert mismatches[1].startswith("strip 2 FIT3:"), mismatches
    finally:
        shutil.rmtree(folder)


def read_case(name):
    return {path.stem: gen_cases.read_hex(path) for path in (CASES / name).glob("*.hex")}


def test_case_format():
    digits = {"count": 2, "hdr": 4, "ctl": 1, "gain": 3, "live": 32, "ref": 32, "psum_in": 64,
              "psum_out": 64, "fit": 8, "offset": 8}
    lines_per_strip = {"hdr": 1, "ctl": 1, "gain": 16, "live": 512, "ref": 512, "psum_in": 512,
                       "psum_out": 512, "fit": 4, "offset": 1}
    total = 0
    for name in gen_cases.CASES:
        for key, width in digits.items():
            lines = (CASES / name / f"{key}.hex").read_text().splitlines()
            assert lines[0] == gen_cases.HEADER, f"{name}/{key}.hex: first line {lines[0]!r}"
            assert all(len(line) == width for line in lines[1:]), f"{name}/{key}.hex: line width"
        assert (CASES / name / "trace.txt").read_text().startswith(gen_cases.HEADER + "\n")

        if name in gen_cases.FLOOR_CASES:
            for key in gen_cases.FLOOR_KEYS:
                lines = (CASES / name / f"{key}.hex").read_text().splitlines()
                assert lines[0] == gen_cases.HEADER, f"{name}/{key}.hex: first line {lines[0]!r}"
                assert all(len(line) == gen_cases.DIGITS[key] for line in lines[1:]), f"{name}/{key}.hex"
        else:
            assert not any((CASES / name / f"{key}.hex").exists() for key in gen_cases.FLOOR_KEYS), name

        data = read_case(name)
        count = data["count"][0]
        assert 1 <= count <= 16, f"{name}: {count} strips"
        for key, size in lines_per_strip.items():
            assert len(data[key]) == size * count, f"{name}/{key}.hex: {len(data[key])} lines"
        assert data["hdr"][0] & 0x100, f"{name}: strip 0 has no sof"
        assert data["ctl"][0] == 0, f"{name}: RESTART before strip 0"
        total += sum(path.stat().st_size for path in (CASES / name).iterdir())
    assert total < 8 << 20, f"cases take {total} bytes"


def test_case_coverage():
    qualities = [(fit >> 16) & 0xFF for name in gen_cases.CASES for fit in read_case(name)["fit"]]

    offsets = read_case("offsets")
    values = [((header & 0xFF) ^ 0x80) - 0x80 for header in offsets["hdr"]]
    assert len(set(values)) == len(values) and {-128, 127, 0} <= set(values), values
    assert any(header >> 9 for header in offsets["hdr"]), "no reserved header bits set"

    gains = read_case("gains")
    assert any(value > 256 for value in gains["gain"])
    restarted = [n for n, ctl in enumerate(gains["ctl"]) if ctl & 1]
    assert any(not gains["hdr"][n] & 0x100 for n in restarted), "no RESTART without sof"
    assert len({tuple(gains["gain"][16 * n:16 * n + 16]) for n in range(gains["count"][0])}) >= 5

    workload = read_case("workload")
    assert workload["count"][0] == 12 and sum(bool(h & 0x100) for h in workload["hdr"]) == 2

    bands = {quality >> 4 for quality in qualities}
    assert len(bands) >= 8, f"quality bands {sorted(bands)}"
    assert sum(quality > 0 for quality in qualities) > len(qualities) // 2

    wrapped = 0
    for value_in, value_out in zip(workload["psum_in"], workload["psum_out"]):
        for pixel in range(8):
            before = (value_in >> (32 * pixel)) & 0xFFFFFFFF
            after = (value_out >> (32 * pixel)) & 0xFFFFFFFF
            wrapped += after < before
    assert wrapped > 100, f"only {wrapped} sums wrap in workload"


def test_flat_case_peaks():
    strips = gen_cases.case_flat()
    model = SraModel()
    lags, exact_ties = set(), 0
    for spec in strips:
        result = model.run_strip(spec["live"], spec["ref"], spec["tuser"], spec["gains"], spec["restart"],
                                 spec["psum_in"])
        for window, peak in zip(result.windows, result.peaks):
            lags.add(peak.lag)
            top = window.scores[peak.lag]
            exact_ties += sum(1 for lag in LAGS if lag != peak.lag and window.scores[lag] == top
                              and len(set(window.scores.values())) > 1)
    assert {-8, 8} <= lags, sorted(lags)
    assert exact_ties >= 2, exact_ties


# Faint peaks

def replay(name):
    data = read_case(name)
    model = SraModel()
    results = []
    for n in range(data["count"][0]):
        beats = slice(BEATS * n, BEATS * (n + 1))
        results.append(model.run_strip(unpack_beats(data["live"][beats], 16), unpack_beats(data["ref"][beats], 16),
                                       data["hdr"][n], data["gain"][GAIN_ENTRIES * n:GAIN_ENTRIES * (n + 1)],
                                       data["ctl"][n] & 1, unpack_beats(data["psum_in"][beats], 32)))
    return results


def score_faults(results):
    """Return every (window, lag, bit, forced value) of a score S that changes some output of the case.

    A strip's output beats and all later strips follow from its FIT values, and the strips before the first
    one that a fault changes are unaffected, so a fault shows exactly when it changes some strip's FIT values.
    """
    shown = set()
    for result in results:
        registers = result.fit_registers()
        for w, window in enumerate(result.windows):
            for lag in LAGS:
                word = window.scores[lag] & ((1 << SCORE_BITS) - 1)
                for bit in range(SCORE_BITS):
                    scores = dict(window.scores)
                    scores[lag] = to_signed(word ^ (1 << bit), SCORE_BITS)
                    peak = estimate_peak(scores)
                    field = fit_window(result.fold[w], peak.shift, result.gains[peak.quality >> 4])
                    if fit_register(field, peak.quality) != registers[w]:
                        shown.add((w, lag, bit, 1 - ((word >> bit) & 1)))
    return shown


def fault_shares(name, bits):
    shown = score_faults(replay(name))
    total = WINDOWS * len(LAGS) * len(bits)
    flips = {fault[:3] for fault in shown if fault[2] in bits}
    stuck = [sum(1 for fault in shown if fault[2] in bits and fault[3] == value) / total for value in (0, 1)]
    return len(flips) / total, stuck[0], stuck[1]


def test_weak_case_shows_score_bits():
    low = range(LOW_BITS)
    flip, stuck0, stuck1 = fault_shares("weak", low)
    print(f"  weak, score bits 0 to {LOW_BITS - 1}: a flip shows for {flip:.1%}, stuck at 0 for {stuck0:.1%}, "
          f"stuck at 1 for {stuck1:.1%} of the windows, lags and bits")
    every = fault_shares("weak", range(SCORE_BITS))
    print(f"  weak, all {SCORE_BITS} score bits: a flip shows for {every[0]:.1%}, stuck at 0 for {every[1]:.1%}, "
          f"stuck at 1 for {every[2]:.1%}")
    assert flip >= 0.97 and min(stuck0, stuck1) >= 0.85, (flip, stuck0, stuck1)
    assert every[0] >= 0.97, every

    # Sharp peaks hide the low bits, which this check must tell apart
    sharp = fault_shares("short", low)
    print(f"  short, score bits 0 to {LOW_BITS - 1}: a flip shows for {sharp[0]:.1%}")
    assert sharp[0] < 0.5, sharp


def test_weak_case_peaks():
    results = replay("weak")
    windows = [(window, peak) for result in results for window, peak in zip(result.windows, result.peaks)]
    lags = {peak.lag for _, peak in windows}
    bands = {peak.quality >> 4 for _, peak in windows}
    negative = sum(1 for window, _ in windows if min(window.scores.values()) < 0)
    near_ties = sum(1 for window, peak in windows
                    if min(window.scores[peak.lag] - window.scores[lag] for lag in LAGS if lag != peak.lag) <= 2)
    spreads = [max(window.scores.values()) - min(window.scores.values()) for window, _ in windows]
    assert 6 <= len(results) <= 8, len(results)
    assert lags == set(LAGS), sorted(lags)
    assert len(bands) >= 12, sorted(bands)
    assert negative >= 12, negative
    assert near_ties >= 12, near_ties
    assert max(spreads) < 256, spreads
    assert any(gain != RESET_GAINS[band] for band, gain in enumerate(results[0].gains))


# Quality floor

def floor_strips():
    # The first strips of the floors case, with their qualities spread over the range
    return gen_cases.case_floors()[:4]


def run_floored(strips, floors):
    model = SraModel()
    results = [model.run_strip(spec["live"], spec["ref"], spec["tuser"], spec["gains"], spec["restart"],
                               spec["psum_in"], floor) for spec, floor in zip(strips, floors)]
    return model, results


def release_1_1_sums(psum_in, resampled, qualities):
    return [[(psum_in[a][d] + qualities[d >> 6] * resampled[a][d]) % (1 << 32) for d in range(DEPTHS)]
            for a in range(ASCANS)]


def test_floor_zero_is_release_1_1():
    strips = floor_strips()
    model, results = run_floored(strips, [0] * len(strips))
    for n, (spec, result) in enumerate(zip(strips, results)):
        assert result.rejected == 0 and all(result.kept), f"strip {n}: {result.kept}"
        assert result.psum_out == release_1_1_sums(spec["psum_in"], result.resampled, result.qualities), n
    assert model.rejects == 0


def test_floor_above_every_quality():
    strips = floor_strips()
    plain = run_floored(strips, [0] * len(strips))[1]
    model, results = run_floored(strips, [255] * len(strips))
    expected_rejects = 0
    for n, (spec, base, result) in enumerate(zip(strips, plain, results)):
        below = [q < 255 for q in base.qualities]
        expected_rejects += sum(below)
        for a in range(ASCANS):
            for d in range(DEPTHS):
                want = spec["psum_in"][a][d] if below[d >> 6] else base.psum_out[a][d]
                assert result.psum_out[a][d] == want, f"strip {n} A-scan {a} depth {d}"
        # The fit, its recursion and FIT keep the raw quality
        assert result.fit_registers() == base.fit_registers(), n
        assert result.field == base.field and result.shifts == base.shifts, n
    assert any(all(q < 255 for q in base.qualities) for base in plain)
    assert model.rejects == expected_rejects, (model.rejects, expected_rejects)


def test_mid_floor_leaves_out_windows_below():
    strips = floor_strips()
    plain = run_floored(strips, [0] * len(strips))[1]

    # Put each strip's floor on one of its own qualities, so that q == floor is kept and q == floor - 1 is not
    floors = [sorted(base.qualities)[1 + n % 3] for n, base in enumerate(plain)]
    model, results = run_floored(strips, floors)
    left_out_total = 0
    for n, (spec, base, result, floor) in enumerate(zip(strips, plain, results, floors)):
        left_out = [q < floor for q in base.qualities]
        assert 0 < sum(left_out) < WINDOWS, f"strip {n}: floor {floor}, qualities {base.qualities}"
        assert result.kept == [not out for out in left_out], n
        assert result.rejected == sum(left_out), n
        left_out_total += sum(left_out)
        for a in range(ASCANS):
            for d in range(DEPTHS):
                want = spec["psum_in"][a][d] if left_out[d >> 6] else base.psum_out[a][d]
                assert result.psum_out[a][d] == want, f"strip {n} A-scan {a} depth {d}"
        assert result.fit_registers() == base.fit_registers(), n
    assert model.rejects == left_out_total

    # One below the lowest quality keeps every window, and the floor keeps only its low byte
    lowest = min(plain[0].qualities)
    result = run_floored(strips[:1], [lowest])[1][0]
    assert result.rejected == 0 and result.psum_out == plain[0].psum_out
    result = run_floored(strips[:1], [lowest + 1 + 0x100])[1][0]
    assert result.floor == lowest + 1 and result.rejected == plain[0].qualities.count(lowest)


def test_each_strip_uses_its_own_floor():
    strips = floor_strips()
    plain = run_floored(strips, [0] * len(strips))[1]
    floors = [255, 0, 255, 0]
    results = run_floored(strips, floors)[1]
    for n, (spec, base, result) in enumerate(zip(strips, plain, results)):
        if floors[n]:
            assert result.rejected == sum(q < 255 for q in base.qualities), n
        else:
            assert result.psum_out == base.psum_out and result.rejected == 0, n
        assert result.field == base.field, n


def test_rejects_counter():
    model = SraModel()
    model.rejects = (1 << 32) - 2
    strips = floor_strips()
    result = model.run_strip(strips[0]["live"], strips[0]["ref"], strips[0]["tuser"], strips[0]["gains"], 0,
                             strips[0]["psum_in"], 255)
    assert result.rejected >= 3, result.rejected
    assert model.rejects == result.rejected - 2, model.rejects
    model.clear()
    assert model.rejects == 0
    model.rejects = 5
    model.reset()
    assert model.rejects == 0


def test_floor_tests_fail_on_wrong_models():
    # Each floor test must fail on some wrong model, and each wrong model must fail some floor test
    tests = (test_floor_zero_is_release_1_1, test_floor_above_every_quality, test_mid_floor_leaves_out_windows_below,
             test_each_strip_uses_its_own_floor, test_rejects_counter)
    right = {name: getattr(sra_model, name) for name in ("window_kept", "accumulate", "COUNT_MASK")}
    plain_accumulate = right["accumulate"]
    wrong = {
        "q above the floor kept": {"window_kept": lambda quality, floor: quality > floor},
        "q at or below the floor kept": {"window_kept": lambda quality, floor: quality <= floor},
        "floor ignored in the sums": {"accumulate": lambda psum_in, out, qualities, kept=None:
                                      plain_accumulate(psum_in, out, qualities)},
        "left-out window adds q/2": {"accumulate": lambda psum_in, out, qualities, kept=None:
                                     plain_accumulate(psum_in, out, [q if k else q // 2
                                                                     for q, k in zip(qualities, kept)])},
        "REJECTS not wrapped": {"COUNT_MASK": (1 << 33) - 1},
    }
    failing = set()
    try:
        for name, patches in wrong.items():
            for key, value in patches.items():
                setattr(sra_model, key, value)
            failed = []
            for test in tests:
                try:
                    test()
                except AssertionError:
                    failed.append(test.__name__)
            for key, value in right.items():
                setattr(sra_model, key, value)
            print(f"  wrong model, {name}: fails {', '.join(failed) or 'nothing'}")
            assert failed, f"no floor test fails with {name}"
            failing.update(failed)
    finally:
        for key, value in right.items():
            setattr(sra_model, key, value)
    assert failing == {test.__name__ for test in tests}, sorted(failing)


def test_floor_case_coverage():
    data = read_case("floors")
    count = data["count"][0]
    qualities = [[(data["fit"][4 * n + w] >> 16) & 0xFF for w in range(WINDOWS)] for n in range(count)]
    met = gen_cases.goals_met(qualities, data["floor"])
    wanted = {("count", k) for k in range(WINDOWS + 1)}
    wanted |= {(f"floor bit stuck at {value}", bit) for bit in range(8) for value in (0, 1)}
    wanted |= {(goal,) for goal in ("quality equal to the floor", "quality one below the floor",
                                    "zero quality left out", "full quality at the full floor")}
    wanted |= {(goal, w) for w in range(WINDOWS) for goal in ("window left out", "window kept above a floor",
                                                              "previous floor shows", "next floor shows")}
    assert not wanted - met, sorted(wanted - met, key=str)
    assert data["rejects"] == [sum(q < floor for q in strip) for strip, floor in zip(qualities, data["floor"])]
    assert all(data["floor"][n] != data["floor"][n + 1] for n in range(count - 1)), data["floor"]


# Lost strip flag

def test_lost_flag():
    # Strips none of whose qualities is 255, so that a floor of 255 leaves out all four windows
    strips = [gen_cases.case_floors()[n] for n in (0, 1, 3, 4)]
    plain = run_floored(strips, [0] * len(strips))[1]
    assert all(result.lost == 0 for result in plain)
    assert all(max(base.qualities) < 255 for base in plain), [base.qualities for base in plain]

    # All four left out sets LOST, three left out clears it, two lost strips in a row keep it set
    three = [sorted(base.qualities)[3] for base in plain]
    assert all(sum(q < floor for q in base.qualities) == 3 for base, floor in zip(plain, three)), three
    model = SraModel()
    seen = []
    for spec, floor in zip(strips, [255, three[1], 255, 255]):
        result = model.run_strip(spec["live"], spec["ref"], spec["tuser"], spec["gains"], spec["restart"],
                                 spec["psum_in"], floor)
        seen.append((result.rejected, result.lost, model.lost, model.status()))
    assert seen == [(4, 1, 1, 8), (3, 0, 0, 0), (4, 1, 1, 8), (4, 1, 1, 8)], seen
    assert model.status(0x5) == 0xD

    # CLEAR and the core reset zero it, and a strip after the clear sets it again
    model.clear()
    assert model.lost == 0 and model.status() == 0
    result = model.run_strip(strips[0]["live"], strips[0]["ref"], strips[0]["tuser"], strips[0]["gains"], 0,
                             strips[0]["psum_in"], 255)
    assert result.lost == 1 and model.lost == 1
    model.reset()
    assert model.lost == 0 and model.rejects == 0


def test_id_register():
    assert sra_model.id_register(1) == 0x5352_0301
    assert sra_model.id_register(2) == 0x5352_0302


def test_lost_tests_fail_on_wrong_models():
    # Each wrong rule for LOST must fail the lost flag test
    right_run = SraModel.run_strip
    right_clear = SraModel.clear

    def lost_at_three(self, *args, **kwargs):
        result = right_run(self, *args, **kwargs)
        self.lost = int(result.rejected >= 3)
        return result

    def sticky(self, *args, **kwargs):
        before = self.lost
        result = right_run(self, *args, **kwargs)
        self.lost |= before
        return result

    def clear_keeps(self):
        lost = self.lost
        right_clear(self)
        self.lost = lost

    wrong = {"set at three left out": ("run_strip", lost_at_three), "sticky": ("run_strip", sticky),
             "CLEAR keeps LOST": ("clear", clear_keeps)}
    try:
        for name, (attribute, function) in wrong.items():
            setattr(SraModel, attribute, function)
            try:
                test_lost_flag()
            except AssertionError:
                print(f"  wrong model, {name}: fails test_lost_flag")
            else:
                raise AssertionError(f"test_lost_flag passes with {name}")
            finally:
                SraModel.run_strip = right_run
                SraModel.clear = right_clear
    finally:
        SraModel.run_strip = right_run
        SraModel.clear = right_clear


# Plain runner

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
