# Thimbleweed-IMB reference model

import bisect
import sys
from collections import deque, namedtuple

from detector import (Channel, GAIN_ONE, TAPER_ENTRIES, WINDOW_LENGTH, magnitude, multiply,
                      raised_cosine)
from uncertain import NEVER, TimedBit, TimedCounter

LANES = 4
CHANNELS = 4
LATENCY = 800
LANE_LATENCY = 796
TOP_LATENCY = LATENCY - LANE_LATENCY
CLOCK_PERIOD_NS = 6.25
RING = 1024
FULL = 0xFFFFFFFF

# reset, packets and queue
RESET_MINIMUM = 4
RESET_TO_ACCEPT = 2
# the top's out_slot follows the rotation from edge r + 6, four edges after the first word
SLOT_START = 4
LANE_ACCESS = 2
TOP_ACCESS = 3
QUEUE_ENTRY = 4
QUEUE_DEPTH = 4

# partition registers
LANE_MAG_SCALE = 0x000
LANE_DIFF_SCALE = 0x004
LANE_STATUS = 0x008
LANE_SLOT_ERRORS = 0x009
LANE_SAMPLE_DROPS = 0x00A
LANE_PACKET_DROPS = 0x00B
SCALE_RESET = 0x40

# global registers
TOP_VOTE = 0x000
TOP_PRE_GUARD = 0x001
TOP_POST_GUARD = 0x002
TOP_TAPER_LENGTH = 0x003
TOP_MBIST_CONTROL = 0x004
TOP_MBIST_STATUS = 0x005
TOP_MBIST_FAIL = 0x006
TOP_TAPER_TABLE = 0x040
VOTE_RESET = 2
GUARD_RESET = 4
GUARD_MAXIMUM = 127

# pipeline edges after the slot-0 word of an instant
VOTE_EDGE = 13
VOTE_MODEL_EDGE = 24

# ranges where the specification leaves the timing free
EVENT_FIRST = 1
EVENT_LAST = 4
FULL_FIRST = 3
FULL_LAST = 6
SLOT_BREAK = 8
ERROR_FLAG_REACH = 12
ERROR_AMBIGUOUS = (1, 5)
VOTE_BAND = 2
SETTING_SETTLE = 4 * 200 + 8
GAIN_REACH = GUARD_MAXIMUM + TAPER_ENTRIES

# memory test timing, counted from the edge of the write in the top
MBIST_START_SPREAD = 8
MBIST_RUN_MIN = 2560
MBIST_RUN_MAX = 2800
MBIST_AMBIGUOUS = (1, 16)

# care bits of each lane output
CARE_VALID = 4
CARE_TYPE = 2
CARE_SLOT = 1
CARE_ALL = 7

# partition output words
IDLE = 0
SAMPLE = 1
RESPONSE = 2
AMBIGUOUS = 3
IDLE_WORD = (IDLE,)

Word = namedtuple("Word", "valid type slot data")
LaneOutput = namedtuple("LaneOutput", "care mask valid type slot data entry")

UNKNOWN_OUTPUT = LaneOutput(0, 0, 0, 0, 0, 0, None)
RESET_OUTPUT = LaneOutput(CARE_ALL, FULL, 0, 0, 0, 0, None)


def idle(slot):
    return Word(0, 0, slot & 3, 0)


def sample(slot, i, q):
    return Word(1, 0, slot & 3, (i & 0xFFFF) << 16 | (q & 0xFFFF))


def packet_data(write, target, address, data=0):
    return (write & 1) << 31 | (target & 1) << 30 | (address & 0x1FFF) << 16 | (data & 0xFFFF)


def packet(slot, write, target, address, data=0):
    return Word(1, 1, slot & 3, packet_data(write, target, address, data))


def response_data(write, target, address, data=0, error=False):
    return packet_data(write, target, address, 0 if error else data) | (1 << 29 if error else 0)


def common_bits(low, high):
    return 0xFFFF & ~((1 << (low ^ high).bit_length()) - 1)


