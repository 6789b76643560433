#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate_cases.py
# Test users and expected results from the model
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tfoe_model as model

TURN = model.PHASE_MODULUS
LSB_1024 = TURN // 1024


# ----------------------------------------------------------------------------
# Channel models
# ----------------------------------------------------------------------------

@dataclass
class UserCase:
    name: str
    description: str
    tag: int
    seed: int
    timing: float
    frequency: float
    rms: float
    paths: list = field(default_factory=lambda: [(0.0, 1.0)])
    snr_db: float = None
    antenna_spread_db: float = 0.0
    equal_antennas: bool = False
    tone_shape: bool = False
    clip: bool = False
    tone_step: int = 1
    blanked_symbols: tuple = ()


# The path list holds (excess slope in turns per RB-pair, relative power).
USERS = (
    UserCase("single path", "noise-free single path, timing slope beyond the range of a lag of 2",
             0x11, 101, 0.30, -0.12, 9000.0),
    UserCase("multipath", "random six-path channel with noise at 12 dB",
             0x22, 202, -0.07, 0.031, 6000.0,
             paths=[(0.0, 1.0), (0.004, 0.6), (0.009, 0.4), (0.015, 0.25), (0.022, 0.12),
                    (0.031, 0.06)],
             snr_db=12.0),
    UserCase("frequency edge", "frequency offset near the half-turn limit, three paths, noise at 6 dB",
             0x33, 303, 0.18, 0.47, 6000.0,
             paths=[(0.0, 1.0), (0.006, 0.5), (0.014, 0.3)],
             snr_db=6.0),
    UserCase("equal antennas", "every antenna equal, noise-free, tone-dependent magnitude",
             0x44, 404, -0.21, 0.083, 9000.0, equal_antennas=True, tone_shape=True),
    UserCase("low amplitude", "low amplitude, 30 dB antenna spread, fades, noise at 15 dB",
             0x55, 505, 0.05, -0.20, 160.0,
             paths=[(0.0, 1.0), (0.006, 0.8), (0.013, 0.6), (0.021, 0.5)],
             snr_db=15.0, antenna_spread_db=30.0),
    UserCase("full scale", "noise-free single path above full scale, clipped to 16 bits",
             0x66, 606, -0.37, 0.26, 40000.0, clip=True),
    UserCase("even tones", "noise-free single path on even RB-pairs only, odd RB-pairs zero",
             0x77, 707, 0.09, -0.15, 9000.0, tone_step=2),
    UserCase("absent", "no energy on any antenna, every estimate zero",
             0x88, 808, 0.0, 0.0, 0.0),
    UserCase("symbol blanked", "noise-free single path, second symbol blanked to zero",
             0x99, 909, -0.11, 0.17, 6000.0, blanked_symbols=(1,)),
)


def gaussian(rng, sigma):
    radius = sigma * math.sqrt(-2.0 * math.log(1.0 - rng.random()))
    angle = 2.0 * math.pi * rng.random()
    return complex(radius * math.cos(angle), radius * math.sin(angle)) / math.sqrt(2.0)


def phase_word(turns):
    return round(turns * TURN) % TURN


def channel(case):
    """Return the unscaled noise-free channel H[s][k][a] and the scaled noisy samples."""
    rng = random.Random(case.seed)
    timing = phase_word(case.timing)
    frequency = phase_word(case.frequency)
    total_power = sum(power for _, power in case.paths)

    antenna_gain = []
    for antenna in range(model.NUM_ANTENNAS):
        level_db = -case.antenna_spread_db * rng.random()
        antenna_gain.append(10.0 ** (level_db / 20.0))
    path_gain = []
    for antenna in range(model.NUM_ANTENNAS):
        if len(case.paths) == 1:
            magnitude = 0.6 + 0.4 * rng.random()
            gains = [cmath.rect(magnitude, 2.0 * math.pi * rng.random())]
        else:
            gains = [gaussian(rng, math.sqrt(power / total_power)) for _, power in case.paths]
        path_gain.append([antenna_gain[antenna] * gain for gain in gains])
    if case.equal_antennas:
        path_gain = [path_gain[0]] * model.NUM_ANTENNAS

    clean = [[[0j] * model.NUM_ANTENNAS for _ in range(model.NUM_TONES)]
             for _ in range(model.NUM_SYMBOLS)]
    for symbol in range(model.NUM_SYMBOLS):
        for tone in range(model.NUM_TONES):
            shape = 1.0
            if case.tone_shape:
                shape = 0.65 + 0.35 * math.cos(2.0 * math.pi * tone / 48.0)
            rotation = 2.0 * math.pi * (timing * (tone - 64) + frequency * symbol) / TURN
            for antenna in range(model.NUM_ANTENNAS):
                value = 0j
                for (slope, _), gain in zip(case.paths, path_gain[antenna]):
                    value += gain * cmath.exp(1j * (rotation + 2.0 * math.pi * slope * (tone - 64)))
                if tone % case.tone_step or symbol in case.blanked_symbols:
                    value = 0j
                clean[symbol][tone][antenna] = shape * value

    power = sum(abs(value) ** 2 for row in clean for tone in row for value in tone)
    scale = case.rms / math.sqrt(power / (2 * model.NUM_TONES * model.NUM_ANTENNAS))
    noise_sigma = 0.0
    if case.snr_db is not None:
        noise_sigma = case.rms * 10.0 ** (-case.snr_db / 20.0)
    noisy = [[[scale * value + (gaussian(rng, noise_sigma) if noise_sigma else 0j)
               for value in tone] for tone in row] for row in clean]
    return clean, noisy


