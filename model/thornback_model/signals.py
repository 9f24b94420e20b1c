"""Test signals, PIM from known coefficients, and the segment shifts that fit a threshold set."""

import math

import numpy as np

from .basis import SEGMENTS, THRESHOLDS, segment, terms, unpack_shifts, unpack_thresholds

FULL_SCALE = 32768
SAMPLE_RATE = 245.76e6


def quantize(z):
    """Complex full-scale units -> int16 I and Q (rounded, clipped)."""
    i = np.clip(np.round(z.real * FULL_SCALE), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(z.imag * FULL_SCALE), -32768, 32767).astype(np.int64)
    return i, q


def multitone(n, freqs, peak_dbfs, rng):
    """Sum of equal tones with random phases, scaled to the given envelope peak."""
    t = np.arange(n) / SAMPLE_RATE
    phases = rng.uniform(0, 2 * np.pi, len(freqs))
    z = sum(np.exp(1j * (2 * np.pi * f * t + ph)) for f, ph in zip(freqs, phases))
    return z * (10 ** (peak_dbfs / 20) / np.max(np.abs(z)))


def threshold_levels(dbfs):
    """Envelope thresholds (|x|^2 in Q15) at the given powers relative to full scale."""
    return [int(round(FULL_SCALE * 10 ** (d / 10))) for d in dbfs]


def largest_shifts(thr):
    """Largest S3 and S5 per segment that never saturate the tap-n terms."""
    thr = unpack_thresholds(thr)
    s3 = []
    s5 = []
    for s in range(SEGMENTS):
        top = thr[s] - 1 if s < THRESHOLDS else 0xFFFF
        part = min(math.sqrt((top + 1) * FULL_SCALE), FULL_SCALE)
        t3 = part * top / FULL_SCALE + 1
        t5 = part * (top * top / FULL_SCALE) / FULL_SCALE + 1
        s3.append(max(0, min(15, int(math.floor(math.log2((1 << 17) / t3))))))
        s5.append(max(0, min(15, int(math.floor(math.log2((1 << 17) / t5))))))
    return s3, s5


def pim(xi, xq, natural, thr):
    """PIM in full-scale units from coefficients in natural units.

    natural is a (8, 6) complex array (or (6,) for one model in every segment), the
    coefficients of x|x|^2 at taps n, n-1, n-2 and x|x|^4 at taps n, n-1, n-2, with x in
    full-scale units. The segment of each sample is the one the block computes.
    """
    natural = np.asarray(natural, dtype=complex)
    if natural.ndim == 1:
        natural = np.tile(natural, (SEGMENTS, 1))
    x = (np.asarray(xi) + 1j * np.asarray(xq)) / FULL_SCALE
    power = np.abs(x) ** 2
    third = x * power
    fifth = x * power * power
    seg = segment(terms(np.asarray(xi, dtype=np.int64), np.asarray(xq, dtype=np.int64))[4], thr)

    def delayed(v, d):
        out = np.zeros_like(v)
        out[d:] = v[:len(v) - d]
        return out

    c = natural[seg]
    return (c[:, 0] * third + c[:, 1] * delayed(third, 1) + c[:, 2] * delayed(third, 2)
            + c[:, 3] * fifth + c[:, 4] * delayed(fifth, 1) + c[:, 5] * delayed(fifth, 2))


def natural_from_words(coefficients, s3, s5):
    """20-bit coefficient parts per segment -> (8, 6) complex in natural units."""
    s3 = unpack_shifts(s3)
    s5 = unpack_shifts(s5)
    out = np.zeros((SEGMENTS, 6), dtype=complex)
    for s in range(SEGMENTS):
        for k, (re, im) in enumerate(coefficients[s]):
            shift = {0: s3[s], 3: s5[s]}.get(k, 0)
            out[s, k] = complex(re, im) * 2.0 ** (shift - 18)
    return out


def power_db(v):
    return 10 * np.log10(np.mean(np.abs(v) ** 2))
