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
