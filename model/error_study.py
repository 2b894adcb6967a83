import argparse
import cmath
import math
import random

import birch_sau_model as model

LIMIT = model.RANGE_LIMIT - 1


def white_samples(rng):
    return [complex(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(2)]


# tone of at most 1/8 cycle per sample
def tone_samples(rng):
    amplitude = 32767 * rng.uniform(0.5, 1.0)
    step = rng.uniform(-math.pi / 4, math.pi / 4)
    start = rng.uniform(0, 2 * math.pi)
    tone = [amplitude * cmath.exp(1j * (start + step * m)) for m in range(2)]
    return [complex(round(value.real), round(value.imag)) for value in tone]


def wrap(angle):
    return (angle + math.pi) % (2 * math.pi) - math.pi


class Figures:
    def __init__(self):
        self.peak = 0.0
        self.square = 0.0
        self.count = 0

    def add(self, value):
        self.peak = max(self.peak, abs(value))
        self.square += value * value
        self.count += 1

    @property
    def rms(self):
        return math.sqrt(self.square / self.count)


def study(rng, cases, samples, k_limit):
    arithmetic = model.LaneArithmetic(pitch=0)
    names = ("phase index", "phase", "interpolation rounding", "interpolation",
             "contribution datapath", "contribution")
    figures = {name: Figures() for name in names}
    bias = 0j

    for _ in range(cases):
        window = model.Window(
            bx=rng.randint(-LIMIT, LIMIT),
            by=rng.randint(-LIMIT, LIMIT),
            bz=rng.randint(-LIMIT, LIMIT),
            k=rng.randrange(k_limit),
            first=0,
            last=model.WINDOW_SAMPLES - 1,
            empty=False,
        )
        R = arithmetic.range_of(window, 0)
        D = rng.randrange(16 * (model.WINDOW_SAMPLES - 1))
        if D > R:
            continue
        window.r0 = R - D

        # only the two samples that the operation reads are drawn
        values = [None] * model.WINDOW_SAMPLES
        values[D >> 4:(D >> 4) + 2] = samples(rng)
        window.samples = [value and (int(value.real), int(value.imag)) for value in values]
        result = arithmetic.evaluate(window, 0)
        assert result.valid

        # floating-point backprojection
        exact_range = math.sqrt(result.square)
        position = (exact_range - window.r0) / 16
        n = math.floor(position)
        assert n == result.n
        low, high = values[n], values[n + 1]
        interpolated = low + (high - low) * (position - n)
        angle = 2 * math.pi * exact_range * window.k / 65536
        exact = interpolated * cmath.exp(1j * angle)

        # the same with the integer range of step 3
        stepped = low + (high - low) * result.f / 16
        stepped_angle = 2 * math.pi * result.phase / 65536
        stepped_exact = stepped * cmath.exp(1j * stepped_angle)

        rotation_angle = math.atan2(result.s, result.c)
        fixed = complex(result.cI, result.cQ)
        figures["phase index"].add(wrap(rotation_angle - stepped_angle))
        figures["phase"].add(wrap(rotation_angle - angle))
        figures["interpolation rounding"].add(abs(complex(result.vI, result.vQ) - stepped))
        figures["interpolation"].add(abs(complex(result.vI, result.vQ) - interpolated))
        figures["contribution datapath"].add(abs(fixed - stepped_exact))
        figures["contribution"].add(abs(fixed - exact))

        # floors of steps 7 and 9 against the table's own rotation
        bias += fixed - stepped * complex(result.c, result.s) / 32768
    return figures, bias / figures["phase"].count


SCENARIOS = (
    ("white samples, any k", white_samples, 1 << 16),
    ("tone samples, k below 1024", tone_samples, 1 << 10),
)

ROWS = (
    ("phase index", "rotation phase, integer R", "rad"),
    ("phase", "rotation phase, exact R", "rad"),
    ("interpolation rounding", "interpolation, integer R", "LSB"),
    ("interpolation", "interpolation, exact R", "LSB"),
    ("contribution datapath", "contribution, integer R", "LSB"),
    ("contribution", "contribution, exact R", "LSB"),
)


def main():
    parser = argparse.ArgumentParser(description="Error of the lane arithmetic against floating point.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=100000)
    arguments = parser.parse_args()

    print(f"seed {arguments.seed}, {arguments.cases} cases per scenario")
    for label, samples, k_limit in SCENARIOS:
        rng = random.Random(f"{arguments.seed}:{label}")
        figures, bias = study(rng, arguments.cases, samples, k_limit)
        print()
        print(f"{label}, {figures['phase'].count} cases")
        print(f"  {'quantity':28s} {'max':>10s} {'rms':>10s}")
        for key, name, unit in ROWS:
            figure = figures[key]
            print(f"  {name:28s} {figure.peak:10.5f} {figure.rms:10.5f}  {unit}")
            if unit == "rad":
                print(f"  {'':28s} {math.degrees(figure.peak):10.4f} {math.degrees(figure.rms):10.4f}  deg")
        print(f"  mean floor error of cI and cQ {bias.real:.3f} and {bias.imag:.3f} LSB")


if __name__ == "__main__":
    main()
