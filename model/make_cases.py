#!/usr/bin/env python3
# =============================================================================
# make_cases.py   Testbench stimulus and expected results
# =============================================================================

import os
import sys
import textwrap

import demod_model as model
import float_reference

SEED = 20261225
ING_PER_CHIP = 320
CHIPS_PER_SYMBOL = 64
CORE_PER_ING = 120.0 / 98.304

KIND_WORD = 0
KIND_INGRESS_RESET = 1
KIND_CORE_RESET = 2
KIND_BOTH_RESETS = 3
KIND_READY_LOW = 4
KIND_READY_HIGH = 5
KIND_MARKER = 6
KIND_END = 15

# Reset timing in ingress cycles. A 200 ns reset that starts at cycle X ends
# inside cycle X + 19, so X + 20 is the first cycle after it. Ingress may stay
# closed up to 400 ns (40 cycles) after the release.
RESET_CYCLES = 20
RESET_HOLD_OFF = 60

# Pass timing bounds in core cycles.
PASS_READ_CYCLES = 64
LATENCY_LIMIT = 300
INTERVAL_LIMIT = 200
PATH_SLACK = 50

CASES_DIR = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                          "..", "tests", "cases"))
output_dir = CASES_DIR


# -----------------------------------------------------------------------------
# Repeatable random numbers
# -----------------------------------------------------------------------------

# Only integer arithmetic and IEEE additions are used, so the output is the
# same on every Python version and platform.

class Random:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF or 1

    def next(self):
        # xorshift64*
        state = self.state
        state ^= (state >> 12)
        state ^= (state << 25) & 0xFFFFFFFFFFFFFFFF
        state ^= (state >> 27)
        self.state = state
        return (state * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF

    def below(self, limit):
        return (self.next() >> 32) % limit

    def uniform(self):
        return (self.next() >> 11) / float(1 << 53)

    def between(self, low, high):
        return low + (high - low) * self.uniform()

    def sign(self):
        return 1 if self.next() >> 63 else -1

    def noise(self, sigma):
        # four uniforms scaled to unit variance
        total = self.uniform() + self.uniform() + self.uniform() + self.uniform() - 2.0
        return total * sigma * 1.7320508075688772

    def shuffle(self, items):
        items = list(items)
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]
        return items

    def gain(self, low, high):
        while True:
            gain_i = self.between(-1.0, 1.0)
            gain_q = self.between(-1.0, 1.0)
            radius = gain_i * gain_i + gain_q * gain_q
            if 0.25 <= radius <= 1.0:
                scale = self.between(low, high)
                return gain_i * scale, gain_q * scale


def clip(value):
    rounded = int(value + 0.5) if value >= 0 else -int(-value + 0.5)
    return max(-128, min(127, rounded))


# -----------------------------------------------------------------------------
# Symbol generation
# -----------------------------------------------------------------------------

class Channel:
    def __init__(self, random, low, high, noise_low, noise_high):
        self.gains = [random.gain(low, high) for _ in range(model.STREAMS)]
        self.noise = [random.between(noise_low, noise_high) for _ in range(model.STREAMS)]

    def symbol(self, random, walsh):
        symbol = []
        for (gain_i, gain_q), sigma in zip(self.gains, self.noise):
            stream = []
            for chip in range(CHIPS_PER_SYMBOL):
                sign = model.walsh_sign(walsh, chip)
                stream.append((clip(gain_i * sign + random.noise(sigma)),
                               clip(gain_q * sign + random.noise(sigma))))
            symbol.append(stream)
        return symbol


def pattern_symbol(walsh, levels):
    """levels holds one (I, Q) pair per stream. A chip is the level where
    the Walsh sign is +1 and the level's one's complement where it is -1, so
    127 gives +127/-128."""
    symbol = []
    for level_i, level_q in levels:
        stream = []
        for chip in range(CHIPS_PER_SYMBOL):
            if model.walsh_sign(walsh, chip) > 0:
                stream.append((level_i, level_q))
            else:
                stream.append((~level_i if level_i else 0, ~level_q if level_q else 0))
        symbol.append(stream)
    return symbol


def scaled_symbol(walsh, levels):
    symbol = []
    for level_i, level_q in levels:
        stream = [(level_i * model.walsh_sign(walsh, chip), level_q * model.walsh_sign(walsh, chip))
                  for chip in range(CHIPS_PER_SYMBOL)]
        symbol.append(stream)
    return symbol


def add_symbols(first, second):
    return [[(max(-128, min(127, a_i + b_i)), max(-128, min(127, a_q + b_q)))
             for (a_i, a_q), (b_i, b_q) in zip(stream_a, stream_b)]
            for stream_a, stream_b in zip(first, second)]


# -----------------------------------------------------------------------------
# Slot layout within a chip period
# -----------------------------------------------------------------------------

class Layout:
    """Each user owns a slot of spacing cycles in every chip period and its
    group starts in the slot with a jitter of up to jitter cycles."""

    def __init__(self, random, users, spacing, jitter, shuffle=True):
        order = random.shuffle(users) if shuffle else list(users)
        self.slot = {user: index for index, user in enumerate(order)}
        self.spacing = spacing
        self.jitter = jitter
        self.random = random
        self.free_offset = spacing * len(order)
        assert 8 + jitter <= spacing
        assert self.free_offset <= ING_PER_CHIP

    def group_time(self, user, period):
        offset = self.slot[user] * self.spacing
        if self.jitter:
            offset += self.random.below(self.jitter + 1)
        return period * ING_PER_CHIP + offset

    def gap_time(self, user, period):
        """A cycle after the user's slot that no group uses."""
        assert 8 + self.jitter < self.spacing
        return period * ING_PER_CHIP + self.slot[user] * self.spacing + self.spacing - 1


# -----------------------------------------------------------------------------
# Case construction
# -----------------------------------------------------------------------------

