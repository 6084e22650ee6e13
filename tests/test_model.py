# Reference model unit tests

import re
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases
import mrr_model as mm

# Taps of the hand-computed cases below
HAND_TAPS = 8

DEFAULT = mm.Params.from_registers({"ENABLE": 0xF})

# With c[3] = 1 alone the filter is f[n] = x[n-1] + x[n].
TWO_TAP = mm.Params.from_registers({"ENABLE": 0xF, "COEF": 0x1000, "PEAK_THR": 100})


def histogram(bins):
    x = np.zeros(mm.BINS, dtype=np.int64)
    for n, value in bins.items():
        x[n] = value
    return x


def word(quarter, row, column, index, count, klass, centroid, amplitude, width, score):
    return (quarter << 62 | row << 54 | column << 48 | index << 46 | count << 43
            | klass << 41 | centroid << 28 | amplitude << 16 | width << 9 | score)


def triangle(centre, slope, half_width):
    return histogram({n: slope * (half_width - abs(n - centre))
                      for n in range(centre - half_width + 1, centre + half_width)})


def test_register_fields():
    p = mm.Params.from_registers({"RAIN": "0x0123_0045", "SCORE": 0x8A1B_0C2D})
    assert p.coef == (1, 2, 3, 4, 0, 0)
    assert (p.peak_thr, p.window_bins) == (0x800, 0x10)
    assert (p.rain_width, p.rain_amp) == (0x45, 0x123)
    assert (p.agree_tol, p.bonus, p.separation, p.penalty) == (0x2D, 0xC, 0x1B, 0x8A)
    assert p.enable == 0


@pytest.mark.parametrize("taps", range(6, 13))
def test_filter_against_direct_sum(taps):
    coef = (5, 7, 11, 13, 15, 9)
    x = [(n * 37 + 11) % 4096 for n in range(mm.BINS)]
    h = [coef[min(k, taps - 1 - k)] for k in range(taps)]
    expected = []
    for n in range(mm.BINS):
        total = 0
        for k in range(taps):
            i = n + k - taps // 2
            if 0 <= i < mm.BINS:
                total += h[k] * x[i]
        expected.append(total)
    assert mm.matched_filter(x, coef, taps).tolist() == expected


def test_filter_rejects_tap_count():
    with pytest.raises(ValueError):
        mm.matched_filter([0] * mm.BINS, DEFAULT.coef, 13)


