#!/usr/bin/env python3
import itertools
import random
import sys

import dmap_model as model

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(f"{name}: got {got}, expected {expected}")


# SLICER TIES

four = model.GRID
two = (-1, 1)
raw = model.RAW_THRESHOLD
corrected = model.CORRECTED_THRESHOLD

check("raw 256", model.slice_axis(256, four, raw), 3)
check("raw 255", model.slice_axis(255, four, raw), 1)
check("raw 0", model.slice_axis(0, four, raw), 1)
check("raw -1", model.slice_axis(-1, four, raw), -1)
check("raw -256", model.slice_axis(-256, four, raw), -1)
check("raw -257", model.slice_axis(-257, four, raw), -3)
check("corrected 1024", model.slice_axis(1024, four, corrected), 3)
check("corrected 1023", model.slice_axis(1023, four, corrected), 1)
check("corrected 0", model.slice_axis(0, four, corrected), 1)
check("corrected -1024", model.slice_axis(-1024, four, corrected), -1)
check("corrected -1025", model.slice_axis(-1025, four, corrected), -3)
check("two levels 0", model.slice_axis(0, two, raw), 1)
check("two levels -1", model.slice_axis(-1, two, raw), -1)
check("one level", model.slice_axis(-1000, (0,), raw), 0)
check("code 7 acts as off", model.tentative_decision((500, -500), 7), (0, 0))
check("BPSK Q", model.tentative_decision((-3, 900), 1), (-1, 0))

# 16-QAM AT (3A, -A)

nominal = [model.centroid_word(0, 0, 0)] * 16
zero_kernel = [(0, 0)] * 4
sample = (3 * model.AMPLITUDE, -model.AMPLITUDE)
point = model.estimate(sample, zero_kernel, (0, 0), (0, 0))
check("16-QAM corrected", point.corrected, (1536, -512))
decision = model.final_decision(point.corrected, 4)
check("16-QAM decision", decision, (3, -1))
labels = model.point_bits(*decision)
check("I label (sign, magnitude)", (labels[0], labels[2]), (0, 1))
check("Q label (sign, magnitude)", (labels[1], labels[3]), (1, 0))

# Nearest wrong points lie 512 LSB away for the I sign and 256 LSB for the rest,
# so the distance differences are 262144 and 65536.
check("16-QAM LLRs, shift 16", model.tone_llrs(4, point.corrected, decision, nominal, 9, 16), [4, -1, -1, 1])
check("16-QAM LLRs, shift 14", model.tone_llrs(4, point.corrected, decision, nominal, 9, 14), [15, -4, -4, 4])
check("16-QAM LLRs, shift 12, N=6", model.tone_llrs(4, point.corrected, decision, nominal, 6, 12), [15, -15, -15, 15])
check("shift 31 gives 0 or -1", model.tone_llrs(4, point.corrected, decision, nominal, 9, 31), [0, -1, -1, 0])
check("off tone", model.tone_llrs(0, point.corrected, (0, 0), nominal, 9, 0), [0, 0, 0, 0])

# CENTROIDS

check("centroid index (3, -1)", model.centroid_index(3, -1), 7)
check("centroid index BPSK (-1, 0)", model.centroid_index(-1, 0), 9)
word = model.centroid_word(-8, 7, 15)
check("centroid word", word, 0xF78)
check("centroid fields", model.centroid_fields(word), (-8, 7, 15))
check("centroid position", model.centroid_position(-3, 1, word), (-448, 184))

# WINDOWS

check("window 6", model.window_size(6), (3, 2))
check("window 8", model.window_size(8), (3, 2))
check("window 9", model.window_size(9), (3, 3))
check("window 11", model.window_size(11), (3, 3))
check("window 12", model.window_size(12), (4, 3))
check("window 15", model.window_size(15), (4, 3))
check("window 16", model.window_size(16), (4, 4))
check("axis window p=1 W=3", model.axis_window(four, -1, 3), (-3, -1, 1))
check("axis window p=2 W=3", model.axis_window(four, 1, 3), (-1, 1, 3))
check("axis window p=0 W=2", model.axis_window(four, -3, 2), (-3, 1))
check("axis window p=3 W=2", model.axis_window(four, 3, 2), (-1, 3))
check("slots 16-QAM (3, -1) N=9", model.candidate_slots(4, (3, -1), 9), [
    (0, -1, -3), (1, 1, -3), (2, 3, -3),
    (3, -1, -1), (4, 1, -1), (5, 3, -1),
    (6, -1, 1), (7, 1, 1), (8, 3, 1),
])
check("slots BPSK N=9", model.candidate_slots(1, (1, 0), 9), [(0, -1, 0), (1, 1, 0)])
check("slots 8-QAM (-3, 1) N=6", model.candidate_slots(3, (-3, 1), 6),
      [(0, -3, -1), (1, -1, -1), (2, 1, -1), (3, -3, 1), (4, -1, 1), (5, 1, 1)])

