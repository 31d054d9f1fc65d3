#!/usr/bin/env python3
# Kalymnos-BWF reference model

import argparse
import math
import sys

ONE = 16384
PILOT_SAMPLES = 2048
BURST_SAMPLES = 8192
CHIRP_AMPLITUDE = 56


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# Pack and unpack fields

def unpack_pair(word, bits):
    return (signed(word >> bits, bits), signed(word, bits))


def pack_pair(pair, bits):
    mask = (1 << bits) - 1
    return ((pair[0] & mask) << bits) | (pair[1] & mask)


def unpack_row(row):
    return [unpack_pair(row >> (24 * n), 12) for n in range(16)]


def pack_row(weights):
    row = 0
    for n, weight in enumerate(weights):
        row |= pack_pair(weight, 12) << (24 * n)
    return row


def weight_index(layer, subcarrier):
    return 8 * (subcarrier >> 2) + 4 * layer + (subcarrier & 3)


def unpack_pilot_word(word):
    return [unpack_pair(word >> (16 * j), 8) for j in range(4)]


def pack_pilot_word(samples):
    word = 0
    for j, sample in enumerate(samples):
        word |= pack_pair(sample, 8) << (16 * j)
    return word


# Multiplier matrix

def matrix_word(x0, x1, w0, w1):
    p0 = cmul(x0, w0)
    p1 = cmul(x1, w1)
    return tuple(sat((p0[i] + p1[i] + 1024) >> 11, 16) for i in range(2))


def matrix_clips(x0, x1, w0, w1):
    # True for each of I and Q where sat16 changed the rounded sum
    p0 = cmul(x0, w0)
    p1 = cmul(x1, w1)
    rounded = [(p0[i] + p1[i] + 1024) >> 11 for i in range(2)]
    return tuple(sat(value, 16) != value for value in rounded)


def sample_words(tdata, row):
    x0 = unpack_pair(tdata, 16)
    x1 = unpack_pair(tdata >> 32, 16)
    weights = unpack_row(row)
    words = []
    for k in range(8):
        w0 = weights[weight_index(0, k)]
        w1 = weights[weight_index(1, k)]
        words.append(pack_pair(matrix_word(x0, x1, w0, w1), 16))
    return words


def sample_clips(tdata, row):
    # One flag per subcarrier, set when its I part, its Q part or both clipped
    x0 = unpack_pair(tdata, 16)
    x1 = unpack_pair(tdata >> 32, 16)
    weights = unpack_row(row)
    flags = []
    for k in range(8):
        clips = matrix_clips(x0, x1, weights[weight_index(0, k)], weights[weight_index(1, k)])
        flags.append(int(clips[0] or clips[1]))
    return flags


# Saturation count

SATURATION_LIMIT = 0xFFFF


def edge_clips(flags, p):
    # Clipped samples launched together: subcarrier p on lane 0 and 4 + p on lane 1
    return flags[p] + flags[4 + p]


def saturation_update(count, clips, clear=False):
    # A clearing write keeps the samples of its own edge
    if clips < 0 or clips > 2:
        raise ValueError(f"an edge launches 0 to 2 samples, not {clips}")
    if clear:
        return clips
    return min(SATURATION_LIMIT, count + clips)


# Fold

def fold_weight(w, c):
    product = cmul(w, c)
    return tuple(sat((product[i] + 8192) >> 14, 12) for i in range(2))


def fold_row(row, corrections):
    weights = unpack_row(row)
    folded = []
    for n, w in enumerate(weights):
        k = 4 * (n >> 3) + (n & 3)
        folded.append(fold_weight(w, corrections[k]))
    return pack_row(folded)


# Pilot

def pilot_word(p, c):
    product = cmul(p, c)
    return tuple(sat((product[i] + 32) >> 6, 16) for i in range(2))


def chirp_quarter_table(amplitude=CHIRP_AMPLITUDE):
    return [int(math.floor(amplitude * math.cos(2 * math.pi * i / 256) + 0.5)) for i in range(65)]


def table_cos(table, phase):
    phase &= 255
    if phase <= 64:
        return table[phase]
    if phase <= 128:
        return -table[128 - phase]
    if phase <= 192:
        return -table[phase - 128]
    return table[256 - phase]


def chirp(table):
    samples = []
    for n in range(PILOT_SAMPLES):
        phase = ((n * n) >> 4) & 255
        samples.append((table_cos(table, phase), table_cos(table, phase - 64)))
    return samples


# Loopback of the testbench (not part of the block)

def loopback(word, gain):
    product = cmul(word, gain)
    return tuple(sat((product[i] + 8192) >> 14, 16) for i in range(2))


# Correlator, response, floor, divide and loop

def correlate(received, pilots):
    total_i = 0
    total_q = 0
    for m, y in enumerate(received):
        term = cmul(y, conj(pilots[m >> 2]))
        total_i += term[0]
        total_q += term[1]
    return (total_i, total_q)


