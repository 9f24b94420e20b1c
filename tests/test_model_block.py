"""Block behaviour: one update on the workload, pairing of beats, the bench's case files."""

import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL))

import make_cases  # noqa: E402
from thornback_model import accumulate, canceller, regs, signals, solver, workload  # noqa: E402
from thornback_model import floatfmt as ff  # noqa: E402
from thornback_model.block import CancellerBeats, capture_window, run_update  # noqa: E402

ALIGN = 5


@pytest.fixture(scope="module")
def trained():
    case = workload.make(600, 1, align=ALIGN)
    tx, rx = capture_window(case.tx, case.rx, 17, ALIGN)
    return case, run_update(tx, rx, case.thr, case.s3, case.s5, case.lam, case.floor)


def expected_estimates(tx_beats, words, case):
    parts = canceller.beats_to_arrays(tx_beats)
    est = []
    for p in range(2):
        est.append(canceller.estimate_stream(parts[:, 2 * p], parts[:, 2 * p + 1],
                                             words[8 * p:8 * p + 8], case.thr, case.s3, case.s5))
    return [canceller.join_beat((int(est[0][0][n]), int(est[0][1][n])),
                                (int(est[1][0][n]), int(est[1][1][n])))
            for n in range(len(tx_beats))]


def subtract(rx, est):
    a = canceller.split_beat(rx)
    b = canceller.split_beat(est)
    return canceller.join_beat(canceller.clean(a[0], b[0]), canceller.clean(a[1], b[1]))


def run(model, schedule, align=ALIGN):
    """schedule: (cycle, enable, tx beat or None, rx beat or None) in cycle order."""
    return [model.cycle(cycle, enable, align, tx, rx) for cycle, enable, tx, rx in schedule]


def trained_model(case, result):
    model = CancellerBeats()
    model.swap(result.words, case.thr, case.s3, case.s5)
    return model


def test_estimate_and_clean_arithmetic():
    phi = [(1000, -2000), (0, 0), (0, 0), (3, 5), (0, 0), (0, 0)]
    coef = [(1 << 18, 0), (0, 0), (0, 0), (0, 1 << 18), (0, 0), (0, 0)]
    # (1000 - 2000j) + 1j * (3 + 5j) = 995 - 1997j
    assert canceller.estimate(phi, coef) == (995, -1997)
    big = [((1 << 17) - 1, -(1 << 17))] * 6
    assert canceller.estimate(big, [((1 << 19) - 1, 0)] * 6) == (32767, -32768)
    assert canceller.estimate([(1, 0)] * 6, [(1 << 17, 0)] + [(0, 0)] * 5) == (1, 0)
    assert canceller.estimate([(-1, 0)] * 6, [(1 << 17, 0)] + [(0, 0)] * 5) == (0, 0)
    assert canceller.clean((-32768, 32767), (100, -100)) == (-32768, 32767)
    assert canceller.clean((5, -5), (-7, 7)) == (12, -12)
    beat = canceller.join_beat((-1, 2), (-32768, 32767))
    assert beat == 0x7FFF80000002FFFF
    assert canceller.split_beat(beat) == ((-1, 2), (-32768, 32767))


def test_carrier_at_20_mhz_needs_the_conjugate_gram():
    thr, s3, s5, lam, floor = workload.settings()
    n = np.arange(256)
    for seed in range(3):
        rng = np.random.default_rng(seed)
        level = np.where(rng.random(256) < 0.5, rng.uniform(-9.5, -6.5, 256),
                         rng.uniform(-3.5, -0.5, 256))
        phase = 2 * np.pi * 20e6 / signals.SAMPLE_RATE * n + np.cumsum(rng.normal(0, 0.1, 256))
        xi, xq = signals.quantize(10 ** (level / 20) * np.exp(1j * phase))
        yi, yq = signals.quantize(signals.pim(xi, xq, workload.PIM_COEFFICIENTS[0], thr))
        sums = accumulate.accumulate_path(xi, xq, yi, yq, thr, s3, s5)

        depths = []
        for gram_sign in (1, -1):
            # -1 turns G = sum conj(phi) phi^T into sum phi phi^H
            trial = sums.copy()
            trial[:, :21, 1] *= gram_sign
            words = solver.solve_sums(trial, thr, s3, s5, lam, floor)[0]
            est_i, est_q = canceller.estimate_stream(xi, xq, words, thr, s3, s5)
            residual = (yi - est_i + 1j * (yq - est_q))[2:]
            depths.append(signals.power_db((yi + 1j * yq)[2:]) - signals.power_db(residual))
        assert depths[0] > 40
        assert depths[1] < 0


