"""Basis terms and accumulation sums."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from thornback_model import accumulate, basis, signals  # noqa: E402

THR = signals.threshold_levels([-40, -35, -30, -25, -17, -12, -8])
S3, S5 = signals.largest_shifts(THR)


def test_rounding_and_saturation():
    assert basis.rs(3, 1) == 2
    assert basis.rs(-3, 1) == -1
    assert basis.rs(-5, 2) == -1
    assert basis.sat(1 << 17, 18) == (1 << 17) - 1
    assert basis.sat(-(1 << 17) - 1, 18) == -(1 << 17)
    assert basis.usat16(65536) == 65535


def test_hand_worked_sample():
    t3i, t3q, t5i, t5q, m = basis.terms(16384, -8192)
    assert (m, t3i, t3q, t5i, t5q) == (10240, 5120, -2560, 1600, -800)
    assert basis.segment(10240, [0, 10240, 10241, 0xFFFF, 0xFFFF, 0xFFFF, 5]) == 3


def test_extreme_sample():
    t3i, t3q, t5i, t5q, m = basis.terms(-32768, -32768)
    assert m == 65535
    assert basis.rs(m * m, 15) == 131068
    assert (t3i, t5i) == (-65535, -131068)


def test_stream_matches_sample_by_sample():
    rng = np.random.default_rng(3)
    xi = rng.integers(-32768, 32768, 300)
    xq = rng.integers(-32768, 32768, 300)
    phi_re, phi_im, seg = basis.basis_stream(xi, xq, THR, S3, S5)
    history = basis.BasisHistory()
    for n in range(300):
        phi, s = history.step(xi[n], xq[n], THR, S3, S5)
        assert s == seg[n]
        assert [p[0] for p in phi] == list(phi_re[n])
        assert [p[1] for p in phi] == list(phi_im[n])


def test_delayed_terms_of_a_full_scale_sample_do_not_overflow():
    # full-scale sample, then a small one in segment 1 with its large shifts
    xi = np.array([32767, 400, 300])
    xq = np.array([-32768, 200, 0])
    phi_re, phi_im, seg = basis.basis_stream(xi, xq, THR, S3, S5)
    t3i, t3q, t5i, t5q, _ = basis.terms(32767, -32768)
    assert seg[0] == 7 and seg[1] == 1 and S3[1] >= 10
    assert (phi_re[1, 1], phi_im[1, 1], phi_re[1, 4], phi_im[1, 4]) == (t3i, t3q, t5i, t5q)
    assert (phi_re[2, 2], phi_im[2, 2], phi_re[2, 5], phi_im[2, 5]) == (t3i, t3q, t5i, t5q)
    # the same term with the segment shift would have saturated
    assert abs(t3i << S3[1]) > (1 << 17)

    small = basis.terms(400, 200)
    assert phi_re[1, 0] == small[0] << S3[1]
    assert phi_re[1, 3] == small[2] << S5[1]


def test_shifts_never_saturate_tap_n_terms():
    rng = np.random.default_rng(5)
    m_edges = [0] + THR + [65536]
    for s in range(8):
        # samples spread over the envelope range of segment s, including its top
        power = rng.uniform(m_edges[s], m_edges[s + 1], 4000)
        power = np.append(power, m_edges[s + 1] - 1)
        angle = rng.uniform(0, 2 * np.pi, len(power))
        amplitude = np.sqrt(power * 32768)
        xi = np.clip(np.round(amplitude * np.cos(angle)), -32768, 32767).astype(np.int64)
        xq = np.clip(np.round(amplitude * np.sin(angle)), -32768, 32767).astype(np.int64)
        t3i, t3q, t5i, t5q, m = basis.terms(xi, xq)
        keep = basis.segment(m, THR) == s
        for t, shift in ((t3i, S3[s]), (t3q, S3[s]), (t5i, S5[s]), (t5q, S5[s])):
            assert np.all(np.abs(t[keep] << shift) < (1 << 17))


SEGMENT7_THR = signals.threshold_levels([-40, -35, -30, -25, -17, -12, -1])


def test_full_scale_tone_in_segment_7_does_not_wrap():
    rng = np.random.default_rng(11)
    phase = np.cumsum(rng.uniform(-2, 2, 256))
    xi, xq = signals.quantize(0.99997 * np.exp(1j * phase))
    yi, yq = signals.quantize(-0.99997 * np.exp(1j * (phase + 0.4)))
    s3, s5 = signals.largest_shifts(SEGMENT7_THR)
    _, _, seg = basis.basis_stream(xi, xq, SEGMENT7_THR, s3, s5)
    assert np.all(seg == 7)
    sums = accumulate.accumulate_path(xi, xq, yi, yq, SEGMENT7_THR, s3, s5)
    assert np.abs(sums[7]).max() > 2 ** 28
    assert np.abs(sums[:7]).max() == 0


def extreme_burst(length):
    corner = np.full(length, -32768)
    return corner, corner, corner, corner


def test_extreme_corner_fills_but_does_not_wrap():
    s3, s5 = signals.largest_shifts(SEGMENT7_THR)
    sums = accumulate.accumulate_path(*extreme_burst(256), SEGMENT7_THR, s3, s5)
    assert sums[7, 0, 0] == 254 * basis.rs(2 * 131070 ** 2, 12)
    assert np.abs(sums).max() > 0.99 * 2 ** 31


def test_wrap_check_fires_beyond_a_burst():
    s3, s5 = signals.largest_shifts(SEGMENT7_THR)
    with pytest.raises(accumulate.WrapError):
        accumulate.accumulate_path(*extreme_burst(300), SEGMENT7_THR, s3, s5, check_length=False)


def test_sums_against_a_direct_loop():
    rng = np.random.default_rng(8)
    xi = rng.integers(-20000, 20000, 256)
    xq = rng.integers(-20000, 20000, 256)
    yi = rng.integers(-3000, 3000, 256)
    yq = rng.integers(-3000, 3000, 256)
    sums = accumulate.accumulate_path(xi, xq, yi, yq, THR, S3, S5)

    expected = {}
    history = basis.BasisHistory()
    for n in range(256):
        phi, s = history.step(xi[n], xq[n], THR, S3, S5)
        if n < 2:
            continue
        for e, (i, j) in enumerate(accumulate.GRAM_INDEX):
            (ar, ai), (br, bi) = phi[i], phi[j]
            re = basis.rs(ar * br + ai * bi, 12)
            im = basis.rs(ar * bi - ai * br, 12)
            old = expected.get((s, e), (0, 0))
            expected[(s, e)] = (old[0] + re, old[1] + im)
        for i in range(6):
            ar, ai = phi[i]
            re = basis.rs(ar * int(yi[n]) + ai * int(yq[n]), 10)
            im = basis.rs(ar * int(yq[n]) - ai * int(yi[n]), 10)
            old = expected.get((s, 21 + i), (0, 0))
            expected[(s, 21 + i)] = (old[0] + re, old[1] + im)
    for s in range(8):
        for e in range(27):
            assert tuple(sums[s, e]) == expected.get((s, e), (0, 0))

    banks = accumulate.bank_images(sums)
    assert accumulate.unpack_word(banks[0][(5 << 4) | 13]) == tuple(sums[5, 13])
    assert accumulate.unpack_word(banks[1][(5 << 4) | 12]) == tuple(sums[5, 26])
