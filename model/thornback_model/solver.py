"""Segment solver: penalty, LDL^H factoring and substitution in the binary32 format.

Command line (python -m thornback_model.solver IN OUT [--trace FILE]).

IN holds hex words, one per line, `//` lines ignored, 443 words per vector and any number
of vectors back to back: words 0 to 6 are THR0 to THR6, 7 is SHIFT3, 8 is SHIFT5, 9 is
LAMBDA and 10 is PIVOT_FLOOR (binary32 patterns), and word 11 + 27 * (8p + s) + e is
accumulator entry e of segment s of path p as {im[31:0], re[31:0]}.

OUT gets 17 lines of 64 hex digits per vector: the coefficient words of address {p, s}
in address order, then SINGULAR (bit {p, s}) zero-extended. The trace file lists every
intermediate value of the solve as a label and its binary32 pattern.
"""

import argparse
import sys

from . import floatfmt as ff
from .accumulate import ENTRIES, GRAM_ENTRIES, GRAM_INDEX, pack_word, unpack_word
from .basis import SEGMENTS, TERMS, pack_shifts, unpack_shifts, unpack_thresholds

COEF_BITS = 20
COEF_SCALE = 16
WORD_VALUES = 11
VECTOR_WORDS = WORD_VALUES + 2 * SEGMENTS * ENTRIES


def sat20(v):
    return min(max(v, -(1 << (COEF_BITS - 1))), (1 << (COEF_BITS - 1)) - 1)


def pack_coefficients(coef):
    """Six (re, im) 20-bit integers -> 256-bit coefficient word."""
    word = 0
    mask = (1 << COEF_BITS) - 1
    for k, (re, im) in enumerate(coef):
        word |= (re & mask) << (40 * k)
        word |= (im & mask) << (40 * k + 20)
    return word


def unpack_coefficients(word):
    def signed(v):
        return v - (1 << COEF_BITS) if v >> (COEF_BITS - 1) else v
    mask = (1 << COEF_BITS) - 1
    return [(signed((word >> (40 * k)) & mask), signed((word >> (40 * k + 20)) & mask))
            for k in range(TERMS)]


def to_fixed(c):
    return [(sat20(ff.to_int_rne(re, COEF_SCALE)), sat20(ff.to_int_rne(im, COEF_SCALE)))
            for re, im in c]


def rescale(c, shift0, shift3):
    """Coefficients with terms 0 and 3 moved to another segment's scaling."""
    out = list(c)
    out[0] = (ff.scale2(c[0][0], shift0), ff.scale2(c[0][1], shift0))
    out[3] = (ff.scale2(c[3][0], shift3), ff.scale2(c[3][1], shift3))
    return out


class _Trace:
    def __init__(self, sink, label):
        self.sink = sink
        self.label = label

    def __call__(self, name, value):
        if self.sink is not None:
            if isinstance(value, tuple):
                self.sink.append((self.label + " " + name + ".re", ff.to_bits(value[0])))
                self.sink.append((self.label + " " + name + ".im", ff.to_bits(value[1])))
            else:
                self.sink.append((self.label + " " + name, ff.to_bits(value)))