class Case:
    def __init__(self, name, title, finding, gain_shift=model.GAIN_SHIFT_RESET,
                 soft_shift=model.SOFT_SHIFT_RESET):
        self.name = name
        self.title = title
        self.finding = finding
        self.gain_shift = gain_shift
        self.soft_shift = soft_shift
        self.events = {}
        self.users = set()
        self.text = []
        self.markers = []
        self.registers_after = []
        self.float_checked = []
        self.expected = None
        self.span = 0

    # events

    def add(self, time, kind, value=0):
        assert time >= 0
        assert time not in self.events, (self.name, time, kind)
        self.events[time] = (kind, value)

    def word(self, time, value):
        self.add(time, KIND_WORD, value)

    def enable(self, time, user):
        self.users.add(user)
        self.word(time, model.enable_word(user))

    def disable(self, time, user):
        self.word(time, model.disable_word(user))

    def write(self, time, address, value):
        self.word(time, model.config_word(model.OPCODE_WRITE, address, value))

    def marker(self, time, number, action, expected):
        for cycle in range(time, time + 32):
            assert cycle not in self.events, (self.name, "marker window", cycle)
        self.add(time, KIND_MARKER, number)
        self.markers.append((number, time, action, expected))

    def group(self, time, user, symbol, chip, order=None):
        order = order if order is not None else range(model.STREAMS)
        for index, stream in enumerate(order):
            chip_i, chip_q = symbol[stream][chip]
            self.word(time + index, model.data_word(user, stream, chip_i, chip_q))

    def call(self, layout, user, first_period, symbols, random, stop_period=None):
        """Sends the chips of consecutive symbols of one user, one group per
        chip period from first_period, in a random stream order."""
        period = first_period
        for symbol in symbols:
            for chip in range(CHIPS_PER_SYMBOL):
                if stop_period is not None and period >= stop_period:
                    return period
                order = random.shuffle(range(model.STREAMS))
                self.group(layout.group_time(user, period), user, symbol, chip, order)
                period += 1
        return period

    def end(self, period):
        self.add(period * ING_PER_CHIP, KIND_END)
        self.span = period


# -----------------------------------------------------------------------------
# Running the model over a case
# -----------------------------------------------------------------------------

class Expected:
    def __init__(self, result, optional):
        self.result = result
        self.optional = optional


def to_core(time):
    return time * CORE_PER_ING


def check_reset_spacing(case):
    """Keeps configuration words clear of the cycles around a reset where the
    block may or may not take them. Only the deliberate access in the first
    cycle after the reset is allowed there."""
    resets = [time for time, (kind, _) in case.events.items()
              if kind in (KIND_INGRESS_RESET, KIND_CORE_RESET, KIND_BOTH_RESETS)]
    for time, (kind, value) in case.events.items():
        if kind != KIND_WORD or not (value >> 24) & 1:
            continue
        for start in resets:
            if time == start + RESET_CYCLES:
                continue
            assert not (start - 64 <= time < start + RESET_HOLD_OFF), \
                (case.name, "configuration word near a reset", time)


def run_model(case):
    check_reset_spacing(case)
    block = model.Block(case.gain_shift, case.soft_shift)
    hold_off = []
    for time in sorted(case.events):
        kind, value = case.events[time]
        if kind in (KIND_INGRESS_RESET, KIND_CORE_RESET, KIND_BOTH_RESETS):
            hold_off.append(time)
            if kind in (KIND_CORE_RESET, KIND_BOTH_RESETS):
                block.core_reset(time)
            if kind in (KIND_INGRESS_RESET, KIND_BOTH_RESETS):
                block.ingress_reset(time)
        elif kind == KIND_WORD:
            if any(start <= time < start + RESET_HOLD_OFF for start in hold_off):
                continue
            block.ingress(value, time)
    return block


def schedule_bounds(block):
    """Earliest and latest core cycle at which each result can leave.

    The earliest follows from the reads alone. The noncoherent pass reads a
    symbol in 64 cycles, and remodulation and the coherent pass read it one
    after the other, 128 cycles, in the second reader. The latest assumes
    the latency limit of 300 cycles and at most 200 cycles per symbol behind
    it, which keeps 24 aligned users within the clear limit of 5,000."""
    removal_core = {}
    for time, user, _ in block.removals:
        removal_core.setdefault(user, []).append(to_core(time))

    def first_removal(result):
        times = [moment for moment in removal_core.get(result.user, []) +
                 removal_core.get(None, []) if moment >= to_core(result.time)]
        return min(times) if times else None

    noncoherent_free = 0.0
    second_free = 0.0
    latest_free = 0.0
    bounds = {}
    for result in sorted(block.results, key=lambda item: (item.time, item.user)):
        ready = to_core(result.time)
        noncoherent_end = max(ready, noncoherent_free) + PASS_READ_CYCLES
        second_end = max(noncoherent_end, second_free) + 2 * PASS_READ_CYCLES
        latest = max(ready + LATENCY_LIMIT, latest_free + INTERVAL_LIMIT)
        bounds[id(result)] = (second_end, latest)

        # a removed symbol frees the passes no later than its removal
        removal = first_removal(result)
        if removal is not None:
            noncoherent_end = min(noncoherent_end, max(ready, removal))
            second_end = min(second_end, max(ready, removal))
        noncoherent_free = noncoherent_end
        second_free = second_end
        latest_free = latest
    return bounds


def classify(case, block):
    """Drops results that a removal certainly cuts, and marks optional those
    that it may cut."""
    bounds = schedule_bounds(block)
    expected = []
    for result in sorted(block.results, key=lambda item: (item.time, item.user)):
        earliest, latest = bounds[id(result)]
        removals = [to_core(time) for time, user, _ in block.removals
                    if user in (None, result.user) and time >= result.time]
        if not removals:
            expected.append(Expected(result, False))
        elif min(removals) + PATH_SLACK >= earliest:
            expected.append(Expected(result, min(removals) <= latest + PATH_SLACK))

        # A register write is sampled when the passes start, so the model is
        # exact only if none falls between completion and the last pass.
        for write in block.register_writes:
            moment = to_core(write)
            assert not (to_core(result.time) - PATH_SLACK <= moment <= latest + PATH_SLACK), \
                (case.name, "register write during a pass", write)
    return expected


# -----------------------------------------------------------------------------
# Output files
# -----------------------------------------------------------------------------

def event_value(time, kind, value):
    period, offset = divmod(time, ING_PER_CHIP)
    assert period < 1 << 16
    return (offset << 48) | (period << 32) | (kind << 28) | (value & 0x1FFFFFF)


