from dataclasses import dataclass, field

# CONSTANTS

AMPLITUDE = 128
TONES = 128
TONES_PER_BEAT = 4
BEATS_PER_SYMBOL = 32
SAMPLE_BITS = 11
SAMPLE_MIN = -1024
SAMPLE_MAX = 1023

RAW_THRESHOLD = AMPLITUDE
CORRECTED_THRESHOLD = 4 * AMPLITUDE
LLR_LIMIT = 15
LLR_FIELD_BITS = 5

START_SPACING = 34
LAST_READ = 33
OUTPUT_DELAY = 43

CTRL_RESET = 12 << 8

# meta.hex order of the sticky stream errors (STATUS bits 4 to 6)
SHORT = 1
STRAY = 2
OVERRUN = 4

# Event landing bounds used to reject cases whose outcome would depend on the queue.
# An AHB write takes a few cycles, a queued table word waits for a free table cycle
# (two a symbol at the full rate), and the crossing takes a handful of cycles.
WRITE_CYCLES = 8
TABLE_WAIT_CYCLES = 34
CROSSING_MARGIN = 40
SYMBOL_LIFETIME = 80

# BIT LOADING

GRID = (-3, -1, 1, 3)

FORMATS = {
    0: ((0,), (0,)),
    1: ((-1, 1), (0,)),
    2: ((-1, 1), (-1, 1)),
    3: (GRID, (-1, 1)),
    4: (GRID, GRID),
}

# LLR fields: 0 I sign, 1 Q sign, 2 I magnitude, 3 Q magnitude
CARRIED_FIELDS = {
    0: (),
    1: (0,),
    2: (0, 1),
    3: (0, 1, 2),
    4: (0, 1, 2, 3),
}


def loading_format(code):
    if code in FORMATS:
        return code
    return 0


def axis_levels(code):
    return FORMATS[loading_format(code)]


def point_bits(i_level, q_level):
    return (
        int(i_level < 0),
        int(q_level < 0),
        int(abs(i_level) == 3),
        int(abs(q_level) == 3),
    )


# NUMBER HELPERS

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def complex_add(x, y):
    return (x[0] + y[0], x[1] + y[1])


def complex_subtract(x, y):
    return (x[0] - y[0], x[1] - y[1])