def factor_and_solve(A, b, floor, trace):
    """LDL^H of the 6x6 Hermitian A (full, both triangles) and the solve of A c = b.

    Returns the coefficients, or None when the first pivot is not above the floor.
    """
    L = [[None] * TERMS for _ in range(TERMS)]
    V = [[None] * TERMS for _ in range(TERMS)]
    R = [None] * TERMS

    for j in range(TERMS):
        d = A[j][j][0]
        for k in range(j):
            d = ff.sub(d, ff.add(ff.mul(V[j][k][0], L[j][k][0]), ff.mul(V[j][k][1], L[j][k][1])))
        trace("d%d" % j, d)
        # A weak pivot after the first drops its term and keeps the rest of the model
        if not d > floor:
            if j == 0:
                return None
            R[j] = 0.0
        else:
            R[j] = ff.recip(d)
        trace("R%d" % j, R[j])
        for i in range(j + 1, TERMS):
            v = A[i][j]
            for k in range(j):
                v = ff.csub(v, ff.cmulc(L[i][k], V[j][k]))
            V[i][j] = v
            L[i][j] = ff.rmul(R[j], v)
            trace("V%d%d" % (i, j), V[i][j])
            trace("L%d%d" % (i, j), L[i][j])

    # forward
    Z = [None] * TERMS
    for i in range(TERMS):
        z = b[i]
        for k in range(i):
            z = ff.csub(z, ff.cmul(L[i][k], Z[k]))
        Z[i] = z
        trace("Z%d" % i, z)

    # scale
    Y = [ff.rmul(R[i], Z[i]) for i in range(TERMS)]
    for i in range(TERMS):
        trace("Y%d" % i, Y[i])

    # backward
    C = [None] * TERMS
    for i in range(TERMS - 1, -1, -1):
        c = Y[i]
        for k in range(i + 1, TERMS):
            c = ff.csub(c, ff.cmulc(C[k], L[k][i]))
        C[i] = c
        trace("C%d" % i, c)
    return C


def solve_path(g_entries, p_entries, thr, s3, s5, lam, floor, trace=None, label="p0"):
    """Solve the eight segment systems of one path in order.

    g_entries[s][e] is (re, im) of Gram entry e (0..20), p_entries[s][i] of p_i, both
    signed 32-bit integers. thr is seven thresholds or the packed bus, s3 and s5 eight
    shifts or the packed registers, lam and floor binary32 patterns (or exact floats).
    Returns (words, coefficients, singular): eight 256-bit words, the 20-bit (re, im)
    parts per segment, and the singular bits of the path (bit s).
    """
    thr = unpack_thresholds(thr)
    s3 = unpack_shifts(s3)
    s5 = unpack_shifts(s5)
    lam = ff.register_value(lam)
    floor = ff.register_value(floor)

    solved = [None] * SEGMENTS
    singular = 0
    prev = None
    for s in range(SEGMENTS):
        note = _Trace(trace, "%s s%d" % (label, s))

        # read and convert
        A = [[None] * TERMS for _ in range(TERMS)]
        for e, (i, j) in enumerate(GRAM_INDEX):
            re, im = g_entries[s][e]
            A[i][j] = (ff.from_int(re), 0.0 if i == j else ff.from_int(im))
        b = [(ff.from_int(re), ff.from_int(im)) for re, im in p_entries[s]]

        # continuity penalty against the previous segment
        converted = None
        if prev is not None:
            converted = rescale(prev, s3[s - 1] - s3[s], s5[s - 1] - s5[s])
            T = ff.from_int(thr[s - 1])
            w0 = ff.scale2(T, s3[s] - 15)
            w3 = ff.scale2(ff.mul(T, T), s5[s] - 30)
            l0 = ff.mul(lam, w0)
            l3 = ff.mul(lam, w3)
            note("w0", w0)
            note("w3", w3)
            note("l0", l0)
            note("l3", l3)
            A[0][0] = (ff.add(A[0][0][0], ff.mul(l0, w0)), A[0][0][1])
            A[0][3] = (ff.add(A[0][3][0], ff.mul(l0, w3)), A[0][3][1])
            A[3][3] = (ff.add(A[3][3][0], ff.mul(l3, w3)), A[3][3][1])
            for k in (1, 2, 4, 5):
                A[k][k] = (ff.add(A[k][k][0], lam), A[k][k][1])
            jr = ff.add(ff.mul(w0, converted[0][0]), ff.mul(w3, converted[3][0]))
            ji = ff.add(ff.mul(w0, converted[0][1]), ff.mul(w3, converted[3][1]))
            note("j", (jr, ji))
            b[0] = (ff.add(b[0][0], ff.mul(l0, jr)), ff.add(b[0][1], ff.mul(l0, ji)))
            b[3] = (ff.add(b[3][0], ff.mul(l3, jr)), ff.add(b[3][1], ff.mul(l3, ji)))
            for k in (1, 2, 4, 5):
                b[k] = (ff.add(b[k][0], ff.mul(lam, converted[k][0])),
                        ff.add(b[k][1], ff.mul(lam, converted[k][1])))
        for i in range(TERMS):
            for j in range(i):
                A[i][j] = (A[j][i][0], ff.sub(0.0, A[j][i][1]))
        if trace is not None:
            for i in range(TERMS):
                for j in range(i, TERMS):
                    note("A%d%d" % (i, j), A[i][j])
                note("b%d" % i, b[i])

        # a segment without energy in its first term is singular before any penalty
        c = None
        if ff.from_int(g_entries[s][0][0]) > floor:
            c = factor_and_solve(A, b, floor, note)
        if c is None:
            singular |= 1 << s
            c = converted

        # back-fill the segments before the first valid one
        if c is not None and prev is None:
            for k in range(s):
                solved[k] = rescale(c, s3[s] - s3[k], s5[s] - s5[k])
        if c is not None:
            prev = c
        solved[s] = c

    coefficients = []
    for s in range(SEGMENTS):
        if solved[s] is None:
            coefficients.append([(0, 0)] * TERMS)
        else:
            coefficients.append(to_fixed(solved[s]))
    words = [pack_coefficients(c) for c in coefficients]
    return words, coefficients, singular