for candidates in range(6, 17):
    width_i, width_q = model.window_size(candidates)
    for code in range(1, 5):
        i_levels, q_levels = model.axis_levels(code)
        for decision in itertools.product(i_levels, q_levels):
            slots = model.candidate_slots(code, decision, candidates)
            check(f"window size N={candidates} code {code} {decision}", len(slots) <= width_i * width_q, True)
            check(f"decision in window N={candidates} code {code} {decision}",
                  any((i, q) == decision for _, i, q in slots), True)
            for f in model.CARRIED_FIELDS[code]:
                values = {model.point_bits(i, q)[f] for _, i, q in slots}
                check(f"both values N={candidates} code {code} {decision} field {f}", values, {0, 1})

# KERNEL WORKED BY HAND

# c0 = 1+2j, c1 = -3+j, c2 = 4-8j, c3 = 2+5j, L = 1-3j, U = 3+j, y = 100-50j
# 4 c0 L = 28-4j, 4 c1 U = -40, c2 L conj(U) = -80-40j, c3 conj(L) U = -50+20j
# K1 = 8-20j, K2 = 1+17j, P = 9-3j, R = j(7-37j) = 37+7j, B = 440-200j
# y' = B - 1 P + 3 R = 542-176j
coefficients = [(1, 2), (-3, 1), (4, -8), (2, 5)]
lower = (1, -3)
upper = (3, 1)
check("interference by hand", model.interference(coefficients, lower, upper), (-142, -24))
worked = model.estimate((100, -50), coefficients, lower, upper)
check("P by hand", worked.p, (9, -3))
check("R by hand", worked.r, (37, 7))
check("B by hand", worked.b, (440, -200))
check("y' by hand", worked.corrected, (542, -176))
check("decision by hand", model.final_decision(worked.corrected, 4), (1, -1))

rng = random.Random(1)
levels = (-3, -1, 0, 1, 3)
for _ in range(2000):
    coefficients = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)]
    lower = (rng.choice(levels), rng.choice(levels))
    upper = (rng.choice(levels), rng.choice(levels))
    sample = (rng.randint(-1024, 1023), rng.randint(-1024, 1023))
    direct = model.complex_subtract(model.scale(4, sample), model.interference(coefficients, lower, upper))
    corrected = model.estimate(sample, coefficients, lower, upper).corrected
    check(f"P and R form {coefficients} {lower} {upper}", corrected, direct)

# WIDTHS AT THE EXTREMES

# Every value is linear in each coefficient, so its extremes lie at -128 or 127.
extremes = (-128, 127)
largest = {"p": 0, "r": 0, "b": 0, "corrected": 0}
for parts in itertools.product(extremes, repeat=8):
    coefficients = [parts[0:2], parts[2:4], parts[4:6], parts[6:8]]
    for upper in itertools.product(levels, repeat=2):
        for lower in itertools.product((-3, 3), repeat=2):
            for sample in ((-1024, -1024), (1023, 1023), (-1024, 1023), (1023, -1024)):
                values = model.estimate(sample, coefficients, lower, upper)
                for name in largest:
                    part = getattr(values, name)
                    largest[name] = max(largest[name], abs(part[0]), abs(part[1]))
check("P and R within 13 bits", largest["p"] < 4096 and largest["r"] < 4096, True)
check("B within 14 bits", largest["b"] < 8192, True)
check("y' within 16 bits", largest["corrected"] < 32768, True)
check("largest distance", model.weighted_distance((-1024, 1023), (440, -448), 0), 1464**2 + 1471**2)