def test_update_depth_on_the_workload(capsys):
    depths = []
    for seed in range(1, 9):
        case = workload.make(800, seed, align=ALIGN)
        tx, rx = capture_window(case.tx, case.rx, 17, ALIGN)
        result = run_update(tx, rx, case.thr, case.s3, case.s5, case.lam, case.floor)
        depths += workload.depth_db(case, result.words, ALIGN, 300)
    with capsys.disabled():
        print("\nworkload depth over 8 seeds x 2 paths: min %.1f dB, median %.1f dB, max %.1f dB"
              % (min(depths), float(np.median(depths)), max(depths)))
    assert min(depths) > 25


def test_aligned_streams_pair_every_beat(trained):
    case, result = trained
    model = trained_model(case, result)
    beats = range(60)
    clean = run(model, [(4 * i, True, case.tx[i], case.rx[i]) for i in beats])
    est = expected_estimates(case.tx[:60], result.words, case)
    assert clean[:ALIGN] == case.rx[:ALIGN]
    assert clean[ALIGN:] == [subtract(case.rx[r], est[r - ALIGN]) for r in range(ALIGN, 60)]
    assert (model.unmatched, model.overrun) == (ALIGN, 0)
    assert any(c != r for c, r in zip(clean, case.rx))


def test_overrun_keeps_later_pairs(trained):
    case, result = trained
    model = trained_model(case, result)
    tx_cycles = [4 * i for i in range(40)]
    tx_cycles[10] = tx_cycles[9] + 2
    schedule = []
    for i in range(40):
        schedule.append((tx_cycles[i], True, case.tx[i], None))
        schedule.append((4 * i + 1, True, None, case.rx[i]))
    schedule.sort(key=lambda item: item[0])
    clean = [c for c in run(model, schedule) if c is not None]

    processed = [i for i in range(40) if i != 10]
    est = dict(zip(processed, expected_estimates([case.tx[i] for i in processed],
                                                 result.words, case)))
    assert model.overrun == 1
    assert model.unmatched == ALIGN + 1
    assert clean[10 + ALIGN] == case.rx[10 + ALIGN]
    for r in range(ALIGN, 40):
        if r - ALIGN != 10:
            assert clean[r] == subtract(case.rx[r], est[r - ALIGN])


@pytest.mark.parametrize("gap, matched", [(11, False), (12, True)])
def test_estimate_latency(trained, gap, matched):
    case, result = trained
    model = trained_model(case, result)
    clean = run(model, [(0, True, case.tx[50], None), (gap, True, None, case.rx[50])], align=0)
    est = expected_estimates([case.tx[50]], result.words, case)[0]
    assert (clean[1] == subtract(case.rx[50], est)) == matched
    assert model.unmatched == (0 if matched else 1)


def test_disable_passes_beats_and_flushes(trained):
    case, result = trained
    model = trained_model(case, result)
    schedule = [(4 * i, not 10 <= i < 15, case.tx[i], case.rx[i]) for i in range(40)]
    clean = run(model, schedule)
    processed = [i for i in range(40) if not 10 <= i < 15]
    est = dict(zip(processed, expected_estimates([case.tx[i] for i in processed],
                                                 result.words, case)))
    assert clean[10:20] == case.rx[10:20]
    assert model.unmatched == 2 * ALIGN
    for r in list(range(ALIGN, 10)) + list(range(20, 40)):
        assert clean[r] == subtract(case.rx[r], est[r - ALIGN])


