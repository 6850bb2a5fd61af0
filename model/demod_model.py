# =============================================================================
# demod_model.py   Bit-exact reference model of the demodulator
# =============================================================================

POINTS = 64
STREAMS = 8
USERS = 24
SOFT_BITS = 6

ENERGY_MAX = 65535
COMBINE_SHIFT = 10
SOFT_MIN = -32
SOFT_MAX = 31

GAIN_SHIFT_RESET = 3
SOFT_SHIFT_RESET = 8
BLOCK_ID = 0x0D3001
COUNTER_MAX = 65535

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

REG_ID = 0x00
REG_GAIN_SHIFT = 0x01
REG_SOFT_SHIFT = 0x02
REG_USER_CONTROL = 0x03
REG_VIOLATION = 0x04
REG_STATUS = 0x05
REG_BIST_CONTROL = 0x06
REG_VIOLATION_COUNT = 0x07
REG_RESULT_DROP_COUNT = 0x08
REG_READ_REFUSED_COUNT = 0x09
REG_OVERRUN_COUNT = 0x0A
REG_READ_STALL_COUNT = 0x0B
REG_QUEUE_PEAK = 0x0C
REG_CONFIG_ERROR_COUNT = 0x0D

STATUS_READ_REFUSED = 1 << 4
STATUS_CONFIG_ERROR = 1 << 5
STATUS_OVERRUN = 1 << 6
STATUS_RESULT_DROPPED = 1 << 7
STATUS_INGRESS_RESET = 1 << 9

OPCODE_WRITE = 1
OPCODE_READ = 2


# -----------------------------------------------------------------------------
# Word formats
# -----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def data_word(user, stream, chip_i, chip_q):
    return (user << 19) | (stream << 16) | ((chip_i & 0xFF) << 8) | (chip_q & 0xFF)


def config_word(opcode, address, data=0):
    return (1 << 24) | (opcode << 20) | (address << 12) | (data & 0xFFF)


def enable_word(user):
    return config_word(OPCODE_WRITE, REG_USER_CONTROL, 0x20 | user)


def disable_word(user):
    return config_word(OPCODE_WRITE, REG_USER_CONTROL, user)


def pack_soft_bits(soft):
    packed = 0
    for index, value in enumerate(soft):
        packed |= (value & 0x3F) << (6 * index)
    return packed


def result_word(user, count, soft):
    return (user << 38) | ((count & 3) << 36) | pack_soft_bits(soft)


def unpack_result_word(word):
    user = (word >> 38) & 0x1F
    count = (word >> 36) & 3
    soft = [to_signed(word >> (6 * index), 6) for index in range(SOFT_BITS)]
    return user, count, soft


# -----------------------------------------------------------------------------
# Walsh-Hadamard transform, natural Sylvester order
# -----------------------------------------------------------------------------

def walsh_sign(row, column):
    return -1 if bin(row & column).count("1") & 1 else 1


def hadamard(values):
    out = list(values)
    span = 1
    while span < len(out):
        for base in range(0, len(out), 2 * span):
            for low in range(base, base + span):
                high = low + span
                out[low], out[high] = out[low] + out[high], out[low] - out[high]
        span *= 2
    return out


def correlate(chips, row):
    return sum(chip * walsh_sign(row, column) for column, chip in enumerate(chips))


# -----------------------------------------------------------------------------
# Noncoherent pass
# -----------------------------------------------------------------------------

# A symbol is a list of eight streams, each a list of 64 (I, Q) pairs.

def symbol_peak(symbol):
    return max(max(abs(chip_i), abs(chip_q)) for stream in symbol for chip_i, chip_q in stream)


def energy_shift(symbol):
    return 2 * symbol_peak(symbol).bit_length()


def bin_energies_unsaturated(symbol):
    shift = energy_shift(symbol)
    total = [0] * POINTS
    for stream in symbol:
        spectrum_i = hadamard([chip_i for chip_i, _ in stream])
        spectrum_q = hadamard([chip_q for _, chip_q in stream])
        for index in range(POINTS):
            energy = spectrum_i[index] ** 2 + spectrum_q[index] ** 2
            total[index] += energy >> shift
    return total


def bin_energies(symbol):
    return [min(ENERGY_MAX, energy) for energy in bin_energies_unsaturated(symbol)]


def decide(energies):
    # index() finds the first maximum, so ties go to the lowest index
    return energies.index(max(energies))


