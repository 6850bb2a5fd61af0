#!/usr/bin/env python3
# =============================================================================
# test_model.py   Self-test of the reference model and cases
# =============================================================================

import filecmp
import os
import sys
import tempfile
import traceback

import demod_model as model
import float_reference
import make_cases

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def sylvester(order):
    matrix = [[1]]
    for _ in range(order):
        matrix = ([row + row for row in matrix] +
                  [row + [-value for value in row] for row in matrix])
    return matrix


def random_symbol(random, low=-128, high=127):
    return [[(low + random.below(high - low + 1), low + random.below(high - low + 1))
             for _ in range(model.POINTS)] for _ in range(model.STREAMS)]


def symbols_of_cases(random):
    symbols = [random_symbol(random) for _ in range(40)]
    symbols += [symbol for _, symbol in make_cases.full_scale_patterns(random)]
    for peak in range(129):
        symbols.append(peak_symbol(peak, random.below(64)))
    return symbols


def peak_symbol(peak, walsh):
    """The largest bin energy that a peak allows: every chip of every stream
    at the peak with the Walsh sign. -128 is reached only by Walsh word 0
    with every chip at -128."""
    if peak == 128:
        return [[(-128, -128)] * model.POINTS for _ in range(model.STREAMS)]
    return make_cases.scaled_symbol(walsh, [(peak, peak)] * model.STREAMS)


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

@test
def transform_matches_matrix_product():
    matrix = sylvester(6)
    random = make_cases.Random(1)
    vectors = [[random.below(256) - 128 for _ in range(64)] for _ in range(50)]
    vectors += [[1 if index == unit else 0 for index in range(64)] for unit in range(64)]
    for vector in vectors:
        direct = [sum(matrix[row][column] * vector[column] for column in range(64))
                  for row in range(64)]
        assert model.hadamard(vector) == direct
    for row in range(64):
        for column in range(64):
            assert model.walsh_sign(row, column) == matrix[row][column]


# -----------------------------------------------------------------------------
# Energy shift and accumulation
# -----------------------------------------------------------------------------

@test
def energy_shift_follows_peak():
    expected = {0: 0, 1: 2, 2: 4, 3: 4, 4: 6, 127: 14, 128: 16}
    for peak, shift in expected.items():
        symbol = [[(0, 0)] * model.POINTS for _ in range(model.STREAMS)]
        symbol[3][17] = (0, -peak)
        assert model.energy_shift(symbol) == shift, (peak, model.energy_shift(symbol))


@test
def accumulator_never_saturates_on_valid_symbols():
    random = make_cases.Random(2)
    worst = 0
    for symbol in symbols_of_cases(random):
        worst = max(worst, max(model.bin_energies_unsaturated(symbol)))
    assert worst <= model.ENERGY_MAX, worst
    # the bound is nearly reached at a peak of 127
    assert worst >= 64000, worst


@test
def decision_ties_go_to_lowest_index():
    energies = [0] * 64
    energies[9] = energies[40] = energies[63] = 500
    assert model.decide(energies) == 9
    assert model.decide([0] * 64) == 0


# -----------------------------------------------------------------------------
# Floating-point agreement and the weak symbols
# -----------------------------------------------------------------------------

@test
def full_scale_decisions_match_float_reference():
    random = make_cases.Random(3)
    for name, symbol in make_cases.full_scale_patterns(random):
        decision = model.decide(model.bin_energies(symbol))
        assert decision == float_reference.float_decision(symbol), name


@test
def full_scale_cases_catch_a_wrapped_sum():
    # energy >> shift summed in a 16-bit field that wraps, as first planned
    def wrapped_decision(symbol, shift):
        total = [0] * 64
        for stream in symbol:
            spectrum_i = model.hadamard([chip_i for chip_i, _ in stream])
            spectrum_q = model.hadamard([chip_q for _, chip_q in stream])
            for index in range(64):
                energy = (spectrum_i[index] ** 2 + spectrum_q[index] ** 2) >> shift
                total[index] = (total[index] + energy) & 0xFFFF
        return model.decide(total)

    random = make_cases.Random(3)
    patterns = make_cases.full_scale_patterns(random)
    caught = [name for name, symbol in patterns
              if wrapped_decision(symbol, 11) != float_reference.float_decision(symbol)]
    assert len(caught) >= 5, caught

    # the peak-based shift made one to four bits too small
    for short in range(1, 5):
        caught = [name for name, symbol in patterns
                  if wrapped_decision(symbol, model.energy_shift(symbol) - short)
                  != float_reference.float_decision(symbol)]
        assert caught, short


@test
def weak_symbols_decide_word_37():
    for levels in ([(1, -1)] * 8, [(2, 0), (-2, 0)] * 4, [(-1, 0)] * 8, [(0, 1), (0, -1)] * 4):
        symbol = make_cases.scaled_symbol(37, levels)
        outcome = model.process_symbol(symbol, [(0, 0)] * 8, False, 3, 2)
        assert outcome.decision == 37
        assert any(outcome.soft), outcome.soft


@test
def fixed_shift_fails_weak_symbols():
    symbol = make_cases.scaled_symbol(37, [(1, 1)] * 8)
    total = [0] * 64
    for stream in symbol:
        spectrum_i = model.hadamard([chip_i for chip_i, _ in stream])
        spectrum_q = model.hadamard([chip_q for _, chip_q in stream])
        for index in range(64):
            total[index] += (spectrum_i[index] ** 2 + spectrum_q[index] ** 2) >> 15
    assert model.decide(total) == 0


