# Reference model self-tests

import os
import random
import re
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from detector import (Channel, GAIN_ONE, WINDOW_LENGTH, magnitude, multiply,  # noqa: E402
                      raised_cosine)
from imb_model import (CARE_ALL, CARE_SLOT, CARE_VALID, FULL, LANE_MAG_SCALE,  # noqa: E402
                       LANE_PACKET_DROPS, LANE_SAMPLE_DROPS, LANE_SLOT_ERRORS, LANE_STATUS,
                       MBIST_RUN_MAX, MBIST_RUN_MIN, Model, TOP_MBIST_CONTROL, TOP_MBIST_FAIL,
                       TOP_MBIST_STATUS, TOP_PRE_GUARD, TOP_TAPER_LENGTH, TOP_TAPER_TABLE,
                       TOP_VOTE, compare, figures, idle, packet, read_expected, response_data,
                       run, sample, write_vectors)
from uncertain import TimedBit, TimedCounter  # noqa: E402

REPOSITORY = os.path.dirname(HERE)
BUILD = os.path.join(REPOSITORY, "build", "model")
RESET_EDGES = 4
ACCEPT = RESET_EDGES + 2


# stimulus helpers
def idle_lanes(edge):
    return [idle(edge)] * 4


def reset_records():
    return [(0, idle_lanes(edge)) for edge in range(RESET_EDGES)]


def quiet(records, count):
    start = len(records)
    for edge in range(start, start + count):
        records.append((1, idle_lanes(edge)))


def put(records, edge, lane, word):
    words = list(records[edge][1])
    words[lane] = word
    records[edge] = (records[edge][0], words)


def noise_records(count, seed, bursts=(), amplitude=800, burst_amplitude=20000):
    generator = random.Random(seed)
    records = reset_records()
    for edge in range(RESET_EDGES, RESET_EDGES + count):
        words = []
        for lane in range(4):
            level = amplitude
            for first, last, lanes in bursts:
                if first <= edge < last and lane in lanes:
                    level = burst_amplitude
            words.append(sample(edge, generator.randint(-level, level),
                                generator.randint(-level, level)))
        records.append((1, words))
    return records


def response_at(outputs, edge, lane):
    out = outputs[edge][lane]
    assert out.valid == 1 and out.type == 1, "no response at edge %d lane %d" % (edge, lane)
    return out


# straightforward datapath for checks without restarts
def reference(records, vote=2, pre=4, post=4, length=64, table=None, scales=None):
    table = table or raised_cosine(64)
    scales = scales or {}
    phase = (records[ACCEPT][1][0].slot - ACCEPT) % 4
    first_start = ACCEPT - (ACCEPT + phase) % 4
    history = {}
    counts = {}
    samples = []
    for edge in range(ACCEPT, len(records)):
        instant = (edge - first_start) // 4
        counts.setdefault(instant, 0)
        for lane, word in enumerate(records[edge][1]):
            if not word.valid or word.type:
                continue
            channel = word.slot
            magnitudes = history.setdefault((lane, channel), [])
            previous = magnitudes[-1] if magnitudes else 0
            value = magnitude(word.data)
            magnitudes.append(value)
            window = sorted((magnitudes[-48:] + [0] * 48)[:48])
            median = window[23]
            mag_scale, diff_scale = scales.get((lane, channel), (0x40, 0x40))
            flag = len(magnitudes) > 48 and (value > median * mag_scale >> 4
                                              or abs(value - previous) > median * diff_scale >> 4)
            counts[instant] += int(flag)
            samples.append((edge, lane, instant, word.data))
    masked = sorted(instant for instant, count in counts.items() if count >= vote)

    def gain(instant):
        distance = None
        for other in masked:
            if abs(other - instant) > 400:
                continue
            if other >= instant:
                candidate = max(0, other - instant - pre)
            else:
                candidate = max(0, instant - other - post)
            distance = candidate if distance is None else min(distance, candidate)
        if distance is None or distance > length:
            return GAIN_ONE
        return 0 if distance == 0 else table[distance - 1]

    expected = {}
    for edge, lane, instant, data in samples:
        expected[(edge + 800, lane)] = multiply(data, gain(instant))
    return expected, masked