def split_sums(sums):
    """(8, 27, 2) accumulator sums -> g_entries, p_entries for solve_path."""
    g = [[(int(sums[s][e][0]), int(sums[s][e][1])) for e in range(GRAM_ENTRIES)]
         for s in range(SEGMENTS)]
    p = [[(int(sums[s][e][0]), int(sums[s][e][1])) for e in range(GRAM_ENTRIES, ENTRIES)]
         for s in range(SEGMENTS)]
    return g, p


def solve_sums(sums, thr, s3, s5, lam, floor, trace=None, label="p0"):
    g, p = split_sums(sums)
    return solve_path(g, p, thr, s3, s5, lam, floor, trace, label)


# vector files

def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    return words


def encode_vector(thr, s3, s5, lam_bits, floor_bits, sums_by_path):
    words = list(unpack_thresholds(thr)) + [pack_shifts(s3), pack_shifts(s5),
                                            lam_bits & 0xFFFFFFFF, floor_bits & 0xFFFFFFFF]
    for p in range(2):
        for s in range(SEGMENTS):
            for e in range(ENTRIES):
                words.append(pack_word(sums_by_path[p][s][e][0], sums_by_path[p][s][e][1]))
    return words


def solve_vector(words, trace=None):
    """One 443-word vector -> (16 coefficient words, 16-bit singular)."""
    thr = words[0:7]
    s3, s5, lam, floor = words[7:11]
    out_words = []
    singular = 0
    for p in range(2):
        base = WORD_VALUES + p * SEGMENTS * ENTRIES
        sums = [[unpack_word(words[base + s * ENTRIES + e]) for e in range(ENTRIES)]
                for s in range(SEGMENTS)]
        path_words, _, path_singular = solve_sums(sums, thr, s3, s5, lam, floor,
                                                  trace, "p%d" % p)
        out_words.extend(path_words)
        singular |= path_singular << (SEGMENTS * p)
    return out_words, singular


def main(argv=None):
    parser = argparse.ArgumentParser(description="Solve accumulator vectors")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--trace")
    args = parser.parse_args(argv)

    words = read_hex_words(args.input)
    if len(words) % VECTOR_WORDS:
        sys.exit("input holds %d words, not a multiple of %d" % (len(words), VECTOR_WORDS))
    trace = [] if args.trace else None
    lines = ["// solver results, one vector per 17 lines"]
    for v in range(len(words) // VECTOR_WORDS):
        if trace is not None:
            trace.append(("vector %d" % v, None))
        coef_words, singular = solve_vector(words[v * VECTOR_WORDS:(v + 1) * VECTOR_WORDS], trace)
        lines.extend("%064x" % w for w in coef_words)
        lines.append("%064x" % singular)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if trace is not None:
        with open(args.trace, "w") as handle:
            for label, bits in trace:
                handle.write("// %s\n" % label if bits is None else "%s %08x\n" % (label, bits))


if __name__ == "__main__":
    main()
