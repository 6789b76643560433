#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tfoe_model.py
# Bit-exact reference model of the estimator
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

NUM_SYMBOLS = 2
NUM_TONES = 128
NUM_ANTENNAS = 64
NUM_GROUPS = 8
NUM_SUBBANDS = 16
TONES_PER_SUBBAND = 8
BEATS_PER_USER = 2048
TABLE_ENTRIES = 256

PHASE_BITS = 24
PHASE_MODULUS = 1 << PHASE_BITS
ACCUMULATOR_BITS = 36
CORDIC_BITS = 21
CORDIC_ITERATIONS = 16

CORDIC_ALPHA = (
    2097152, 1238021, 654136, 332050,
    166669,  83416,   41718,  20860,
    10430,   5215,    2608,   1304,
    652,     326,     163,    81,
)


# ----------------------------------------------------------------------------
# Integer operations
# ----------------------------------------------------------------------------

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def fits(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def cshift(a, shift):
    return (a[0] >> shift, a[1] >> shift)


def crnd_sat(a, shift, width):
    return (sat(rnd(a[0], shift), width), sat(rnd(a[1], shift), width))


def signed_phase(phase):
    return to_signed(phase, PHASE_BITS)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    three_passes: int = 1
    lags: tuple = (0, 1, 2)
    sweeps: tuple = (3, 2, 2)

    @property
    def passes(self):
        return 3 if self.three_passes else 2

    def pack(self):
        word = self.three_passes & 1
        for index in range(3):
            word |= (self.lags[index] & 3) << (8 + 2 * index)
            word |= (self.sweeps[index] & 15) << (16 + 4 * index)
        return word

    @classmethod
    def unpack(cls, word):
        lags = tuple((word >> (8 + 2 * index)) & 3 for index in range(3))
        sweeps = tuple((word >> (16 + 4 * index)) & 15 for index in range(3))
        return cls(word & 1, lags, sweeps)


# The unused third pass of set 3 keeps the reset values.
CONFIG_SETS = (
    Config(1, (0, 1, 2), (3, 2, 2)),
    Config(0, (0, 1, 2), (3, 2, 2)),
    Config(1, (0, 1, 1), (4, 1, 3)),
    Config(0, (1, 2, 2), (1, 15, 2)),
)


# ----------------------------------------------------------------------------
# Phasor table
# ----------------------------------------------------------------------------

def default_phasor_table():
    table = []
    for index in range(TABLE_ENTRIES):
        angle = 2.0 * math.pi * index / 1024.0
        cosine = round(32767.0 * math.cos(angle))
        sine = round(32767.0 * math.sin(angle))
        table.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return table


def table_entry(table, index):
    word = table[index]
    return (to_signed(word, 16), to_signed(word >> 16, 16))


def phase(tau, nu, symbol, tone):
    return (tau * (tone - 64) + nu * symbol) % PHASE_MODULUS


def fold(table, theta):
    index = (theta >> 14) & 0xFF
    quadrant = (theta >> 22) & 3
    cosine, sine = table_entry(table, index)
    if quadrant == 0:
        return (cosine, sine)
    if quadrant == 1:
        return (-sine, cosine)
    if quadrant == 2:
        return (-cosine, -sine)
    return (sine, -cosine)


# ----------------------------------------------------------------------------
# Input beats
# ----------------------------------------------------------------------------

def beat_index(symbol, tone, group):
    return 1024 * symbol + 8 * tone + group


def unpack_beat(beat):
    samples = []
    for slot in range(8):
        word = beat >> (32 * slot)
        samples.append((to_signed(word, 16), to_signed(word >> 16, 16)))
    return samples


def pack_beat(samples):
    beat = 0
    for slot, (real, imag) in enumerate(samples):
        beat |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * slot)
    return beat