class ResponseStage:

    def __init__(self):
        self.queue = deque()
        self.accepted = 0
        self.departed = 0

    def copy(self):
        other = ResponseStage()
        other.queue = deque(self.queue)
        other.accepted = self.accepted
        other.departed = self.departed
        return other

    def outstanding(self):
        return self.accepted - self.departed

    def emit(self, occupancy, late, edge, sample_word):
        if occupancy == 1 or (occupancy == 2 and late):
            return sample_word
        queue = self.queue
        if queue and queue[0][0] < edge:
            record = queue.popleft()
            self.departed += 1
            return (RESPONSE, record[1], record[2], record[3])
        return IDLE_WORD


class Lane:

    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.clear()

    def clear(self):
        length = self.model.window_length
        self.offset = None
        self.offsets = []
        self.errors = []
        self.channels = [Channel(length) for _ in range(CHANNELS)]
        self.mag_scale = [SCALE_RESET] * CHANNELS
        self.diff_scale = [SCALE_RESET] * CHANNELS
        self.slot_errors = TimedCounter()
        self.sample_drops = TimedCounter()
        self.packet_drops = TimedCounter()
        self.full = [TimedBit(0) for _ in range(CHANNELS)]
        self.busy = TimedBit(0)
        self.pending_flags = deque()
        self.flags = bytearray(RING)
        self.samples = [None] * RING
        self.none_cut = -NEVER
        self.pending_kills = []
        self.mbist = None
        self.stage = ResponseStage()
        self.alternative = None
        self.pipe = [IDLE_WORD] * 8
        self.slot_free = (-NEVER, -NEVER)
        self.data_zero = True
        self.type_zero = True

    # rotation check
    def rotate(self, edge, slot):
        self.flags[edge & (RING - 1)] = 0
        self.samples[edge & (RING - 1)] = None
        if self.mbist is not None:
            self.mbist_progress(edge)
        if self.offset is None:
            self.offset = (slot - edge) & 3
            self.offsets.append((edge, self.offset))
            return True
        if (edge + self.offset) & 3 == slot:
            return True
        self.rotation_error(edge, slot)
        return False

    def offset_at(self, edge):
        offsets = self.offsets
        index = bisect.bisect_right(offsets, (edge, 4)) - 1
        return offsets[index][1] if index >= 0 else None

    def rotation_error(self, edge, slot):
        self.slot_errors.event(edge + EVENT_FIRST, edge + EVENT_LAST)
        self.offset = (slot - edge) & 3
        self.offsets.append((edge, self.offset))
        self.errors.append(edge)
        first = self.slot_free[0] if edge <= self.slot_free[1] + 1 else edge
        self.slot_free = (first, edge + SLOT_BREAK)
        self.restart(edge + 1, edge + SLOT_BREAK)
        flags = self.flags
        for earlier in range(edge - ERROR_FLAG_REACH, edge):
            if flags[earlier & (RING - 1)] == 1:
                flags[earlier & (RING - 1)] = 2
        first, last = ERROR_AMBIGUOUS
        self.pending_kills.append((edge, edge + first, edge + last))
        if self.index == 0:
            self.model.lane0_break(edge)

    # windows, fill counts and previous magnitudes
    def restart(self, first, last):
        for channel, full in zip(self.channels, self.full):
            if channel.crossing is not None:
                channel.crossing[1] = max(channel.crossing[0], first)
            full.change(first, last, 0)
            channel.restart()

    def count_fill(self, channel_index, edge, certain):
        channel = self.channels[channel_index]
        length = channel.length
        if certain and channel.fill_low < length:
            channel.fill_low += 1
        if channel.fill_high < length:
            channel.fill_high += 1
            if channel.fill_high == length:
                channel.crossing = self.full[channel_index].change(edge + FULL_FIRST, NEVER, 1)
        if certain and channel.fill_low == length and channel.crossing is not None:
            channel.crossing[1] = edge + FULL_LAST
            channel.crossing = None

    # memory test
    def mbist_start(self, edge, write_edge, end_min, end_max):
        self.mbist = [write_edge, end_min, end_max, False]
        self.busy.settle(edge)
        self.busy.change(write_edge, write_edge + MBIST_START_SPREAD, 1)
        self.busy.change(end_min, end_max, 0)
        first, last = MBIST_AMBIGUOUS
        self.pending_kills.append((edge + 1, edge + first, edge + last))

    # Restart two edges early so that a STATUS read sees the end band. Samples there are
    # dropped anyway.
    def mbist_progress(self, edge):
        write_edge, end_min, end_max, restarted = self.mbist
        if not restarted and edge + 2 >= end_min:
            self.restart(end_min, end_max)
            self.mbist[3] = True
        if edge >= end_max:
            self.mbist = None

    # one lane word
    def accept(self, edge, valid, kind, slot, data):
        if not valid:
            return
        if kind:
            self.packet(edge, data)
        else:
            self.sample(edge, slot, data)

    def sample(self, edge, channel_index, data):
        model = self.model
        occupancy = 1
        taken = True
        maybe = False
        mbist = self.mbist
        if mbist is not None:
            write_edge, end_min, end_max, restarted = mbist
            occupancy = 0
            if write_edge <= edge <= write_edge + MBIST_START_SPREAD:
                taken = False
                maybe = True
                self.sample_drops.event(edge + EVENT_FIRST, edge + EVENT_LAST, True)
            elif write_edge + MBIST_START_SPREAD < edge < end_min:
                taken = False
                self.sample_drops.event(edge + EVENT_FIRST, edge + EVENT_LAST)
            elif end_min <= edge < end_max:
                taken = False
                maybe = True
                occupancy = 2
                self.sample_drops.event(edge + EVENT_FIRST, edge + EVENT_LAST, True)
                self.channels[channel_index].uncertain = self.channels[channel_index].length
        channel = self.channels[channel_index]
        if taken:
            value = magnitude(data)
            median, difference, has_leaving = channel.take(value)
            unsure = channel.uncertain > 0
            if unsure:
                channel.uncertain -= 1
            self.pending_flags.append((edge, channel_index, value, difference, median,
                                       has_leaving, unsure))
            self.count_fill(channel_index, edge, True)
        elif maybe:
            self.pending_flags.append((edge, channel_index, 0, 0, 0, False, True))
            self.count_fill(channel_index, edge, False)
        if occupancy:
            aligned = self.offset == model.lanes[0].offset
            self.samples[edge & (RING - 1)] = (occupancy, data, model.instant, aligned, edge)

    # channel flags, two edges late so that scale writes up to edge + 2 apply
    def finish_flags(self, edge):
        pending = self.pending_flags
        last_error = self.errors[-1] if self.errors else -NEVER
        while pending and pending[0][0] <= edge - 2:
            entry, channel_index, value, difference, median, has_leaving, unsure = pending.popleft()
            if unsure:
                flag = 2
            elif has_leaving and (value > median * self.mag_scale[channel_index] >> 4
                                  or difference > median * self.diff_scale[channel_index] >> 4):
                flag = 1
            else:
                flag = 0
            if flag == 1 and last_error - ERROR_FLAG_REACH <= entry < last_error:
                flag = 2
            self.flags[entry & (RING - 1)] = flag

    # packets
    def packet(self, edge, data):
        model = self.model
        write = data >> 31 & 1
        target = data >> 30 & 1
        address = data >> 16 & 0x1FFF
        value = data & 0xFFFF
        stage = self.stage
        alternative = self.alternative
        accept = stage.outstanding() < QUEUE_DEPTH
        other_accept = accept if alternative is None else alternative.outstanding() < QUEUE_DEPTH
        if not accept and not other_accept:
            self.packet_drops.event(edge + EVENT_FIRST, edge + EVENT_LAST)
            return
        if accept != other_accept:
            model.warn(edge, "lane %d: packet acceptance depends on free response timing"
                       % self.index)
            self.packet_drops.event(edge + EVENT_FIRST, edge + EVENT_LAST, True)
        if target and self.index != 0:
            error, read_data, read_mask = True, 0, 0xFFFF
        elif target:
            error, read_data, read_mask = model.global_access(edge, write, address, value, accept)
        else:
            error, read_data, read_mask = self.local_access(edge, write, address, value, accept)
        header = packet_data(write, target, address)
        if error:
            word = header | 1 << 29
            mask = FULL
        elif write:
            word = header | value
            mask = FULL
        else:
            word = header | read_data
            mask = 0xFFFF0000 | read_mask
        model.serial += 1
        record = (edge + QUEUE_ENTRY, word, mask, model.serial)
        if accept:
            stage.queue.append(record)
            stage.accepted += 1
        if alternative is not None and other_accept:
            alternative.queue.append(record)
            alternative.accepted += 1

    def local_access(self, edge, write, address, value, effective):
        read_edge = edge + LANE_ACCESS - 1
        write_edge = edge + LANE_ACCESS
        if address < LANE_DIFF_SCALE + CHANNELS:
            scales = self.mag_scale if address < LANE_DIFF_SCALE else self.diff_scale
            index = address & 3
            if write:
                if effective:
                    scales[index] = value & 0xFF
                return False, 0, 0xFFFF
            return False, scales[index], 0xFFFF
        if address == LANE_STATUS:
            if write:
                return True, 0, 0xFFFF
            data = 0
            mask = 0xFFE0
            bits = [full.value(read_edge) for full in self.full]
            bits.append(self.busy.value(read_edge))
            for bit, (state, known) in enumerate(bits):
                data |= state << bit
                if known:
                    mask |= 1 << bit
            return False, data, mask
        counters = {LANE_SLOT_ERRORS: self.slot_errors, LANE_SAMPLE_DROPS: self.sample_drops,
                    LANE_PACKET_DROPS: self.packet_drops}
        counter = counters.get(address)
        if counter is None:
            return True, 0, 0xFFFF
        if write:
            if effective:
                counter.clear(write_edge)
            return False, 0, 0xFFFF
        low, high = counter.value(read_edge)
        return False, low, common_bits(low, high)

    # output stage, one word per edge
    def place(self, edge):
        entry_edge = edge - LANE_LATENCY
        entry = self.samples[entry_edge & (RING - 1)]
        occupancy = 0
        if entry is not None and entry[4] == entry_edge:
            occupancy = entry[0]
        # lose samples of an earlier restart
        kills = self.pending_kills
        if kills:
            keep = []
            for kill in kills:
                if kill[2] <= edge:
                    if kill[0] > self.none_cut:
                        self.none_cut = kill[0]
                else:
                    keep.append(kill)
            self.pending_kills = keep
        if occupancy:
            if entry_edge < self.none_cut:
                occupancy = 0
            elif occupancy == 1:
                for cut, ambiguous_from, none_from in self.pending_kills:
                    if ambiguous_from <= edge and entry_edge < cut:
                        occupancy = 2
        sample_word = (SAMPLE, entry[1], entry[2], entry[3], entry[4]) if occupancy else IDLE_WORD

        # Keep a second stage that takes every doubtful place as free, while a response could
        # use one. A word is known only where both stages give it.
        stage = self.stage
        alternative = self.alternative
        if alternative is None:
            queue = stage.queue
            if occupancy == 2 and queue and queue[0][0] < edge:
                alternative = self.alternative = stage.copy()
            else:
                word = stage.emit(occupancy, True, edge, sample_word)
                if occupancy == 2:
                    word = (AMBIGUOUS, word)
                self.pipe[edge & 7] = word
                return
        late = stage.emit(occupancy, True, edge, sample_word)
        early = alternative.emit(occupancy, False, edge, sample_word)
        word = late
        if occupancy == 2 or late != early:
            word = (AMBIGUOUS, late)
        if (stage.queue == alternative.queue
                and stage.outstanding() == alternative.outstanding()):
            self.alternative = None
        self.pipe[edge & 7] = word


