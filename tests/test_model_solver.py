"""Segment solver: algebra, continuity penalty, empty segments and the vector files."""

import subprocess
import sys
from pathlib import Path

import numpy as np

MODEL = Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL))

from thornback_model import accumulate, canceller, signals, solver  # noqa: E402
from thornback_model import floatfmt as ff  # noqa: E402

LARGE = ff.to_bits(1.0e9)
FLOOR = ff.to_bits(4.0)


def two_band(rng, n, low=(-9.5, -6.5), high=(-3.5, -0.5)):
    """Random phases, envelope in one of two bands, so each band's system is well conditioned."""
    db = np.where(rng.random(n) < 0.5, rng.uniform(*low, n), rng.uniform(*high, n))
    return signals.quantize(10 ** (db / 20) * np.exp(1j * rng.uniform(0, 2 * np.pi, n)))


def constant_model():
    return np.array([0.12 + 0.06j, -0.02 + 0.01j, 0.006 - 0.003j,
                     -0.05 + 0.02j, 0.004j, -0.002 + 0.001j])


def fit(xi, xq, natural, thr, lam, floor=FLOOR):
    s3, s5 = signals.largest_shifts(thr)
    yi, yq = signals.quantize(signals.pim(xi, xq, natural, thr))
    sums = accumulate.accumulate_path(xi, xq, yi, yq, thr, s3, s5)
    words, coefficients, singular = solver.solve_sums(sums, thr, s3, s5, lam, floor)
    est_i, est_q = canceller.estimate_stream(xi, xq, words, thr, s3, s5)
    residual = (yi - est_i + 1j * (yq - est_q))[2:]
    depth = signals.power_db((yi + 1j * yq)[2:]) - signals.power_db(residual)
    return signals.natural_from_words(coefficients, s3, s5), singular, depth, sums, words


def relative_error(estimate, truth):
    return np.abs(estimate - truth) / np.maximum(np.abs(truth), 1e-3)


def test_solution_matches_double_precision():
    rng = np.random.default_rng(4)
    thr = [0, 0, 0, 0, 0, 0, signals.threshold_levels([-5])[0]]
    s3, s5 = signals.largest_shifts(thr)
    xi, xq = two_band(rng, 256)
    yi, yq = signals.quantize(signals.pim(xi, xq, constant_model(), thr)
                              + 0.01 * rng.normal(size=256))
    sums = accumulate.accumulate_path(xi, xq, yi, yq, thr, s3, s5)
    lam = 300.0
    _, coefficients, singular = solver.solve_sums(sums, thr, s3, s5, ff.to_bits(lam), FLOOR)
    assert singular == 0x3F

    # segment 6 alone, then segment 7 with the penalty towards it, in complex128
    def system(s):
        A = np.zeros((6, 6), dtype=complex)
        for e, (i, j) in enumerate(accumulate.GRAM_INDEX):
            A[i, j] = complex(*sums[s, e])
            A[j, i] = np.conj(A[i, j])
        return A, np.array([complex(*sums[s, 21 + i]) for i in range(6)])

    A, b = system(6)
    c6 = np.linalg.solve(A, b)
    A, b = system(7)
    w = np.zeros(6)
    w[0] = thr[6] * 2.0 ** (s3[7] - 15)
    w[3] = thr[6] ** 2 * 2.0 ** (s5[7] - 30)
    P = lam * np.outer(w, w) + lam * np.diag([0, 1, 1, 0, 1, 1])
    previous = c6.copy()
    previous[0] *= 2.0 ** (s3[6] - s3[7])
    previous[3] *= 2.0 ** (s5[6] - s5[7])
    c7 = np.linalg.solve(A + P, b + P @ previous)
    for s, c in ((6, c6), (7, c7)):
        got = np.array([complex(re, im) for re, im in coefficients[s]]) / 2 ** 16
        assert np.max(np.abs(got - c)) < 1e-4 * np.max(np.abs(c)) + 2 ** -16


def test_continuous_piecewise_model_survives_large_lambda():
    # (a, 0) below the threshold and (a - b T, b) above is continuous at T
    thr = [0, 0, 0, 0, 0, 0, signals.threshold_levels([-5])[0]]
    a, b = 0.12 + 0.06j, -0.05 + 0.02j
    natural = np.tile(constant_model(), (8, 1))
    natural[:, 3] = 0
    natural[7, 0] = a - b * thr[6] / 32768
    natural[7, 3] = b
    natural[:7, 0] = a
    for seed in range(3):
        xi, xq = two_band(np.random.default_rng(seed), 256)
        free, _, free_depth, _, _ = fit(xi, xq, natural, thr, ff.to_bits(0.0))
        tied, singular, tied_depth, _, _ = fit(xi, xq, natural, thr, LARGE)
        assert singular == 0x3F
        assert tied_depth > 60 and free_depth > 60
        for s in (6, 7):
            assert np.all(relative_error(tied[s, [0, 1, 2]], natural[s, [0, 1, 2]]) < 0.01)
            assert abs(tied[s, 3] - natural[s, 3]) < 0.03 * abs(b)


