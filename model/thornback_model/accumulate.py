"""Per-segment Gram entries and receive correlations of a captured burst."""

import numpy as np

from .basis import SEGMENTS, TERMS, basis_stream, rs

BURST = 256
FIRST_SAMPLE = 2
ENTRIES = 27
GRAM_ENTRIES = 21
GRAM_SHIFT = 12
CORR_SHIFT = 10
BANK_A_ENTRIES = 14

# entry index -> (i, j) of the upper triangle, row major
GRAM_INDEX = [(i, j) for i in range(TERMS) for j in range(i, TERMS)]
ENTRY_OF = {pair: e for e, pair in enumerate(GRAM_INDEX)}


class WrapError(AssertionError):
    pass


def products(phi_re, phi_im, y_re, y_im):
    """Rounded products of every sample, shape (N, 27) for re and im."""
    re = np.empty((phi_re.shape[0], ENTRIES), dtype=np.int64)
    im = np.empty_like(re)
    for e, (i, j) in enumerate(GRAM_INDEX):
        re[:, e] = rs(phi_re[:, i] * phi_re[:, j] + phi_im[:, i] * phi_im[:, j], GRAM_SHIFT)
        im[:, e] = rs(phi_re[:, i] * phi_im[:, j] - phi_im[:, i] * phi_re[:, j], GRAM_SHIFT)
    for i in range(TERMS):
        re[:, GRAM_ENTRIES + i] = rs(phi_re[:, i] * y_re + phi_im[:, i] * y_im, CORR_SHIFT)
        im[:, GRAM_ENTRIES + i] = rs(phi_re[:, i] * y_im - phi_im[:, i] * y_re, CORR_SHIFT)
    return re, im


def accumulate_path(xi, xq, yi, yq, thr, s3, s5, check_length=True):
    """Sums of one path's burst: int64 array (8, 27, 2), last axis (re, im).

    Raises WrapError if any running 32-bit sum would leave its range.
    """
    xi = np.asarray(xi, dtype=np.int64)
    xq = np.asarray(xq, dtype=np.int64)
    yi = np.asarray(yi, dtype=np.int64)
    yq = np.asarray(yq, dtype=np.int64)
    if check_length and len(xi) != BURST:
        raise ValueError("a burst has %d samples" % BURST)
    phi_re, phi_im, seg = basis_stream(xi, xq, thr, s3, s5)
    re, im = products(phi_re, phi_im, yi, yq)

    sums = np.zeros((SEGMENTS, ENTRIES, 2), dtype=np.int64)
    for s in range(SEGMENTS):
        rows = np.nonzero(seg[FIRST_SAMPLE:] == s)[0] + FIRST_SAMPLE
        if len(rows) == 0:
            continue
        for part, values in enumerate((re[rows], im[rows])):
            running = np.cumsum(values, axis=0)
            if running.max() > 0x7FFFFFFF or running.min() < -0x80000000:
                raise WrapError("32-bit sum wraps in segment %d" % s)
            sums[s, :, part] = running[-1]
    return sums


def pack_word(re, im):
    """Accumulator word {im[31:0], re[31:0]}."""
    return ((int(im) & 0xFFFFFFFF) << 32) | (int(re) & 0xFFFFFFFF)


def unpack_word(word):
    def signed(v):
        return v - (1 << 32) if v & 0x80000000 else v
    word = int(word)
    return signed(word & 0xFFFFFFFF), signed((word >> 32) & 0xFFFFFFFF)


def bank_location(s, e):
    """(bank, address) of entry e of segment s; bank 0 is A, 1 is B."""
    if e < BANK_A_ENTRIES:
        return 0, (s << 4) | e
    return 1, (s << 4) | (e - BANK_A_ENTRIES)


def bank_images(sums):
    """Contents of banks A and B of one path as two lists of 128 words."""
    banks = [[0] * 128, [0] * 128]
    for s in range(SEGMENTS):
        for e in range(ENTRIES):
            bank, address = bank_location(s, e)
            banks[bank][address] = pack_word(sums[s, e, 0], sums[s, e, 1])
    return banks