class Model:

    def __init__(self, window_length=WINDOW_LENGTH, sram_fault=None):
        self.window_length = window_length
        self.sram_fault = sram_fault
        self.edge = 0
        self.known = False
        self.in_reset = False
        self.reset_start = 0
        self.accept_from = NEVER
        self.warnings = []
        self.serial = 0
        self.lanes = [Lane(self, index) for index in range(LANES)]
        self.clear()

    def warn(self, edge, text):
        self.warnings.append((edge, text))

    def clear(self):
        for lane in self.lanes:
            lane.clear()
        self.registers = {TOP_VOTE: VOTE_RESET, TOP_PRE_GUARD: GUARD_RESET,
                          TOP_POST_GUARD: GUARD_RESET, TOP_TAPER_LENGTH: TAPER_ENTRIES}
        self.table = raised_cosine(TAPER_ENTRIES)
        self.gain_pre = GUARD_RESET
        self.gain_post = GUARD_RESET
        self.gain_length = TAPER_ENTRIES
        self.gain_table = list(self.table)
        self.pending_settings = deque()
        self.settling = []
        self.vote_history = [(-NEVER, VOTE_RESET)]
        self.instant = -1
        self.votes_due = deque()
        self.ones = []
        self.anys = []
        self.breaks = []
        self.break_instants = set()
        self.gain_cache = {}
        self.mbist_end = None
        self.running = TimedBit(0)
        self.done = TimedBit(0)
        self.passed = TimedBit(0)
        self.failed = TimedBit(0)

    # one clock edge
    def step(self, rst_n, words):
        edge = self.edge
        self.edge = edge + 1
        if not rst_n:
            if not self.in_reset:
                self.in_reset = True
                self.reset_start = edge
                self.known = True
                self.clear()
            return [RESET_OUTPUT] * LANES
        if not self.known:
            return [UNKNOWN_OUTPUT] * LANES
        if self.in_reset:
            self.in_reset = False
            if edge - self.reset_start < RESET_MINIMUM:
                self.warn(edge, "reset shorter than %d cycles" % RESET_MINIMUM)
            self.clear()
            self.accept_from = edge + RESET_TO_ACCEPT
        if edge < self.accept_from:
            return [RESET_OUTPUT] * LANES

        # global settings seen by the gain logic
        pending = self.pending_settings
        while pending and pending[0][0] + TOP_ACCESS <= edge:
            self.apply_setting(*pending.popleft())
        if self.mbist_end is not None and edge >= self.mbist_end:
            self.mbist_end = None

        lanes = self.lanes
        for lane in lanes:
            lane.place(edge)

        # lane 0 first, since its rotation numbers the instants
        lane = lanes[0]
        valid, kind, slot, data = words[0]
        accepted = lane.rotate(edge, slot)
        phase = (edge + lane.offset) & 3
        if self.instant < 0:
            self.open_instant(edge - phase)
        elif phase == 0:
            self.open_instant(edge)
        if accepted:
            lane.accept(edge, valid, kind, slot, data)
        lane.finish_flags(edge)
        for index in range(1, LANES):
            lane = lanes[index]
            valid, kind, slot, data = words[index]
            if lane.rotate(edge, slot):
                lane.accept(edge, valid, kind, slot, data)
            lane.finish_flags(edge)

        votes = self.votes_due
        while votes and votes[0][1] + VOTE_MODEL_EDGE <= edge:
            self.vote(*votes.popleft())

        outputs = [self.output(lane, edge) for lane in lanes]
        if edge < self.accept_from + SLOT_START:
            outputs = [output._replace(slot=0) for output in outputs]
        return outputs

    # instants and the vote
    def open_instant(self, start):
        self.instant += 1
        self.votes_due.append((self.instant, start))

    def lane0_break(self, edge):
        if self.instant >= 0:
            self.breaks.append(self.instant)
            self.break_instants.add(self.instant)

    def vote_values(self, vote_edge):
        history = self.vote_history
        index = bisect.bisect_right(history, (vote_edge - 1, NEVER)) - 1
        nominal = history[index][1]
        values = {nominal}
        low = bisect.bisect_left(history, (vote_edge - VOTE_BAND, -1))
        high = bisect.bisect_right(history, (vote_edge + VOTE_BAND, NEVER))
        if high > low:
            values.add(history[low - 1][1])
            for entry in history[low:high]:
                values.add(entry[1])
        return values

    def vote(self, instant, start):
        lanes = self.lanes

        # count raised and doubtful flags
        low = 0
        high = 0
        reference = lanes[0]
        for lane in lanes:
            aligned = lane is reference or (
                lane.offset_at(start) == reference.offset_at(start)
                and lane.offset_at(start + 3) == reference.offset_at(start + 3))
            flags = lane.flags

            # count a lane out of step only where it has flags nearby
            if not aligned:
                raised = sum(1 for edge in range(start - 8, start + 8)
                             if flags[edge & (RING - 1)])
                high += min(raised, CHANNELS)
                continue
            for slot in range(CHANNELS):
                flag = flags[(start + slot) & (RING - 1)]
                if flag == 1:
                    low += 1
                    high += 1
                elif flag == 2:
                    high += 1

        # mask under each VOTE the instant may have seen
        masks = set()
        for vote in self.vote_values(start + VOTE_EDGE):
            if low >= vote:
                masks.add(1)
            elif high < vote:
                masks.add(0)
            else:
                masks.add(2)
        mask = masks.pop() if len(masks) == 1 else 2
        if mask == 1 and instant in self.break_instants:
            mask = 2
        if mask:
            self.anys.append(instant)
            if mask == 1:
                self.ones.append(instant)

    # Count lane-0 rotation breaks between two instants. Each one may add or drop an instant,
    # so it widens a distance by one either way.
    def crossings(self, first, last):
        breaks = self.breaks
        if not breaks:
            return 0
        return bisect.bisect_right(breaks, last) - bisect.bisect_left(breaks, first)

    def nearest(self, masked, instant):
        index = bisect.bisect_left(masked, instant)
        after = masked[index] if index < len(masked) else None
        before = masked[index - 1] if index > 0 else None
        return after, before

    def gain_at(self, distance):
        if distance == 0:
            return 0
        if distance <= self.gain_length:
            return self.gain_table[distance - 1]
        return GAIN_ONE

    # gain of an output instant
    def compute_gain(self, instant):
        pre = self.gain_pre
        post = self.gain_post
        after_one, before_one = self.nearest(self.ones, instant)
        after_any, before_any = self.nearest(self.anys, instant)
        nominal = high = low = NEVER
        reach = NEVER
        if after_one is not None:
            shift = self.crossings(instant, after_one)
            nominal = max(0, after_one - instant - pre)
            high = max(0, after_one - instant + shift - pre)
        if before_one is not None:
            shift = self.crossings(before_one, instant)
            nominal = min(nominal, max(0, instant - before_one - post))
            high = min(high, max(0, instant - before_one + shift - post))
        if after_any is not None:
            distance = after_any - instant - self.crossings(instant, after_any)
            reach = distance
            low = max(0, distance - pre)
        if before_any is not None:
            distance = instant - before_any - self.crossings(before_any, instant)
            reach = min(reach, distance)
            low = min(low, max(0, distance - post))
        gain = self.gain_at(nominal)
        known = True
        if low <= self.gain_length:
            top = min(high, self.gain_length + 1)
            values = {self.gain_at(distance) for distance in range(low, top + 1)}
            known = len(values) == 1
        return gain, known, reach

    def gain(self, instant, edge):
        cache = self.gain_cache
        cached = cache.get(instant)
        if cached is None:
            if len(cache) > 32:
                cache.clear()
            cached = cache[instant] = self.compute_gain(instant)
        gain, known, reach = cached
        if known and reach <= GAIN_REACH and self.settling:
            for first, last in self.settling:
                if first <= edge <= last:
                    known = False
                    break
        return gain, known

    # top output of one lane
    def output(self, lane, edge):
        word = lane.pipe[(edge - TOP_LATENCY) & 7]
        slot = (edge + lane.offset) & 3
        care = CARE_ALL
        if lane.slot_free[0] <= edge <= lane.slot_free[1]:
            care = CARE_VALID | CARE_TYPE
        kind = word[0]
        if kind == IDLE:
            if not lane.type_zero:
                care &= ~CARE_TYPE
            return LaneOutput(care, FULL if lane.data_zero else 0, 0, 0, slot, 0, None)
        if kind == RESPONSE:
            lane.data_zero = False
            return LaneOutput(care, word[2], 1, 1, slot, word[1], None)
        lane.data_zero = False
        lane.type_zero = False
        if kind == AMBIGUOUS:
            nominal = word[1]
            care &= CARE_SLOT
            if nominal[0] == SAMPLE:
                return LaneOutput(care, 0, 1, 0, slot, nominal[1], None)
            if nominal[0] == RESPONSE:
                return LaneOutput(care, 0, 1, 1, slot, nominal[1], None)
            return LaneOutput(care, 0, 0, 0, slot, 0, None)
        data, instant, aligned, entry = word[1], word[2], word[3], word[4]
        gain, known = self.gain(instant, edge)
        if known and not aligned:
            for neighbour in (instant - 1, instant + 1):
                if neighbour >= 0:
                    other, other_known = self.gain(neighbour, edge)
                    if not other_known or other != gain:
                        known = False
        if known:
            mask = FULL
        else:
            mask = (0xFFFF0000 if data >> 16 == 0 else 0) | (0xFFFF if data & 0xFFFF == 0 else 0)
        return LaneOutput(care, mask, 1, 0, slot, multiply(data, gain), entry)

    # global registers
    def global_access(self, edge, write, address, value, effective):
        read_edge = edge + TOP_ACCESS - 1
        write_edge = edge + TOP_ACCESS
        registers = self.registers
        if address in registers:
            if write:
                if address == TOP_VOTE:
                    stored = value & 0x1F
                elif address == TOP_TAPER_LENGTH:
                    stored = min(value & 0x7F, TAPER_ENTRIES)
                else:
                    stored = value & 0x7F
                if effective:
                    self.set_global(write_edge, address, stored)
                return False, 0, 0xFFFF
            return False, registers[address], 0xFFFF
        if TOP_TAPER_TABLE <= address < TOP_TAPER_TABLE + TAPER_ENTRIES:
            index = address - TOP_TAPER_TABLE
            if write:
                if effective:
                    self.set_global(write_edge, address, value)
                return False, 0, 0xFFFF
            return False, self.table[index], 0xFFFF
        if address == TOP_MBIST_CONTROL:
            if write:
                if effective and value & 1:
                    self.mbist_request(edge)
                return False, 0, 0xFFFF
            state, known = self.running.value(read_edge)
            return False, state, 0xFFFE | known
        if address == TOP_MBIST_STATUS:
            if write:
                return True, 0, 0xFFFF
            done, done_known = self.done.value(read_edge)
            passed, passed_known = self.passed.value(read_edge)
            return False, done | passed << 1, 0xFFFC | done_known | passed_known << 1
        if address == TOP_MBIST_FAIL:
            if write:
                return True, 0, 0xFFFF
            if self.sram_fault is None:
                return False, 0, 0xFFFF
            bit = 1 << self.sram_fault
            failed, failed_known = self.failed.value(read_edge)
            return False, bit if failed else 0, 0xFFFF if failed_known else 0xFFFF & ~bit
        return True, 0, 0xFFFF

    def set_global(self, write_edge, address, value):
        if address >= TOP_TAPER_TABLE:
            index = address - TOP_TAPER_TABLE
            if self.table[index] == value:
                return
            self.table[index] = value
        else:
            if self.registers[address] == value:
                return
            self.registers[address] = value
        self.pending_settings.append((write_edge, address, value))
        self.settling = [window for window in self.settling if window[1] >= write_edge]
        self.settling.append((write_edge, write_edge + SETTING_SETTLE))
        if address == TOP_VOTE:
            self.vote_history.append((write_edge, value))

    def apply_setting(self, write_edge, address, value):
        if address == TOP_PRE_GUARD:
            self.gain_pre = value
        elif address == TOP_POST_GUARD:
            self.gain_post = value
        elif address == TOP_TAPER_LENGTH:
            self.gain_length = value
        elif address >= TOP_TAPER_TABLE:
            self.gain_table[address - TOP_TAPER_TABLE] = value
        self.gain_cache.clear()

    def mbist_request(self, edge):
        write_edge = edge + TOP_ACCESS
        if self.mbist_end is not None:
            if write_edge >= self.mbist_end - (MBIST_RUN_MAX - MBIST_RUN_MIN):
                self.warn(edge, "MBIST start near the end of a run: taken as no effect")
            return
        end_min = write_edge + MBIST_RUN_MIN
        end_max = write_edge + MBIST_RUN_MAX
        self.mbist_end = end_max
        for bit in (self.running, self.done, self.passed, self.failed):
            bit.settle(edge)
        self.running.change(write_edge, write_edge + MBIST_START_SPREAD, 1)
        self.running.change(end_min, end_max, 0)
        self.done.change(write_edge, write_edge + MBIST_START_SPREAD, 0)
        self.done.change(end_min, end_max, 1)
        # a faulty SRAM ends the run without pass and with its fail bit set
        faulty = self.sram_fault is not None
        self.passed.change(write_edge, write_edge, None)
        self.passed.change(end_min, end_max, 0 if faulty else 1)
        if faulty:
            self.failed.change(write_edge, write_edge, None)
            self.failed.change(end_min, end_max, 1)
        for lane in self.lanes:
            lane.mbist_start(edge, write_edge, end_min, end_max)


