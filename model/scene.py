# Synthetic lidar scenes

import numpy as np

from mrr_model import BINS, COLUMNS

KINDS = ("rain", "narrow", "glass", "fog", "noise", "empty", "mixed")
MAX_COUNT = 4095

# Draw numbers from a counter hash rather than a library generator, so that the
# vectors stay the same on every numpy version.
def mix(z):
    with np.errstate(over="ignore"):
        z = np.asarray(z, dtype=np.uint64) + np.uint64(0x9E3779B97F4A7C15)
        z = (z ^ (z >> np.uint64(30))) * np.uint64(0xBF58476D1CE4E5B9)
        z = (z ^ (z >> np.uint64(27))) * np.uint64(0x94D049BB133111EB)
        return z ^ (z >> np.uint64(31))


class Draws:
    def __init__(self, seed, quarter, pixels):
        frame_key = mix(np.uint64(seed) * np.uint64(4) + np.uint64(quarter))
        self.keys = mix(frame_key ^ np.arange(pixels, dtype=np.uint64))
        self.slot = 0

    def uniform(self, low, high):
        self.slot += 1
        values = mix(self.keys ^ (np.uint64(self.slot) << np.uint64(40)))
        return (low + (values % np.uint64(high - low + 1))).astype(np.int64)

    def per_bin(self, low, high):
        self.slot += 1
        salt = (np.uint64(self.slot) << np.uint64(40)) + np.arange(BINS, dtype=np.uint64)
        values = mix(self.keys[:, None] ^ salt[None, :])
        return (low + (values % np.uint64(high - low + 1))).astype(np.int64)


def triangle(centre, slope, half_width):
    # Keep the pulse an exact integer triangle, so that the filtered pulse has
    # exactly one maximum whenever it is at least 8 bins wide.
    bins = np.arange(BINS, dtype=np.int64)[None, :]
    distance = np.abs(bins - centre[:, None])
    return np.maximum(slope[:, None] * (half_width[:, None] - distance), 0)


def keep_clear(noise, centres, half_widths):
    bins = np.arange(BINS, dtype=np.int64)[None, :]
    for centre, half_width in zip(centres, half_widths):
        near = np.abs(bins - centre[:, None]) <= half_width[:, None] + 8
        noise = np.where(near, 0, noise)
    return noise


def rain(draws):
    window = (draws.uniform(3, 9), draws.uniform(150, 300), draws.uniform(8, 10))
    first = (draws.uniform(70, 110), draws.uniform(11, 22), draws.uniform(14, 18))
    second = (draws.uniform(170, 230), draws.uniform(11, 20), draws.uniform(14, 20))
    target = (draws.uniform(300, 460), draws.uniform(100, 380), draws.uniform(8, 10))
    pulses = (window, first, second, target)

    counts = sum(triangle(*pulse) for pulse in pulses)
    noise = keep_clear(draws.per_bin(0, 3), [p[0] for p in pulses], [p[2] for p in pulses])
    return counts + noise


def narrow(draws):
    counts = draws.per_bin(0, 2)
    for _ in range(3):
        present = draws.uniform(0, 3) > 0
        pulse = triangle(draws.uniform(40, 480), draws.uniform(300, 1400), draws.uniform(2, 9))
        counts = counts + np.where(present[:, None], pulse, 0)
    return counts


def glass(draws):
    pulse = triangle(draws.uniform(0, 12), draws.uniform(200, 500), draws.uniform(6, 10))
    target = triangle(draws.uniform(60, 480), draws.uniform(40, 300), draws.uniform(8, 14))
    return pulse + target + draws.per_bin(0, 3)


def fog(draws):
    hump = triangle(draws.uniform(180, 330), draws.uniform(3, 6), draws.uniform(90, 110))
    return hump + draws.per_bin(0, 12)


def noise(draws):
    return draws.per_bin(70, 135)


def empty(draws):
    return np.zeros((draws.keys.size, BINS), dtype=np.int64)


def mixed(draws):
    makers = (rain, narrow, glass, fog, noise, empty)
    choice = draws.uniform(0, len(makers) - 1)
    counts = np.zeros((draws.keys.size, BINS), dtype=np.int64)
    for k, maker in enumerate(makers):
        counts = np.where((choice == k)[:, None], maker(draws), counts)
    return counts


MAKERS = {"rain": rain, "narrow": narrow, "glass": glass, "fog": fog,
          "noise": noise, "empty": empty, "mixed": mixed}


def frame(kind, seed, quarter, rows):
    if kind not in MAKERS:
        raise ValueError(f"unknown scene {kind}, expected one of {', '.join(KINDS)}")
    draws = Draws(seed, quarter, rows * COLUMNS)
    counts = np.minimum(MAKERS[kind](draws), MAX_COUNT)
    return counts.reshape(rows, COLUMNS, BINS)