# -----------------------------------------------------------------------------
# Remodulation and gain filter
# -----------------------------------------------------------------------------

def remodulate(symbol, decision):
    estimates = []
    for stream in symbol:
        estimate_i = correlate([chip_i for chip_i, _ in stream], decision)
        estimate_q = correlate([chip_q for _, chip_q in stream], decision)
        estimates.append((estimate_i, estimate_q))
    return estimates


def filter_gain(gain, estimate, loaded, gain_shift):
    if not loaded:
        return estimate
    return tuple(old + ((new - old) >> gain_shift) for old, new in zip(gain, estimate))


# -----------------------------------------------------------------------------
# Coherent pass and dual-max
# -----------------------------------------------------------------------------

def combine(symbol, gains):
    combined = []
    for chip in range(POINTS):
        total = 0
        for stream, (gain_i, gain_q) in zip(symbol, gains):
            chip_i, chip_q = stream[chip]
            total += gain_i * chip_i + gain_q * chip_q
        combined.append(total >> COMBINE_SHIFT)
    return combined


def dual_max(spectrum):
    values = []
    for bit in range(SOFT_BITS):
        zero_side = max(spectrum[index] for index in range(POINTS) if not (index >> bit) & 1)
        one_side = max(spectrum[index] for index in range(POINTS) if (index >> bit) & 1)
        values.append(zero_side - one_side)
    return values


def soft_bits(values, soft_shift):
    return [max(SOFT_MIN, min(SOFT_MAX, value >> soft_shift)) for value in values]


# -----------------------------------------------------------------------------
# One symbol through all three passes
# -----------------------------------------------------------------------------

class SymbolResult:
    def __init__(self, decision, energies, gains, combined, spectrum, soft):
        self.decision = decision
        self.energies = energies
        self.gains = gains
        self.combined = combined
        self.spectrum = spectrum
        self.soft = soft


def process_symbol(symbol, gains, gains_loaded, gain_shift, soft_shift):
    energies = bin_energies(symbol)
    decision = decide(energies)
    estimates = remodulate(symbol, decision)
    new_gains = [filter_gain(old, new, gains_loaded, gain_shift)
                 for old, new in zip(gains, estimates)]
    combined = combine(symbol, new_gains)
    spectrum = hadamard(combined)
    soft = soft_bits(dual_max(spectrum), soft_shift)
    return SymbolResult(decision, energies, new_gains, combined, spectrum, soft)


# -----------------------------------------------------------------------------
# Block model: ingress contract, registers and per-user state
# -----------------------------------------------------------------------------

class UserState:
    def __init__(self):
        self.enabled = False
        self.reset_call()

    def reset_call(self):
        self.chip = 0
        self.symbol_number = 0
        self.gains = [(0, 0)] * STREAMS
        self.gains_loaded = False
        self.symbol = [[(0, 0)] * POINTS for _ in range(STREAMS)]


class Result:
    def __init__(self, user, count, symbol_number, time, outcome, symbol):
        self.user = user
        self.count = count
        self.symbol_number = symbol_number
        self.time = time
        self.outcome = outcome
        self.symbol = symbol
        self.word = result_word(user, count, outcome.soft)


class Reply:
    def __init__(self, address, data, time):
        self.address = address
        self.data = data
        self.time = time


