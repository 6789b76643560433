#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_vectors.py
# Corner-case users for the core's top-level smoke test
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir,
                                "model"))

import tfoe_model as model


def user_samples(kind, rng):
    samples = [[[(0, 0)] * model.NUM_ANTENNAS for _ in range(model.NUM_TONES)]
               for _ in range(model.NUM_SYMBOLS)]
    for symbol in range(model.NUM_SYMBOLS):
        for tone in range(model.NUM_TONES):
            for antenna in range(model.NUM_ANTENNAS):
                if kind == "noise":
                    value = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                elif kind == "one antenna":
                    value = (9000, -7000) if antenna == 37 else (0, 0)
                elif kind == "full scale":
                    value = (-32768, -32768) if (tone + antenna) % 3 else (32767, -32768)
                else:
                    value = (0, 0)
                samples[symbol][tone][antenna] = value
    return samples


# name, tag, three passes, lags, sweeps
USERS = (
    ("zero", 0xA0, 1, (0, 1, 2), (3, 2, 2)),
    ("noise", 0xA1, 1, (0, 1, 2), (3, 2, 2)),
    ("one antenna", 0xA2, 0, (2, 2, 0), (15, 1, 1)),
    ("full scale", 0xA3, 1, (1, 0, 2), (1, 1, 1)),
)


def main():
    parser = argparse.ArgumentParser(description="core top-level test vectors")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    table = [rng.randrange(1 << 32) for _ in range(model.TABLE_ENTRIES)]
    table[0] = 0x80008000
    table[1] = 0x7FFF8000

    beats = []
    settings = []
    expected_beats = []
    expected_reports = []
    for name, tag, three_passes, lags, sweeps in USERS:
        user_beats = model.pack_user(user_samples(name, rng))
        config = model.Config(three_passes, lags, sweeps)
        result = model.run_user(user_beats, tag, config, table)
        beats += user_beats
        expected_beats += result.beats
        expected_reports.append(result.report)
        control = 1 | (three_passes << 1)
        lag_word = lags[0] | (lags[1] << 2) | (lags[2] << 4)
        sweep_word = sweeps[0] | (sweeps[1] << 4) | (sweeps[2] << 8)
        settings.append(tag | (control << 8) | (lag_word << 16) | (sweep_word << 24))

    def write(name, values, digits):
        with open(os.path.join(arguments.out, name), "w") as handle:
            for value in values:
                handle.write("%0*x\n" % (digits, value))

    write("table.hex", table, 8)
    write("users.hex", beats, 64)
    write("settings.hex", settings, 9)
    write("expect_corr.hex", expected_beats, 32)
    write("expect_report.hex", expected_reports, 16)
    return 0


if __name__ == "__main__":
    sys.exit(main())
