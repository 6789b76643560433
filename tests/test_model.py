#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py
# Self-test of the reference model
# ----------------------------------------------------------------------------

import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "model"))

import tfoe_model as model
from generate_cases import UserCase, channel, quantise, true_offsets

TURN = model.PHASE_MODULUS
LSB_1024 = TURN // 1024
TABLE = model.default_phasor_table()


def single_path_user(tau, nu, amplitude=12000.0, seed=1, equal=False):
    rng = random.Random(seed)
    gains = [cmath.rect(amplitude * (0.5 + 0.5 * rng.random()), 2.0 * math.pi * rng.random())
             for _ in range(model.NUM_ANTENNAS)]
    if equal:
        gains = [gains[0]] * model.NUM_ANTENNAS
    samples = []
    for symbol in range(model.NUM_SYMBOLS):
        rows = []
        for tone in range(model.NUM_TONES):
            rotation = cmath.exp(2j * math.pi * (tau * (tone - 64) + nu * symbol) / TURN)
            rows.append([(round((gain * rotation).real), round((gain * rotation).imag))
                         for gain in gains])
        samples.append(rows)
    return model.pack_user(samples)


def phase_error(estimate, truth):
    return abs(model.signed_phase(estimate - truth))


# ----------------------------------------------------------------------------
# Integer operations
# ----------------------------------------------------------------------------

def test_rnd():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-3, 2) == -1
    assert model.rnd(-2, 2) == 0
    assert model.rnd(2, 2) == 1
    assert model.rnd(-7, 0) == -7
    assert model.rnd((1 << 18) - 1, 19) == 0
    assert model.rnd(1 << 18, 19) == 1


def test_sat():
    assert model.sat(2047, 12) == 2047
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2048, 12) == -2048
    assert model.sat(-2049, 12) == -2048
    assert model.sat(1 << 40, 16) == 32767


def test_block_float_edges():
    assert model.block_float((0, 0)) == ((0, 0), 0)
    assert model.block_float((2047, -2048)) == ((2047, -2048), 0)
    assert model.block_float((2048, 0)) == ((1024, 0), 1)
    assert model.block_float((4095, 1)) == ((2047, 1), 1)
    assert model.block_float((-4096, 3)) == ((-2048, 2), 1)
    assert model.block_float((-4097, 0)) == ((-1024, 0), 2)
    largest = (1 << 35) - 1
    assert model.block_float((largest, -(1 << 35))) == ((2047, -2048), 24)


def test_slot_packing():
    for mantissa, exponent in (((-2048, 2047), 24), ((-1, -1), 0), ((5, -7), 13)):
        slot = model.pack_slot(mantissa, exponent)
        assert slot >> 29 == 0
        assert model.unpack_slot(slot) == (mantissa, exponent)
    assert model.pack_slot((-1, 0), 1) == 0x01000FFF


def test_memory_word_layout():
    slots = [[model.pack_slot((antenna, subband), 0) for antenna in range(64)] for subband in range(16)]
    words = model.memory_words(slots)
    word = words[16 * 3 + 5]
    for slot in range(4):
        assert model.unpack_slot((word >> (32 * slot)) & 0xFFFFFFFF) == ((20 + slot, 3), 0)


# ----------------------------------------------------------------------------
# Phasor table and derotation
# ----------------------------------------------------------------------------

def test_phasor_table():
    assert len(TABLE) == 256
    assert TABLE[0] == 0x00007FFF
    assert model.table_entry(TABLE, 128) == (23170, 23170)
    assert model.table_entry(TABLE, 255) == (201, 32766)


def test_fold_quadrants():
    assert model.fold(TABLE, 0) == (32767, 0)
    assert model.fold(TABLE, 1 << 22) == (0, 32767)
    assert model.fold(TABLE, 2 << 22) == (-32767, 0)
    assert model.fold(TABLE, 3 << 22) == (0, -32767)
    cosine, sine = model.table_entry(TABLE, 37)
    theta = 37 << 14
    for quadrant, expected in enumerate(((cosine, sine), (-sine, cosine), (-cosine, -sine),
                                         (sine, -cosine))):
        assert model.fold(TABLE, theta + (quadrant << 22) + 0x3FFF) == expected