class Block:
    """Times are ingress cycles and only order the events. The pass timing
    is bounded by the case generator."""

    def __init__(self, gain_shift=GAIN_SHIFT_RESET, soft_shift=SOFT_SHIFT_RESET):
        self.results = []
        self.replies = []
        self.removals = []
        self.register_writes = []
        self.clear_core()
        self.registers[REG_GAIN_SHIFT] = gain_shift
        self.registers[REG_SOFT_SHIFT] = soft_shift

    # resets

    def clear_core(self):
        self.users = [UserState() for _ in range(USERS)]
        self.registers = {address: 0 for address in range(REG_CONFIG_ERROR_COUNT + 1)}
        self.registers[REG_GAIN_SHIFT] = GAIN_SHIFT_RESET
        self.registers[REG_SOFT_SHIFT] = SOFT_SHIFT_RESET
        self.open_user = None
        self.open_streams = {}

    def core_reset(self, time):
        self.removals.append((time, None, "core reset"))
        self.clear_core()

    def ingress_reset(self, time):
        for user in range(USERS):
            if self.users[user].enabled:
                self.disable(user, time, "ingress reset")
        self.open_user = None
        self.open_streams = {}
        self.registers[REG_STATUS] |= STATUS_INGRESS_RESET

    # user control

    def enable(self, user):
        state = self.users[user]
        state.enabled = True
        state.reset_call()

    def disable(self, user, time, cause):
        self.users[user].enabled = False
        if self.open_user == user:
            self.open_user = None
            self.open_streams = {}
        self.removals.append((time, user, cause))

    # counters

    def count(self, address):
        self.registers[address] = min(COUNTER_MAX, self.registers[address] + 1)

    def config_error(self):
        self.registers[REG_STATUS] |= STATUS_CONFIG_ERROR
        self.count(REG_CONFIG_ERROR_COUNT)

    # ingress words

    def ingress(self, word, time):
        if (word >> 24) & 1:
            self.configure(word, time)
        else:
            self.data(word, time)

    def configure(self, word, time):
        opcode = (word >> 20) & 0xF
        address = (word >> 12) & 0xFF
        value = word & 0xFFF
        if opcode == OPCODE_WRITE:
            self.write_register(address, value, time)
        elif opcode == OPCODE_READ:
            self.replies.append(Reply(address, self.read_register(address), time))
        else:
            self.config_error()

    def read_register(self, address):
        if address == REG_ID:
            return BLOCK_ID
        if address == REG_USER_CONTROL:
            return sum(1 << user for user in range(USERS) if self.users[user].enabled)
        if address not in self.registers:
            self.config_error()
            return 0
        return self.registers[address]

    def write_register(self, address, value, time):
        if address == REG_GAIN_SHIFT:
            self.registers[address] = value & 0x7
            self.register_writes.append(time)
        elif address == REG_SOFT_SHIFT:
            self.registers[address] = value & 0xF
            self.register_writes.append(time)
        elif address == REG_USER_CONTROL:
            user = value & 0x1F
            if user >= USERS:
                self.config_error()
            elif value & 0x20:
                self.enable(user)
            else:
                self.disable(user, time, "disable")
        elif address in (REG_ID, REG_BIST_CONTROL):
            pass
        elif address in (REG_VIOLATION, REG_STATUS, REG_VIOLATION_COUNT,
                         REG_RESULT_DROP_COUNT, REG_READ_REFUSED_COUNT,
                         REG_OVERRUN_COUNT, REG_READ_STALL_COUNT,
                         REG_QUEUE_PEAK, REG_CONFIG_ERROR_COUNT):
            self.registers[address] = 0
        else:
            self.config_error()

    def violation(self, user, time):
        self.registers[REG_VIOLATION] |= 1 << user
        self.count(REG_VIOLATION_COUNT)
        self.disable(user, time, "violation")

    def data(self, word, time):
        user = (word >> 19) & 0x1F
        stream = (word >> 16) & 0x7
        chip = (to_signed(word >> 8, 8), to_signed(word, 8))

        # Words of a disabled user are dropped before the group check, so
        # they never break another user's open group.
        if user >= USERS or not self.users[user].enabled:
            return

        # A word of another user ends the open group, charges the open
        # group's user and then starts a group of its own user.
        if self.open_user is not None and self.open_user != user:
            self.violation(self.open_user, time)

        if self.open_user == user and stream in self.open_streams:
            self.violation(user, time)
            return

        self.open_user = user
        self.open_streams[stream] = chip
        if len(self.open_streams) == STREAMS:
            self.write_chip(user, self.open_streams, time)
            self.open_user = None
            self.open_streams = {}

    def write_chip(self, user, chips, time):
        state = self.users[user]
        position = state.chip % POINTS
        for stream, chip in chips.items():
            state.symbol[stream][position] = chip
        state.chip += 1
        if position == POINTS - 1:
            self.complete_symbol(user, time)

    def complete_symbol(self, user, time):
        state = self.users[user]
        outcome = process_symbol(state.symbol, state.gains, state.gains_loaded,
                                 self.registers[REG_GAIN_SHIFT],
                                 self.registers[REG_SOFT_SHIFT])
        state.gains = outcome.gains
        state.gains_loaded = True
        symbol = [list(stream) for stream in state.symbol]
        self.results.append(Result(user, state.symbol_number & 3, state.symbol_number,
                                   time, outcome, symbol))
        state.symbol_number += 1