def test_single_peak():
    x = histogram({99: 200, 100: 1000, 101: 700})

    # f[99..102] = 200, 1200, 1700, 700
    assert mm.matched_filter(x, TWO_TAP.coef, HAND_TAPS)[98:104].tolist() == [0, 200, 1200, 1700, 700, 0]
    assert mm.find_peaks(mm.matched_filter(x, TWO_TAP.coef, HAND_TAPS), TWO_TAP.peak_thr) == [101]

    # Region 100..101 of window 72..135, S = 1700, M = 28*1000 + 29*700 = 48300
    assert mm.candidates(x, TWO_TAP, HAND_TAPS) == [mm.Return(101, 700, 2, 16 * 72 + 454, mm.TARGET)]

    jobs = {2: mm.FrameJob(TWO_TAP, x.reshape(1, 1, mm.BINS).repeat(64, axis=1), 1)}
    words = mm.resolve_frames(jobs, HAND_TAPS)
    assert words == {2: [word(2, 0, 0, 0, 1, 3, 1606, 700, 2, 700 // 16)]}


def test_flat_top_takes_first_bin():
    x = histogram({200: 500, 201: 500, 202: 500, 203: 500})
    f = mm.matched_filter(x, TWO_TAP.coef, HAND_TAPS)
    assert f[199:206].tolist() == [0, 500, 1000, 1000, 1000, 500, 0]
    assert mm.find_peaks(f, TWO_TAP.peak_thr) == [201]

    # Window 172..235, region 200..203, M = (28+29+30+31)*500
    assert mm.extract(x, 201) == (500, 4, 16 * 172 + 16 * 59000 // 2000)


def test_ties_keep_lower_bin():
    x = histogram({50: 800, 150: 800, 250: 800, 350: 800, 450: 900})
    f = mm.matched_filter(x, TWO_TAP.coef, HAND_TAPS)
    assert mm.find_peaks(f, TWO_TAP.peak_thr) == [450, 50, 150, 250]


def test_spike_peaks_at_its_bin():
    # The default response 1,2,3,4,4,3,2,1 spreads a spike at bin 10 over bins
    # 7 to 14, and the first bin of the flat top is the spike's own bin.
    x = histogram({10: 1000})
    f = mm.matched_filter(x, DEFAULT.coef, HAND_TAPS)
    assert f[6:16].tolist() == [0, 1000, 2000, 3000, 4000, 4000, 3000, 2000, 1000, 0]
    assert mm.find_peaks(f, DEFAULT.peak_thr) == [10]

    # Only bin 10 reaches half of 1000: S = 1000, M = 10*1000, range 160
    expected = mm.Return(10, 1000, 1, 160, mm.WINDOW)
    assert mm.candidates(x, DEFAULT, HAND_TAPS) == [expected]

    # The only pick scores floor(1000/16)
    picks = mm.resolve_pixel(x, DEFAULT, taps=HAND_TAPS)
    assert [(p.ret.peak, p.score) for p in picks] == [(10, 62)]


def test_broad_hump_width_saturates():
    x = triangle(256, 5, 100)

    # f[255], f[256], f[257] = 10000 - 5*38, 10000 - 5*30, 10000 - 5*30
    f = mm.matched_filter(x, DEFAULT.coef, HAND_TAPS)
    assert f[255:258].tolist() == [9810, 9850, 9850]
    assert mm.find_peaks(f, DEFAULT.peak_thr) == [256]

    # Window 228..291 lies above half, S = 26820 and M = 826980
    assert mm.candidates(x, DEFAULT, HAND_TAPS) == [mm.Return(256, 500, 64, 16 * 228 + 493, mm.RAIN)]


def test_zero_sum_takes_peak_bin():
    x = histogram({})
    assert mm.extract(x, 300) == (0, 64, 16 * 300)
    assert mm.extract(x, 5) == (0, 64, 16 * 5)
    assert mm.find_peaks(mm.matched_filter(x, DEFAULT.coef, HAND_TAPS), 0) == []


def test_window_edges():
    assert [mm.window_start(p) for p in (0, 27, 28, 31, 32, 479, 480, 511)] == \
        [0, 0, 0, 0, 4, 448, 448, 448]


def test_classifier_thresholds():
    p = DEFAULT
    assert mm.classify(16 * 16 - 1, 64, 100, p) == mm.WINDOW
    assert mm.classify(16 * 16, 12, 511, p) == mm.RAIN
    assert mm.classify(16 * 16, 11, 511, p) == mm.TARGET
    assert mm.classify(16 * 16, 12, 512, p) == mm.TARGET


def test_separation_and_penalty():
    cands = [
        mm.Return(0, 800, 5, 1000, mm.TARGET),
        mm.Return(0, 780, 5, 1048, mm.TARGET),
        mm.Return(0, 640, 20, 3000, mm.RAIN),
        mm.Return(0, 400, 5, 1100, mm.TARGET),
    ]
    neighbors = [
        ((mm.TARGET, 1030), (mm.RAIN, 2990)),
        ((mm.RAIN, 3010),),
        ((mm.TARGET, 1045), (mm.RAIN, 3040)),
        ((mm.TARGET, 968),),
    ]

    # Totals 50+4*2, 48+4*2, 40+4*2 and 25+0, with a tolerance of 32 inclusive
    assert mm.totals(cands, neighbors, DEFAULT) == [58, 56, 48, 25]

    # Candidate 1 lies exactly 48 from candidate 0, so it is close and loses 32
    picks = mm.consistency(cands, neighbors, DEFAULT)
    assert [(p.ret.range, p.score) for p in picks] == [(1000, 58), (3000, 48), (1100, 25), (1048, 24)]

    heavy = mm.Params.from_registers({"SCORE": 0xFF302420})
    picks = mm.consistency(cands, neighbors, heavy)
    assert [(p.ret.range, p.score) for p in picks] == [(1000, 58), (3000, 48), (1100, 25), (1048, 0)]


def test_empty_pixel_word():
    frame = np.zeros((1, mm.COLUMNS, mm.BINS), dtype=np.int64)
    words = mm.resolve_frames({3: mm.FrameJob(DEFAULT, frame, 2)})
    assert words == {3: [3 << 62, 3 << 62 | 1 << 48]}


def neighbor_count(row, column, above_left_resolved, east_used):
    if row == 0:
        return int(column > 0)
    if column == 0:
        return 2 + int(above_left_resolved)
    if column == mm.COLUMNS - 1:
        return 3 + int(east_used)
    return 4


@pytest.mark.parametrize("east_enabled", [False, True])
def test_lists_across_quarters_and_frame_end(east_enabled):
    # Every pixel holds the same target, so each neighbor list adds 4
    x = triangle(300, 100, 9)
    assert mm.candidates(x, DEFAULT, HAND_TAPS) == [mm.Return(300, 900, 9, 4800, mm.TARGET)]
    frame = np.tile(x, (3, mm.COLUMNS, 1))

    # Quarter 0 restarts at row 1, column 10, so its column 63 list of row 1
    # never exists and quarter 1 reads an empty list at row 2, column 0.
    enable = 0x7 if east_enabled else 0x3
    params = mm.Params.from_registers({"ENABLE": enable})
    jobs = {
        0: mm.FrameJob(params, frame, 74),
        1: mm.FrameJob(params, frame, 192),
        2: mm.FrameJob(params, frame, 192),
    }
    words = mm.resolve_frames(jobs)
    assert len(words[0]) == 74

    expected = []
    for row in range(3):
        for column in range(mm.COLUMNS):
            count = neighbor_count(row, column, row < 2, east_enabled)
            expected.append(word(1, row, column, 0, 1, 3, 4800, 900, 9, 56 + 4 * count))
    assert words[1] == expected


def test_beat_packing():
    x = np.arange(mm.BINS, dtype=np.int64).reshape(1, 1, mm.BINS).repeat(2, axis=1)
    beats = gen_cases.beat_words(x, 9, 130).tolist()
    assert len(beats) == 130
    assert beats[0] == 1 << 52 | 9 << 48 | 3 << 36 | 2 << 24 | 1 << 12
    assert beats[127] == 9 << 48 | 511 << 36 | 510 << 24 | 509 << 12 | 508
    assert beats[129] == 9 << 48 | 7 << 36 | 6 << 24 | 5 << 12 | 4


def test_taps_match_the_rtl_package():
    package = (Path(__file__).resolve().parents[1] / "rtl" / "mrr_pkg.sv").read_text()
    match = re.search(r"localparam int TAPS = (\d+);", package)
    assert match is not None
    assert int(match.group(1)) == mm.TAPS


def test_spike_under_six_taps():
    # With 6 taps the default response is 1,2,3,3,2,1 over x[n-3] to x[n+2]
    x = histogram({10: 1000})
    f = mm.matched_filter(x, DEFAULT.coef, 6)
    assert f[7:15].tolist() == [0, 1000, 2000, 3000, 3000, 2000, 1000, 0]
    assert mm.find_peaks(f, DEFAULT.peak_thr) == [10]