# TABLE AND REGISTER FORMATS

check("kernel row", model.pack_kernel([(1, -1), (2, -2), (-128, 127), (0, 3)]), 0x03007F80FE02FF01)
check("kernel round trip", model.unpack_kernel(0x03007F80FE02FF01), [(1, -1), (2, -2), (-128, 127), (0, 3)])
words = [rng.getrandbits(12) for _ in range(16)]
check("centroid round trip", model.unpack_centroids(model.pack_centroids(words)), words)
check("centroid 5 straddles tables 1 and 2", model.pack_centroids([0] * 5 + [0xABC] + [0] * 10)[:2],
      [0xC << 60, 0xAB])

access = model.decode_address(0x18AC)
check("table decode", (access.region, access.page, access.tone, access.word), ("table", 1, 69, 3))
check("table of word 3", access.word >> 1, 1)
check("lane of tone 69", model.lane_of(69), 0)
check("row of tone 69 page 1", model.table_row(1, 69), 0x35)
check("odd word queued", access.queued, True)
check("even word staged", model.decode_address(0x18A8).queued, False)
access = model.decode_address(0x2064)
check("bit loading decode", (access.region, access.page, access.group), ("bit_loading", 1, 9))
check("CTRL decode", model.decode_address(0x3000).region, "ctrl")
check("STATUS not writable", model.decode_address(0x3004).writable, False)
check("unmapped", model.decode_address(0x3010).region, "unmapped")
check("unmapped gap", model.decode_address(0x2080).region, "unmapped")
check("misaligned", model.decode_address(0x3002).region, "misaligned")
check("byte size", model.decode_address(0x3000, hsize=0).region, "misaligned")
check("ID for 9", model.identity(9), 0x444D0109)

state = model.CoreState()
state.write(0x2064, 0xFFFFFFFF)
check("bit 4i+3 ignored", state.loading[1][72:80], [7] * 8)
state.write(0x0008, 0x11111111)
state.write(0x18AC, 0x22222222)
check("odd word commits the last even word", state.rows[(1, 69, 1)], 0x2222222211111111)
state.write(0x3000, 0xFFFFFFFF)
check("CTRL fields", (state.page, state.llr_shift), (1, 31))
check("CTRL reset", model.CoreState().llr_shift, 12)

# STREAM SCHEDULE


def stream_of(openings, idle_offsets=(), length=None):
    cycles = {}
    for opened in openings:
        offset = 0
        for beat in range(32):
            while offset in idle_offsets:
                offset += 1
            cycles[opened + offset] = int(beat == 0)
            offset += 1
    end = length or max(cycles) + 1
    return [(int(c in cycles), cycles.get(c, 0), 0) for c in range(end)]


accepted, dropped, faults = model.accept_stream(stream_of([0]))
check("contiguous start", accepted[0].start, 32)
check("contiguous latency", accepted[0].start + model.OUTPUT_DELAY - accepted[0].opened, 75)

accepted, dropped, faults = model.accept_stream(stream_of([34 * k for k in range(6)], idle_offsets=(1, 2)))
check("worst legal input, no drop", (len(accepted), faults), (6, []))
check("worst legal latency", {s.start + model.OUTPUT_DELAY - s.opened for s in accepted}, {77})

accepted, dropped, faults = model.accept_stream(stream_of([32 * k for k in range(6)]))
check("32 in 32 keeps two of three", [s.opened for s in accepted], [0, 32, 96, 128])
check("32 in 32 starts", [s.start for s in accepted], [32, 66, 128, 162])
check("32 in 32 overruns", faults, [(64, model.OVERRUN), (160, model.OVERRUN)])

stream = stream_of([0])
stream[10] = (1, 1, 0)
stream += [(1, 0, 0)] * 10 + [(1, 0, 0)] + [(0, 1, 0)]
accepted, dropped, faults = model.accept_stream(stream)
check("short then stray", faults, [(10, model.SHORT), (42, model.STRAY)])
check("short symbol reopens", [s.opened for s in accepted], [10])

# RESULT

if failures:
    for failure in failures:
        print("FAIL", failure)
    print(f"{len(failures)} failures")
    sys.exit(1)

print("model checks passed")