def unpack_user(beats):
    """Return x[s][k][a] as (I, Q) from the 2048 input beats."""
    if len(beats) != BEATS_PER_USER:
        raise ValueError("a user is 2048 beats, got %d" % len(beats))
    samples = [[[None] * NUM_ANTENNAS for _ in range(NUM_TONES)] for _ in range(NUM_SYMBOLS)]
    for symbol in range(NUM_SYMBOLS):
        for tone in range(NUM_TONES):
            for group in range(NUM_GROUPS):
                values = unpack_beat(beats[beat_index(symbol, tone, group)])
                for slot in range(8):
                    samples[symbol][tone][8 * group + slot] = values[slot]
    return samples


def pack_user(samples):
    beats = [0] * BEATS_PER_USER
    for symbol in range(NUM_SYMBOLS):
        for tone in range(NUM_TONES):
            for group in range(NUM_GROUPS):
                values = samples[symbol][tone][8 * group:8 * group + 8]
                beats[beat_index(symbol, tone, group)] = pack_beat(values)
    return beats


# ----------------------------------------------------------------------------
# Derotation
# ----------------------------------------------------------------------------

def derotate(sample, phasor):
    real, imag = sample
    cosine, sine = phasor
    y_real = real * cosine + imag * sine
    y_imag = imag * cosine - real * sine
    return crnd_sat((y_real, y_imag), 19, 12)


def derotate_pass(samples, table, tau, nu, trace=None, pass_index=0):
    derotated = [[None] * NUM_TONES for _ in range(NUM_SYMBOLS)]
    for symbol in range(NUM_SYMBOLS):
        for tone in range(NUM_TONES):
            theta = phase(tau, nu, symbol, tone)
            phasor = fold(table, theta)
            row = [derotate(sample, phasor) for sample in samples[symbol][tone]]
            derotated[symbol][tone] = row
            if trace:
                trace("phasor", pass_index, symbol, tone, theta,
                      (theta >> 14) & 0xFF, theta >> 22, phasor[0], phasor[1])
    if trace:
        for symbol in range(NUM_SYMBOLS):
            for tone in range(NUM_TONES):
                for antenna in range(NUM_ANTENNAS):
                    value = derotated[symbol][tone][antenna]
                    trace("y", pass_index, symbol, tone, antenna, value[0], value[1])
    return derotated


# ----------------------------------------------------------------------------
# Lane correlations
# ----------------------------------------------------------------------------

def lane_correlations(derotated, lag):
    """Return At[b][a] and As[b][a] for a tone lag of 2^lag RB-pairs."""
    distance = 1 << lag
    tone_lag = [[(0, 0)] * NUM_ANTENNAS for _ in range(NUM_SUBBANDS)]
    symbol_lag = [[(0, 0)] * NUM_ANTENNAS for _ in range(NUM_SUBBANDS)]
    for subband in range(NUM_SUBBANDS):
        for antenna in range(NUM_ANTENNAS):
            total_t = (0, 0)
            total_s = (0, 0)
            for tone in range(TONES_PER_SUBBAND * subband, TONES_PER_SUBBAND * (subband + 1)):
                if tone >= distance:
                    for symbol in range(NUM_SYMBOLS):
                        term = cmul(derotated[symbol][tone][antenna],
                                    conj(derotated[symbol][tone - distance][antenna]))
                        total_t = cadd(total_t, term)
                term = cmul(derotated[1][tone][antenna], conj(derotated[0][tone][antenna]))
                total_s = cadd(total_s, term)
            for value in total_t + total_s:
                if not fits(value, ACCUMULATOR_BITS):
                    raise OverflowError("correlation accumulator over 36 bits")
            tone_lag[subband][antenna] = total_t
            symbol_lag[subband][antenna] = total_s
    return tone_lag, symbol_lag


# ----------------------------------------------------------------------------
# Correlation store
# ----------------------------------------------------------------------------

def block_float(value):
    """Return (mantissa, exponent) of one correlation."""
    for exponent in range(25):
        if all(-2048 <= (part >> exponent) <= 2047 for part in value):
            return crnd_sat(value, exponent, 12), exponent
    raise OverflowError("no exponent up to 24 fits the correlation")


def pack_slot(mantissa, exponent):
    return (mantissa[0] & 0xFFF) | ((mantissa[1] & 0xFFF) << 12) | ((exponent & 0x1F) << 24)