def test_receive_count_starts_with_the_first_transmit_beat(trained):
    case, result = trained
    model = trained_model(case, result)
    schedule = [(i, True, None, case.rx[599 - i]) for i in range(3)]
    schedule += [(100 + 4 * i, True, case.tx[i], case.rx[i]) for i in range(30)]
    clean = run(model, schedule)[3:]
    est = expected_estimates(case.tx[:30], result.words, case)
    assert model.unmatched == 3 + ALIGN
    assert clean[ALIGN:] == [subtract(case.rx[r], est[r - ALIGN]) for r in range(ALIGN, 30)]


def test_full_fifo_drops_its_oldest_entry(trained):
    case, result = trained
    model = trained_model(case, result)
    schedule = [(4 * i, True, case.tx[i], case.rx[i] if i < 10 else None) for i in range(45)]
    schedule += [(200 + 4 * i, True, None, case.rx[i]) for i in range(10, 45)]
    clean = [c for c in run(model, schedule) if c is not None]
    est = expected_estimates(case.tx[:45], result.words, case)

    # entries 5..44 wait for receive beats, so 5..12 were dropped and 13 is the head
    assert clean[10:18] == case.rx[10:18]
    assert clean[18:45] == [subtract(case.rx[r], est[r - ALIGN]) for r in range(18, 45)]
    assert model.unmatched == ALIGN + 8


def test_trailing_receive_stream_finds_no_partner(trained):
    case, result = trained
    model = trained_model(case, result)
    align = 8
    schedule = [(4 * i, True, case.tx[i], case.rx[i]) for i in range(40)]
    schedule += [(4 * i, True, case.tx[i], None) for i in range(40, 120)]
    schedule += [(4 * (i + 80), True, case.tx[i + 80], case.rx[i]) for i in range(40, 100)]
    clean = [c for c in run(model, schedule, align) if c is not None]
    est = expected_estimates(case.tx[:40], result.words, case)

    # after the pause every partner is 80 beats old and long dropped, and an entry 64 numbers
    # newer than the partner is waiting
    assert clean[align:40] == [subtract(case.rx[r], est[r - align]) for r in range(align, 40)]
    assert clean[40:] == case.rx[40:100]
    assert model.unmatched == align + 60


def test_leading_receive_stream_finds_no_partner(trained):
    case, result = trained
    model = trained_model(case, result)
    align = 7
    schedule = [(4 * i, True, case.tx[i], case.rx[i]) for i in range(40)]
    schedule += [(4 * i, True, None, case.rx[i]) for i in range(40, 90)]
    schedule += [(4 * i, True, case.tx[i - 50], case.rx[i]) for i in range(90, 150)]
    clean = [c for c in run(model, schedule, align) if c is not None]
    est = expected_estimates(case.tx[:40], result.words, case)

    # receive beat r looks for transmit beat r - 7, which is 43 beats ahead of the newest one
    assert clean[align:47] == [subtract(case.rx[r], est[r - align]) for r in range(align, 47)]
    assert clean[47:] == case.rx[47:150]
    assert model.unmatched == align + 103


def test_enable_while_the_receive_stream_trails(trained):
    case, result = trained
    model = trained_model(case, result)
    align = 31
    schedule = [(4 * i, False, case.tx[i], case.rx[i - 10] if i >= 10 else None)
                for i in range(50)]
    schedule += [(4 * i, True, case.tx[i], None) for i in range(50, 200)]
    cycle = 800
    tx_next = 200
    r = 40
    while r - align < tx_next - 4:
        tx = None
        if cycle % 4 == 0:
            tx = case.tx[tx_next]
            tx_next += 1
        schedule.append((cycle, True, tx, case.rx[r]))
        cycle += 1
        r += 1
    last = r
    clean = [c for c in run(model, schedule, align) if c is not None]
    est = dict(zip(range(50, tx_next), expected_estimates(case.tx[50:tx_next], result.words, case)))

    # once the receive stream reaches the newest 32 entries, every beat is corrected
    corrected = [r for r in range(40, last) if clean[r] != case.rx[r]]
    assert corrected == list(range(corrected[0], last))
    assert len(corrected) >= 32
    for r in corrected:
        assert clean[r] == subtract(case.rx[r], est[r - align])


