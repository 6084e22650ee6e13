# Salzwedel-MRR reference model

from dataclasses import dataclass

import numpy as np

BINS = 512
COLUMNS = 64
BEATS = 128
RETURNS = 4
WINDOW_WORDS = 16

WINDOW = 1
RAIN = 2
TARGET = 3

# name: (address, reset value, writable bits)
REGISTERS = {
    "ENABLE": (0x004, 0x0000_0000, 0x0000_000F),
    "COEF": (0x008, 0x0000_4321, 0x00FF_FFFF),
    "PEAK_THR": (0x00C, 0x0000_0800, 0x000F_FFFF),
    "WINDOW": (0x010, 0x0000_0010, 0x0000_01FF),
    "RAIN": (0x014, 0x0200_000C, 0x0FFF_007F),
    "SCORE": (0x018, 0x2030_0420, 0xFFFF_0FFF),
}


def register_values(values=None):
    merged = {name: reset for name, (_, reset, _) in REGISTERS.items()}
    for name, value in (values or {}).items():
        if name not in REGISTERS:
            raise ValueError(f"unknown register {name}")
        if isinstance(value, str):
            value = int(value.replace("_", ""), 0)
        merged[name] = value & REGISTERS[name][2]
    return merged


@dataclass(frozen=True)
class Params:
    enable: int
    coef: tuple
    peak_thr: int
    window_bins: int
    rain_width: int
    rain_amp: int
    agree_tol: int
    bonus: int
    separation: int
    penalty: int

    @classmethod
    def from_registers(cls, values=None):
        regs = register_values(values)
        coef = regs["COEF"]
        rain = regs["RAIN"]
        score = regs["SCORE"]
        return cls(
            enable=regs["ENABLE"],
            coef=tuple((coef >> (4 * i)) & 0xF for i in range(6)),
            peak_thr=regs["PEAK_THR"],
            window_bins=regs["WINDOW"],
            rain_width=rain & 0x7F,
            rain_amp=(rain >> 16) & 0xFFF,
            agree_tol=score & 0xFF,
            bonus=(score >> 8) & 0xF,
            separation=(score >> 16) & 0xFF,
            penalty=(score >> 24) & 0xFF,
        )


@dataclass(frozen=True)
class Return:
    peak: int
    amplitude: int
    width: int
    range: int
    klass: int


@dataclass(frozen=True)
class Pick:
    ret: Return
    score: int


# Matched filter

# Taps of the design, as in the RTL package
TAPS = 6

def impulse_response(coef, taps):
    if not 6 <= taps <= 12:
        raise ValueError(f"TAPS must be 6 to 12, not {taps}")
    return [coef[min(k, taps - 1 - k)] for k in range(taps)]


def matched_filter(x, coef, taps=TAPS):
    h = impulse_response(coef, taps)
    offset = taps // 2
    padded = np.zeros(BINS + taps, dtype=np.int64)
    padded[offset:offset + BINS] = np.asarray(x, dtype=np.int64)
    f = np.zeros(BINS, dtype=np.int64)
    for k in range(taps):
        f += h[k] * padded[k:k + BINS]
    return f


# Peak finder

def find_peaks(f, threshold):
    f = np.asarray(f, dtype=np.int64)
    before = np.concatenate(([0], f[:-1]))
    after = np.concatenate((f[1:], [0]))
    bins = np.nonzero((f > before) & (f >= after) & (f >= threshold))[0]

    # Sort by height, then by bin, so a tie keeps the lower bin.
    order = np.lexsort((bins, -f[bins]))
    return [int(bins[i]) for i in order[:RETURNS]]


# Feature extractor