def unpack_slot(slot):
    return (to_signed(slot, 12), to_signed(slot >> 12, 12)), (slot >> 24) & 0x1F


def store_correlations(correlations):
    """Return the stored slots[b][a] and the largest exponent of the pass."""
    slots = [[0] * NUM_ANTENNAS for _ in range(NUM_SUBBANDS)]
    largest = 0
    for subband in range(NUM_SUBBANDS):
        for antenna in range(NUM_ANTENNAS):
            mantissa, exponent = block_float(correlations[subband][antenna])
            slots[subband][antenna] = pack_slot(mantissa, exponent)
            largest = max(largest, exponent)
    return slots, largest


def memory_words(slots):
    """Return the 256 words of 128 bits of one correlation macro."""
    words = [0] * 256
    for subband in range(NUM_SUBBANDS):
        for antenna in range(NUM_ANTENNAS):
            address = 16 * subband + antenna // 4
            words[address] |= slots[subband][antenna] << (32 * (antenna % 4))
    return words


# ----------------------------------------------------------------------------
# Combiner
# ----------------------------------------------------------------------------

def initial_sigma():
    return [(1024, 0)] * NUM_SUBBANDS


def decode_store(slots, largest):
    """Return mantissas[b][a] and shifts[b][a] (largest exponent less the slot's)."""
    mantissas = [[None] * NUM_ANTENNAS for _ in range(NUM_SUBBANDS)]
    shifts = [[0] * NUM_ANTENNAS for _ in range(NUM_SUBBANDS)]
    for subband in range(NUM_SUBBANDS):
        for antenna in range(NUM_ANTENNAS):
            mantissa, exponent = unpack_slot(slots[subband][antenna])
            mantissas[subband][antenna] = mantissa
            shifts[subband][antenna] = largest - exponent
    return mantissas, shifts


def antenna_weights(mantissas, shifts, sigma):
    """Return Y(a) and w(a) of one sweep."""
    sums = []
    weights = []
    for antenna in range(NUM_ANTENNAS):
        total = (0, 0)
        for subband in range(NUM_SUBBANDS):
            term = cmul(mantissas[subband][antenna], sigma[subband])
            total = cadd(total, cshift(term, shifts[subband][antenna]))
        sums.append(total)
        weights.append(crnd_sat(total, 16, 12))
    return sums, weights


def subband_sums(mantissas, shifts, weights):
    """Return Z(b) of one sweep."""
    sums = []
    for subband in range(NUM_SUBBANDS):
        total = (0, 0)
        for antenna in range(NUM_ANTENNAS):
            term = cmul(conj(mantissas[subband][antenna]), weights[antenna])
            total = cadd(total, cshift(term, shifts[subband][antenna]))
        sums.append(total)
    return sums


def normalise_sigma(sums, sigma):
    """Return the next sigma and its exponent f (-1 when sigma is kept)."""
    if all(value == (0, 0) for value in sums):
        return list(sigma), -1
    exponent = 0
    while not all(-2048 <= (part >> exponent) <= 2047 for value in sums for part in value):
        exponent += 1
    return [crnd_sat(value, exponent, 12) for value in sums], exponent


def sweep(mantissas, shifts, sigma):
    sums, weights = antenna_weights(mantissas, shifts, sigma)
    z_sums = subband_sums(mantissas, shifts, weights)
    next_sigma, exponent = normalise_sigma(z_sums, sigma)
    return sums, weights, z_sums, next_sigma, exponent


def antenna_correlations(mantissas, shifts):
    """Return T(a) and t(a), or U(a) and u(a), the sub-band sums per antenna."""
    sums = []
    values = []
    for antenna in range(NUM_ANTENNAS):
        total = (0, 0)
        for subband in range(NUM_SUBBANDS):
            mantissa = mantissas[subband][antenna]
            term = (mantissa[0] << 12, mantissa[1] << 12)
            total = cadd(total, cshift(term, shifts[subband][antenna]))
        sums.append(total)
        values.append(crnd_sat(total, 16, 12))
    return sums, values


