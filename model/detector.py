# Detector and blanker arithmetic

import bisect
import math
import os
import re
from collections import deque


# take the window length from the RTL package, so both always agree
def package_window_length():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "imb_pkg.sv")
    match = re.search(r"WINDOW_LENGTH\s*=\s*(\d+)", open(path).read())
    if match is None:
        raise RuntimeError("WINDOW_LENGTH not found in rtl/imb_pkg.sv")
    return int(match.group(1))


WINDOW_LENGTH = package_window_length()
GAIN_ONE = 0x8000
TAPER_ENTRIES = 64


def magnitude(data):
    i = data >> 16 & 0xFFFF
    q = data & 0xFFFF
    a = 0x10000 - i if i & 0x8000 else i
    b = 0x10000 - q if q & 0x8000 else q
    if a < b:
        a, b = b, a
    return (a + (b >> 2) + (b >> 3)) >> 2


def scale_half(value, gain):
    signed = value - 0x10000 if value & 0x8000 else value
    product = (signed * gain + 0x4000) >> 15
    if product > 32767:
        product = 32767
    elif product < -32768:
        product = -32768
    return product & 0xFFFF


def multiply(data, gain):
    if gain == GAIN_ONE:
        return data
    return scale_half(data >> 16, gain) << 16 | scale_half(data & 0xFFFF, gain)


def raised_cosine(length):
    return [round(32768 * 0.5 * (1 - math.cos(math.pi * d / (length + 1))))
            for d in range(1, length + 1)]


class Channel:

    def __init__(self, window_length=WINDOW_LENGTH):
        self.length = window_length
        self.median_entry = window_length // 2 - 1
        self.restart()

    def restart(self):
        self.window = [0] * self.length
        self.history = deque()
        self.previous = 0
        self.uncertain = 0
        self.fill_low = 0
        self.fill_high = 0
        self.crossing = None

    def take(self, value):
        history = self.history
        window = self.window
        has_leaving = len(history) == self.length
        leaving = history.popleft() if has_leaving else 0
        del window[bisect.bisect_left(window, leaving)]
        bisect.insort(window, value)
        history.append(value)
        difference = value - self.previous
        if difference < 0:
            difference = -difference
        self.previous = value
        return window[self.median_entry], difference, has_leaving