def check_against_reference(outputs, expected, first=0, last=None):
    checked = 0
    for (edge, lane), data in expected.items():
        if edge >= len(outputs) or edge < first or (last is not None and edge > last):
            continue
        out = outputs[edge][lane]
        assert out.care == CARE_ALL and out.valid == 1 and out.type == 0, (edge, lane, out)
        assert out.mask == FULL, "edge %d lane %d data left free" % (edge, lane)
        assert out.data == data, "edge %d lane %d: %08x, reference %08x" % (edge, lane, out.data,
                                                                            data)
        checked += 1
    return checked


# arithmetic
def test_magnitude():
    assert magnitude(0) == 0
    assert magnitude(0x7FFF0000) == 32767 >> 2
    assert magnitude(0x80008000) == 11264
    assert magnitude(0x0000FFFF) == 0
    assert magnitude(0x00640064) == (100 + 25 + 12) >> 2


def test_reset_taper_table():
    text = open(os.path.join(REPOSITORY, "rtl", "imb_pkg.sv")).read()
    block = text[text.index("TAPER_RESET"):]
    block = block[:block.index("};")]
    values = [int(value, 16) for value in re.findall(r"16'h([0-9a-fA-F]{4})", block)]
    assert values == raised_cosine(64), "reset taper differs from the package"


def test_multiply():
    assert multiply(0x12348765, GAIN_ONE) == 0x12348765
    assert multiply(0x12348765, 0) == 0
    assert multiply(0x00010001, 0x4000) == 0x00010001
    assert multiply(0xFFFFFFFF, 0x4000) == 0
    assert multiply(0xFFFDFFFD, 0x4000) == 0xFFFFFFFF
    assert multiply(0x80007FFF, 0xFFFF) == 0x80007FFF
    assert multiply(0x40004000, 0xFFFF) == 0x7FFF7FFF


