"""Error bounds of the segments that the continuity penalty ties together, over seeded bursts."""

import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL))

from thornback_model import accumulate, basis, canceller, signals, solver  # noqa: E402
from thornback_model import floatfmt as ff  # noqa: E402

LAMBDA = 1.0e9
FLOOR = 4.0
SEEDS = 30

# the testbench's continuity run: its two cases and its two path models
PATH_MODELS = [
    np.array([0.12 + 0.06j, -0.02 + 0.01j, 0.006 - 0.003j, -0.05 + 0.02j, 0.004j, -0.002 + 0.001j]),
    np.array([-0.09 + 0.12j, 0.018 + 0.012j, -0.006j, 0.036 - 0.018j, -0.003 + 0.0018j, 0.001j]),
]
EMPTY_FIRST = ([0, 8231] + [0xFFFF] * 5, [15, 4, 1, 1, 1, 1, 1, 1], [15, 6, 0, 0, 0, 0, 0, 0], 1)
TOP_BOUNDARY = ([0] * 6 + [10362], [15] * 6 + [4, 1], [15] * 6 + [6, 0], 6)


def two_band(rng, n):
    db = np.where(rng.random(n) < 0.5, rng.uniform(-9.5, -6.5, n), rng.uniform(-3.5, -0.5, n))
    return signals.quantize(10 ** (db / 20) * np.exp(1j * rng.uniform(0, 2 * np.pi, n)))


def natural_model(case, base):
    thr, _, _, first = case
    natural = np.tile(base, (8, 1))
    if first == 6:
        # (a, 0) below the threshold and (a - b T, b) above it, so continuous at T
        natural[:, 3] = 0
        natural[7, 0] = base[0] - base[3] * thr[6] / 32768
        natural[7, 3] = base[3]
    return natural


def shift_of(s3, s5, s, k):
    return {0: s3[s], 3: s5[s]}.get(k, 0)


def injected_words(natural, s3, s5):
    words = []
    for s in range(8):
        parts = []
        for k in range(6):
            v = natural[s, k] * 2.0 ** (18 - shift_of(s3, s5, s, k))
            parts.append((solver.sat20(int(round(v.real))), solver.sat20(int(round(v.imag)))))
        words.append(solver.pack_coefficients(parts))
    return words


def word_values(words):
    """Q.18 parts of eight coefficient words as (8, 6) complex."""
    return np.array([[complex(re, im) for re, im in solver.unpack_coefficients(w)] for w in words])


def chain_bounds(xi, xq, thr, s3, s5, injected, first, last, receive_variance):
    """Error bound of each coefficient of segments first to last, in natural units.

    Segment first is a plain fit and every later one is penalised towards the one before it.
    injected holds the words that made the receive data, in the solver's float units.
    """
    phi_re, phi_im, seg = basis.basis_stream(xi, xq, thr, s3, s5)
    phi = phi_re + 1j * phi_im
    bounds = {}
    previous = None
    for s in range(first, last + 1):
        rows = np.nonzero(seg[accumulate.FIRST_SAMPLE:] == s)[0] + accumulate.FIRST_SAMPLE
        G = np.conj(phi[rows]).T @ phi[rows] / 2.0 ** accumulate.GRAM_SHIFT
        own = (2 * receive_variance / 256 * G
               + 2 * len(rows) / 12 * (1 + np.sum(np.abs(injected[s]) ** 2)) * np.eye(6))
        P = np.zeros((6, 6))
        D = np.eye(6)
        if s > first:
            w = np.zeros(6)
            w[0] = thr[s - 1] * 2.0 ** (s3[s] - 15)
            w[3] = thr[s - 1] ** 2 * 2.0 ** (s5[s] - 30)
            P = LAMBDA * (np.outer(w, w) + np.diag([0, 1, 1, 0, 1, 1]))
            D = np.diag([2.0 ** (s3[s - 1] - s3[s]), 1, 1, 2.0 ** (s5[s - 1] - s5[s]), 1, 1])
        M = np.linalg.inv(G + P)
        covariance = M @ own @ M.conj().T
        pull = np.zeros(6)
        if previous is not None:
            K = M @ P @ D
            covariance = covariance + K @ previous @ K.conj().T
            pull = np.abs(M @ P @ (D @ injected[s - 1] - injected[s]))
        previous = covariance
        for k in range(6):
            shift = shift_of(s3, s5, s, k)
            sigma = np.sqrt(covariance[k, k].real)
            bounds[s, k] = (pull[k] + 4 * sigma) * 2.0 ** (shift - 2) + np.sqrt(2) * 2.0 ** (shift - 18)
    return bounds


def solve_case(seed, case, base, noise=0):
    thr, s3, s5, first = case
    rng = np.random.default_rng(seed)
    xi, xq = two_band(rng, 256)
    natural = natural_model(case, base)
    words = injected_words(natural, s3, s5)
    yi, yq = canceller.estimate_stream(xi, xq, words, thr, s3, s5)
    if noise:
        yi = yi + rng.integers(-noise, noise + 1, 256)
        yq = yq + rng.integers(-noise, noise + 1, 256)
    sums = accumulate.accumulate_path(xi, xq, yi, yq, thr, s3, s5)
    _, got, singular = solver.solve_sums(sums, thr, s3, s5, ff.to_bits(LAMBDA), ff.to_bits(FLOOR))
    receive_variance = 1 / 12 + noise * (noise + 1) / 3
    bounds = chain_bounds(xi, xq, thr, s3, s5, word_values(words) / 2.0 ** 16, first, first + 1,
                          receive_variance)
    ratios = {}
    for (s, k), bound in bounds.items():
        value = got[s][k]
        error = abs(complex(*value) * 2.0 ** (shift_of(s3, s5, s, k) - 18) - natural[s, k])
        ratios[s, k] = error / bound
    return ratios, singular


@pytest.mark.parametrize("case", [EMPTY_FIRST, TOP_BOUNDARY], ids=["segments 1 and 2", "segments 6 and 7"])
def test_tied_segments_stay_within_their_bounds(case):
    worst = 0.0
    for seed in range(SEEDS):
        for base in PATH_MODELS:
            ratios, singular = solve_case(seed, case, base)
            assert singular == (0xF9 if case is EMPTY_FIRST else 0x3F)
            worst = max(worst, max(ratios.values()))
            assert max(ratios.values()) < 1, (seed, max(ratios, key=ratios.get))
    print("largest error over bound: %.2f" % worst)


def test_bounds_hold_with_receive_noise():
    for seed in range(4):
        for case in (EMPTY_FIRST, TOP_BOUNDARY):
            ratios, _ = solve_case(100 + seed, case, PATH_MODELS[seed % 2], noise=20)
            assert max(ratios.values()) < 1


def test_bound_fails_a_solver_that_skips_the_rescaling(monkeypatch):
    # Without moving the previous segment to the current scaling, the penalty pulls the tap-n
    # terms towards a wrongly scaled value.
    monkeypatch.setattr(solver, "rescale", lambda c, shift0, shift3: list(c))
    ratios, _ = solve_case(0, EMPTY_FIRST, PATH_MODELS[0])
    assert max(ratios[2, 0], ratios[2, 3]) > 1
