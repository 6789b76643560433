#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# angle_vectors.py
# Angle unit test vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir,
                                "model"))

import tfoe_model as model

LIMIT = 1 << 32


def mask(value, width):
    return value & ((1 << width) - 1)


def random_value(rng):
    width = rng.randrange(1, 34)
    return (rng.randrange(-(1 << (width - 1)), 1 << (width - 1)),
            rng.randrange(-(1 << (width - 1)), 1 << (width - 1)))


def main():
    parser = argparse.ArgumentParser(description="angle unit test vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    # edge cases first: zero, the axes, full scale and one LSB off each axis
    edges = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (LIMIT - 1, 0), (-LIMIT, 0),
             (0, -LIMIT), (-LIMIT, -LIMIT), (LIMIT - 1, LIMIT - 1), (-LIMIT, LIMIT - 1),
             ((1 << 17) - 1, -(1 << 17)), (-(1 << 17), 1), (-5, 0), (-5, -1), (131072, 0)]
    # then Gs zero alone and both zero, each from a clear
    edges += [(3, -7), (0, 0), (0, 0), (0, 0)]
    forced = {0, 8, 9}
    values = edges + [random_value(rng) for _ in range(2 * arguments.count)]
    if len(values) % 2:
        values.append((0, 0))

    # the zero flag is kept from a zero Gt or Gs until the next clear
    lines = []
    tau, nu, zero = 0, 0, 0
    for index in range(0, len(values), 2):
        tone, symbol = values[index], values[index + 1]
        lag = rng.choice((0, 1, 2))
        clear = int(index // 2 in forced or rng.random() < 0.2)
        if clear:
            tau, nu, zero = 0, 0, 0
        tau, nu = model.update_estimate(tau, nu, model.cordic_angle(tone),
                                        model.cordic_angle(symbol), lag)
        zero |= int(tone == (0, 0) or symbol == (0, 0))
        word = (mask(tone[0], 34) | (mask(tone[1], 34) << 34) | (mask(symbol[0], 34) << 68)
                | (mask(symbol[1], 34) << 102) | (lag << 136) | (tau << 138) | (nu << 162)
                | (clear << 186) | (zero << 187))
        lines.append("%047x" % word)
    with open(os.path.join(arguments.out, "angle.hex"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "count.hex"), "w") as handle:
        handle.write("%x\n" % len(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
