"""Register map and coefficient readback addresses."""

CTRL = 0x0000
STATUS = 0x0004
ALIGN = 0x0008
LAMBDA = 0x000C
PIVOT_FLOOR = 0x0010
SHIFT3 = 0x0014
SHIFT5 = 0x0018
THR0 = 0x0020
UNMATCHED = 0x0040
OVERRUN = 0x0044
SINGULAR = 0x0048
COEF = 0x1000

CTRL_ENABLE = 0x1
CTRL_START = 0x2
# revision 1.1
CTRL_ABORT = 0x4

RESET_VALUES = {
    CTRL: 0,
    STATUS: 0,
    ALIGN: 0,
    LAMBDA: 0,
    PIVOT_FLOOR: 0x3F800000,
    SHIFT3: 0,
    SHIFT5: 0,
    UNMATCHED: 0,
    OVERRUN: 0,
    SINGULAR: 0,
}
RESET_VALUES.update({THR0 + 4 * k: 0xFFFF for k in range(7)})


def coef_address(bank, path, segment, term, part):
    """Byte address of one coefficient part (part 0 re, 1 im)."""
    return COEF + bank * 0x400 + path * 0x200 + segment * 0x40 + term * 8 + part * 4


def coef_readback(word_parts, term, part):
    """32-bit readback of a 20-bit part: sign-extended; terms 6 and 7 read 0."""
    if term >= 6:
        return 0
    return word_parts[term][part] & 0xFFFFFFFF


def abort_stops(abort_edge, start_edge, capture_end_edge, capture_abort_edge=None):
    """Whether an ABORT that takes effect at abort_edge stops the update started at start_edge.

    The capture runs from the edge after the START edge until it ends, at F + 2 after its last
    beat or at E + 2 when its own test aborts, and an ABORT stops it at any edge at which it was
    running before. Edges count clk cycles; the abort edge, at which BUSY clears, is one later.
    """
    end = capture_end_edge if capture_abort_edge is None else capture_abort_edge
    return start_edge + 2 <= abort_edge <= end