# runs, files and figures
def run(records, model=None):
    model = model or Model()
    return [model.step(rst_n, words) for rst_n, words in records]


def stimulus_line(rst_n, words):
    fields = ["%x" % rst_n]
    for valid, kind, slot, data in words:
        fields.append("%x %x %x %08x" % (valid, kind, slot, data))
    return " ".join(fields)


def expected_line(outputs):
    return " ".join("%x %08x %x %x %x %08x" % (out.care, out.mask, out.valid, out.type,
                                                out.slot, out.data & out.mask)
                    for out in outputs)


def write_vectors(records, stimulus_path, expected_path, model=None):
    model = model or Model()
    outputs = []
    with open(stimulus_path, "w") as stimulus, open(expected_path, "w") as expected:
        for rst_n, words in records:
            result = model.step(rst_n, words)
            outputs.append(result)
            stimulus.write(stimulus_line(rst_n, words) + "\n")
            expected.write(expected_line(result) + "\n")
    for edge, text in model.warnings:
        print("model warning at edge %d: %s" % (edge, text), file=sys.stderr)
    return outputs


def read_expected(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = [int(field, 16) for field in line.split()]
            rows.append([LaneOutput(*fields[6 * lane:6 * lane + 6], None) for lane in range(LANES)])
    return rows


def compare(expected, observed):
    mismatches = []
    for edge, (want_row, got_row) in enumerate(zip(expected, observed)):
        for lane, (want, got) in enumerate(zip(want_row, got_row)):
            checks = (("out_valid", CARE_VALID, want.valid, got.valid),
                      ("out_type", CARE_TYPE, want.type, got.type),
                      ("out_slot", CARE_SLOT, want.slot, got.slot))
            for name, bit, value, seen in checks:
                if want.care & bit and value != seen:
                    mismatches.append((edge, lane, name, value, seen))
            if (want.data ^ got.data) & want.mask:
                mismatches.append((edge, lane, "out_data", want.data, got.data))
    if len(expected) != len(observed):
        mismatches.append((min(len(expected), len(observed)), None, "length",
                           len(expected), len(observed)))
    return mismatches


def figures(outputs, first, last):
    samples = 0
    latencies = set()
    for edge in range(first, last):
        for out in outputs[edge]:
            if out.valid and not out.type and out.care & CARE_VALID:
                samples += 1
                if out.entry is not None:
                    latencies.add(edge - out.entry)
    microseconds = (last - first) * CLOCK_PERIOD_NS / 1000.0
    throughput = samples / microseconds if microseconds else 0.0
    latency = latencies.pop() if len(latencies) == 1 else None
    return throughput, latency