def complex_multiply(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conjugate(x):
    return (x[0], -x[1])


def times_j(x):
    return (-x[1], x[0])


def scale(factor, x):
    return (factor * x[0], factor * x[1])


# SLICING

def slice_axis(value, levels, threshold):
    if len(levels) == 1:
        return 0

    if len(levels) == 2:
        return 1 if value >= 0 else -1

    if value >= 2 * threshold:
        return 3
    if value >= 0:
        return 1
    if value >= -2 * threshold:
        return -1
    return -3


def slice_point(sample, code, threshold):
    i_levels, q_levels = axis_levels(code)
    return (
        slice_axis(sample[0], i_levels, threshold),
        slice_axis(sample[1], q_levels, threshold),
    )


def tentative_decision(sample, code):
    return slice_point(sample, code, RAW_THRESHOLD)


def final_decision(corrected, code):
    return slice_point(corrected, code, CORRECTED_THRESHOLD)


# INTERFERENCE ESTIMATE

@dataclass
class Estimate:
    p: tuple
    r: tuple
    b: tuple
    corrected: tuple


def interference(coefficients, lower, upper):
    c0, c1, c2, c3 = coefficients
    terms = (
        scale(4, complex_multiply(c0, lower)),
        scale(4, complex_multiply(c1, upper)),
        complex_multiply(complex_multiply(c2, lower), conjugate(upper)),
        complex_multiply(complex_multiply(c3, conjugate(lower)), upper),
    )
    total = (0, 0)
    for term in terms:
        total = complex_add(total, term)
    return total


def estimate(sample, coefficients, lower, upper):
    c0, c1, c2, c3 = coefficients

    first = complex_add(scale(4, c0), complex_multiply(c2, conjugate(upper)))
    second = complex_multiply(c3, upper)
    p = complex_add(first, second)
    r = times_j(complex_subtract(first, second))
    b = complex_subtract(scale(4, sample), scale(4, complex_multiply(c1, upper)))

    a, b_level = lower
    corrected = complex_subtract(complex_subtract(b, scale(a, p)), scale(b_level, r))

    # the specification's widths
    for value, width in ((p, 13), (r, 13), (b, 14), (corrected, 16)):
        if not (fits_signed(value[0], width) and fits_signed(value[1], width)):
            raise ArithmeticError(f"{value} exceeds {width} bits")

    return Estimate(p, r, b, corrected)


# CANDIDATE WINDOW

WINDOWS = (
    (16, 4, 4),
    (12, 4, 3),
    (9, 3, 3),
    (6, 3, 2),
)


def window_size(candidates):
    if not 6 <= candidates <= 16:
        raise ValueError(f"LLR_CANDIDATES {candidates} outside 6 to 16")

    for least, width_i, width_q in WINDOWS:
        if candidates >= least:
            return width_i, width_q


def grid_position(level):
    return GRID.index(level)


def axis_window(levels, decision, width):
    if width >= len(levels):
        return tuple(levels)

    position = grid_position(decision)
    if width == 3:
        positions = (0, 1, 2) if position <= 1 else (1, 2, 3)
    else:
        positions = tuple(sorted((position, position ^ 2)))
    return tuple(GRID[p] for p in positions)


def candidate_slots(code, decision, candidates):
    width_i, width_q = window_size(candidates)
    i_levels, q_levels = axis_levels(code)
    i_window = axis_window(i_levels, decision[0], width_i)
    q_window = axis_window(q_levels, decision[1], width_q)

    slots = []
    for q_slot, q_level in enumerate(q_window):
        for i_slot, i_level in enumerate(i_window):
            slots.append((q_slot * width_i + i_slot, i_level, q_level))
    return slots


# CENTROIDS AND LLRS

def centroid_index(i_level, q_level):
    q_row = 2 if q_level == 0 else grid_position(q_level)
    return 4 * q_row + grid_position(i_level)


def centroid_fields(word):
    return signed(word, 4), signed(word >> 4, 4), (word >> 8) & 15


def centroid_word(offset_i, offset_q, exponent):
    return (offset_i & 15) | (offset_q & 15) << 4 | (exponent & 15) << 8


def centroid_position(i_level, q_level, word):
    offset_i, offset_q, _ = centroid_fields(word)
    return (AMPLITUDE * i_level + 8 * offset_i, AMPLITUDE * q_level + 8 * offset_q)


def llr_input(corrected):
    return (
        clamp(corrected[0] >> 2, SAMPLE_MIN, SAMPLE_MAX),
        clamp(corrected[1] >> 2, SAMPLE_MIN, SAMPLE_MAX),
    )


def weighted_distance(sample, position, exponent):
    distance_i = sample[0] - position[0]
    distance_q = sample[1] - position[1]
    return (distance_i * distance_i + distance_q * distance_q) >> exponent


def tone_llrs(code, corrected, decision, centroids, candidates, llr_shift):
    fields = [0, 0, 0, 0]
    carried = CARRIED_FIELDS[loading_format(code)]
    if not carried:
        return fields

    sample = llr_input(corrected)
    nearest = {}
    for _, i_level, q_level in candidate_slots(code, decision, candidates):
        word = centroids[centroid_index(i_level, q_level)]
        position = centroid_position(i_level, q_level, word)
        distance = weighted_distance(sample, position, centroid_fields(word)[2])
        if distance >= 1 << 23:
            raise ArithmeticError(f"distance {distance} exceeds 23 bits")

        bits = point_bits(i_level, q_level)
        for f in carried:
            key = (f, bits[f])
            if key not in nearest or distance < nearest[key]:
                nearest[key] = distance

    for f in carried:
        difference = nearest[(f, 1)] - nearest[(f, 0)]
        fields[f] = clamp(difference >> llr_shift, -LLR_LIMIT, LLR_LIMIT)
    return fields


# SYMBOL

@dataclass
class SymbolResult:
    codes: list
    llrs: list
    tentative: list
    final: list
    estimates: list


def lower_neighbour(tone, tentative, final):
    if tone == 0:
        return (0, 0)
    if tone % 16 == 0:
        return tentative[tone - 1]
    return final[tone - 1]


def upper_neighbour(tone, tentative):
    if tone == TONES - 1:
        return (0, 0)
    return tentative[tone + 1]


def demap_symbol(samples, codes, kernels, centroids, candidates, llr_shift):
    tentative = [tentative_decision(samples[t], codes[t]) for t in range(TONES)]
    final = [None] * TONES
    estimates = [None] * TONES
    llrs = [None] * TONES

    # tones in order, so the lower neighbour's final decision is known
    for t in range(TONES):
        lower = lower_neighbour(t, tentative, final)
        upper = upper_neighbour(t, tentative)
        estimates[t] = estimate(samples[t], kernels[t], lower, upper)
        final[t] = final_decision(estimates[t].corrected, codes[t])
        llrs[t] = tone_llrs(codes[t], estimates[t].corrected, final[t], centroids[t], candidates, llr_shift)

    return SymbolResult(list(codes), llrs, tentative, final, estimates)


# BEAT FORMATS

def pack_sample(sample):
    return (sample[0] & 0x7FF) | (sample[1] & 0x7FF) << SAMPLE_BITS


def unpack_beat(data):
    samples = []
    for k in range(TONES_PER_BEAT):
        bin_word = data >> (22 * k)
        samples.append((signed(bin_word, SAMPLE_BITS), signed(bin_word >> SAMPLE_BITS, SAMPLE_BITS)))
    return samples


def pack_beat(samples):
    data = 0
    for k, sample in enumerate(samples):
        data |= pack_sample(sample) << (22 * k)
    return data


def symbol_beats(samples):
    return [pack_beat(samples[4 * n:4 * n + 4]) for n in range(BEATS_PER_SYMBOL)]


def pack_output_beat(tone_fields):
    data = 0
    for k, fields in enumerate(tone_fields):
        for f, value in enumerate(fields):
            data |= (value & 31) << (20 * k + LLR_FIELD_BITS * f)
    return data


def output_beats(llrs):
    return [pack_output_beat(llrs[4 * n:4 * n + 4]) for n in range(BEATS_PER_SYMBOL)]


# TABLE FORMATS

def chain_of(tone):
    return tone >> 6


def lane_of(tone):
    return (tone >> 4) & 3


def step_of(tone):
    return tone & 15


def table_row(page, tone):
    return page << 5 | chain_of(tone) << 4 | step_of(tone)


def pack_kernel(coefficients):
    row = 0
    for k, part in enumerate(value for pair in coefficients for value in pair):
        row |= (part & 0xFF) << (8 * k)
    return row


def unpack_kernel(row):
    parts = [signed(row >> (8 * k), 8) for k in range(8)]
    return [(parts[2 * n], parts[2 * n + 1]) for n in range(4)]


def pack_centroids(words):
    vector = 0
    for c, word in enumerate(words):
        vector |= (word & 0xFFF) << (12 * c)
    return [(vector >> (64 * m)) & (2**64 - 1) for m in range(3)]


def unpack_centroids(rows):
    vector = 0
    for m, row in enumerate(rows):
        vector |= row << (64 * m)
    return [(vector >> (12 * c)) & 0xFFF for c in range(16)]


# AHB ADDRESS MAP

TABLE_END = 0x2000
BIT_LOADING_BASE = 0x2000
BIT_LOADING_END = 0x2080
CTRL_ADDRESS = 0x3000
STATUS_ADDRESS = 0x3004
ERROR_CLEAR_ADDRESS = 0x3008
ID_ADDRESS = 0x300C


@dataclass
class Access:
    region: str
    page: int = 0
    tone: int = 0
    word: int = 0
    group: int = 0

    @property
    def writable(self):
        return self.region in ("table", "bit_loading", "ctrl", "error_clear")

    @property
    def queued(self):
        if self.region == "table":
            return self.word & 1 == 1
        return self.region in ("bit_loading", "ctrl", "error_clear")


def decode_address(haddr, hsize=2):
    if hsize != 2 or haddr & 3:
        return Access("misaligned")

    if haddr < TABLE_END:
        return Access("table", page=(haddr >> 12) & 1, tone=(haddr >> 5) & 127, word=(haddr >> 2) & 7)

    if BIT_LOADING_BASE <= haddr < BIT_LOADING_END:
        index = (haddr - BIT_LOADING_BASE) >> 2
        return Access("bit_loading", page=index >> 4, group=index & 15)

    registers = {
        CTRL_ADDRESS: "ctrl",
        STATUS_ADDRESS: "status",
        ERROR_CLEAR_ADDRESS: "error_clear",
        ID_ADDRESS: "id",
    }
    return Access(registers.get(haddr, "unmapped"))


def table_address(page, tone, word):
    return page << 12 | tone << 5 | word << 2


def table_writes(page, tone, coefficients, centroids):
    rows = [pack_kernel(coefficients)] + pack_centroids(centroids)
    writes = []
    for table, row in enumerate(rows):
        writes.append((table_address(page, tone, 2 * table), row & 0xFFFFFFFF))
        writes.append((table_address(page, tone, 2 * table + 1), row >> 32))
    return writes


def bit_loading_address(page, group):
    return BIT_LOADING_BASE + 4 * (page << 4 | group)


def bit_loading_writes(page, codes, spare_bits=None):
    writes = []
    for group in range(16):
        word = 0
        for i in range(8):
            word |= (codes[8 * group + i] & 7) << (4 * i)
        if spare_bits is not None:
            word |= spare_bits[group] & 0x88888888
        writes.append((bit_loading_address(page, group), word))
    return writes


def ctrl_value(page, llr_shift):
    return (page & 1) | (llr_shift & 31) << 8


def error_clear_value(short=False, stray=False, overrun=False):
    return int(short) << 4 | int(stray) << 5 | int(overrun) << 6


def identity(candidates):
    return 0x444D0100 | candidates


# CORE STATE

@dataclass
class CoreState:
    rows: dict = field(default_factory=dict)
    loading: list = field(default_factory=lambda: [[0] * TONES, [0] * TONES])
    ctrl: int = CTRL_RESET
    staging: int = 0

    @property
    def page(self):
        return self.ctrl & 1

    @property
    def llr_shift(self):
        return (self.ctrl >> 8) & 31

    def write(self, haddr, hwdata):
        access = decode_address(haddr)
        if not access.writable:
            return access, 0

        cleared = 0
        if access.region == "table":
            if access.word & 1:
                self.rows[(access.page, access.tone, access.word >> 1)] = hwdata << 32 | self.staging
            else:
                self.staging = hwdata
        elif access.region == "bit_loading":
            for i in range(8):
                self.loading[access.page][8 * access.group + i] = (hwdata >> (4 * i)) & 7
        elif access.region == "ctrl":
            self.ctrl = hwdata & 0x1F01
        else:
            cleared = (hwdata >> 4) & 7
        return access, cleared

    def tone_tables(self, page, tone):
        keys = [(page, tone, table) for table in range(4)]
        missing = [key for key in keys if key not in self.rows]
        if missing:
            raise UndefinedCase(f"table rows {missing} read before they were written")
        rows = [self.rows[key] for key in keys]
        return unpack_kernel(rows[0]), unpack_centroids(rows[1:])


# STREAM ACCEPTANCE

class UndefinedCase(Exception):
    pass


@dataclass
class Symbol:
    opened: int
    page: int = None
    beats: list = field(default_factory=list)
    last: int = None
    start: int = None
    fault: int = 0


def accept_stream(stream):
    accepted = []
    dropped = []
    faults = []
    holders = [None, None]
    open_symbol = None
    previous_start = None

    for cycle, (valid, sos, data) in enumerate(stream):

        # page release after the last read
        for page, holder in enumerate(holders):
            if holder is not None and holder.start is not None and cycle > holder.start + LAST_READ:
                holders[page] = None

        if not valid:
            continue

        if sos:
            if open_symbol is not None:
                faults.append((cycle, SHORT))
                if open_symbol.page is not None:
                    holders[open_symbol.page] = None
                open_symbol.fault |= SHORT
                dropped.append(open_symbol)

            open_symbol = Symbol(cycle)
            free = [page for page in (0, 1) if holders[page] is None]
            if free:
                open_symbol.page = free[0]
                holders[free[0]] = open_symbol
            else:
                faults.append((cycle, OVERRUN))
                open_symbol.fault |= OVERRUN
        elif open_symbol is None:
            faults.append((cycle, STRAY))
            continue

        open_symbol.beats.append(data)
        if len(open_symbol.beats) < BEATS_PER_SYMBOL:
            continue

        if open_symbol.page is None:
            dropped.append(open_symbol)
        else:
            open_symbol.last = cycle
            open_symbol.start = cycle + 1
            if previous_start is not None:
                open_symbol.start = max(open_symbol.start, previous_start + START_SPACING)
            previous_start = open_symbol.start
            accepted.append(open_symbol)
        open_symbol = None

    return accepted, dropped, faults


# EVENT TIMING

def in_flight(cycle, starts):
    return any(start <= cycle <= start + SYMBOL_LIFETIME for start in starts)


def event_windows(events, starts):
    windows = []
    latest = None
    for cycle, haddr, _ in events:
        access = decode_address(haddr)
        ready = cycle if latest is None else max(cycle, latest)
        cost = WRITE_CYCLES
        if access.region == "table" and access.queued and in_flight(ready, starts):
            cost += TABLE_WAIT_CYCLES
        latest = ready + cost
        windows.append((cycle, latest + CROSSING_MARGIN))
    return windows


def check_event_timing(events, accepted, faults, pages):
    starts = [symbol.start for symbol in accepted]
    windows = event_windows(events, starts)

    for (cycle, haddr, _), (earliest, latest) in zip(events, windows):
        access = decode_address(haddr)

        if access.region == "ctrl":
            for start in starts:
                if earliest - CROSSING_MARGIN <= start <= latest:
                    raise UndefinedCase(f"CTRL write at {cycle} too close to the start at {start}")

        if access.region in ("table", "bit_loading") and access.queued:
            for symbol, page in zip(accepted, pages):
                busy = (symbol.start, symbol.start + SYMBOL_LIFETIME)
                if page == access.page and busy[0] <= latest and earliest <= busy[1]:
                    message = f"write at {cycle} to page {page} in use by the start at {symbol.start}"
                    raise UndefinedCase(message)

        if access.region == "error_clear":
            for fault_cycle, _ in faults:
                if earliest - CROSSING_MARGIN <= fault_cycle <= latest:
                    raise UndefinedCase(f"ERROR_CLEAR at {cycle} too close to the fault at {fault_cycle}")

    return windows


# CASE

@dataclass
class CaseResult:
    beats: list
    status: int
    accepted: list
    dropped: list
    faults: list
    pages: list
    shifts: list
    latencies: list
    symbols: list
    windows: list


def run_case(setup, events, stream, candidates):
    state = CoreState()
    for haddr, hwdata in setup:
        state.write(haddr, hwdata)

    accepted, dropped, faults = accept_stream(stream)

    # events land in cycle order, before a start in the same cycle
    timeline = [(cycle, 0, index) for index, (cycle, _, _) in enumerate(events)]
    timeline += [(symbol.start, 1, index) for index, symbol in enumerate(accepted)]
    timeline += [(cycle, 2, index) for index, (cycle, _) in enumerate(faults)]
    timeline.sort()

    status = 0
    pages = [None] * len(accepted)
    shifts = [None] * len(accepted)
    results = [None] * len(accepted)
    beats = []
    for cycle, kind, index in timeline:
        if kind == 0:
            _, haddr, hwdata = events[index]
            _, cleared = state.write(haddr, hwdata)
            status &= ~cleared
        elif kind == 2:
            status |= faults[index][1]
        else:
            symbol = accepted[index]
            page = state.page
            tables = [state.tone_tables(page, t) for t in range(TONES)]
            samples = [sample for data in symbol.beats for sample in unpack_beat(data)]
            result = demap_symbol(
                samples,
                list(state.loading[page]),
                [kernel for kernel, _ in tables],
                [centroids for _, centroids in tables],
                candidates,
                state.llr_shift,
            )
            pages[index] = page
            shifts[index] = state.llr_shift
            results[index] = result
            for n, data in enumerate(output_beats(result.llrs)):
                beats.append((symbol.start + OUTPUT_DELAY + n, int(n == 0), data))

    windows = check_event_timing(events, accepted, faults, pages)
    latencies = [symbol.start + OUTPUT_DELAY - symbol.opened for symbol in accepted]
    beats.sort()
    return CaseResult(beats, status, accepted, dropped, faults, pages, shifts, latencies, results, windows)