def choose_lag(sums):
    # sums are ordered -1, 0, +1; ties go to 0, then -1, then +1
    best = 1
    for index in (0, 2):
        if abs(sums[index][0]) + abs(sums[index][1]) > abs(sums[best][0]) + abs(sums[best][1]):
            best = index
    return best


def response(r, norm):
    return (sat(r[0] >> norm, 16), sat(r[1] >> norm, 16))


def below_floor(e, floor):
    return abs(e[0]) + abs(e[1]) < floor or e == (0, 0)


def divide(c, e):
    denominator = e[0] * e[0] + e[1] * e[1]
    qi = trunc_div((c[0] * e[0] + c[1] * e[1]) * ONE, denominator)
    qq = trunc_div((c[1] * e[0] - c[0] * e[1]) * ONE, denominator)
    return (sat(qi, 16), sat(qq, 16))


def loop_update(c, q, mu, first):
    if first:
        return q
    return tuple(sat(c[i] + ((q[i] - c[i]) >> mu), 16) for i in range(2))


def calibrate(c, e, floor, mu, first):
    if below_floor(e, floor):
        return False, (0, 0), c
    q = divide(c, e)
    return True, q, loop_update(c, q, mu, first)


def burst_received(pilots, c, gain, offset=0):
    # the loopback holds each pilot frame for four samples; offset shifts the correlator window
    frames = [loopback(pilot_word(p, c), gain) for p in pilots]
    received = []
    for m in range(BURST_SAMPLES):
        n = (m + offset) >> 2
        received.append(frames[n] if 0 <= n < len(frames) else (0, 0))
    return received


def burst(pilots, c, gain, norm):
    sums = [correlate(burst_received(pilots, c, gain, offset), pilots) for offset in (-1, 0, 1)]
    return sums, response(sums[1], norm)


def rotation(degrees, magnitude=ONE):
    turns = {0: (1, 0), 90: (0, 1), 180: (-1, 0), 270: (0, -1)}[degrees % 360]
    return (turns[0] * magnitude, turns[1] * magnitude)


# Self-test

def check(name, got, expected, failures):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


