"""Estimate, clean and beat packing of the canceller datapath."""

import numpy as np

from .basis import SEGMENTS, TERMS, basis_stream, rs, sat
from .solver import unpack_coefficients

EST_SHIFT = 18
PATHS = 2


def split_beat(beat):
    """64-bit beat -> ((i0, q0), (i1, q1)) signed."""
    beat = int(beat)
    parts = []
    for k in range(4):
        v = (beat >> (16 * k)) & 0xFFFF
        parts.append(v - 0x10000 if v & 0x8000 else v)
    return (parts[0], parts[1]), (parts[2], parts[3])


def join_beat(path0, path1):
    beat = 0
    for k, v in enumerate((path0[0], path0[1], path1[0], path1[1])):
        beat |= (int(v) & 0xFFFF) << (16 * k)
    return beat


def beats_to_arrays(beats):
    """Beats -> int64 array (N, 4): i0, q0, i1, q1."""
    raw = np.asarray([int(b) for b in beats], dtype=np.uint64)
    out = np.empty((len(raw), 4), dtype=np.int64)
    for k in range(4):
        v = ((raw >> np.uint64(16 * k)) & np.uint64(0xFFFF)).astype(np.int64)
        out[:, k] = np.where(v >= 0x8000, v - 0x10000, v)
    return out


def arrays_to_beats(parts):
    parts = np.asarray(parts, dtype=np.int64)
    return [join_beat((int(r[0]), int(r[1])), (int(r[2]), int(r[3]))) for r in parts]


def estimate(phi, coef):
    """One sample: phi and coef are six (re, im) pairs; returns the 16-bit estimate."""
    acc_re = 0
    acc_im = 0
    for (pr, pi), (cr, ci) in zip(phi, coef):
        acc_re += cr * pr - ci * pi
        acc_im += cr * pi + ci * pr
    return sat(rs(acc_re, EST_SHIFT), 16), sat(rs(acc_im, EST_SHIFT), 16)


def clean(rx, est):
    return sat(rx[0] - est[0], 16), sat(rx[1] - est[1], 16)


def coefficient_table(words):
    """Eight coefficient words of one path -> int64 arrays (8, 6) re and im."""
    re = np.zeros((SEGMENTS, TERMS), dtype=np.int64)
    im = np.zeros((SEGMENTS, TERMS), dtype=np.int64)
    for s, word in enumerate(words):
        for k, (cr, ci) in enumerate(unpack_coefficients(word)):
            re[s, k] = cr
            im[s, k] = ci
    return re, im


def estimate_stream(xi, xq, words, thr, s3, s5):
    """Estimates of consecutive processed samples of one path, history zero at the start."""
    phi_re, phi_im, seg = basis_stream(xi, xq, thr, s3, s5)
    c_re, c_im = coefficient_table(words)
    cr = c_re[seg]
    ci = c_im[seg]
    acc_re = np.sum(cr * phi_re - ci * phi_im, axis=1)
    acc_im = np.sum(cr * phi_im + ci * phi_re, axis=1)
    return sat(rs(acc_re, EST_SHIFT), 16), sat(rs(acc_im, EST_SHIFT), 16)