def quantise(noisy, clip):
    samples = []
    saturated = 0
    for row in noisy:
        symbol_samples = []
        for tone in row:
            tone_samples = []
            for value in tone:
                real, imag = round(value.real), round(value.imag)
                if not clip and not (model.fits(real, 16) and model.fits(imag, 16)):
                    raise ValueError("sample over 16 bits without clipping")
                if not (model.fits(real, 16) and model.fits(imag, 16)):
                    saturated += 1
                tone_samples.append((model.sat(real, 16), model.sat(imag, 16)))
            symbol_samples.append(tone_samples)
        samples.append(symbol_samples)
    return samples, saturated


def true_offsets(case, clean):
    """Return the timing and frequency truth as 24-bit phase words.

    The timing truth of a multipath channel is the angle of its noise-free
    lag-1 correlation summed over every antenna, tone and symbol.
    """
    frequency = phase_word(case.frequency)
    if len(case.paths) == 1:
        return phase_word(case.timing), frequency
    total = 0j
    for row in clean:
        for tone in range(1, model.NUM_TONES):
            for antenna in range(model.NUM_ANTENNAS):
                total += row[tone][antenna] * row[tone - 1][antenna].conjugate()
    return round(cmath.phase(total) / (2.0 * math.pi) * TURN) % TURN, frequency


def derotation_saturation(samples, table, tau, nu):
    count = 0
    for symbol in range(model.NUM_SYMBOLS):
        for tone in range(model.NUM_TONES):
            phasor = model.fold(table, model.phase(tau, nu, symbol, tone))
            for real, imag in samples[symbol][tone]:
                y_real = real * phasor[0] + imag * phasor[1]
                y_imag = imag * phasor[0] - real * phasor[1]
                if not all(model.fits(model.rnd(part, 19), 12) for part in (y_real, y_imag)):
                    count += 1
    return count


def first_pass_levels(samples, table):
    """Return the mean part magnitude of y and the count of exponent-0 tone-lag slots."""
    derotated = model.derotate_pass(samples, table, 0, 0)
    parts = [abs(part) for row in derotated for tone in row for value in tone for part in value]
    tone_lag, _ = model.lane_correlations(derotated, 0)
    slots, _ = model.store_correlations(tone_lag)
    zero_exponent = sum(1 for row in slots for slot in row if model.unpack_slot(slot)[1] == 0)
    return sum(parts) / len(parts), zero_exponent


def error_lsb(estimate, truth):
    return model.signed_phase(estimate - truth) / LSB_1024


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word))


USER_RULE = "====  ====  ===============  ==========  ==========  " + "=" * 68