def n16(value):
    exponent = 0
    while not all(fits(part >> exponent, 16) for part in value):
        exponent += 1
    return cshift(value, exponent)


def combine(weights, tone_values, symbol_values):
    """Return Ct, Cs, W, Gt and Gs from w(a), t(a) and u(a)."""
    tone_total = (0, 0)
    symbol_total = (0, 0)
    weight_total = (0, 0)
    for antenna in range(NUM_ANTENNAS):
        tone_total = cadd(tone_total, cmul(conj(weights[antenna]), tone_values[antenna]))
        weight_total = cadd(weight_total, weights[antenna])
        symbol_total = cadd(symbol_total, symbol_values[antenna])
    tone_product = cmul(n16(tone_total), n16(weight_total))
    symbol_product = (symbol_total[0] << 14, symbol_total[1] << 14)
    return tone_total, symbol_total, weight_total, tone_product, symbol_product


# ----------------------------------------------------------------------------
# Angle unit
# ----------------------------------------------------------------------------

def cordic_normalise(value):
    exponent = 0
    while not all(-(1 << 17) <= (part >> exponent) < (1 << 17) for part in value):
        exponent += 1
    return cshift(value, exponent)


def cordic_angle(value, alpha=CORDIC_ALPHA):
    """Return the signed 24-bit angle of a complex value."""
    if value == (0, 0):
        return 0
    x, y = cordic_normalise(value)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << 23
    for step in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + alpha[step]
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - alpha[step]
        if not (fits(x, CORDIC_BITS) and fits(y, CORDIC_BITS)):
            raise OverflowError("CORDIC datapath over 21 bits")
    return signed_phase(z)


def update_estimate(tau, nu, tone_angle, symbol_angle, lag):
    tau = (tau + (tone_angle >> lag)) % PHASE_MODULUS
    nu = (nu + symbol_angle) % PHASE_MODULUS
    return tau, nu


# ----------------------------------------------------------------------------
# Corrected stream and report
# ----------------------------------------------------------------------------

def corrected_samples(derotated):
    """Return r[k][a] = 8 (y(0, k, a) + y(1, k, a))."""
    corrected = [[None] * NUM_ANTENNAS for _ in range(NUM_TONES)]
    for tone in range(NUM_TONES):
        for antenna in range(NUM_ANTENNAS):
            first = derotated[0][tone][antenna]
            second = derotated[1][tone][antenna]
            corrected[tone][antenna] = (8 * (first[0] + second[0]), 8 * (first[1] + second[1]))
    return corrected


def corrected_beats(corrected):
    beats = [0] * BEATS_PER_USER
    for half in range(2):
        for tone in range(NUM_TONES):
            for quad in range(8):
                beat = 0
                for slot in range(4):
                    real, imag = corrected[tone][32 * half + 4 * quad + slot]
                    beat |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * slot)
                beats[1024 * half + 8 * tone + quad] = beat
    return beats


def report_word(tau, nu, tag, passes, zero_correlation=False):
    return ((tau & 0xFFFFFF) | ((nu & 0xFFFFFF) << 24) | ((tag & 0xFF) << 48) | ((passes & 3) << 56)
            | (int(bool(zero_correlation)) << 58))


# ----------------------------------------------------------------------------
# One user
# ----------------------------------------------------------------------------

@dataclass
class PassResult:
    lag: int
    sweeps: int
    tau_in: int
    nu_in: int
    tone_angle: int
    symbol_angle: int
    tau: int
    nu: int
    largest_tone: int
    largest_symbol: int
    zero_correlation: bool


@dataclass
class UserResult:
    passes: list
    beats: list
    report: int