def test_fold_seventeen_bits():
    table = [0x80008000] * 256
    assert model.fold(table, 0) == (-32768, -32768)
    assert model.fold(table, 2 << 22) == (32768, 32768)


def test_phase_modulo():
    assert model.phase(1, 0, 0, 0) == TURN - 64
    assert model.phase(TURN - 1, TURN - 1, 1, 127) == (-63 - 1) % TURN


def test_derotation():
    assert model.derotate((16, 0), (32767, 0)) == (1, 0)
    assert model.derotate((-32768, 0), (32767, 0)) == (-2048, 0)
    assert model.derotate((32767, 32767), (23170, 23170)) == (2047, 0)
    assert model.derotate((0, 16000), (0, 32767)) == (1000, 0)


# ----------------------------------------------------------------------------
# Beats and correlations
# ----------------------------------------------------------------------------

def test_beat_unpacking():
    samples = [(slot - 8, -slot - 100) for slot in range(8)]
    beat = model.pack_beat(samples)
    assert model.unpack_beat(beat) == samples
    assert beat & 0xFFFF == 0xFFF8
    assert (beat >> 16) & 0xFFFF == 0xFF9C
    assert model.beat_index(1, 127, 7) == 2047


def test_lag_rule():
    ones = [[[(1, 0)] * 64 for _ in range(128)] for _ in range(2)]
    for lag in range(3):
        tone_lag, symbol_lag = model.lane_correlations(ones, lag)
        assert tone_lag[0][9] == (2 * (8 - (1 << lag)), 0)
        assert tone_lag[1][9] == (16, 0)
        assert symbol_lag[0][9] == (8, 0)


def test_corrected_packing():
    derotated = [[[(-2048, 2047)] * 64 for _ in range(128)] for _ in range(2)]
    derotated[1][5][37] = (3, -1)
    derotated[0][5][37] = (4, 2)
    beats = model.corrected_beats(model.corrected_samples(derotated))
    assert beats[0] & 0xFFFFFFFF == ((8 * 4094) << 16) | 0x8000
    beat = beats[1024 + 8 * 5 + 1]
    assert (beat >> 32) & 0xFFFFFFFF == (8 << 16) | 56


def test_report_fields():
    word = model.report_word(0xABCDEF, 0x123456, 0x5A, 3)
    assert word == 0x035A123456ABCDEF
    word = model.report_word(0xABCDEF, 0x123456, 0x5A, 2, True)
    assert word == 0x065A123456ABCDEF


def test_config_words():
    assert model.CONFIG_SETS[0].pack() == 0x02232401
    for config in model.CONFIG_SETS:
        assert model.Config.unpack(config.pack()) == config


# ----------------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------------

def test_alpha_table():
    for step, alpha in enumerate(model.CORDIC_ALPHA):
        assert alpha == round(TURN * math.atan(2.0 ** -step) / (2.0 * math.pi))


def test_cordic_axes_and_diagonals():
    assert model.cordic_angle((0, 0)) == 0
    for octant in range(8):
        angle = octant * TURN // 8
        for radius in (1 << 16, (1 << 17) - 1, 1 << 30, 3 << 40):
            value = (round(radius * math.cos(2.0 * math.pi * octant / 8)),
                     round(radius * math.sin(2.0 * math.pi * octant / 8)))
            assert phase_error(model.cordic_angle(value), angle) <= 200, (octant, radius)


def test_cordic_circle():
    for step in range(256):
        angle = step * TURN // 256 + 12345
        value = (round(100000 * math.cos(2.0 * math.pi * angle / TURN)),
                 round(100000 * math.sin(2.0 * math.pi * angle / TURN)))
        assert phase_error(model.cordic_angle(value), angle) <= 200


def test_cordic_extremes():
    for value in ((-(1 << 17), -(1 << 17)), ((1 << 17) - 1, -(1 << 17)), (-(1 << 40), 1),
                  ((1 << 33) - 1, (1 << 33) - 1)):
        model.cordic_angle(value)


