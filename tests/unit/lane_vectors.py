#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_vectors.py
# Lane unit test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import cmath
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir,
                                "model"))

import tfoe_model as model


def mask(value, width):
    return value & ((1 << width) - 1)


def complex_word(value, width):
    return mask(value[0], width) | (mask(value[1], width) << width)


def random_user(rng):
    """Samples of a plane wave over tones and antennas, with noise and a few full-scale values."""
    samples = [[[None] * model.NUM_ANTENNAS for _ in range(model.NUM_TONES)]
               for _ in range(model.NUM_SYMBOLS)]
    slope = rng.uniform(-0.4, 0.4)
    offset = rng.uniform(-0.4, 0.4)
    for symbol in range(model.NUM_SYMBOLS):
        for tone in range(model.NUM_TONES):
            for antenna in range(model.NUM_ANTENNAS):
                gain = 6000.0 * (1.0 + 0.5 * ((antenna * 7) % 5))
                value = gain * cmath.exp(2j * cmath.pi * (slope * tone + offset * symbol
                                                            + 0.37 * antenna))
                value += complex(rng.gauss(0, 800), rng.gauss(0, 800))
                real = max(-32768, min(32767, int(round(value.real))))
                imag = max(-32768, min(32767, int(round(value.imag))))
                if rng.random() < 0.002:
                    real, imag = rng.choice(((-32768, -32768), (32767, -32768), (-32768, 32767)))
                samples[symbol][tone][antenna] = (real, imag)
    return samples


def write_lines(folder, name, values, width):
    digits = (width + 3) // 4
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description="lane unit test vectors")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lanes = arguments.lanes
    lane = arguments.lane
    groups = 4 // lanes
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    table = model.default_phasor_table()
    samples = random_user(rng)
    tau = rng.randrange(model.PHASE_MODULUS)
    nu = rng.randrange(model.PHASE_MODULUS)
    lag = rng.choice((0, 1, 2))

    # lane pass
    derotated = model.derotate_pass(samples, table, tau, nu)
    tone_lag, symbol_lag = model.lane_correlations(derotated, lag)
    corrected = model.corrected_samples(derotated)

    words = []
    controls = []
    expected_samples = []
    expected_flush = []
    for half in range(2):
        for tone in range(model.NUM_TONES):
            for index in range(groups):
                group = lane + lanes * index + 4 * half
                for symbol in range(2):
                    beat = [samples[symbol][tone][8 * group + slot] for slot in range(8)]
                    cosine, sine = model.fold(table, model.phase(tau, nu, symbol, tone))
                    words.append(model.pack_beat(beat))
                    control = (symbol
                               | (index << 1)
                               | (int(tone >= (1 << lag)) << 2)
                               | (int(tone % 8 == 0) << 3)
                               | (int(tone % 8 == 7) << 4)
                               | (1 << 5)
                               | (mask(cosine, 17) << 6)
                               | (mask(sine, 17) << 23))
                    controls.append(control)
                for slot in range(8):
                    expected_samples.append(complex_word(corrected[tone][8 * group + slot], 16))
                if tone % 8 == 7:
                    subband = tone // 8
                    for slot in range(8):
                        antenna = 8 * group + slot
                        expected_flush.append(complex_word(tone_lag[subband][antenna], 36)
                                              | (complex_word(symbol_lag[subband][antenna], 36) << 72))

    write_lines(arguments.out, "word_data.hex", words, 256)
    write_lines(arguments.out, "word_control.hex", controls, 40)
    write_lines(arguments.out, "expected_sample.hex", expected_samples, 32)
    write_lines(arguments.out, "expected_flush.hex", expected_flush, 144)

    # two sweeps, the second the last of the pass
    tone_slots, tone_largest = model.store_correlations(tone_lag)
    symbol_slots, symbol_largest = model.store_correlations(symbol_lag)
    tone_words = model.memory_words(tone_slots)
    symbol_words = model.memory_words(symbol_slots)
    mantissas, shifts = model.decode_store(tone_slots, tone_largest)
    symbol_mantissas, symbol_shifts = model.decode_store(symbol_slots, symbol_largest)
    _, tone_values = model.antenna_correlations(mantissas, shifts)
    _, symbol_values = model.antenna_correlations(symbol_mantissas, symbol_shifts)

    sigma = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(16)]
    sigma[3] = (-2048, -2048)
    comb_tone = []
    comb_symbol = []
    comb_control = []
    expected_z = []
    expected_weight = []
    expected_product = []
    for number in range(2):
        last = number == 1
        _, weights = model.antenna_weights(mantissas, shifts, sigma)
        for quad in range(16):
            for subband in range(16):
                for slot in range(groups):
                    comb_tone.append(tone_words[16 * subband + quad])
                    comb_symbol.append(symbol_words[16 * subband + quad])
                    control = (int(quad == 0 and subband == 0 and slot == 0)
                               | (int(subband == 0) << 1)
                               | (int(subband == 15) << 2)
                               | (slot << 3)
                               | (int(last) << 4)
                               | (complex_word(sigma[subband], 12) << 5)
                               | (tone_largest << 29)
                               | (symbol_largest << 34))
                    comb_control.append(control)
            for subband in range(16):
                for slot in range(groups):
                    antenna = 4 * quad + lane + lanes * slot
                    term = model.cmul(model.conj(mantissas[subband][antenna]), weights[antenna])
                    expected_z.append(complex_word(model.cshift(term, shifts[subband][antenna]), 25))
            if last:
                for slot in range(groups):
                    antenna = 4 * quad + lane + lanes * slot
                    expected_weight.append(complex_word(weights[antenna], 12)
                                           | (complex_word(symbol_values[antenna], 12) << 24))
                    product = model.cmul(model.conj(weights[antenna]), tone_values[antenna])
                    expected_product.append(complex_word(product, 34))
        z_sums = model.subband_sums(mantissas, shifts, weights)
        sigma, _ = model.normalise_sigma(z_sums, sigma)

    # products for the combiner
    externals = []
    for _ in range(4):
        x = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        p = (rng.randrange(-32768, 32769), rng.randrange(-32768, 32769))
        externals.append(complex_word(x, 16) | (complex_word(p, 17) << 32))
        expected_product.append(complex_word(model.cmul(x, model.conj(p)), 34) | (1 << 68))
    externals.append(complex_word((-32768, -32768), 16) | (complex_word((32768, 32768), 17) << 32))
    expected_product.append(complex_word(model.cmul((-32768, -32768), (32768, -32768)), 34) | (1 << 68))

    write_lines(arguments.out, "comb_tone.hex", comb_tone, 128)
    write_lines(arguments.out, "comb_symbol.hex", comb_symbol, 128)
    write_lines(arguments.out, "comb_control.hex", comb_control, 39)
    write_lines(arguments.out, "expected_z.hex", expected_z, 50)
    write_lines(arguments.out, "expected_weight.hex", expected_weight, 48)
    write_lines(arguments.out, "external.hex", externals, 66)
    write_lines(arguments.out, "expected_product.hex", expected_product, 69)
    write_lines(arguments.out, "lag.hex", [lag], 2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
