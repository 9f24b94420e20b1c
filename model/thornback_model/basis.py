"""Fixed-point basis: envelope, segment and the six scaled terms of a path's samples."""

import numpy as np

TERMS = 6
SEGMENTS = 8
THRESHOLDS = 7
PHI_BITS = 18


def rs(v, k):
    """Arithmetic right shift by k > 0, rounding half up."""
    return (v + (1 << (k - 1))) >> k


def sat(v, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    if isinstance(v, np.ndarray):
        return np.clip(v, low, high)
    return min(max(v, low), high)


def usat16(v):
    if isinstance(v, np.ndarray):
        return np.clip(v, 0, 0xFFFF)
    return min(max(v, 0), 0xFFFF)


def unpack_shifts(shifts):
    """SHIFT3/SHIFT5 register value or a list of eight shifts -> list of eight shifts."""
    if isinstance(shifts, (int, np.integer)):
        return [(int(shifts) >> (4 * s)) & 0xF for s in range(SEGMENTS)]
    shifts = [int(v) for v in shifts]
    if len(shifts) != SEGMENTS or any(v < 0 or v > 15 for v in shifts):
        raise ValueError("need eight shifts of 0..15")
    return shifts


def pack_shifts(shifts):
    value = 0
    for s, v in enumerate(unpack_shifts(shifts)):
        value |= v << (4 * s)
    return value


def unpack_thresholds(thr):
    """Packed thr bus (THR k at [16k+15:16k]) or a list of seven thresholds."""
    if isinstance(thr, (int, np.integer)):
        return [(int(thr) >> (16 * k)) & 0xFFFF for k in range(THRESHOLDS)]
    thr = [int(v) for v in thr]
    if len(thr) != THRESHOLDS or any(v < 0 or v > 0xFFFF for v in thr):
        raise ValueError("need seven 16-bit thresholds")
    return thr


def pack_thresholds(thr):
    value = 0
    for k, v in enumerate(unpack_thresholds(thr)):
        value |= v << (16 * k)
    return value


def envelope(xi, xq):
    e = xi * xi + xq * xq
    return usat16(rs(e, 15))


def segment(m, thr):
    thr = unpack_thresholds(thr)
    if isinstance(m, np.ndarray):
        seg = np.zeros(m.shape, dtype=np.int64)
        for t in thr:
            seg += (m >= t)
        return seg
    return sum(1 for t in thr if m >= t)


def terms(xi, xq):
    """Unscaled third- and fifth-order terms (t3i, t3q, t5i, t5q) and envelope m."""
    m = envelope(xi, xq)
    m2 = rs(m * m, 15)
    t3i = sat(rs(xi * m, 15), PHI_BITS)
    t3q = sat(rs(xq * m, 15), PHI_BITS)
    t5i = sat(rs(xi * m2, 15), PHI_BITS)
    t5q = sat(rs(xq * m2, 15), PHI_BITS)
    return t3i, t3q, t5i, t5q, m


def basis_stream(xi, xq, thr, s3, s5):
    """Basis of consecutive samples of one path, history zero before sample 0.

    Returns (phi_re, phi_im, seg): two int64 arrays of shape (N, 6) and the segments (N,).
    """
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    s3 = np.array(unpack_shifts(s3), dtype=np.int64)
    s5 = np.array(unpack_shifts(s5), dtype=np.int64)
    t3i, t3q, t5i, t5q, m = terms(xi, xq)
    seg = segment(m, thr)

    def delayed(v, d):
        out = np.zeros_like(v)
        out[d:] = v[:len(v) - d]
        return out

    # only the tap-n terms take the segment shift
    sh3 = s3[seg]
    sh5 = s5[seg]
    phi_re = np.stack([sat(t3i << sh3, PHI_BITS), delayed(t3i, 1), delayed(t3i, 2),
                       sat(t5i << sh5, PHI_BITS), delayed(t5i, 1), delayed(t5i, 2)], axis=1)
    phi_im = np.stack([sat(t3q << sh3, PHI_BITS), delayed(t3q, 1), delayed(t3q, 2),
                       sat(t5q << sh5, PHI_BITS), delayed(t5q, 1), delayed(t5q, 2)], axis=1)
    return phi_re, phi_im, seg


class BasisHistory:
    """Sample-by-sample basis with explicit tap history, as the canceller keeps it."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.t3 = [(0, 0), (0, 0)]
        self.t5 = [(0, 0), (0, 0)]

    def step(self, xi, xq, thr, s3, s5):
        s3 = unpack_shifts(s3)
        s5 = unpack_shifts(s5)
        t3i, t3q, t5i, t5q, m = terms(int(xi), int(xq))
        seg = segment(m, thr)
        phi = [
            (sat(t3i << s3[seg], PHI_BITS), sat(t3q << s3[seg], PHI_BITS)),
            self.t3[0],
            self.t3[1],
            (sat(t5i << s5[seg], PHI_BITS), sat(t5q << s5[seg], PHI_BITS)),
            self.t5[0],
            self.t5[1],
        ]
        self.t3 = [(t3i, t3q), self.t3[0]]
        self.t5 = [(t5i, t5q), self.t5[0]]
        return phi, seg