def test_large_lambda_closes_a_jump():
    thr = [0, 0, 0, 0, 0, 0, signals.threshold_levels([-5])[0]]
    edge = thr[6] / 32768
    natural = np.tile(constant_model(), (8, 1))
    natural[7, 0] += 0.04

    def jump(c):
        return (c[7, 0] + c[7, 3] * edge) - (c[6, 0] + c[6, 3] * edge)

    xi, xq = two_band(np.random.default_rng(5), 256)
    free = fit(xi, xq, natural, thr, ff.to_bits(0.0))[0]
    tied = fit(xi, xq, natural, thr, LARGE)[0]
    assert abs(jump(free) - 0.04) < 0.002
    assert abs(jump(tied)) < 0.002


def test_constant_model_over_segments_with_an_empty_one():
    # segment 5 holds the low band, 6 is empty, 7 holds the high band
    thr = [0, 0, 0, 0, 0] + signals.threshold_levels([-6, -4])
    s3, s5 = signals.largest_shifts(thr)
    assert len({s3[5], s3[6], s3[7]}) == 3
    xi, xq = two_band(np.random.default_rng(9), 256)
    natural = constant_model()
    for lam in (ff.to_bits(0.0), ff.to_bits(30.0), LARGE):
        got, singular, depth, sums, words = fit(xi, xq, natural, thr, lam)
        assert np.abs(sums[6]).max() == 0
        assert singular == 0x5F
        assert depth > 55
        for s in (5, 6, 7):
            assert np.all(relative_error(got[s, :3], natural[:3]) < 0.01)
            assert abs(got[s, 3] - natural[3]) < 0.03 * abs(natural[3])

        # the empty segment carries segment 5 converted to its own scaling
        below = solver.unpack_coefficients(words[5])
        empty = solver.unpack_coefficients(words[6])
        assert empty[1:3] == below[1:3] and empty[4:] == below[4:]
        assert abs(empty[0][0] - below[0][0] * 2.0 ** (s3[5] - s3[6])) <= 1
        assert abs(empty[3][0] - below[3][0] * 2.0 ** (s5[5] - s5[6])) <= 1


def test_first_valid_segment_is_free_of_the_penalty():
    # segment 0 is empty (THR0 = 0), so segment 1 starts the chain
    thr = [0] + signals.threshold_levels([-6]) + [0xFFFF] * 5
    s3, s5 = signals.largest_shifts(thr)
    xi, xq = two_band(np.random.default_rng(2), 256)
    natural = constant_model()
    got, singular, depth, _, words = fit(xi, xq, natural, thr, LARGE)
    assert singular == 0xF9
    assert depth > 55
    for s in (1, 2):
        assert np.all(relative_error(got[s, [1, 2, 4]], natural[[1, 2, 4]]) < 0.03)
    first = solver.unpack_coefficients(words[1])
    back = solver.unpack_coefficients(words[0])
    assert back[1:3] == first[1:3] and back[4:] == first[4:]
    assert abs(back[0][0] - first[0][0] * 2.0 ** (s3[1] - s3[0])) <= 1


def test_path_without_data_gives_zero_words():
    zero = [[(0, 0)] * 21 for _ in range(8)]
    words, _, singular = solver.solve_path(zero, [[(0, 0)] * 6] * 8, [0] * 7, 0, 0,
                                           ff.to_bits(5.0), FLOOR)
    assert words == [0] * 8 and singular == 0xFF


def test_coefficient_saturation_and_packing():
    parts = [(524287, -524288), (1, -1), (0, 0), (-3, 7), (100, -100), (-524288, 524287)]
    word = solver.pack_coefficients(parts)
    assert word >> 240 == 0
    assert solver.unpack_coefficients(word) == parts
    assert solver.to_fixed([(8.0, -8.5), (2.0 ** -17, 3 * 2.0 ** -17)] + [(0.0, 0.0)] * 4)[:2] == \
        [(524287, -524288), (0, 2)]


def test_vector_file_round_trip(tmp_path):
    rng = np.random.default_rng(12)
    thr = signals.threshold_levels([-40, -35, -30, -25, -17, -12, -8])
    s3, s5 = signals.largest_shifts(thr)
    sums = []
    for _ in range(2):
        bins = rng.choice(np.arange(-40, 41), 9, replace=False)
        xi, xq = signals.quantize(signals.multitone(256, bins * signals.SAMPLE_RATE / 256, -4, rng))
        yi, yq = signals.quantize(signals.pim(xi, xq, constant_model(), thr))
        sums.append(accumulate.accumulate_path(xi, xq, yi, yq, thr, s3, s5))
    words = solver.encode_vector(thr, s3, s5, ff.to_bits(4.0), FLOOR, sums)
    source = tmp_path / "in.hex"
    source.write_text("// vectors\n" + "\n".join("%016x" % w for w in words * 2) + "\n")
    subprocess.run([sys.executable, "-m", "thornback_model.solver", str(source),
                    str(tmp_path / "out.hex"), "--trace", str(tmp_path / "trace.txt")],
                   cwd=MODEL, check=True)

    lines = [v for v in (tmp_path / "out.hex").read_text().split("\n") if v and v[0] != "/"]
    expected_words = []
    singular = 0
    for p in range(2):
        w, _, bits = solver.solve_sums(sums[p], thr, s3, s5, ff.to_bits(4.0), FLOOR)
        expected_words += w
        singular |= bits << (8 * p)
    assert [int(v, 16) for v in lines] == (expected_words + [singular]) * 2
    trace = (tmp_path / "trace.txt").read_text().split("\n")
    assert any(line.startswith("p1 s7 C0.re ") for line in trace)