def test_window_median():
    generator = random.Random(3)
    channel = Channel()
    values = []
    for count in range(500):
        value = generator.randint(0, 11264) if count % 50 < 40 else generator.randint(0, 20)
        median, difference, has_leaving = channel.take(value)
        previous = values[-1] if values else 0
        values.append(value)
        window = sorted((values[-WINDOW_LENGTH:] + [0] * WINDOW_LENGTH)[:WINDOW_LENGTH])
        assert median == window[WINDOW_LENGTH // 2 - 1], count
        assert difference == abs(value - previous)
        assert has_leaving == (len(values) > WINDOW_LENGTH)


# latency, reset and the lane format
def test_latency_and_slot():
    records = noise_records(2000, seed=1)
    outputs = run(records)
    for edge in range(ACCEPT, len(records) - 800):
        for lane in range(4):
            word = records[edge][1][lane]
            out = outputs[edge + 800][lane]
            assert out.valid == 1 and out.type == 0 and out.slot == word.slot
            assert out.data == word.data, "gain not 1.0 without bursts"
    for edge in range(ACCEPT, ACCEPT + 800):
        assert all(out.valid == 0 and out.care == CARE_ALL for out in outputs[edge])
    throughput, latency = figures(outputs, ACCEPT + 800, len(records))
    assert latency == 800
    assert abs(throughput - 640.0) < 1e-9, throughput


def test_reset_release():
    records = reset_records()
    quiet(records, 40)
    for edge in range(RESET_EDGES, len(records)):
        records[edge] = (1, [idle(edge + 2)] * 4)
    put(records, ACCEPT - 1, 1, packet(ACCEPT + 1, 0, 0, LANE_MAG_SCALE))
    put(records, ACCEPT, 2, packet(ACCEPT + 2, 0, 0, LANE_MAG_SCALE + 1))
    outputs = run(records)
    for edge in range(ACCEPT):
        assert all(out == outputs[0][0] and out.slot == 0 and out.care == CARE_ALL
                   for out in outputs[edge])
    assert [out.slot for out in outputs[ACCEPT]] == [(ACCEPT + 2) % 4] * 4
    answer = response_at(outputs, ACCEPT + 9, 2)
    assert answer.data == response_data(0, 0, LANE_MAG_SCALE + 1, 0x40) and answer.mask == FULL
    for edge in range(ACCEPT, len(records)):
        for lane in (0, 1, 3):
            assert outputs[edge][lane].valid == 0, "packet before the first accepted edge answered"


def test_registers():
    records = reset_records()
    quiet(records, 200)
    base = 20
    put(records, base, 2, packet(base, 1, 0, LANE_MAG_SCALE + 1, 0x1234))
    put(records, base + 1, 2, packet(base + 1, 0, 0, LANE_MAG_SCALE + 1))
    put(records, base + 2, 2, packet(base + 2, 1, 0, LANE_STATUS, 7))
    put(records, base + 3, 2, packet(base + 3, 0, 0, 0x0055))
    put(records, base + 20, 1, packet(base + 20, 0, 1, TOP_VOTE))
    put(records, base + 22, 0, packet(base + 22, 0, 1, TOP_VOTE))
    put(records, base + 24, 0, packet(base + 24, 1, 1, TOP_TAPER_LENGTH, 100))
    put(records, base + 26, 0, packet(base + 26, 0, 1, TOP_TAPER_LENGTH))
    put(records, base + 28, 0, packet(base + 28, 0, 1, TOP_TAPER_TABLE + 5))
    put(records, base + 30, 0, packet(base + 30, 1, 1, TOP_MBIST_STATUS, 1))
    put(records, base + 31, 3, packet(base + 31, 0, 0, LANE_STATUS))
    outputs = run(records)
    expected = [
        (base, 2, response_data(1, 0, LANE_MAG_SCALE + 1, 0x1234)),
        (base + 1, 2, response_data(0, 0, LANE_MAG_SCALE + 1, 0x34)),
        (base + 2, 2, response_data(1, 0, LANE_STATUS, error=True)),
        (base + 3, 2, response_data(0, 0, 0x0055, error=True)),
        (base + 20, 1, response_data(0, 1, TOP_VOTE, error=True)),
        (base + 22, 0, response_data(0, 1, TOP_VOTE, 2)),
        (base + 24, 0, response_data(1, 1, TOP_TAPER_LENGTH, 100)),
        (base + 26, 0, response_data(0, 1, TOP_TAPER_LENGTH, 64)),
        (base + 28, 0, response_data(0, 1, TOP_TAPER_TABLE + 5, raised_cosine(64)[5])),
        (base + 30, 0, response_data(1, 1, TOP_MBIST_STATUS, error=True)),
        (base + 31, 3, response_data(0, 0, LANE_STATUS, 0)),
    ]
    for edge, lane, data in expected:
        answer = response_at(outputs, edge + 9, lane)
        assert answer.data == data and answer.mask == FULL, (edge, lane, hex(answer.data))


def test_response_waits_for_free_place():
    records = reset_records()
    quiet(records, 1700)
    edge = 900
    put(records, edge - 791, 1, sample(edge - 791, 5, 5))
    put(records, edge - 790, 1, sample(edge - 790, 6, 6))
    put(records, edge, 1, packet(edge, 0, 0, LANE_MAG_SCALE))
    outputs = run(records)
    assert outputs[edge + 9][1].valid == 1 and outputs[edge + 9][1].type == 0
    assert outputs[edge + 10][1].type == 0
    response_at(outputs, edge + 11, 1)


def test_queue_limit_while_streaming():
    records = noise_records(3000, seed=4)
    first = 1200
    for offset in range(5):
        put(records, first + offset, 0, packet(first + offset, 0, 0, LANE_MAG_SCALE + offset % 4))
    for edge in range(1700, len(records)):
        put(records, edge, 0, idle(edge))
    put(records, 2500, 0, packet(2500, 0, 0, LANE_PACKET_DROPS))
    outputs = run(records)
    for offset in range(4):
        response_at(outputs, first + 800 + offset, 0)
    assert outputs[first + 804][0].valid == 0 and outputs[first + 804][0].care & CARE_VALID
    for edge in range(first + 5, first + 800):
        assert outputs[edge][0].valid == 1 and outputs[edge][0].type == 0
    answer = response_at(outputs, 2509, 0)
    assert answer.data == response_data(0, 0, LANE_PACKET_DROPS, 1) and answer.mask == FULL


# detection and blanking
def test_blanking_against_reference():
    bursts = [(600, 612, {0, 1, 2}), (1400, 1404, {0, 3}), (1460, 1470, {1, 2}),
              (2200, 2300, {0, 1, 2, 3})]
    records = noise_records(3400, seed=5, bursts=bursts)
    outputs = run(records)
    expected, masked = reference(records)
    assert len(masked) > 20, "bursts raised too few masks"
    gains = {out.data != records[edge - 800][1][lane].data
             for (edge, lane) in expected if edge < len(outputs)
             for out in [outputs[edge][lane]]}
    assert gains == {True, False}
    checked = check_against_reference(outputs, expected)
    assert checked > 8000, checked


def test_short_taper_and_scales():
    table = raised_cosine(16)
    records = reset_records()
    quiet(records, 200)
    settings = [(0, 1, TOP_TAPER_LENGTH, 16), (0, 1, TOP_PRE_GUARD, 9), (0, 1, TOP_VOTE, 3)]
    settings += [(0, 1, TOP_TAPER_TABLE + index, value) for index, value in enumerate(table)]
    settings += [(2, 0, LANE_MAG_SCALE + 1, 0x30), (3, 0, LANE_MAG_SCALE + 2, 0x80)]
    edge = 10
    for lane, target, address, value in settings:
        put(records, edge, lane, packet(edge, 1, target, address, value))
        edge += 6
    traffic = noise_records(2800, seed=6, bursts=[(900, 905, {0, 1, 2, 3}), (1700, 1702, {1, 2}),
                                                  (2000, 2003, {0, 1, 2, 3})])
    for offset, (rst_n, words) in enumerate(traffic[RESET_EDGES:]):
        edge = 200 + RESET_EDGES + offset
        records.append((1, [word._replace(slot=edge % 4) for word in words]))
    outputs = run(records)
    scales = {(2, 1): (0x30, 0x40), (3, 2): (0x80, 0x40)}
    expected, masked = reference(records, vote=3, pre=9, length=16, table=table, scales=scales)
    assert masked
    checked = check_against_reference(outputs, expected, first=1100)
    assert checked > 6000, checked


def test_setting_change_window():
    records = noise_records(4000, seed=7, bursts=[(1500, 1504, {0, 1, 2}), (2900, 2904, {0, 1})])
    write = 2000
    put(records, write, 0, packet(write, 1, 1, TOP_PRE_GUARD, 40))
    outputs = run(records)
    free = [edge for edge in range(len(outputs)) for out in outputs[edge]
            if out.valid and out.mask != FULL]
    assert free and min(free) >= write + 3 and max(free) <= write + 3 + 808, (min(free), max(free))
    expected, masked = reference(records, pre=40)
    check_against_reference(outputs, expected, first=write + 3 + 809)


def scale_write_run(packet_offset):
    records = reset_records()
    quiet(records, 1700)
    put(records, 10, 0, packet(10, 1, 1, TOP_VOTE, 1))
    for edge in range(100, 900):
        put(records, edge, 1, sample(edge, 1000, 1000))
    target = 701
    put(records, target, 1, sample(target, 2000, 2000))
    edge = target + packet_offset
    put(records, edge, 1, packet(edge, 1, 0, LANE_MAG_SCALE + target % 4, 0x10))
    outputs = run(records)
    out = outputs[target + 800][1]
    assert out.care == CARE_ALL and out.mask == FULL and out.valid == 1
    return out.data


def test_scale_write_timing():
    assert scale_write_run(2) == 0, "a scale written at edge p applies to a sample at p - 2"
    assert scale_write_run(3) == sample(0, 2000, 2000).data


# restarts
def test_rotation_error():
    records = noise_records(4000, seed=8)
    error = 1500
    lane = 2
    slot = records[error][1][lane].slot
    put(records, error, lane, records[error][1][lane]._replace(slot=(slot + 1) % 4))
    put(records, error + 1, lane, records[error + 1][1][lane]._replace(slot=(slot + 1) % 4))
    for edge in range(2990, len(records)):
        put(records, edge, lane, idle(edge))
    put(records, 3795, lane, packet(3795, 0, 0, LANE_SLOT_ERRORS))
    put(records, 3796, lane, packet(3796, 0, 0, LANE_STATUS))
    outputs = run(records)
    for edge in range(error, error + 10):
        assert not outputs[edge][lane].care & CARE_SLOT
    assert outputs[error - 1][lane].care == CARE_ALL
    for edge in range(error + 5, error + 9):
        assert not outputs[edge][lane].care & CARE_VALID
    for edge in range(error + 9, error + 802):
        out = outputs[edge][lane]
        assert out.care & CARE_VALID and out.valid == 0, (edge, out)
        assert out.care & CARE_SLOT or edge < error + 10
    for edge in range(error + 802, 2900):
        out = outputs[edge][lane]
        assert out.valid == 1 and out.care == CARE_ALL and out.slot == edge % 4
    for edge in range(error - 800, len(outputs)):
        for other in (0, 1, 3):
            assert outputs[edge][other].care == CARE_ALL
    answer = response_at(outputs, 3795 + 9, lane)
    assert answer.data == response_data(0, 0, LANE_SLOT_ERRORS, 2) and answer.mask == FULL
    answer = response_at(outputs, 3796 + 9, lane)
    assert answer.data == response_data(0, 0, LANE_STATUS, 0xF) and answer.mask == FULL


def test_responses_across_rotation_error():
    records = noise_records(2000, seed=20)
    first = 1200
    for offset in range(3):
        put(records, first + offset, 1, packet(first + offset, 0, 0, LANE_MAG_SCALE + offset))
    error = 1300
    slot = records[error][1][1].slot
    for edge in (error, error + 1):
        put(records, edge, 1, records[edge][1][1]._replace(slot=(slot + 1) % 4))
    outputs = run(records)
    lane = [row[1] for row in outputs]
    assert all(out.care & CARE_VALID for out in lane[error:error + 5])
    assert not any(out.care & CARE_VALID for out in lane[error + 5:error + 12])
    assert [out.type for out in lane[error + 9:error + 12]] == [1, 1, 1]
    for out in lane[error + 12:error + 802]:
        assert out.care & CARE_VALID and out.valid == 0


def test_reset_in_traffic():
    records = noise_records(3000, seed=12, bursts=[(700, 704, {0, 1, 2})])
    put(records, 900, 1, packet(900, 1, 0, LANE_MAG_SCALE, 0x11))
    low = 1200
    for edge in range(low, low + 4):
        records[edge] = (0, records[edge][1])
    put(records, low + 5, 1, packet(low + 5, 0, 0, LANE_MAG_SCALE))
    put(records, low + 6, 1, packet(low + 6, 0, 0, LANE_MAG_SCALE))
    outputs = run(records)
    for edge in range(low, low + 6):
        assert all(out.care == CARE_ALL and out.valid == 0 and out.slot == 0 and out.data == 0
                   for out in outputs[edge])
    for edge in range(low + 6, low + 806):
        for lane, out in enumerate(outputs[edge]):
            assert out.slot == (edge % 4 if edge >= low + 10 else 0) and out.care & CARE_VALID
            assert out.valid == (1 if (lane, edge) == (1, low + 15) else 0), (edge, lane, out)
    assert outputs[low + 15][1].data == response_data(0, 0, LANE_MAG_SCALE, 0x40)
    restarted = [records[edge] for edge in range(low, len(records))]
    for edge in range(RESET_EDGES):
        restarted[edge] = (0, restarted[edge][1])
    fresh = run(restarted)
    for edge in range(low + 806, len(records)):
        assert [out[:6] for out in outputs[edge]] == [out[:6] for out in fresh[edge - low]], edge


def test_random_stress():
    generator = random.Random(13)
    records = reset_records()
    packets = 0
    offset = 0
    for edge in range(RESET_EDGES, RESET_EDGES + 20000):
        rst_n = 0 if 9000 <= edge < 9005 else 1
        words = []
        for lane in range(4):
            choice = generator.random()
            slot = (edge + offset) % 4
            if lane == 2 and choice < 0.001:
                slot = (slot + 1) % 4
            if choice < 0.02:
                target = 1 if generator.random() < 0.3 else 0
                address = generator.choice([0, 1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 0x40, 0x7F, 0x80])
                write = generator.random() < 0.5
                if address == 4 and target and write and edge > 3000:
                    write = False
                data = generator.randint(0, 0x50 if address < 4 else 0xFFFF)
                words.append(packet(slot, write, target, address, data))
                packets += 1
            elif choice < 0.1:
                words.append(idle(slot))
            else:
                level = 30000 if (edge // 500) % 7 == 3 and lane != 3 else 1500
                words.append(sample(slot, generator.randint(-level, level),
                                    generator.randint(-level, level)))
        records.append((rst_n, words))
    model = Model()
    outputs = run(records, model)
    responses = 0
    for edge, row in enumerate(outputs):
        for out in row:
            if out.care & CARE_VALID and out.valid and out.type:
                responses += 1
            if out.entry is not None:
                assert edge - out.entry == 800
    assert 0 < responses <= packets
    throughput, latency = figures(outputs, 1000, 8000)
    assert latency == 800 and throughput > 300, (throughput, latency)


def test_mbist():
    records = reset_records()
    quiet(records, 5200)
    start = 100
    put(records, start, 0, packet(start, 1, 1, TOP_MBIST_CONTROL, 1))
    put(records, start + 1, 0, packet(start + 1, 0, 1, TOP_MBIST_CONTROL))
    put(records, start + 100, 0, packet(start + 100, 0, 1, TOP_MBIST_CONTROL))
    put(records, start + 101, 0, packet(start + 101, 0, 1, TOP_MBIST_STATUS))
    put(records, start + 102, 2, packet(start + 102, 0, 0, LANE_STATUS))
    for edge in range(start + 50, start + 151):
        put(records, edge, 1, sample(edge, 1000, -1000))
    put(records, start + 200, 1, packet(start + 200, 0, 0, LANE_SAMPLE_DROPS))
    for edge in range(start + 2500, start + 4200):
        put(records, edge, 3, sample(edge, 700, 700))
    put(records, start + 3600, 3, packet(start + 3600, 0, 0, LANE_SAMPLE_DROPS))
    put(records, start + 3601, 0, packet(start + 3601, 0, 1, TOP_MBIST_STATUS))
    put(records, start + 3602, 1, packet(start + 3602, 0, 0, LANE_STATUS))
    outputs = run(records)
    early = response_at(outputs, start + 10, 0)
    assert early.data >> 16 == response_data(0, 1, TOP_MBIST_CONTROL) >> 16 and early.mask & 1 == 0
    running = response_at(outputs, start + 109, 0)
    assert running.data == response_data(0, 1, TOP_MBIST_CONTROL, 1) and running.mask == FULL
    status = response_at(outputs, start + 110, 0)
    assert status.data & 1 == 0 and status.mask & 1 and not status.mask & 2
    busy = response_at(outputs, start + 111, 2)
    assert busy.data == response_data(0, 0, LANE_STATUS, 0x10) and busy.mask == FULL
    drops = response_at(outputs, start + 209, 1)
    assert drops.data == response_data(0, 0, LANE_SAMPLE_DROPS, 101) and drops.mask == FULL
    for edge in range(start + 850, start + 951):
        assert outputs[edge][1].valid == 0 and outputs[edge][1].care == CARE_ALL
    write_edge = start + 3
    band = range(write_edge + MBIST_RUN_MIN + 800, write_edge + MBIST_RUN_MAX + 800)
    settled = band.stop + 4 * (48 + 192)
    for edge in range(start + 3300, start + 5000):
        out = outputs[edge][3]
        if edge in band:
            assert not out.care & CARE_VALID
        elif edge < band.start:
            assert out.valid == 0 and out.care == CARE_ALL
        elif edge != start + 4400:
            assert out.valid == 1 and out.care == CARE_ALL and out.type == 0
            assert out.mask == FULL or edge < settled
    drops = response_at(outputs, start + 4400, 3)
    low = drops.data & 0xFFFF
    certain = write_edge + MBIST_RUN_MIN - (start + 2500)
    assert drops.mask & 0xFFFF != 0xFFFF and (low & drops.mask) == (certain & drops.mask)
    status = response_at(outputs, start + 3610, 0)
    assert status.data & 3 == 3 and status.mask == FULL
    lane_status = response_at(outputs, start + 3611, 1)
    assert lane_status.data & 0x1F == 0 and lane_status.mask == FULL


def test_mbist_fault():
    records = reset_records()
    quiet(records, 3200)
    start = 100
    put(records, start, 0, packet(start, 1, 1, TOP_MBIST_CONTROL, 1))
    put(records, start + 1000, 0, packet(start + 1000, 0, 1, TOP_MBIST_FAIL))
    put(records, start + 3000, 0, packet(start + 3000, 0, 1, TOP_MBIST_STATUS))
    put(records, start + 3001, 0, packet(start + 3001, 0, 1, TOP_MBIST_FAIL))
    outputs = run(records, Model(sram_fault=9))
    running = response_at(outputs, start + 1009, 0)
    assert running.data & 0xFFFF == 0 and running.mask == 0xFFFF0000 | 0xFDFF
    status = response_at(outputs, start + 3009, 0)
    assert status.data == response_data(0, 1, TOP_MBIST_STATUS, 1) and status.mask == FULL
    failed = response_at(outputs, start + 3010, 0)
    assert failed.data == response_data(0, 1, TOP_MBIST_FAIL, 0x200) and failed.mask == FULL


def test_timed_values():
    counter = TimedCounter()
    counter.event(8, 11)
    counter.event(10, 13)
    counter.clear(12)
    counter.event(13, 16)
    assert counter.value(12) == (0, 1)
    assert counter.value(20) == (1, 2)
    counter.settle(30)
    assert counter.value(30) == (1, 2)
    saturating = TimedCounter()
    for edge in range(70000):
        saturating.event(edge + 1, edge + 4)
    assert saturating.value(70010) == (0xFFFF, 0xFFFF)
    bit = TimedBit(0)
    bit.change(10, 14, 1)
    assert bit.value(9) == (0, True) and bit.value(12)[1] is False and bit.value(14) == (1, True)


# files and checks
def test_vector_files():
    os.makedirs(BUILD, exist_ok=True)
    records = noise_records(1200, seed=9, bursts=[(300, 304, {0, 1, 2, 3})])
    put(records, 500, 2, packet(500, 0, 0, LANE_STATUS))
    stimulus = os.path.join(BUILD, "self_test_stimulus.txt")
    expected = os.path.join(BUILD, "self_test_expected.txt")
    outputs = write_vectors(records, stimulus, expected)
    lines = open(stimulus).read().splitlines()
    assert len(lines) == len(records) and all(len(line.split()) == 17 for line in lines)
    assert lines[600].split()[9] == "1" and lines[600].split()[10] == "0"
    rows = read_expected(expected)
    assert len(rows) == len(records) and all(len(row) == 4 for row in rows)
    assert compare(rows, outputs) == []


def test_compare_finds_wrong_output():
    records = noise_records(1000, seed=10)
    outputs = run(records)
    observed = [list(row) for row in outputs]
    edge = 900
    observed[edge][1] = observed[edge][1]._replace(data=observed[edge][1].data ^ 0x100)
    assert [item[:3] for item in compare(outputs, observed)] == [(edge, 1, "out_data")]
    expected = [list(row) for row in outputs]
    expected[10][2] = expected[10][2]._replace(mask=0, care=CARE_VALID)
    observed = [list(row) for row in outputs]
    observed[10][2] = observed[10][2]._replace(data=0x5A5A5A5A, slot=3)
    observed[edge][2] = observed[edge][2]._replace(slot=(observed[edge][2].slot + 1) % 4)
    assert [item[:3] for item in compare(expected, observed)] == [(edge, 2, "out_slot")]


def wrong_latency_expectation():
    records = noise_records(1000, seed=11)
    outputs = run(records)
    word = records[ACCEPT + 10][1][0]
    assert outputs[ACCEPT + 10 + 799][0].data == word.data and outputs[ACCEPT + 809][0].valid == 1


def test_wrong_expectation_fails():
    try:
        wrong_latency_expectation()
    except AssertionError:
        print("  a latency of 799 was rejected, as it must be")
        return
    raise AssertionError("a wrong expectation passed")


TESTS = [
    test_magnitude,
    test_reset_taper_table,
    test_multiply,
    test_window_median,
    test_latency_and_slot,
    test_reset_release,
    test_registers,
    test_response_waits_for_free_place,
    test_queue_limit_while_streaming,
    test_blanking_against_reference,
    test_short_taper_and_scales,
    test_setting_change_window,
    test_scale_write_timing,
    test_rotation_error,
    test_responses_across_rotation_error,
    test_reset_in_traffic,
    test_mbist,
    test_mbist_fault,
    test_random_stress,
    test_timed_values,
    test_vector_files,
    test_compare_finds_wrong_output,
    test_wrong_expectation_fails,
]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        print("running %s" % test.__name__, flush=True)
        try:
            test()
        except Exception:
            failed += 1
            traceback.print_exc()
            print("FAIL %s" % test.__name__, flush=True)
        else:
            passed += 1
            print("PASS %s" % test.__name__, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