def run_pass(samples, table, tau, nu, lag, sweeps, sigma, trace=None, pass_index=0):
    """Run one pass and return (PassResult, derotated samples, sigma left)."""
    if trace:
        trace("pass", pass_index, lag, sweeps, tau, nu)
    derotated = derotate_pass(samples, table, tau, nu, trace, pass_index)
    tone_lag, symbol_lag = lane_correlations(derotated, lag)
    tone_slots, tone_largest = store_correlations(tone_lag)
    symbol_slots, symbol_largest = store_correlations(symbol_lag)
    if trace:
        for name, values in (("at", tone_lag), ("as", symbol_lag)):
            for subband in range(NUM_SUBBANDS):
                for antenna in range(NUM_ANTENNAS):
                    value = values[subband][antenna]
                    trace(name, pass_index, subband, antenna, value[0], value[1])
        for name, slots in (("tslot", tone_slots), ("sslot", symbol_slots)):
            for subband in range(NUM_SUBBANDS):
                for antenna in range(NUM_ANTENNAS):
                    mantissa, exponent = unpack_slot(slots[subband][antenna])
                    trace(name, pass_index, subband, antenna, mantissa[0], mantissa[1],
                          exponent, "%08x" % slots[subband][antenna])
        trace("emax", pass_index, tone_largest, symbol_largest)
        for subband in range(NUM_SUBBANDS):
            trace("sigma", pass_index, 0, subband, sigma[subband][0], sigma[subband][1])

    tone_mantissas, tone_shifts = decode_store(tone_slots, tone_largest)
    symbol_mantissas, symbol_shifts = decode_store(symbol_slots, symbol_largest)
    weights = None
    for number in range(1, sweeps + 1):
        sums, weights, z_sums, sigma, exponent = sweep(tone_mantissas, tone_shifts, sigma)
        if trace:
            for antenna in range(NUM_ANTENNAS):
                trace("w", pass_index, number, antenna, sums[antenna][0], sums[antenna][1],
                      weights[antenna][0], weights[antenna][1])
            for subband in range(NUM_SUBBANDS):
                trace("z", pass_index, number, subband, z_sums[subband][0], z_sums[subband][1])
            trace("zexp", pass_index, number, exponent)
            for subband in range(NUM_SUBBANDS):
                trace("sigma", pass_index, number, subband, sigma[subband][0], sigma[subband][1])

    tone_sums, tone_values = antenna_correlations(tone_mantissas, tone_shifts)
    symbol_sums, symbol_values = antenna_correlations(symbol_mantissas, symbol_shifts)
    tone_total, symbol_total, weight_total, tone_product, symbol_product = combine(
        weights, tone_values, symbol_values)
    tone_angle = cordic_angle(tone_product)
    symbol_angle = cordic_angle(symbol_product)
    zero_correlation = tone_product == (0, 0) or symbol_product == (0, 0)
    new_tau, new_nu = update_estimate(tau, nu, tone_angle, symbol_angle, lag)
    if trace:
        for name, sums, values in (("t", tone_sums, tone_values), ("u", symbol_sums, symbol_values)):
            for antenna in range(NUM_ANTENNAS):
                trace(name, pass_index, antenna, sums[antenna][0], sums[antenna][1],
                      values[antenna][0], values[antenna][1])
        for name, value in (("ct", tone_total), ("cs", symbol_total), ("wsum", weight_total),
                            ("gt", tone_product), ("gs", symbol_product)):
            trace(name, pass_index, value[0], value[1])
        trace("angle", pass_index, tone_angle, symbol_angle)
        trace("zero", pass_index, int(tone_product == (0, 0)), int(symbol_product == (0, 0)))
        trace("estimate", pass_index, new_tau, new_nu)

    result = PassResult(lag, sweeps, tau, nu, tone_angle, symbol_angle, new_tau, new_nu,
                        tone_largest, symbol_largest, zero_correlation)
    return result, derotated, sigma


def run_user(beats, tag, config, table=None, trace=None):
    """Process one user under one configuration set."""
    if table is None:
        table = default_phasor_table()
    samples = unpack_user(beats)
    tau, nu = 0, 0
    sigma = initial_sigma()
    results = []
    stream = None
    for pass_index in range(config.passes):
        result, derotated, sigma = run_pass(samples, table, tau, nu, config.lags[pass_index],
                                            config.sweeps[pass_index], sigma, trace, pass_index)
        if pass_index == config.passes - 1:
            stream = corrected_beats(corrected_samples(derotated))
        tau, nu = result.tau, result.nu
        results.append(result)
    zero_correlation = any(result.zero_correlation for result in results)
    report = report_word(tau, nu, tag, config.passes, zero_correlation)
    if trace:
        for index, beat in enumerate(stream):
            trace("corr", index, "%032x" % beat)
        trace("report", "%016x" % report)
    return UserResult(results, stream, report)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

