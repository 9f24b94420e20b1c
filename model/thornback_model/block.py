"""Whole-block behaviour: one update from captured bursts, and the canceller at beat level."""

from collections import namedtuple

from .accumulate import BURST, accumulate_path
from .basis import BasisHistory, SEGMENTS, unpack_shifts, unpack_thresholds
from .canceller import PATHS, beats_to_arrays, clean, estimate, join_beat, split_beat
from .solver import solve_sums, unpack_coefficients

FIFO_DEPTH = 32
BEAT_COUNTER_MOD = 1 << 16
OLDER_MAX = BEAT_COUNTER_MOD // 2 - 1
MIN_SPACING = 4
ESTIMATE_LATENCY = 12
RX_LATENCY = 2

UpdateResult = namedtuple("UpdateResult", "words coefficients singular sums")


def run_update(tx_burst, rx_burst, thr, s3, s5, lam, floor):
    """Coefficient words of one update from 256 captured transmit and receive beats.

    words[8p + s] is the word of address {p, s}, singular is the SINGULAR register value.
    """
    if len(tx_burst) != BURST or len(rx_burst) != BURST:
        raise ValueError("a capture holds %d beats of each stream" % BURST)
    tx = beats_to_arrays(tx_burst)
    rx = beats_to_arrays(rx_burst)
    words = []
    coefficients = []
    sums = []
    singular = 0
    for p in range(PATHS):
        path_sums = accumulate_path(tx[:, 2 * p], tx[:, 2 * p + 1], rx[:, 2 * p], rx[:, 2 * p + 1],
                                    thr, s3, s5)
        path_words, path_coef, path_singular = solve_sums(path_sums, thr, s3, s5, lam, floor,
                                                          label="p%d" % p)
        words.extend(path_words)
        coefficients.extend(path_coef)
        sums.append(path_sums)
        singular |= path_singular << (SEGMENTS * p)
    return UpdateResult(words, coefficients, singular, sums)


def capture_window(tx_by_number, rx_by_number, k0, align):
    """Bursts that a capture starting at transmit beat k0 stores (streams indexed by beat number)."""
    return (list(tx_by_number[k0:k0 + BURST]),
            list(rx_by_number[k0 + align:k0 + align + BURST]))


class _Entry:
    __slots__ = ("number", "valid", "estimate", "ready")

    def __init__(self, number, valid, estimate, ready):
        self.number = number
        self.valid = valid
        self.estimate = estimate
        self.ready = ready


class CancellerBeats:
    """Beat-level canceller: counters, overruns, sets, estimate FIFO and pairing.

    Call cycle() once per clock cycle in increasing cycle order. A beat's estimate uses the
    set that is active in the cycle it is sampled, and enters the FIFO ESTIMATE_LATENCY
    cycles later. swap() loads the shadow bank with new words and flips the active bank.
    """

    def __init__(self):
        self.banks = [[0] * (2 * SEGMENTS), [0] * (2 * SEGMENTS)]
        self.sets = [None, None]
        self.active = 0
        self.coef_valid = False
        self.tx_count = 0
        self.rx_count = None
        self.last_processed = None
        self.history = [BasisHistory() for _ in range(PATHS)]
        self.fifo = []
        self.unmatched = 0
        self.overrun = 0

    def swap(self, words, thr, s3, s5):
        shadow = 1 - self.active
        self.banks[shadow] = list(words)
        self.sets[shadow] = (unpack_thresholds(thr), unpack_shifts(s3), unpack_shifts(s5))
        self.active = shadow
        self.coef_valid = True

    def _estimate(self, beat):
        samples = split_beat(beat)
        if self.coef_valid:
            thr, s3, s5 = self.sets[self.active]
        else:
            thr, s3, s5 = [0xFFFF] * 7, [0] * 8, [0] * 8
        parts = []
        for p in range(PATHS):
            phi, seg = self.history[p].step(samples[p][0], samples[p][1], thr, s3, s5)
            if self.coef_valid:
                coef = unpack_coefficients(self.banks[self.active][SEGMENTS * p + seg])
                parts.append(estimate(phi, coef))
            else:
                parts.append((0, 0))
        return join_beat(parts[0], parts[1])

    def _land(self, cycle):
        """FIFO contents visible at this cycle (entries in flight excluded)."""
        landed = [e for e in self.fifo if e.ready <= cycle]
        while len(landed) > FIFO_DEPTH:
            # a push into a full FIFO drops the oldest entry
            self.fifo.remove(landed.pop(0))
        return landed

    def cycle(self, cycle, enable, align, tx=None, rx=None):
        """One clock cycle. Returns the clean beat for rx (None without rx)."""

        # transmit side
        if tx is not None:
            number = self.tx_count
            if enable:
                if self.last_processed is None or cycle - self.last_processed >= MIN_SPACING:
                    self.last_processed = cycle
                    self.fifo.append(_Entry(number, True, self._estimate(tx),
                                            cycle + ESTIMATE_LATENCY))
                else:
                    self.overrun += 1
                    self.fifo.append(_Entry(number, False, 0, cycle + ESTIMATE_LATENCY))
            self.tx_count = (self.tx_count + 1) % BEAT_COUNTER_MOD

        # receive side
        result = None
        if rx is not None and self.rx_count is None and self.tx_count > 0:
            self.rx_count = 0
        if not enable:
            self.fifo = [e for e in self.fifo if e.ready > cycle]
            result = rx
        elif rx is not None:
            landed = self._land(cycle)
            matched = None
            if self.rx_count is not None:
                k = (self.rx_count - align) % BEAT_COUNTER_MOD
                while landed and 1 <= (k - landed[0].number) % BEAT_COUNTER_MOD <= OLDER_MAX:
                    self.fifo.remove(landed.pop(0))
                if landed and landed[0].number == k and landed[0].valid:
                    matched = landed[0]
                    self.fifo.remove(matched)
            if matched is None:
                self.unmatched += 1
                result = rx
            else:
                rx_parts = split_beat(rx)
                est_parts = split_beat(matched.estimate)
                result = join_beat(clean(rx_parts[0], est_parts[0]),
                                   clean(rx_parts[1], est_parts[1]))
        if rx is not None and self.rx_count is not None:
            self.rx_count = (self.rx_count + 1) % BEAT_COUNTER_MOD
        return result