def readme_text(cases, truths, errors, saturation, low_level):
    lines = []
    add = lines.append
    add(".. " + "-" * 76)
    add(".. README.rst")
    add(".. Generated test cases of the estimator")
    add(".. " + "-" * 76)
    add("")
    add("====================")
    add("Generated test cases")
    add("====================")
    add("")
    add("The files in this folder are generated by ``make cases`` (python3")
    add("model/generate_cases.py) from the reference model and are committed with their")
    add("generator. They must not be edited by hand, and a change of the model or of the")
    add("users is followed by a new run of the generator. The testbench reads them with")
    add("``$readmemh`` from the project's root. Every file is plain hex, one word a line.")
    add("")
    add("1. Files")
    add("========")
    add("")
    add("The table below lists the files and their words.")
    add("")
    add("======================  ========================================================")
    add("File                    Content")
    add("======================  ========================================================")
    add("phasor_table.hex        256 words of 8 digits, entry i = {sine, cosine} of 2 pi i /")
    add("                        1024, each round(32767 cos) or round(32767 sin)")
    add("users.hex               %d users of 2048 beats of 64 digits, beat n of user u at" % len(cases))
    add("                        line 2048 u + n, bit 0 in the rightmost digit")
    add("user_tags.hex           one tag of 2 digits per user")
    add("config.hex              one configuration set of 8 digits per line (section 3)")
    add("expect_corr_C.hex       corrected beats of 32 digits under set C, beat j of user u")
    add("                        at line 2048 u + j")
    add("expect_report_C.hex     report word of 16 digits of each user under set C")
    add("kept_sweeps.hex         count of 2 digits of the sweeps in which every Z(b) is")
    add("                        zero and sigma is kept, of user u under set C at line")
    add("                        %d C + u" % len(cases))
    add("======================  ========================================================")
    add("")
    add("2. Users")
    add("========")
    add("")
    add("Each user is made from a channel model with a fixed seed. The truth is the")
    add("injected timing slope and frequency offset. For a multipath channel the timing")
    add("truth is the angle of the noise-free lag-1 correlation summed over every antenna,")
    add("tone and symbol. Phases are in turns. The users are listed below.")
    add("")
    add(USER_RULE)
    add("User  Tag   Name             Timing      Frequency   Channel")
    add(USER_RULE)
    for index, case in enumerate(cases):
        timing, frequency = truths[index]
        add("%-4d  0x%02x  %-15s  %+.6f   %+.6f   %s" % (
            index, case.tag, case.name, model.signed_phase(timing) / TURN,
            model.signed_phase(frequency) / TURN, case.description))
    add(USER_RULE)
    add("")
    add("The input samples of user 5 are clipped to 16 bits in %d places, and under set 0" % saturation[0])
    add("its last pass saturates %d derotated samples (sat12). In the first pass of user 4" % saturation[1])
    add("a part of a derotated sample averages %.1f LSB in magnitude, and %d of the 1024" % low_level[:2])
    add("tone-lag slots have exponent 0.")
    add("")
    even = [index for index, case in enumerate(cases) if case.tone_step == 2][0]
    add("User %d has signal on even RB-pairs only, so every tone-lag correlation of a pass" % even)
    add("with a lag field of 0 is zero. Every Z(b) of the sweeps of that pass is then zero,")
    add("sigma keeps its start value, and the next pass, at a longer lag, starts from it.")
    add("Gt of that pass is zero, so the report of user %d carries ZERO_CORRELATION under" % even)
    add("every set whose first lag field is 0.")
    add("")
    absent = [index for index, case in enumerate(cases) if case.rms == 0.0][0]
    blanked = [index for index, case in enumerate(cases) if case.blanked_symbols][0]
    add("User %d carries no energy on any antenna. Gt and Gs of every pass are zero, and" % absent)
    add("the report gives a zero estimate with ZERO_CORRELATION set. User %d has its" % blanked)
    add("second symbol blanked, so Gs is zero in every pass while Gt is not: the timing")
    add("is estimated, the frequency stays 0 and the report carries the flag.")
    add("")
    add("3. Configuration sets")
    add("=====================")
    add("")
    add("A line of config.hex holds THREE_PASSES in bit 0, LAG0 to LAG2 in bits [9:8],")
    add("[11:10] and [13:12], and SWEEPS0 to SWEEPS2 in bits [19:16], [23:20] and")
    add("[27:24]. The unused third pass of set 3 keeps the reset values. The sets are")
    add("listed below.")
    add("")
    add("===  ==========  ======  =======  ==========  ===================================")
    add("Set  Word        Passes  Lags     Sweeps      Use")
    add("===  ==========  ======  =======  ==========  ===================================")
    uses = ("reset default", "two passes, default lags and sweeps",
            "repeated lag, uneven sweeps", "longest sweep count, lag 2 first")
    for index, config in enumerate(model.CONFIG_SETS):
        add("%-3d  0x%08x  %-6d  %d,%d,%d    %2d,%2d,%2d    %s" % (
            index, config.pack(), config.passes, *config.lags, *config.sweeps, uses[index]))
    add("===  ==========  ======  =======  ==========  ===================================")
    add("")
    add("4. Estimation errors")
    add("====================")
    add("")
    aliased = [str(index) for index in range(len(cases)) if abs(errors[index][3][0]) > 256]
    add("The table gives the error of the reported estimate against the truth, in units")
    add("of 1/1024 turn, as timing / frequency. A first pass at lag 2 (set 3) cannot")
    subject = ("user %s is" if len(aliased) == 1 else "users %s are") % " and ".join(aliased)
    add("resolve a timing slope of more than a quarter turn, so %s off by" % subject)
    add("half a turn there, which is the expected result. The frequency error of user")
    add("%d is its whole offset, because the blanked symbol leaves nothing to estimate it" % blanked)
    add("from.")
    add("")
    cells = [["%+7.2f / %+.2f" % errors[index][config] for config in range(len(model.CONFIG_SETS))]
             for index in range(len(cases))]
    width = max(15, max(len(cell) for row in cells for cell in row))
    rule = "====  " + "  ".join("=" * width for _ in model.CONFIG_SETS)
    add(rule)
    add("User  " + "  ".join("%-*s" % (width, "Set %d" % index) for index in range(len(model.CONFIG_SETS))).rstrip())
    add(rule)
    for index, row in enumerate(cells):
        add("%-4d  " % index + "  ".join("%-*s" % (width, cell) for cell in row).rstrip())
    add(rule)
    add("")
    add("5. Model dump")
    add("=============")
    add("")
    add("``python3 model/tfoe_model.py --dump USER --config C`` runs one user of these files")
    add("and prints its intermediate values, one record a line, the record name first.")
    add("``--records NAME,...`` keeps only the named records. Fields are decimal unless")
    add("marked hex, a complex value is its I part followed by its Q part, phases are")
    add("unsigned 24-bit words and angles are signed. p is the pass, s the symbol, k the")
    add("tone, a the antenna, b the sub-band and n the sweep. The records are listed below.")
    add("")
    add("=========  ====================================================================")
    add("Record     Fields")
    add("=========  ====================================================================")
    for name, fields in model.DUMP_RECORDS:
        add("%-9s  %s" % (name, fields))
    add("=========  ====================================================================")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the estimator's test cases")
    default_out = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
    parser.add_argument("--out", default=default_out, metavar="FOLDER", help="output folder")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)

    table = model.default_phasor_table()
    write_hex(os.path.join(arguments.out, "phasor_table.hex"), table, 8)
    write_hex(os.path.join(arguments.out, "config.hex"),
              [config.pack() for config in model.CONFIG_SETS], 8)
    write_hex(os.path.join(arguments.out, "user_tags.hex"), [case.tag for case in USERS], 2)

    all_beats = []
    truths = []
    clipped_total = 0
    for case in USERS:
        clean, noisy = channel(case)
        samples, clipped = quantise(noisy, case.clip)
        clipped_total += clipped
        if case.name == "low amplitude":
            low_level = first_pass_levels(samples, table)
        all_beats.append(model.pack_user(samples))
        truths.append(true_offsets(case, clean))
    write_hex(os.path.join(arguments.out, "users.hex"),
              [beat for beats in all_beats for beat in beats], 64)

    errors = [[None] * len(model.CONFIG_SETS) for _ in USERS]
    kept = []
    for config_index, config in enumerate(model.CONFIG_SETS):
        stream = []
        reports = []
        for user, case in enumerate(USERS):
            exponents = []

            def keep_exponent(name, *fields):
                if name == "zexp":
                    exponents.append(fields[2])

            result = model.run_user(all_beats[user], case.tag, config, table, keep_exponent)
            kept.append(exponents.count(-1))
            stream.extend(result.beats)
            reports.append(result.report)
            timing, frequency = truths[user]
            print("set %d user %d truth tau %+.6f nu %+.6f turn" % (
                config_index, user, model.signed_phase(timing) / TURN,
                model.signed_phase(frequency) / TURN))
            for number, step in enumerate(result.passes):
                print("  pass %d lag %d tau %06x nu %06x  error tau %+8.3f nu %+8.3f (1/1024 turn)" % (
                    number, step.lag, step.tau, step.nu, error_lsb(step.tau, timing),
                    error_lsb(step.nu, frequency)))
            final = result.passes[-1]
            errors[user][config_index] = (error_lsb(final.tau, timing), error_lsb(final.nu, frequency))
            if config_index == 0 and case.clip:
                samples = model.unpack_user(all_beats[user])
                saturation = (clipped_total, derotation_saturation(
                    samples, table, final.tau_in, final.nu_in))
        write_hex(os.path.join(arguments.out, "expect_corr_%d.hex" % config_index), stream, 32)
        write_hex(os.path.join(arguments.out, "expect_report_%d.hex" % config_index), reports, 16)
    write_hex(os.path.join(arguments.out, "kept_sweeps.hex"), kept, 2)

    with open(os.path.join(arguments.out, "README.rst"), "w") as handle:
        handle.write(readme_text(USERS, truths, errors, saturation, low_level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