# -----------------------------------------------------------------------------
# Word widths
# -----------------------------------------------------------------------------

def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


@test
def intermediate_values_fit_their_widths():
    random = make_cases.Random(4)
    for symbol in symbols_of_cases(random):
        outcome = model.process_symbol(symbol, [(0, 0)] * 8, False, 3, 0)
        for estimate in model.remodulate(symbol, outcome.decision):
            assert all(-8192 <= part <= 8192 for part in estimate)
        for gain in outcome.gains:
            assert all(fits(part, 16) for part in gain)
        assert all(fits(value, 16) for value in outcome.combined)
        assert all(fits(value, 22) for value in outcome.spectrum)
        assert all(fits(value, 23) for value in model.dual_max(outcome.spectrum))
    extreme = peak_symbol(128, 0)
    outcome = model.process_symbol(extreme, [(0, 0)] * 8, False, 3, 0)
    assert outcome.combined[0] == 1 << 14
    assert outcome.spectrum[0] == 1 << 20


@test
def gain_filter_stays_between_old_and_new():
    random = make_cases.Random(5)
    for _ in range(2000):
        old = (random.below(16385) - 8192, random.below(16385) - 8192)
        new = (random.below(16385) - 8192, random.below(16385) - 8192)
        shift = random.below(8)
        result = model.filter_gain(old, new, True, shift)
        for before, after, target in zip(old, result, new):
            assert min(before, target) <= after <= max(before, target)
    assert model.filter_gain((100, -100), (-7, 3), True, 2) == (100 + (-107 >> 2), -100 + (103 >> 2))
    assert model.filter_gain((5, 5), (9, -9), False, 2) == (9, -9)


@test
def output_word_packing():
    soft = [-32, 31, 0, -1, 1, 17]
    word = model.result_word(23, 6, soft)
    assert word >> 43 == 0
    assert (word >> 38) & 0x1F == 23
    assert (word >> 36) & 3 == 2
    assert [model.to_signed(word >> (6 * bit), 6) for bit in range(6)] == soft
    assert model.unpack_result_word(word) == (23, 2, soft)


@test
def soft_bits_shift_and_saturate():
    assert model.soft_bits([1 << 20, -(1 << 20), 64, -65, 31, -1], 1) == [31, -32, 31, -32, 15, -1]
    assert model.soft_bits([-1, -2, 3, 40, -40, 0], 2) == [-1, -1, 0, 10, -10, 0]


# -----------------------------------------------------------------------------
# Ingress contract and user state
# -----------------------------------------------------------------------------

def send_chip(block, user, chip, order=range(8), time=0):
    for stream in order:
        block.ingress(model.data_word(user, stream, chip, -chip), time)


@test
def symbol_completes_after_512_chips():
    block = model.Block()
    block.ingress(model.enable_word(2), 0)
    for chip in range(64):
        send_chip(block, 2, chip % 100)
    assert len(block.results) == 1 and block.results[0].count == 0
    for chip in range(63):
        send_chip(block, 2, chip)
    assert len(block.results) == 1


@test
def contract_violations():
    block = model.Block()
    for user in (1, 3, 4):
        block.ingress(model.enable_word(user), 0)
    send_chip(block, 1, 5, [0, 1, 2, 2])
    assert block.registers[model.REG_VIOLATION] == 1 << 1
    send_chip(block, 3, 5, [0, 1, 2])
    send_chip(block, 4, 5)
    assert block.registers[model.REG_VIOLATION] == (1 << 1) | (1 << 3)
    assert block.users[4].chip == 1
    assert block.registers[model.REG_VIOLATION_COUNT] == 2
    assert block.read_register(model.REG_USER_CONTROL) == 1 << 4
    send_chip(block, 3, 5)
    assert block.users[3].chip == 0


@test
def enable_restarts_the_call():
    block = model.Block()
    block.ingress(model.enable_word(0), 0)
    for chip in range(70):
        send_chip(block, 0, chip)
    assert block.users[0].gains_loaded
    block.ingress(model.enable_word(0), 0)
    state = block.users[0]
    assert (state.chip, state.symbol_number, state.gains_loaded) == (0, 0, False)


@test
def resets_clear_the_right_state():
    block = model.Block(gain_shift=5, soft_shift=1)
    block.ingress(model.enable_word(7), 0)
    block.ingress_reset(10)
    assert block.read_register(model.REG_USER_CONTROL) == 0
    assert block.registers[model.REG_SOFT_SHIFT] == 1
    assert block.registers[model.REG_STATUS] == model.STATUS_INGRESS_RESET
    block.core_reset(20)
    assert block.registers[model.REG_GAIN_SHIFT] == model.GAIN_SHIFT_RESET
    assert block.registers[model.REG_SOFT_SHIFT] == model.SOFT_SHIFT_RESET
    assert block.registers[model.REG_STATUS] == 0


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------

@test
def committed_cases_match_the_generator():
    with tempfile.TemporaryDirectory() as folder:
        make_cases.output_dir = folder
        try:
            for name, function in make_cases.CASES:
                make_cases.build(name, function)
        finally:
            make_cases.output_dir = make_cases.CASES_DIR
        for name, _ in make_cases.CASES:
            generated = os.path.join(folder, name)
            committed = os.path.join(make_cases.CASES_DIR, name)
            files = sorted(os.listdir(generated))
            assert os.path.isdir(committed), committed
            assert sorted(os.listdir(committed)) == files, name
            match, mismatch, errors = filecmp.cmpfiles(generated, committed, files, shallow=False)
            assert not mismatch and not errors, (name, mismatch, errors)


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print("ok   %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
