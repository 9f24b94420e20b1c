"""Reference workload: two paths of multitone transmit data and PIM from known coefficients.

The tones sit on the 256-point grid of the sample rate, so the transmit stream repeats every
256 beats. Thresholds are 7 envelope powers relative to full scale, the shifts are the largest
that never saturate, and the PIM is about 33 dB below the transmit power.
"""

from collections import namedtuple

import numpy as np

from . import floatfmt as ff
from . import signals as sg
from .canceller import arrays_to_beats

THRESHOLD_DBFS = [-40, -35, -30, -25, -17, -12, -8]
PEAK_DBFS = -4.0
TONES = 9
TONE_BINS = 40
NOISE_DBFS = -85.0
LAMBDA = 4.0
PIVOT_FLOOR = 16.0
PERIOD = 256

# x|x|^2 at taps n, n-1, n-2, then x|x|^4 at taps n, n-1, n-2
PIM_COEFFICIENTS = [
    0.6 * np.array([0.2 + 0.1j, -0.03 + 0.02j, 0.01 - 0.005j, -0.08 + 0.04j, 0.005j, 0]),
    0.6 * np.array([-0.15 + 0.2j, 0.03 + 0.02j, -0.01j, 0.06 - 0.03j, -0.005 + 0.003j, 0]),
]

Workload = namedtuple("Workload", "tx rx pim noise thr s3 s5 lam floor")


def settings():
    thr = sg.threshold_levels(THRESHOLD_DBFS)
    s3, s5 = sg.largest_shifts(thr)
    return thr, s3, s5, ff.to_bits(LAMBDA), ff.to_bits(PIVOT_FLOOR)


def make(length, seed, coefficients=None, align=0):
    """Transmit and receive beats (lists of 64-bit ints) of the reference workload.

    Receive beat r carries the PIM of transmit beat r - align plus noise, and noise only
    for r < align. pim and noise are (2, length) complex arrays in full-scale units, indexed
    by receive beat.
    """
    coefficients = PIM_COEFFICIENTS if coefficients is None else coefficients
    thr, s3, s5, lam, floor = settings()
    rng = np.random.default_rng(seed)
    tx = np.zeros((length, 4), dtype=np.int64)
    rx = np.zeros((length, 4), dtype=np.int64)
    pim = np.zeros((2, length), dtype=complex)
    noise = np.zeros((2, length), dtype=complex)
    for p in range(2):
        bins = rng.choice(np.arange(-TONE_BINS, TONE_BINS + 1), TONES, replace=False)
        period = sg.multitone(PERIOD, bins * sg.SAMPLE_RATE / PERIOD, PEAK_DBFS, rng)
        z = np.resize(period, length)
        xi, xq = sg.quantize(z)
        y = sg.pim(xi, xq, coefficients[p], thr)
        pim[p, align:] = y[:length - align]
        noise[p] = (rng.normal(size=length) + 1j * rng.normal(size=length)) \
            * 10 ** (NOISE_DBFS / 20) / np.sqrt(2)
        yi, yq = sg.quantize(pim[p] + noise[p])
        tx[:, 2 * p] = xi
        tx[:, 2 * p + 1] = xq
        rx[:, 2 * p] = yi
        rx[:, 2 * p + 1] = yq
    return Workload(arrays_to_beats(tx), arrays_to_beats(rx), pim, noise, thr, s3, s5, lam, floor)


def depth_db(case, words, align, first):
    """PIM power over residual PIM power per path, on receive beats first.. of the stream.

    Every transmit beat is taken as processed, with the words in use for all of them.
    """
    from .canceller import beats_to_arrays, estimate_stream

    tx = beats_to_arrays(case.tx)
    rx = beats_to_arrays(case.rx)
    out = []
    for p in range(2):
        est_i, est_q = estimate_stream(tx[:, 2 * p], tx[:, 2 * p + 1], words[8 * p:8 * p + 8],
                                       case.thr, case.s3, case.s5)
        clean_i = np.clip(rx[align:, 2 * p] - est_i[:len(rx) - align], -32768, 32767)
        clean_q = np.clip(rx[align:, 2 * p + 1] - est_q[:len(rx) - align], -32768, 32767)
        residual = (clean_i + 1j * clean_q) / sg.FULL_SCALE - case.noise[p, align:]
        pim = case.pim[p, align:]
        start = first - align
        out.append(sg.power_db(pim[start:]) - sg.power_db(residual[start:]))
    return out