def selftest():
    failures = []

    print("selftest: matrix")
    check("matrix unit", matrix_word((1000, -2000), (0, 0), (2048, 0), (0, 0)), (1000, -2000), failures)
    check("matrix round half up", matrix_word((1, 0), (0, 0), (1024, 0), (0, 0)), (1, 0), failures)
    check("matrix round below half", matrix_word((1, 0), (0, 0), (1023, 0), (0, 0)), (0, 0), failures)
    check("matrix negative half", matrix_word((-1, 0), (0, 0), (1024, 0), (0, 0)), (0, 0), failures)
    check("matrix negative more", matrix_word((-1, 0), (0, 0), (1025, 0), (0, 0)), (-1, 0), failures)
    check("matrix layer sum", matrix_word((100, 0), (100, 0), (2048, 0), (-2048, 0)), (0, 0), failures)
    check("matrix j", matrix_word((100, 50), (0, 0), (0, 2048), (0, 0)), (-50, 100), failures)
    check("matrix saturate high", matrix_word((32767, 32767), (32767, 32767), (2047, 2047), (2047, 2047)),
          (0, 32767), failures)
    check("matrix saturate low", matrix_word((-32768, 0), (-32768, 0), (2047, 0), (2047, 0)), (-32768, 0), failures)
    check("matrix most negative weight", matrix_word((-32768, -32768), (0, 0), (-2048, -2048), (0, 0)),
          (0, 32767), failures)
    words = sample_words(pack_pair((300, -300), 16) | pack_pair((0, 0), 16) << 32,
                         pack_row([(2048 - 1, 0)] * 16))
    check("sample words", words, [pack_pair((300, -300), 16)] * 8, failures)

    print("selftest: matrix clipping")
    check("clip none", matrix_clips((1000, -2000), (0, 0), (2048 - 1, 0), (0, 0)), (False, False), failures)
    check("clip I high", matrix_clips((32767, 0), (32767, 0), (2047, 0), (2047, 0)), (True, False), failures)
    check("clip Q high", matrix_clips((32767, 0), (32767, 0), (0, 2047), (0, 2047)), (False, True), failures)
    check("clip both", matrix_clips((32767, 0), (32767, 0), (2047, 2047), (2047, 2047)), (True, True), failures)
    check("clip I low", matrix_clips((-32768, 0), (-32768, 0), (2047, 0), (2047, 0)), (True, False), failures)
    check("clip Q low", matrix_clips((-32768, 0), (-32768, 0), (0, 2047), (0, 2047)), (False, True), failures)
    check("exact high word", matrix_word((-32767, 0), (0, 0), (-2048, 0), (0, 0)), (32767, 0), failures)
    check("exact high no clip", matrix_clips((-32767, 0), (0, 0), (-2048, 0), (0, 0)), (False, False), failures)
    check("just above high", matrix_clips((-32767, 0), (-1, 0), (-2048, 0), (-2048, 0)), (True, False), failures)
    check("exact low word", matrix_word((-32768, 0), (-16, 0), (2047, 0), (2047, 0)), (-32768, 0), failures)
    check("exact low no clip", matrix_clips((-32768, 0), (-16, 0), (2047, 0), (2047, 0)), (False, False), failures)
    check("just below low", matrix_clips((-32768, 0), (-17, 0), (2047, 0), (2047, 0)), (True, False), failures)
    check("exact low Q no clip", matrix_clips((0, -32768), (0, -16), (2047, 0), (2047, 0)), (False, False), failures)
    check("just below low Q", matrix_clips((0, -32768), (0, -17), (2047, 0), (2047, 0)), (False, True), failures)
    check("most negative square", matrix_clips((-32768, 0), (0, 0), (-2048, 0), (0, 0)), (True, False), failures)
    row = pack_row([(2047, 0) if n in (0, 4) else (0, 0) for n in range(16)])
    check("sample clips", sample_clips(pack_pair((32767, 0), 16) | pack_pair((32767, 0), 16) << 32, row),
          [1, 0, 0, 0, 0, 0, 0, 0], failures)
    row = pack_row([(0, 2047) if n in (3, 7, 11, 15) else (0, 0) for n in range(16)])
    check("sample clips Q", sample_clips(pack_pair((-32768, 0), 16) | pack_pair((-32768, 0), 16) << 32, row),
          [0, 0, 0, 1, 0, 0, 0, 1], failures)

    print("selftest: saturation count")
    check("edge clips lane pair", edge_clips([1, 0, 0, 0, 1, 0, 0, 0], 0), 2, failures)
    check("edge clips lane 1", edge_clips([0, 0, 0, 0, 0, 0, 0, 1], 3), 1, failures)
    check("count step 0", saturation_update(7, 0), 7, failures)
    check("count step 1", saturation_update(7, 1), 8, failures)
    check("count step 2", saturation_update(7, 2), 9, failures)
    check("count to limit", saturation_update(0xFFFD, 2), 0xFFFF, failures)
    check("count from 0xFFFE by 2", saturation_update(0xFFFE, 2), 0xFFFF, failures)
    check("count from 0xFFFE by 1", saturation_update(0xFFFE, 1), 0xFFFF, failures)
    check("count stays at limit", saturation_update(0xFFFF, 2), 0xFFFF, failures)
    check("count stays at limit by 1", saturation_update(0xFFFF, 1), 0xFFFF, failures)
    check("clear with none", saturation_update(0x1234, 0, clear=True), 0, failures)
    check("clear with one", saturation_update(0xFFFF, 1, clear=True), 1, failures)
    check("clear with two", saturation_update(5, 2, clear=True), 2, failures)
    try:
        saturation_update(0, 3)
        failures.append("count step 3: accepted")
    except ValueError:
        pass

    print("selftest: fold")
    check("fold unit", fold_weight((1000, -1000), (ONE, 0)), (1000, -1000), failures)
    check("fold half", fold_weight((1001, 3), (8192, 0)), (501, 2), failures)
    check("fold negative half", fold_weight((-1, -3), (8192, 0)), (0, -1), failures)
    check("fold rotate", fold_weight((100, 0), (0, ONE)), (0, 100), failures)
    check("fold saturate", fold_weight((2047, 2047), (32767, 32767)), (0, 2047), failures)
    check("fold saturate low", fold_weight((-2048, 0), (32767, 0)), (-2048, 0), failures)
    corrections = [(ONE, 0)] * 8
    corrections[5] = (0, ONE)
    row = pack_row([(10 * n, -n) for n in range(16)])
    folded = unpack_row(fold_row(row, corrections))
    check("fold row subcarrier 5", folded[weight_index(1, 5)], (13, 130), failures)
    check("fold row subcarrier 4", folded[weight_index(0, 4)], (80, -8), failures)

    print("selftest: pilot word")
    check("pilot unit", pilot_word((56, -3), (ONE, 0)), (14336, -768), failures)
    check("pilot round", pilot_word((1, 0), (32, 0)), (1, 0), failures)
    check("pilot round below", pilot_word((1, 0), (31, 0)), (0, 0), failures)
    check("pilot saturate", pilot_word((127, 127), (32767, 0)), (32767, 32767), failures)
    check("pilot saturate low", pilot_word((-128, 0), (32767, 0)), (-32768, 0), failures)

    print("selftest: response, lag choice and floor")
    check("response shift", response((1 << 20, -(1 << 20)), 10), (1024, -1024), failures)
    check("response floor toward minus", response((-1, 1), 1), (-1, 0), failures)
    check("response saturate", response((1 << 38, -(1 << 38)), 4), (32767, -32768), failures)
    check("lag tie to 0", choose_lag([(5, 5), (10, 0), (0, -10)]), 1, failures)
    check("lag tie -1 before +1", choose_lag([(7, -5), (10, 0), (0, -12)]), 0, failures)
    check("lag +1", choose_lag([(7, -5), (10, 0), (0, -13)]), 2, failures)
    check("floor below", below_floor((100, -27), 128), True, failures)
    check("floor equal", below_floor((100, -28), 128), False, failures)
    check("floor zero", below_floor((0, 0), 0), True, failures)

    print("selftest: divide and loop update")
    check("divide unit", divide((ONE, 0), (ONE, 0)), (ONE, 0), failures)
    check("divide half", divide((ONE, 0), (2 * ONE - 1, 0)), (8192, 0), failures)
    check("divide j", divide((ONE, 0), (0, ONE)), (0, -ONE), failures)
    check("divide truncate", divide((1, 0), (3, 0)), (5461, 0), failures)
    check("divide truncate negative", divide((-1, 0), (3, 0)), (-5461, 0), failures)
    check("divide saturate", divide((ONE, 0), (4096, 0)), (32767, 0), failures)
    check("update first", loop_update((ONE, 0), (100, -100), 3, True), (100, -100), failures)
    check("update step", loop_update((ONE, 0), (ONE + 800, -801), 3, False), (ONE + 100, -101), failures)
    check("calibrate below floor", calibrate((ONE, 0), (10, 10), 21, 2, False), (False, (0, 0), (ONE, 0)),
          failures)

    print("selftest: correlator against a direct sum")
    table = chirp_quarter_table()
    pilots = chirp(table)
    check("chirp amplitude", max(max(abs(p[0]), abs(p[1])) for p in pilots), CHIRP_AMPLITUDE, failures)
    sums, e = burst(pilots, (ONE, 0), (ONE, 0), 18)
    power = sum(p[0] * p[0] + p[1] * p[1] for p in pilots)
    check("aligned sum", sums[1], (4 * 256 * power, 0), failures)
    check("aligned lag wins", choose_lag(sums), 1, failures)
    for delay, index in ((-1, 0), (1, 2)):
        # a loopback one cycle early or late moves the best lag by the same amount
        shifted = [correlate(burst_received(pilots, (ONE, 0), (ONE, 0), d - delay), pilots) for d in (-1, 0, 1)]
        check(f"lag for loopback delay {delay:+d}", choose_lag(shifted), index, failures)
    ratio = max(abs(sums[0][0]) + abs(sums[0][1]), abs(sums[2][0]) + abs(sums[2][1])) / abs(sums[1][0])
    print(f"selftest: misaligned correlation {ratio:.3f} of aligned")

    print("selftest: calibration loop at loop phases 0, 90, 180 and 270 degrees")
    norm = 18
    mu = 3
    for degrees in (0, 90, 180, 270):
        gain = rotation(degrees)
        c = (ONE, 0)
        _, e = burst(pilots, c, gain, norm)
        updated, _, c = calibrate(c, e, 16, mu, True)
        _, e = burst(pilots, c, gain, norm)
        first_error = abs(e[0] - ONE) + abs(e[1])
        check(f"phase {degrees} first update", updated and first_error <= 64, True, failures)

        # turn and scale the loop so the next update starts away from 1
        gain = cmul(gain, rotation(degrees, 12288))
        gain = (gain[0] >> 14, gain[1] >> 14)
        _, e = burst(pilots, c, gain, norm)
        history = [e]
        for _ in range(3):
            updated, _, c = calibrate(c, e, 16, mu, False)
            check(f"phase {degrees} update", updated, True, failures)
            _, e = burst(pilots, c, gain, norm)
            history.append(e)
        worst = 0.0
        for before, after in zip(history, history[1:]):
            predicted = (ONE + (before[0] - ONE) * (1 - 2.0 ** -mu), before[1] * (1 - 2.0 ** -mu))
            worst = max(worst, abs(after[0] - predicted[0]) + abs(after[1] - predicted[1]))
        shown = " ".join(f"({x[0] / ONE:+.3f},{x[1] / ONE:+.3f})" for x in history)
        print(f"selftest: phase {degrees:3d}: e {shown}, worst step error {worst / ONE:.5f}")
        check(f"phase {degrees} shrink", worst <= 64, True, failures)

    for failure in failures:
        print(f"selftest: FAIL {failure}")
    print(f"selftest: {'PASS' if not failures else 'FAIL'} ({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Kalymnos-BWF reference model")
    parser.add_argument("--selftest", action="store_true", help="check the model on known cases")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