def test_n16():
    assert model.n16((32767, -32768)) == (32767, -32768)
    assert model.n16((32768, 0)) == (16384, 0)
    assert model.n16((-32769, 5)) == (-16385, 2)


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------

def combined_angles(tone_angle, symbol_angle, seed):
    rng = random.Random(seed)
    tone_slots = [[0] * 64 for _ in range(16)]
    symbol_slots = [[0] * 64 for _ in range(16)]
    for subband in range(16):
        for antenna in range(64):
            for slots, angle in ((tone_slots, tone_angle), (symbol_slots, symbol_angle)):
                magnitude = rng.uniform(200.0, 2040.0)
                value = cmath.rect(magnitude, 2.0 * math.pi * angle / TURN)
                mantissa = (round(value.real), round(value.imag))
                slots[subband][antenna] = model.pack_slot(mantissa, rng.randrange(4))
    tone_mantissas, tone_shifts = model.decode_store(tone_slots, 3)
    symbol_mantissas, symbol_shifts = model.decode_store(symbol_slots, 3)
    rotation = cmath.rect(1.0, 2.0 * math.pi * rng.random())
    sigma = []
    for _ in range(16):
        value = rotation * rng.uniform(300.0, 2040.0)
        sigma.append((round(value.real), round(value.imag)))
    for _ in range(3):
        _, weights, _, sigma, _ = model.sweep(tone_mantissas, tone_shifts, sigma)
    _, tone_values = model.antenna_correlations(tone_mantissas, tone_shifts)
    _, symbol_values = model.antenna_correlations(symbol_mantissas, symbol_shifts)
    result = model.combine(weights, tone_values, symbol_values)
    return model.cordic_angle(result[3]), model.cordic_angle(result[4])