def write_hex(path, values, digits):
    with open(path, "w", newline="\n") as handle:
        handle.write("%0*x\n" % (digits, len(values)))
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(case):
    folder = os.path.join(output_dir, case.name)
    os.makedirs(folder, exist_ok=True)

    events = [event_value(time, *case.events[time]) for time in sorted(case.events)]
    write_hex(os.path.join(folder, "events.hex"), events, 16)

    words = [(int(item.optional) << 44) | item.result.word for item in case.expected]
    write_hex(os.path.join(folder, "expected.hex"), words, 12)

    bitmap = sum(1 << user for user in case.users)
    params = [case.gain_shift, case.soft_shift, bitmap, case.span]
    with open(os.path.join(folder, "params.hex"), "w", newline="\n") as handle:
        for value in params:
            handle.write("%08x\n" % value)

    with open(os.path.join(folder, "README.rst"), "w", newline="\n") as handle:
        handle.write(readme(case, len(events)))


def readme(case, event_count):
    required = sum(1 for item in case.expected if not item.optional)
    optional = len(case.expected) - required
    title = "%s (%s)" % (case.title, case.name)
    lines = [title, "=" * len(title), "",
             "Generated by model/make_cases.py; do not edit.", ""]
    lines += case.text
    lines += ["", "The case serves %s. Its sizes and register settings are given in the "
              "following table." % case.finding, ""]
    lines += rst_table(["Item", "Value"],
                       [["GAIN_SHIFT", case.gain_shift],
                        ["SOFT_SHIFT", case.soft_shift],
                        ["Users", len(case.users)],
                        ["Chip periods", case.span],
                        ["Events", event_count],
                        ["Required results", required],
                        ["Optional results", optional]])
    if case.markers:
        lines += ["", "Each marker (event kind 6) is followed by at least 32 free ingress "
                  "cycles. The markers of the case are listed in the following table.", ""]
        lines += rst_table(["Marker", "Chip period", "Action", "Expected"],
                           [[str(number), "%d + %d" % divmod(time, ING_PER_CHIP), action, expected]
                            for number, time, action, expected in case.markers])
    if case.registers_after:
        lines += ["", "After the output has drained, the registers hold the values in the "
                  "following table.", ""]
        lines += rst_table(["Register", "Value"], case.registers_after)
    return "\n".join(wrap(line) for line in lines).rstrip() + "\n"