def test_swap_applies_from_the_next_beat(trained):
    case, result = trained
    model = CancellerBeats()
    clean = []
    for i in range(40):
        if i == 20:
            model.swap(result.words, case.thr, case.s3, case.s5)
        clean.append(model.cycle(4 * i, True, ALIGN, case.tx[i], case.rx[i]))
    est = expected_estimates(case.tx[:40], result.words, case)
    assert clean[:20 + ALIGN] == case.rx[:20 + ALIGN]
    assert clean[20 + ALIGN:] == [subtract(case.rx[r], est[r - ALIGN])
                                  for r in range(20 + ALIGN, 40)]
    assert model.unmatched == ALIGN


def read_case(path):
    lines = path.read_text().split("\n")
    assert lines[0] == make_cases.HEADER
    return [int(token, 16) for line in lines if line and not line.startswith("//")
            for token in line.split()]


def test_case_files_agree_with_the_model(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    warm, before_swap, length, k0, numerator, denominator = read_case(tmp_path / "workload_plan.hex")
    assert (numerator, denominator) == make_cases.SPACING
    tx = read_case(tmp_path / "workload_tx.hex")
    rx = read_case(tmp_path / "workload_rx.hex")
    clean = read_case(tmp_path / "workload_clean.hex")
    writes = read_case(tmp_path / "workload_regs.hex")
    expect = read_case(tmp_path / "workload_expect.hex")
    assert len(tx) == len(rx) == len(clean) == length and k0 == warm + 1

    registers = dict(zip(writes[0::2], writes[1::2]))
    thr = [registers[0x20 + 4 * k] for k in range(7)]
    align = registers[0x08]
    burst_tx, burst_rx = capture_window(tx, rx, k0, align)
    result = run_update(burst_tx, burst_rx, thr, registers[0x14], registers[0x18],
                        registers[0x0C], registers[0x10])
    parts = [v & 0xFFFFFFFF for c in result.coefficients for pair in c for v in pair]
    assert expect[:192] == parts
    assert expect[192:] == [result.singular, align, 0]
    assert clean[:align] == rx[:align]
    assert clean[align:before_swap + align] == rx[align:before_swap + align]

    case = workload.make(length, 1, align=align)
    assert case.tx == tx
    from_beats = make_cases.depth_db(case, clean, align)
    from_stream = workload.depth_db(case, result.words, align, before_swap + align)
    assert np.allclose(from_beats, from_stream)
    assert min(from_stream) > 25
    assert ff.from_bits(registers[0x0C]) == workload.LAMBDA


def test_grid_case_gives_exact_cancellations_and_ties(monkeypatch):
    length = make_cases.BEFORE_SWAP + 64
    case = make_cases.grid_case(length)
    tx, rx = capture_window(case.tx, case.rx, make_cases.WARM_BEATS + 1, make_cases.ALIGN)
    parts = canceller.beats_to_arrays(tx)

    # every sample on one of the eight directions, turning by 45 degrees a beat
    for p in range(2):
        xi = parts[:, 2 * p]
        xq = parts[:, 2 * p + 1]
        assert np.all((xi == 0) | (xq == 0) | (np.abs(xi) == np.abs(xq)))
        turn = np.round(np.angle(xi + 1j * xq) / (np.pi / 4)).astype(int)
        assert np.all((np.diff(turn) % 8) == 1)

    # Count the imaginary product sums of cmulc that cancel exactly from nonzero products
    cancelled = []
    plain_cmulc = ff.cmulc

    def counting_cmulc(a, b):
        first = ff.mul(a[1], b[0])
        if first != 0 and first == ff.mul(a[0], b[1]):
            cancelled.append((a, b))
        return plain_cmulc(a, b)

    monkeypatch.setattr(ff, "cmulc", counting_cmulc)
    result = run_update(tx, rx, case.thr, case.s3, case.s5, case.lam, case.floor)
    assert result.singular == 0
    assert len(cancelled) >= 10

    # Gram entries of neighbouring taps mostly have |re| == |im| (rounding ties of single
    # products break a few)
    for sums in result.sums:
        equal = 0
        for s in range(8):
            for e, (i, j) in enumerate(accumulate.GRAM_INDEX):
                if abs(i % 3 - j % 3) == 1:
                    equal += abs(sums[s][e][0]) == abs(sums[s][e][1]) != 0
        assert equal >= 48

    # the square of every threshold lies exactly halfway between two binary32 values
    for t in case.thr:
        exact = t * t
        drop = exact.bit_length() - 24
        below = exact >> drop << drop
        assert exact - below == 1 << (drop - 1)
        assert int(ff.mul(float(t), float(t))) == below and (below >> drop) % 2 == 0
    assert ff.from_bits(case.lam) == make_cases.GRID_LAMBDA


def test_committed_grid_case_is_current(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    committed = Path(__file__).resolve().parent / "cases"
    for kind in ("regs", "plan", "tx", "rx", "clean", "expect"):
        name = "grid_%s.hex" % kind
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name


def test_worst_case_solves_every_system_in_full(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    committed = Path(__file__).resolve().parent / "cases"
    for kind in ("regs", "plan", "tx", "rx", "clean", "expect"):
        name = "worstcase_%s.hex" % kind
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name

    warm, before_swap, length, k0, numerator, denominator = read_case(tmp_path / "worstcase_plan.hex")
    writes = read_case(tmp_path / "worstcase_regs.hex")
    registers = dict(zip(writes[0::2], writes[1::2]))
    align = registers[0x08]
    assert align == 31 and k0 == warm + 1
    assert before_swap == k0 + 256 + align

    # gaps of 4 and 5 cycles at the rate of 1.0604 GHz over 245.76 MHz
    gaps = [make_cases.gap_after(i, (numerator, denominator)) for i in range(length)]
    assert set(gaps) == {4, 5}
    assert abs(sum(gaps) / len(gaps) - 1060.4 / 245.76) < 0.01

    # no segment singular and no pivot dropped, in either path
    tx = read_case(tmp_path / "worstcase_tx.hex")
    rx = read_case(tmp_path / "worstcase_rx.hex")
    thr = [registers[0x20 + 4 * k] for k in range(7)]
    floor = ff.from_bits(registers[0x10])
    burst_tx, burst_rx = capture_window(tx, rx, k0, align)
    result = run_update(burst_tx, burst_rx, thr, registers[0x14], registers[0x18],
                        registers[0x0C], registers[0x10])
    assert result.singular == 0
    for p in range(2):
        trace = []
        solver.solve_sums(result.sums[p], thr, registers[0x14], registers[0x18],
                          registers[0x0C], registers[0x10], trace, "p%d" % p)
        pivots = [ff.from_bits(bits) for label, bits in trace if label.split()[-1][:1] == "d"]
        assert len(pivots) == 8 * 6
        assert min(pivots) > 100 * floor


def test_software_abort_acts_only_while_the_capture_runs():
    start, capture_end = 100, 1300
    stops = [edge for edge in range(start - 5, capture_end + 20)
             if regs.abort_stops(edge, start, capture_end)]
    assert stops[0] == start + 2
    assert stops[-1] == capture_end
    assert len(stops) == capture_end - start - 1
    # the capture's own abort at E + 2 ends the window there
    assert regs.abort_stops(start + 40, start, capture_end, capture_abort_edge=start + 40)
    assert not regs.abort_stops(start + 41, start, capture_end, capture_abort_edge=start + 40)
    assert regs.CTRL_ABORT == 0x4 and regs.CTRL_ABORT & (regs.CTRL_ENABLE | regs.CTRL_START) == 0