DUMP_RECORDS = (
    ("config", "three_passes lag0 lag1 lag2 sweeps0 sweeps1 sweeps2"),
    ("user", "user tag (hex) passes"),
    ("pass", "p lag sweeps tau nu, the estimate that derotates pass p"),
    ("phasor", "p s k theta index quadrant C S"),
    ("y", "p s k a I Q, the derotated and rounded sample"),
    ("at", "p b a I Q, the tone-lag accumulator"),
    ("as", "p b a I Q, the symbol-lag accumulator"),
    ("tslot", "p b a mantissa_I mantissa_Q exponent word (hex)"),
    ("sslot", "p b a mantissa_I mantissa_Q exponent word (hex)"),
    ("emax", "p Et Es"),
    ("sigma", "p n b I Q, at the start of the pass (n = 0) and after sweep n"),
    ("w", "p n a Y_I Y_Q w_I w_Q"),
    ("z", "p n b I Q"),
    ("zexp", "p n f, or f = -1 when every Z(b) is zero and sigma is kept"),
    ("t", "p a T_I T_Q t_I t_Q"),
    ("u", "p a U_I U_Q u_I u_Q"),
    ("ct", "p I Q"),
    ("cs", "p I Q"),
    ("wsum", "p I Q"),
    ("gt", "p I Q"),
    ("gs", "p I Q"),
    ("angle", "p phit phis"),
    ("zero", "p zt zs, 1 where Gt or Gs has both parts zero and its angle is taken as 0"),
    ("estimate", "p tau nu, after the update of pass p"),
    ("corr", "j beat (hex)"),
    ("report", "data (hex)"),
)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def default_cases_folder():
    return os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")


def main(argv=None):
    epilog = "records of --dump, one a line, decimal unless marked hex:\n" + "\n".join(
        "  %-9s %s" % record for record in DUMP_RECORDS)
    parser = argparse.ArgumentParser(description="Suzhou-TFOE reference model", epilog=epilog,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dump", type=int, metavar="USER", required=True,
                        help="user of the test cases to run and print")
    parser.add_argument("--config", type=int, default=0, metavar="C",
                        help="configuration set of the test cases")
    parser.add_argument("--cases", default=default_cases_folder(), metavar="FOLDER",
                        help="folder of the test case files")
    parser.add_argument("--records", default="", metavar="NAMES",
                        help="comma-separated record names to print (all by default)")
    arguments = parser.parse_args(argv)

    table = read_hex(os.path.join(arguments.cases, "phasor_table.hex"))
    users = read_hex(os.path.join(arguments.cases, "users.hex"))
    tags = read_hex(os.path.join(arguments.cases, "user_tags.hex"))
    configs = read_hex(os.path.join(arguments.cases, "config.hex"))
    if not 0 <= arguments.dump < len(tags):
        parser.error("user %d is not in the test cases" % arguments.dump)
    if not 0 <= arguments.config < len(configs):
        parser.error("configuration set %d is not in the test cases" % arguments.config)
    wanted = set(name for name in arguments.records.split(",") if name)

    def trace(name, *fields):
        if not wanted or name in wanted:
            sys.stdout.write(" ".join([name] + [str(field) for field in fields]) + "\n")

    config = Config.unpack(configs[arguments.config])
    user = arguments.dump
    beats = users[BEATS_PER_USER * user:BEATS_PER_USER * (user + 1)]
    trace("config", config.three_passes, *config.lags, *config.sweeps)
    trace("user", user, "%02x" % tags[user], config.passes)
    run_user(beats, tags[user], config, table, trace)
    return 0


if __name__ == "__main__":
    sys.exit(main())