def window_start(peak):
    return 4 * min(max(peak // 4 - 7, 0), 112)


def extract(x, peak):
    b0 = window_start(peak)
    window = [int(v) for v in x[b0:b0 + 4 * WINDOW_WORDS]]
    amplitude = int(x[peak])
    half = amplitude // 2

    # Grow the region both ways from the peak
    first = last = peak - b0
    while first > 0 and window[first - 1] >= half:
        first -= 1
    while last < len(window) - 1 and window[last + 1] >= half:
        last += 1

    width = last - first + 1
    total = sum(window[first:last + 1])
    moment = sum(i * window[i] for i in range(first, last + 1))
    if total == 0:
        centroid = 16 * peak
    else:
        centroid = 16 * b0 + (16 * moment) // total
    return amplitude, width, centroid


# Classifier

def classify(centroid, width, amplitude, params):
    if centroid // 16 < params.window_bins:
        return WINDOW
    if width >= params.rain_width and amplitude < params.rain_amp:
        return RAIN
    return TARGET


def candidates(x, params, taps=TAPS):
    f = matched_filter(x, params.coef, taps)
    found = []
    for peak in find_peaks(f, params.peak_thr):
        amplitude, width, centroid = extract(x, peak)
        klass = classify(centroid, width, amplitude, params)
        found.append(Return(peak, amplitude, width, centroid, klass))
    return found


# Consistency stage

def totals(cands, neighbors, params):
    entries = [entry for entry_list in neighbors for entry in entry_list]
    result = []
    for c in cands:
        agree = sum(1 for klass, centroid in entries
                    if klass == c.klass and abs(centroid - c.range) <= params.agree_tol)
        result.append(c.amplitude // 16 + params.bonus * agree)
    return result


def consistency(cands, neighbors, params):
    total = totals(cands, neighbors, params)
    picked = []
    picks = []
    for _ in range(len(cands)):
        best = None
        best_score = -1
        for j, c in enumerate(cands):
            if j in picked:
                continue
            score = total[j]
            if any(abs(c.range - cands[k].range) <= params.separation for k in picked):
                score = max(score - params.penalty, 0)
            if score > best_score:
                best = j
                best_score = score
        picked.append(best)
        picks.append(Pick(cands[best], best_score))
    return picks


def resolve_pixel(x, params, neighbors=(), taps=TAPS):
    return consistency(candidates(x, params, taps), neighbors, params)


def resolved_list(picks):
    return tuple((p.ret.klass, p.ret.range) for p in picks)


# Result word

def pack_word(quarter, row, column, index, count, klass, centroid, amplitude, width, score):
    word = quarter << 62
    word |= (row & 0xFF) << 54
    word |= column << 48
    word |= index << 46
    word |= count << 43
    word |= klass << 41
    word |= centroid << 28
    word |= amplitude << 16
    word |= width << 9
    word |= score
    return word


def result_words(quarter, row, column, picks):
    if not picks:
        return [pack_word(quarter, row, column, 0, 0, 0, 0, 0, 0, 0)]
    words = []
    for index, pick in enumerate(picks):
        r = pick.ret
        words.append(pack_word(quarter, row, column, index, len(picks), r.klass,
                               r.range, r.amplitude, r.width, pick.score))
    return words


def unpack_word(word):
    return {
        "quarter": (word >> 62) & 0x3,
        "row": (word >> 54) & 0xFF,
        "column": (word >> 48) & 0x3F,
        "index": (word >> 46) & 0x3,
        "count": (word >> 43) & 0x7,
        "class": (word >> 41) & 0x3,
        "range": (word >> 28) & 0x1FFF,
        "amplitude": (word >> 16) & 0xFFF,
        "width": (word >> 9) & 0x7F,
        "score": word & 0x1FF,
    }


# Frames across quarters

@dataclass
class FrameJob:
    params: Params
    histograms: np.ndarray
    complete: int


def neighbor_lists(jobs, lists, quarter, row, column):
    job = jobs[quarter]
    west = quarter - 1
    east = quarter + 1
    keys = []
    if column > 0:
        keys.append((quarter, row, column - 1))
    if row > 0:
        if column > 0:
            keys.append((quarter, row - 1, column - 1))
        elif west >= 0 and (job.params.enable >> west) & 1:
            keys.append((west, row - 1, COLUMNS - 1))
        keys.append((quarter, row - 1, column))
        if column < COLUMNS - 1:
            keys.append((quarter, row - 1, column + 1))
        elif east <= 3 and (job.params.enable >> east) & 1:
            keys.append((east, row - 1, 0))
    return [lists[key] for key in keys if key in lists]


# Resolve row by row across the quarters, because column 0 and column 63
# read the row above from the neighboring quarter.
def resolve_frames(jobs, taps=TAPS):
    lists = {}
    words = {quarter: [] for quarter in jobs}
    rows = max((job.histograms.shape[0] for job in jobs.values()), default=0)
    for row in range(rows):
        for quarter in sorted(jobs):
            job = jobs[quarter]
            for column in range(COLUMNS):
                if row * COLUMNS + column >= job.complete:
                    break
                x = job.histograms[row, column]
                neighbors = neighbor_lists(jobs, lists, quarter, row, column)
                picks = resolve_pixel(x, job.params, neighbors, taps)
                lists[(quarter, row, column)] = resolved_list(picks)
                words[quarter].extend(result_words(quarter, row, column, picks))
    return words