def wrap(line):
    if line.startswith("=") or "  " in line or len(line) <= 78:
        return line
    indent = "  " if line.startswith("* ") else ""
    return textwrap.fill(line, 78, subsequent_indent=indent, break_on_hyphens=False)


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append(" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def finish(case, adjust=None):
    block = run_model(case)
    case.block = block
    case.expected = classify(case, block)
    if adjust is not None:
        adjust(case, block)
    for name, symbol, decision in case.float_checked:
        reference = float_reference.float_decision(symbol)
        if reference != decision:
            sys.exit("%s: %s decides %d, floating-point reference %d"
                     % (case.name, name, decision, reference))
    write_case(case)
    return case


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def lead_in(case, users, period):
    """Enabling writes in a chip period that carries no data."""
    for index, user in enumerate(sorted(users)):
        case.enable(period * ING_PER_CHIP + 2 * index, user)


def workload(random):
    case = Case("workload", "Sustained workload", "the throughput and power figures and R3",
                soft_shift=12)
    users = list(range(model.USERS))
    layout = Layout(random, users, 13, 4)
    symbols_per_user = 3
    lead_in(case, users, 0)
    for user in users:
        channel = Channel(random, 25.0, 100.0, 6.0, 30.0)
        symbols = [channel.symbol(random, random.below(64)) for _ in range(symbols_per_user)]
        case.call(layout, user, 1, symbols, random)
    case.end(1 + symbols_per_user * CHIPS_PER_SYMBOL)
    case.registers_after = [["VIOLATION_COUNT", "0"], ["RESULT_DROP_COUNT", "0"],
                            ["OVERRUN_COUNT", "0"], ["READ_STALL_COUNT", "0"],
                            ["QUEUE_PEAK", "1 to 4"], ["STATUS", "0x000000"]]
    case.text = [
        "All 24 users send eight streams of random Walsh words with random complex "
        "gains and noise per stream. Every user starts in chip period 1, so the "
        "symbol ends of all users fall in the same chip period. The groups are spread "
        "over each chip period in a fixed random slot order with a jitter of up to four "
        "cycles, at the real chip rate. Each user sends %d symbols." % symbols_per_user,
        "",
        "The testbench measures clear_cycles and latency_cycles in this case and records "
        "the activity for the power figures over chip periods 1 to 192, where the "
        "traffic is sustained. All results are required.",
    ]
    return finish(case)


def weak(random):
    case = Case("weak", "Weak symbols", "the energy shift of specification section 3.1",
                soft_shift=2)
    users = [0, 1, 2, 3]
    layout = Layout(random, users, 10, 2, shuffle=False)
    lead_in(case, users, 0)

    def signs():
        return [random.sign() for _ in range(model.STREAMS)]

    levels = {
        0: list(zip(signs(), signs())),
        1: [(2 * sign, 0) for sign in signs()],
        2: [(sign, 0) for sign in signs()],
        3: [(0, sign) for sign in signs()],
    }
    for user in users:
        symbol = scaled_symbol(37, levels[user])
        case.call(layout, user, 1, [symbol, symbol], random)
    case.end(1 + 2 * CHIPS_PER_SYMBOL)
    case.text = [
        "Every symbol carries Walsh word 37 at the smallest amplitudes, with a random "
        "sign per stream that holds for both symbols. User 0 has I and Q of plus or minus 1 on all eight "
        "streams, user 1 has I of plus or minus 2 and Q of 0, user 2 has I of plus or "
        "minus 1 only and user 3 has Q of plus or minus 1 only. Each user sends two "
        "symbols, so the second one passes the gain filter.",
        "",
        "The decision of every symbol is 37. A fixed energy shift of 15 would zero "
        "every bin and decide word 0, which gives soft bits of 0. SOFT_SHIFT is 2 so "
        "that the soft bits of the correct decision are not 0.",
    ]

    def check(case, block):
        for item in case.expected:
            assert item.result.outcome.decision == 37, "weak symbol not decided as 37"
    return finish(case, check)


def staggered(random):
    case = Case("staggered", "Staggered users", "the service order of specification "
                "section 4.1", soft_shift=12)
    users = list(range(model.USERS))
    layout = Layout(random, users, 13, 4)
    starts = random.shuffle(range(model.USERS))
    symbols_per_user = 2
    last = 0
    for user in users:
        first = 1 + starts[user]
        case.enable(layout.gap_time(user, first - 1), user)
        channel = Channel(random, 25.0, 100.0, 6.0, 30.0)
        symbols = [channel.symbol(random, random.below(64)) for _ in range(symbols_per_user)]
        last = max(last, case.call(layout, user, first, symbols, random))
    case.end(last)
    case.text = [
        "All 24 users start in different chip periods, user u in chip period 1 + "
        "S(u) where S is a fixed random permutation of 0 to 23, so their symbol ends "
        "are spread over 24 chip periods. Each user is enabled in the free cycle after "
        "its own slot in the chip period before its first chip and sends two symbols "
        "of random Walsh words. All results are required.",
    ]
    return finish(case)


def worst_order(random):
    case = Case("worst_order", "Worst word order for one bank", "R2 and the queue depth of "
                "specification section 4.2", soft_shift=12)
    users = list(range(model.USERS))
    symbols_per_user = 2
    lead_in(case, users, 0)
    channels = [Channel(random, 25.0, 100.0, 6.0, 30.0) for _ in users]
    symbols = [[channel.symbol(random, random.below(64)) for _ in range(symbols_per_user)]
               for channel in channels]
    order = random.shuffle(users)
    periods = symbols_per_user * CHIPS_PER_SYMBOL

    # Bank 0 takes the last word of every even group and the first word of
    # every odd group, bank 4 the boundaries in between. Every group boundary
    # thus sends two words back to back to one bank.
    for chip_number in range(periods):
        period = 1 + chip_number
        word = (chip_number % 84) // 4
        time = period * ING_PER_CHIP
        for index, user in enumerate(order):
            first_bank = 0 if index % 2 else 4
            last_bank = 4 if index % 2 else 0
            if index == 0:
                first_bank = None
            stream_first = None if first_bank is None else (first_bank - word - user) % 8
            stream_last = (last_bank - word - user) % 8
            middle = [stream for stream in random.shuffle(range(model.STREAMS))
                      if stream not in (stream_first, stream_last)]
            streams = ([] if stream_first is None else [stream_first]) + middle + [stream_last]
            symbol = symbols[user][chip_number // CHIPS_PER_SYMBOL]
            case.group(time, user, symbol, chip_number % CHIPS_PER_SYMBOL, streams)
            time += model.STREAMS

    case.end(1 + periods)
    case.registers_after = [["VIOLATION_COUNT", "0"], ["RESULT_DROP_COUNT", "0"],
                            ["OVERRUN_COUNT", "0"], ["READ_STALL_COUNT", "0"],
                            ["QUEUE_PEAK", "1 to 4"], ["STATUS", "0x000000"]]
    case.text = [
        "All 24 users are aligned as in the workload, but the 192 words of each chip "
        "period are sent back to back, one per ingress cycle, from cycle 0 of the chip "
        "period. The stream order in each group is chosen from the bank mapping so that "
        "bank 0 receives the last word of every even group and the first word of the "
        "following odd group, and bank 4 the words at the other boundaries. That is "
        "the densest order that the contract allows for one bank: two words in two "
        "cycles, then none for 14 cycles. Each user sends two symbols, so the bursts "
        "run while both passes read the aligned group.",
        "",
        "No violation may occur and every result is required.",
    ]
    return finish(case)


def full_scale_patterns(random):
    """Directed symbols at or near full scale, with their names."""
    return [
        ("+127/-128 on I and Q, word 5", pattern_symbol(5, [(127, 127)] * 8)),
        ("+127/-128 on I, Q 0, word 63", pattern_symbol(63, [(127, 0)] * 8)),
        ("+127 on I and Q, word 0", pattern_symbol(0, [(127, 127)] * 8)),
        ("I +127/-128, Q -128/+127, word 42", pattern_symbol(42, [(127, -128)] * 8)),
        ("plus or minus 127 on I and Q, word 21", scaled_symbol(21, [(127, 127)] * 8)),
        ("four streams full scale on word 9, four at 120 on word 54",
         [stream for stream in pattern_symbol(9, [(127, 127)] * 8)[:4]] +
         [stream for stream in scaled_symbol(54, [(120, 120)] * 8)[4:]]),
        ("one stream full scale on word 17, seven at 50 on word 33",
         pattern_symbol(17, [(127, 127)] * 8)[:1] + scaled_symbol(33, [(50, 50)] * 8)[1:]),
        ("I of 91 on word 12 with 30 on word 40 in stream 0",
         add_symbols(scaled_symbol(12, [(91, 0)] * 8),
                     scaled_symbol(40, [(30, 0)] + [(0, 0)] * 7))),
        ("100 on word 27 plus 27 on word 3",
         add_symbols(scaled_symbol(27, [(100, 100)] * 8), scaled_symbol(3, [(27, 27)] * 8))),
        ("200 on word 44 clipped, with noise",
         Channel(random, 199.0, 200.0, 60.0, 60.0).symbol(random, 44)),
        ("random full-scale phase per stream, word 50",
         pattern_symbol(50, [(127 if random.sign() > 0 else -128,
                              127 if random.sign() > 0 else -128) for _ in range(8)])),
        ("-128 on I and Q, all chips", [[(-128, -128)] * 64 for _ in range(8)]),
        ("seven streams at 60 on word 19, one full scale on word 44",
         scaled_symbol(19, [(60, 60)] * 8)[:7] + pattern_symbol(44, [(127, 127)] * 8)[7:]),
        ("seven streams at 90 on word 19, one full scale on word 44",
         scaled_symbol(19, [(90, -90)] * 8)[:7] + pattern_symbol(44, [(127, -128)] * 8)[7:]),
        ("seven streams at 110 on word 2, one full scale on word 61",
         scaled_symbol(2, [(110, 110)] * 8)[:7] + pattern_symbol(61, [(127, 127)] * 8)[7:]),
        ("six streams at 100 on word 7, two full scale on word 56",
         scaled_symbol(7, [(100, 100)] * 8)[:6] + pattern_symbol(56, [(127, 127)] * 8)[6:]),
        ("six streams at 106 on word 19, two at 127 on word 44",
         scaled_symbol(19, [(106, 106)] * 8)[:6] + scaled_symbol(44, [(127, 127)] * 8)[6:]),
        ("five streams at 118 on word 30, three at 127 on word 1",
         scaled_symbol(30, [(118, -118)] * 8)[:5] + scaled_symbol(1, [(-127, 127)] * 8)[5:]),
    ]


def full_scale(random):
    case = Case("full_scale", "Full-scale symbols", "R1", soft_shift=15)
    patterns = full_scale_patterns(random)
    users = list(range(len(patterns)))
    layout = Layout(random, users, 10, 2, shuffle=False)
    lead_in(case, users, 0)
    rows = []
    for user in users:
        pair = [patterns[user], patterns[(user + 5) % len(patterns)]]
        case.call(layout, user, 1, [symbol for _, symbol in pair], random)
        for number, (name, symbol) in enumerate(pair):
            decision = model.decide(model.bin_energies(symbol))
            case.float_checked.append(("user %d symbol %d" % (user, number), symbol, decision))
            rows.append([str(user), str(number), name, str(decision)])
    case.end(1 + 2 * CHIPS_PER_SYMBOL)
    case.text = [
        "Eighteen users send two symbols each at or near full scale. A level of 127 "
        "means +127 where the Walsh sign is +1 and -128 where it is -1. The generator "
        "stops if the bit-exact decision of any symbol differs from the floating-point "
        "decision without shift or saturation. The symbols with a weaker word on most "
        "streams and a full-scale word on the rest are the ones that a wrapped sum "
        "decides wrongly. User 11 sends -128 on every chip, which "
        "reaches the largest combined sum (2^24) and transform output (2^20) of the "
        "coherent pass. The symbols are listed in the following table.",
        "",
    ] + rst_table(["User", "Symbol", "Content", "Decision"], rows) + [
        "",
        "All results are required.",
    ]
    return finish(case)


def margin_patterns(random):
    """Directed symbols whose decision or soft bits turn on one LSB, with
    their names."""
    zero = [(0, 0)] * CHIPS_PER_SYMBOL

    def stream_of(part_i, part_q):
        return [(chip_i, chip_q) for chip_i, chip_q in zip(part_i, part_q)]

    def words(terms):
        """Sum of level * H[word] over (level, word) terms, one chip per entry."""
        return [sum(level * model.walsh_sign(word, chip) for level, word in terms)
                for chip in range(CHIPS_PER_SYMBOL)]

    flat = [0] * CHIPS_PER_SYMBOL
    patterns = []

    # Exact ties, with the negative transform output on either word
    for part, name in ((0, "I"), (1, "Q")):
        for first, second, low, high in ((1, -1, 13, 50), (-1, 1, 22, 41)):
            chips = words([(first, low), (second, high)])
            streams = [stream_of(chips, flat) if part == 0 else stream_of(flat, chips)] * model.STREAMS
            patterns.append(("tie of words %d and %d on %s, %+d and %+d" % (low, high, name, first, second),
                             streams))

    # Q ties and near ties with the negative output on the higher word. The
    # higher words cover every residue and every multiple of 8, so each
    # transform lane carries one of them. A magnitude of 64 has bit 2 clear.
    lane_ties = []
    lane_near_ties = []
    for lane in range(8):
        high = 8 * lane + (3 * lane + 1) % 8
        low = high // 2
        chips = words([(1, low), (-1, high)])
        lane_ties.append(("tie of words %d and %d on Q, +1 and -1" % (low, high),
                          [stream_of(flat, chips)] * model.STREAMS))
        lead = words([(1, low)])
        lane_near_ties.append(("words %d and %d on Q, %d ahead by I of plus or minus 1 in stream 0"
                               % (low, high, low),
                               [stream_of(lead, chips)] + [stream_of(flat, chips)] * (model.STREAMS - 1)))

    # Peak of 64 in one part with the other part at plus or minus 1
    for part, name, other in ((0, "I", "Q"), (1, "Q", "I")):
        peak = words([(40, 50), (24, 13)])
        small = words([(1, 7)])
        streams = [stream_of(peak, small) if part == 0 else stream_of(small, peak)] * model.STREAMS
        patterns.append(("peak 64 on %s over words 50 and 13, %s of plus or minus 1" % (name, other),
                         streams))

    # Peaks on each side of the bit-length boundaries
    for peak in (63, 64, 127, 128):
        chips = [max(-128, min(127, value)) for value in words([(peak - 33, 29), (33, 3)])]
        chips[5] = -peak if peak < 128 else -128
        streams = [stream_of(flat, chips) if stream % 2 else stream_of(chips, flat)
                   for stream in range(model.STREAMS)]
        patterns.append(("negative peak of %d with words 29 and 3" % peak, streams))

    # One stream alone carries the word
    for stream in range(model.STREAMS):
        word = 8 * stream + 5 - stream % 3
        streams = [zero] * model.STREAMS
        streams[stream] = [(chip_i, -chip_q) for chip_i, chip_q in
                           scaled_symbol(word, [(90, 70)])[0]]
        patterns.append(("stream %d alone on word %d" % (stream, word), streams))

    patterns += lane_ties + lane_near_ties

    # Two words of one level in light noise, kept where the soft bits stay
    # within range at SOFT_SHIFT 0
    noise = []
    while len(noise) < 26:
        low = random.below(model.POINTS)
        high = random.below(model.POINTS)
        level = 1 + random.below(6)
        sigma = random.between(1.0, 4.0)
        if low == high:
            continue
        symbol = []
        for _ in range(model.STREAMS):
            sign = random.sign() * level
            symbol.append([(clip(sign * (model.walsh_sign(low, chip) + model.walsh_sign(high, chip)) +
                                 random.noise(sigma)), clip(random.noise(sigma)))
                           for chip in range(CHIPS_PER_SYMBOL)])
        outcome = model.process_symbol(symbol, [(0, 0)] * model.STREAMS, False, 3, 0)
        inside = sum(1 for value in model.dual_max(outcome.spectrum)
                     if model.SOFT_MIN < value < model.SOFT_MAX)
        if inside >= 3:
            noise.append(("words %d and %d at %d in noise of %.1f" % (low, high, level, sigma), symbol))
    return patterns + noise


def margins(random):
    case = Case("margins", "Margin symbols", "the arithmetic of specification section 3",
                soft_shift=0)
    patterns = margin_patterns(random)
    users = list(range(model.USERS))
    layout = Layout(random, users, 10, 2, shuffle=False)
    lead_in(case, users, 0)
    rows = []
    symbols_per_user = 3
    for user in users:
        chosen = [patterns[(user + number * model.USERS) % len(patterns)]
                  for number in range(symbols_per_user)]
        case.call(layout, user, 1, [symbol for _, symbol in chosen], random)
        for number, (name, symbol) in enumerate(chosen):
            decision = model.decide(model.bin_energies(symbol))
            rows.append([str(user), str(number), name, str(decision)])
    case.end(1 + symbols_per_user * CHIPS_PER_SYMBOL)
    case.text = [
        "Twenty-four users send three symbols each whose decision or soft bits change "
        "with one LSB of an intermediate value. Ties of two words in I or Q alone must "
        "go to the lower index, with the negative transform output on either word. A "
        "peak of 64 in one part with the other part at plus or minus 1 sets an energy "
        "shift of 14 under which the two words stay apart, where a shift of 2 would "
        "saturate both. Negative peaks of 63, 64, 127 and 128 sit on either side of "
        "the bit-length boundaries. A single stream carrying the word checks each "
        "stream's path through the transform store and the accumulation. Eight Q "
        "ties and eight near ties put a negative Q output of magnitude 64 (bit 2 "
        "clear) on the higher word, which lies in a different residue mod 8 and a "
        "different multiple of 8 in each. A magnitude that is off by 4 on any one "
        "transform lane then moves the decision to the higher word. In a near tie "
        "the lower word leads by 256 of 2,304 through I of plus or minus 1 on "
        "stream 0. Noise "
        "symbols are kept only where at least three dual-max values lie within the "
        "soft-bit range at SOFT_SHIFT 0, so that one LSB of a combined chip shows in "
        "the output. The symbols are listed in the following table.",
        "",
    ] + rst_table(["User", "Symbol", "Content", "Decision"], rows) + [
        "",
        "All results are required.",
    ]
    return finish(case)


def config(random):
    case = Case("config", "Register settings", "specification section 3 and interface "
                "section 5.5", gain_shift=1, soft_shift=11)
    users = [0, 1, 2, 3, 4, 5]
    layout = Layout(random, users, 10, 2)
    lead_in(case, users, 0)
    symbols_per_user = 3
    for user in users:
        symbols = []
        for _ in range(symbols_per_user):
            # a new channel every symbol, so the filter exponent shows
            channel = Channel(random, 20.0, 90.0, 5.0, 20.0)
            symbols.append(channel.symbol(random, random.below(64)))
        case.call(layout, user, 1, symbols, random)

    settings = [(6, 5, 80), (0, 15, 144)]
    for gain_shift, soft_shift, period in settings:
        time = period * ING_PER_CHIP + 150
        case.write(time, model.REG_GAIN_SHIFT, gain_shift)
        case.write(time + 1, model.REG_SOFT_SHIFT, soft_shift)
    case.registers_after = [["GAIN_SHIFT", "0"], ["SOFT_SHIFT", "15"],
                            ["USER_CONTROL", "0x00003f"], ["STATUS", "0x000000"]]
    case.end(1 + symbols_per_user * CHIPS_PER_SYMBOL)
    case.text = [
        "Six users send three symbols each, with a new random channel for every symbol "
        "so that the gain filter differs visibly with its exponent. The case starts "
        "with GAIN_SHIFT 1 and SOFT_SHIFT 11. GAIN_SHIFT 6 and SOFT_SHIFT 5 are written "
        "in chip period 80 and GAIN_SHIFT 0 and SOFT_SHIFT 15 in chip period 144. Both "
        "writes fall between the last result of one symbol and the completion of the "
        "next, where no pass runs, so symbol k of every user uses the settings written "
        "before its completion. All results are required.",
    ]
    return finish(case)


def violation(random):
    case = Case("violation", "Contract violations", "R2, R5 and interface section 2.1", soft_shift=12)
    users = list(range(8))
    layout = Layout(random, users, 10, 1, shuffle=False)
    lead_in(case, users, 0)
    channels = {user: Channel(random, 25.0, 100.0, 6.0, 30.0) for user in users}
    first_call = {user: [channels[user].symbol(random, random.below(64))
                         for _ in range(2)] for user in users}
    duplicate_user, intruded_user, intruder, lost_user = 1, 3, 4, 6
    duplicate_period, intrusion_period, lost_period = 11, 13, 16
    special = {(duplicate_user, duplicate_period), (intruded_user, intrusion_period),
               (intruder, intrusion_period), (lost_user, lost_period)}

    # normal traffic with the special groups left out
    for user in users:
        for chip_number in range(2 * CHIPS_PER_SYMBOL):
            period = 1 + chip_number
            if (user, period) in special:
                continue
            symbol = first_call[user][chip_number // CHIPS_PER_SYMBOL]
            order = random.shuffle(range(model.STREAMS))
            case.group(layout.group_time(user, period), user, symbol,
                       chip_number % CHIPS_PER_SYMBOL, order)

    # duplicate stream: stream 2 twice, stream 3 missing
    symbol = first_call[duplicate_user][0]
    time = layout.group_time(duplicate_user, duplicate_period)
    case.group(time, duplicate_user, symbol, duplicate_period - 1, [0, 1, 2, 2, 4, 5, 6, 7])

    # another user's group inside a group, the rest of the group after it
    time = layout.group_time(intruded_user, intrusion_period)
    symbol = first_call[intruded_user][0]
    case.group(time, intruded_user, symbol, intrusion_period - 1, [0, 1, 2])
    case.group(time + 3, intruder, first_call[intruder][0], intrusion_period - 1)
    case.group(time + 11, intruded_user, symbol, intrusion_period - 1, [3, 4, 5, 6, 7])

    # lost word: stream 5 never comes, and the next user's group follows
    time = layout.group_time(lost_user, lost_period)
    case.group(time, lost_user, first_call[lost_user][0], lost_period - 1,
               [0, 1, 2, 3, 4, 6, 7])

    # re-enable at the next symbol boundary of the users' own streams
    restarted = [duplicate_user, intruded_user, lost_user]
    boundary = 1 + CHIPS_PER_SYMBOL
    for user in restarted:
        case.enable(layout.gap_time(user, boundary - 1), user)
    bits = sum(1 << user for user in restarted)
    case.end(1 + 2 * CHIPS_PER_SYMBOL)
    case.registers_after = [["VIOLATION", "0x%06x" % bits], ["VIOLATION_COUNT", "3"],
                            ["USER_CONTROL", "0x0000ff"], ["QUEUE_PEAK", "1 to 4"],
                            ["STATUS", "0x000000"]]
    case.text = [
        "Eight users send two symbols each from chip period 1. Three groups of the "
        "first symbol break the contract:",
        "",
        "* In chip period %d user %d sends stream 2 twice and no stream 3. The second "
        "stream 2 word is a violation of user %d." % (duplicate_period, duplicate_user,
                                                       duplicate_user),
        "* In chip period %d user %d sends three words, then user %d sends its whole "
        "group, then user %d sends its last five words. The first word of user %d is a "
        "violation of user %d and starts a group of user %d, which completes normally. "
        "The last five words are dropped because user %d is disabled."
        % (intrusion_period, intruded_user, intruder, intruded_user, intruder,
           intruded_user, intruder, intruded_user),
        "* In chip period %d user %d loses its stream 5 word. The first word of the "
        "next group (user %d) is a violation of user %d and starts a group of user %d."
        % (lost_period, lost_user, lost_user + 1, lost_user, lost_user + 1),
        "",
        "The front end keeps sending the chips of the three users, which are dropped "
        "while they are disabled. Each of them is enabled again in the free cycle "
        "after its slot in chip period %d, so chip period %d carries chip 0 of its "
        "new call. Their first symbols are removed or never complete and give no "
        "result. Their second symbols restart the count at 0, load the gains directly "
        "and are required. The results of the other five users are all required. "
        "Between chip period 17 and the restarts, VIOLATION reads 0x%06x and "
        "USER_CONTROL 0x%06x." % (boundary - 1, boundary, bits, 0xFF & ~bits),
    ]
    return finish(case)


def reenable(random):
    case = Case("reenable", "Disable and enable of a queued user", "R9", soft_shift=12)
    users = list(range(model.USERS))
    layout = Layout(random, users, 13, 0, shuffle=False)
    lead_in(case, users, 0)
    late_user = 23
    for user in users:
        channel = Channel(random, 25.0, 100.0, 6.0, 30.0)
        symbols = [channel.symbol(random, random.below(64)) for _ in range(2)]
        if user == late_user:
            case.call(layout, user, 1, symbols[:1], random)
        else:
            case.call(layout, user, 1, symbols, random)

    # Symbol 0 of user 23 completes last, with its last word at the end of
    # its slot in chip period 64. The disable follows about 100 core cycles
    # later and the enable about 400.
    completion = layout.group_time(late_user, CHIPS_PER_SYMBOL) + 7
    disable_time = completion + int(100 / CORE_PER_ING + 0.5)
    enable_time = completion + int(400 / CORE_PER_ING + 0.5)
    case.disable(next_free(case, disable_time), late_user)
    case.enable(next_free(case, enable_time), late_user)
    enable_period = enable_time // ING_PER_CHIP
    channel = Channel(random, 25.0, 100.0, 6.0, 30.0)
    last = case.call(layout, late_user, enable_period + 1,
                     [channel.symbol(random, random.below(64))], random)
    case.end(last)
    case.text = [
        "All 24 users are aligned and served in user order. User 23 completes its "
        "first symbol last, at cycle %d (chip period %d + %d), and waits behind the "
        "other 23 symbols. It is disabled %d ingress cycles (about 100 core cycles) "
        "after that and enabled again %d ingress cycles (about 400 core cycles) after "
        "it, so its symbol is still queued at the disable and must be removed. "
        "User 23 starts a new call in chip period %d, and its first symbol loads the "
        "gains directly and carries count 0. The other users send two symbols."
        % ((completion,) + divmod(completion, ING_PER_CHIP) +
           (disable_time - completion, enable_time - completion, enable_period + 1)),
        "",
        "The old symbol of user 23 is not listed, so a stale word fails the case. "
        "All listed results are required.",
    ]
    return finish(case)


def next_free(case, time):
    while time in case.events:
        time += 1
    return time


def backpressure(random):
    case = Case("backpressure", "Decoder backpressure", "R6 and interface section 4.1", soft_shift=12)
    users = list(range(model.USERS))
    layout = Layout(random, users, 10, 2, shuffle=False)
    lead_in(case, users, 0)
    symbols_per_user = 3
    for user in users:
        channel = Channel(random, 25.0, 100.0, 6.0, 30.0)
        symbols = [channel.symbol(random, random.below(64)) for _ in range(symbols_per_user)]
        case.call(layout, user, 1, symbols, random)

    low_time = 16 * ING_PER_CHIP + 250
    high_time = low_time + 2 * CHIPS_PER_SYMBOL * ING_PER_CHIP
    case.add(low_time, KIND_READY_LOW)
    case.add(high_time, KIND_READY_HIGH)
    case.marker(142 * ING_PER_CHIP + 250, 1, "read ID and GAIN_SHIFT without waiting",
                "0x0d3001 and 3, sent after dec_ready rises and before any result")
    case.registers_after = [["RESULT_DROP_COUNT", "16"], ["READ_REFUSED_COUNT", "0"],
                            ["STATUS", "0x000080"], ["VIOLATION_COUNT", "0"]]
    case.end(1 + symbols_per_user * CHIPS_PER_SYMBOL)
    case.low_time = low_time
    case.high_time = high_time
    case.text = [
        "All 24 users are aligned and send three symbols. dec_ready is low from chip "
        "period 16 for two symbol periods (40,960 ingress cycles, 50,000 core cycles), "
        "which covers the complete processing of the first two aligned groups. The 24 "
        "results of the first group and the first 8 of the second (users 0 to 7, which "
        "complete first) fill the 32-entry result queue and are required. The other "
        "16 results of the second group (users 8 to 23) find the queue full and are "
        "dropped, so RESULT_DROP_COUNT must read 16. They are listed as optional only "
        "to keep the per-user order, and their absence shows in the count field, which "
        "goes from 0 to 2 for those users. The third group is required.",
        "",
        "The two reads of marker 1 are sent after the second group has been processed, "
        "while the result queue is full. When dec_ready rises, their replies leave "
        "before any result and in the order of the reads.",
    ]

    def mark_drops(case, block):
        bounds = schedule_bounds(block)
        stalled = [item for item in case.expected
                   if item.result.symbol_number in (0, 1)]
        for item in stalled:
            earliest, latest = bounds[id(item.result)]
            assert to_core(low_time) + PATH_SLACK < earliest
            assert latest + PATH_SLACK < to_core(high_time)
            assert latest + PATH_SLACK < to_core(142 * ING_PER_CHIP + 250)
        for index, item in enumerate(stalled):
            item.optional = index >= 32
    return finish(case, mark_drops)


def resets(random):
    case = Case("resets", "Resets in mid-traffic", "R5, R8 and interface section 6",
                gain_shift=2, soft_shift=10)
    users = list(range(8))
    first_half, second_half = users[:4], users[4:]
    layout = Layout(random, users, 10, 1, shuffle=False)
    resets = [(KIND_INGRESS_RESET, "ingress reset"),
              (KIND_CORE_RESET, "core reset"),
              (KIND_BOTH_RESETS, "both resets")]
    segment_periods = 71
    start = 1
    rows = []

    def enable_group(group, period):
        time = period * ING_PER_CHIP + layout.free_offset + 20
        for index, user in enumerate(group):
            case.enable(time + index, user)

    for segment in range(len(resets) + 1):
        enable_group(first_half, start - 1)
        enable_group(second_half, start + 4)
        cut = start + segment_periods - 2 if segment < len(resets) else None
        for user in users:
            channel = Channel(random, 10.0, 40.0, 3.0, 10.0)
            symbols = [channel.symbol(random, random.below(64)) for _ in range(2)]
            first = start if user in first_half else start + 5
            if cut is None:
                case.call(layout, user, first, symbols[:1], random)
            else:
                case.call(layout, user, first, symbols, random, stop_period=start + segment_periods - 1)
        if cut is None:
            break

        # The reset starts in the free cycle after slot 0 and overlaps the
        # groups of users 1 and 2. The first cycle after it is the free cycle
        # after slot 2, where SOFT_SHIFT is written; that write must be lost.
        kind, name = resets[segment]
        reset_time = cut * ING_PER_CHIP + layout.spacing - 1
        access_time = reset_time + RESET_CYCLES
        case.add(reset_time, kind)
        case.write(access_time, model.REG_SOFT_SHIFT, 15)
        if kind == KIND_INGRESS_RESET:
            shifts, status = "2 and 10", "0x000200"
        elif kind == KIND_CORE_RESET:
            shifts, status = "3 and 8", "0x000000"
        else:
            shifts, status = "3 and 8", "0x000000 or 0x000200"
        rows.append([name, "%d + %d" % divmod(reset_time, ING_PER_CHIP),
                     "%d + %d" % divmod(access_time, ING_PER_CHIP), shifts, status])
        start += segment_periods
    case.end(start + 5 + CHIPS_PER_SYMBOL)
    case.text = [
        "Eight users run in four calls. In each call users 0 to 3 start in the first "
        "chip period of the call and users 4 to 7 five chip periods later, after an "
        "enabling write in the free part of the chip period before. The first symbol "
        "of users 0 to 3 is complete and its results have left when a reset comes. "
        "The first symbol of users 4 to 7 has just completed and is in the passes, so "
        "the reset cuts it (optional or not listed), and users 0 to 3 are sending "
        "their second symbol, which the reset cuts as well. The resets come in the "
        "order ingress, core, both, each at its minimum length of 200 ns (20 ingress "
        "cycles), and the traffic goes on through them. The calls after each reset "
        "must match the model.",
        "",
        "In the first ingress cycle after each reset ends, SOFT_SHIFT is written with "
        "15. That write must have no effect. The next call is enabled in the chip "
        "period after the reset, more than 400 ns after its release. "
        "After a core reset GAIN_SHIFT and SOFT_SHIFT are back at 3 and 8, and the "
        "expected results of the later calls use those values. The resets are listed "
        "in the following table.",
        "",
    ] + rst_table(["Reset", "Reset cycle", "Access cycle", "Shifts after", "STATUS after"],
                  rows) + [
        "",
        "USER_CONTROL reads 0 between each reset and the next enabling write. After "
        "both resets together STATUS.ingress_reset may be set or clear, because the "
        "core reset and the ingress reset flag end at nearly the same time.",
    ]
    case.registers_after = [["USER_CONTROL", "0x0000ff"], ["GAIN_SHIFT", "3"],
                            ["SOFT_SHIFT", "8"], ["VIOLATION_COUNT", "0"]]
    return finish(case)


def idle(random):
    case = Case("idle", "Idle block", "the idle power figure")
    case.end(16)
    case.text = [
        "No user is enabled and no word arrives for 16 chip periods (5,120 ingress "
        "cycles). The testbench records the activity of this case for the idle power "
        "figure. No result is expected.",
    ]
    return finish(case)


CASES = [
    ("workload", workload),
    ("weak", weak),
    ("staggered", staggered),
    ("worst_order", worst_order),
    ("full_scale", full_scale),
    ("margins", margins),
    ("config", config),
    ("violation", violation),
    ("reenable", reenable),
    ("backpressure", backpressure),
    ("resets", resets),
    ("idle", idle),
]


def build(name, function):
    return function(Random(SEED ^ int.from_bytes(name.encode(), "little")))


def main(argv):
    global output_dir
    arguments = argv[1:]
    if arguments[:1] == ["--out"]:
        output_dir = arguments[1]
        arguments = arguments[2:]
    names = arguments or [name for name, _ in CASES]
    unknown = set(names) - {name for name, _ in CASES}
    if unknown:
        sys.exit("unknown case: %s" % " ".join(sorted(unknown)))
    for name, function in CASES:
        if name not in names:
            continue
        case = build(name, function)
        required = sum(1 for item in case.expected if not item.optional)
        print("%-14s %6d events %4d expected (%d optional) %4d chip periods"
              % (name, len(case.events), len(case.expected),
                 len(case.expected) - required, case.span))


if __name__ == "__main__":
    main(sys.argv)