def test_one_angle_gives_that_angle():
    for step in range(12):
        tone_angle = (step * TURN // 12 + 777) % TURN
        symbol_angle = (TURN - 5 * step * TURN // 12 - 333) % TURN
        tone_result, symbol_result = combined_angles(tone_angle, symbol_angle, step)
        assert phase_error(tone_result, tone_angle) <= LSB_1024 // 4, step
        assert phase_error(symbol_result, symbol_angle) <= LSB_1024 // 4, step


def test_all_zero_keeps_sigma():
    mantissas, shifts = model.decode_store([[0] * 64 for _ in range(16)], 0)
    sigma = [(5, -3)] * 16
    _, weights, sums, next_sigma, exponent = model.sweep(mantissas, shifts, sigma)
    assert next_sigma == sigma and exponent == -1
    assert all(weight == (0, 0) for weight in weights)
    zero = [(0, 0)] * 64
    result = model.combine(weights, zero, zero)
    assert model.cordic_angle(result[3]) == 0 and model.cordic_angle(result[4]) == 0


def test_sigma_normalisation():
    sums = [(0, 0)] * 16
    sums[3] = (4095, -9000)
    sigma, exponent = model.normalise_sigma(sums, model.initial_sigma())
    assert exponent == 3
    assert sigma[3] == (512, -1125)
    assert sigma[0] == (0, 0)


# ----------------------------------------------------------------------------
# Known offsets
# ----------------------------------------------------------------------------

def test_known_offsets_single_path():
    cases = ((round(0.3 * TURN), round(-0.12 * TURN) % TURN, False),
             (round(-0.45 * TURN) % TURN, round(0.47 * TURN), False),
             (0, 5000, False),
             (round(-0.21 * TURN) % TURN, round(0.083 * TURN), True))
    for seed, (tau, nu, equal) in enumerate(cases):
        beats = single_path_user(tau, nu, seed=seed, equal=equal)
        for config in model.CONFIG_SETS[:3]:
            result = model.run_user(beats, 0x11, config, TABLE)
            for step in result.passes:
                assert phase_error(step.tau, tau) <= LSB_1024 // 2, (seed, config, step)
                assert phase_error(step.nu, nu) <= LSB_1024 // 2, (seed, config, step)
            assert result.report >> 56 == config.passes


def test_lag_two_first_aliases():
    tau = round(0.3 * TURN)
    beats = single_path_user(tau, 0, seed=9)
    result = model.run_user(beats, 0x11, model.CONFIG_SETS[3], TABLE)
    assert phase_error(result.passes[-1].tau, (tau + TURN // 2) % TURN) <= LSB_1024 // 2


def test_multipath_frequency_unbiased():
    case = UserCase("multipath", "", 0x22, 202, -0.07, 0.031, 6000.0,
                    paths=[(0.0, 1.0), (0.004, 0.6), (0.009, 0.4), (0.015, 0.25),
                           (0.022, 0.12), (0.031, 0.06)])
    clean, noisy = channel(case)
    samples, _ = quantise(noisy, False)
    timing, frequency = true_offsets(case, clean)
    result = model.run_user(model.pack_user(samples), 0x22, model.CONFIG_SETS[0], TABLE)
    for step in result.passes:
        assert phase_error(step.nu, frequency) <= LSB_1024 // 4, step
        assert phase_error(step.tau, timing) <= LSB_1024 // 2, step


def test_corrected_stream_symbol_sum():
    tau = round(0.1 * TURN)
    beats = single_path_user(tau, 0, amplitude=1000.0, seed=4)
    result = model.run_user(beats, 0x11, model.CONFIG_SETS[1], TABLE)
    samples = model.unpack_user(beats)
    first = result.passes[0]
    derotated = model.derotate_pass(samples, TABLE, first.tau, first.nu)
    expected = model.corrected_beats(model.corrected_samples(derotated))
    assert result.beats == expected


# ----------------------------------------------------------------------------
# Zero correlation flag
# ----------------------------------------------------------------------------

def blanked_user(beats, symbols=(0, 1), tone_step=1):
    samples = model.unpack_user(beats)
    for symbol in range(model.NUM_SYMBOLS):
        for tone in range(model.NUM_TONES):
            if symbol in symbols or tone % tone_step:
                samples[symbol][tone] = [(0, 0)] * model.NUM_ANTENNAS
    return model.pack_user(samples)


def test_zero_user_flagged():
    beats = [0] * model.BEATS_PER_USER
    for config in model.CONFIG_SETS:
        result = model.run_user(beats, 0x88, config, TABLE)
        assert all(step.zero_correlation for step in result.passes)
        assert result.report == model.report_word(0, 0, 0x88, config.passes, True)
        assert result.beats == [0] * model.BEATS_PER_USER


def test_blanked_symbol_flags_frequency_only():
    tau = round(-0.11 * TURN) % TURN
    beats = blanked_user(single_path_user(tau, round(0.17 * TURN), seed=5), symbols=(1,))
    for config in model.CONFIG_SETS[:3]:
        result = model.run_user(beats, 0x99, config, TABLE)
        for step in result.passes:
            assert step.zero_correlation and step.symbol_angle == 0 and step.nu == 0
        assert phase_error(result.passes[-1].tau, tau) <= LSB_1024 // 2
        assert result.report >> 58 == 1


def test_flag_kept_from_first_pass():
    tau = round(0.09 * TURN)
    beats = blanked_user(single_path_user(tau, round(-0.15 * TURN), seed=6), symbols=(), tone_step=2)
    result = model.run_user(beats, 0x77, model.CONFIG_SETS[0], TABLE)
    assert [step.zero_correlation for step in result.passes] == [True, False, False]
    assert result.passes[0].tone_angle == 0
    assert (result.report >> 58) & 1 == 1
    result = model.run_user(beats, 0x77, model.CONFIG_SETS[3], TABLE)
    assert not any(step.zero_correlation for step in result.passes)
    assert result.report >> 58 == 0


def test_signal_not_flagged():
    beats = single_path_user(round(0.2 * TURN), round(0.05 * TURN), seed=7)
    for config in model.CONFIG_SETS:
        result = model.run_user(beats, 0x11, config, TABLE)
        assert result.report >> 58 == 0


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAILED %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
