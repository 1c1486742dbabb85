#!/usr/bin/env python3
"""Writes the FADD and HADD test vectors into tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atu_ref  # noqa: E402

SEED = 20240613

# cases a file; the testbench reads at most 4096
CASES = 4000


class Cases:
    """Operand pairs of one format, by category."""

    def __init__(self, fmt, generator):
        self.fmt = fmt
        self.random = generator
        self.width = fmt.sign_shift + 1
        self.fraction_mask = (1 << fmt.fraction_bits) - 1
        self.sign_bit = 1 << fmt.sign_shift
        self.pairs = []

    def encode(self, sign, field, fraction):
        return (sign << self.fmt.sign_shift) | (field << self.fmt.fraction_bits) | (fraction & self.fraction_mask)

    def sign(self):
        return self.random.getrandbits(1)

    def normal(self, low=1, high=None):
        high = high or self.fmt.exponent_max - 1
        return self.encode(self.sign(), self.random.randint(low, high), self.random.getrandbits(self.fmt.fraction_bits))

    def subnormal(self):
        return self.encode(self.sign(), 0, self.random.randint(1, self.fraction_mask))

    def nan(self):
        return self.encode(self.sign(), self.fmt.exponent_max, self.random.randint(1, self.fraction_mask))

    def add(self, a, b):
        self.pairs.append((a, b))

    def specials(self):
        top = self.fmt.exponent_max
        magnitudes = [0, 1, self.fraction_mask, self.encode(0, 1, 0), self.encode(0, 1, 1),
                      self.encode(0, self.fmt.bias, 0), self.encode(0, self.fmt.bias, 1 << (self.fmt.fraction_bits - 1)),
                      self.encode(0, top - 1, self.fraction_mask), self.encode(0, top - 1, self.fraction_mask - 1),
                      self.encode(0, top, 0), self.fmt.nan, self.encode(0, top, 1), self.encode(0, top, self.fraction_mask)]
        values = magnitudes + [m | self.sign_bit for m in magnitudes]
        for a in values:
            for b in values:
                self.add(a, b)

    def ties(self, count):
        p = self.fmt.precision
        for _ in range(count):
            a = self.normal(p + 2, self.fmt.exponent_max - 2)
            field = (a >> self.fmt.fraction_bits) & self.fmt.exponent_max
            distance = self.random.randint(1, p)
            fraction = self.random.getrandbits(self.fmt.fraction_bits)
            fraction = (fraction & ~((1 << distance) - 1)) | (1 << (distance - 1))
            sign = a >> self.fmt.sign_shift if self.random.random() < 0.7 else self.sign()
            self.add(a, self.encode(sign, field - distance, fraction))

    def near_ties(self, count):
        for _ in range(count):
            a = self.normal(self.fmt.precision + 2, self.fmt.exponent_max - 2)
            field = (a >> self.fmt.fraction_bits) & self.fmt.exponent_max
            half = self.encode(a >> self.fmt.sign_shift, field - self.fmt.precision, 0)
            self.add(a, half + self.random.choice((-1, 0, 1)))

    def cancellation(self, count):
        for _ in range(count):
            a = self.normal(2, self.fmt.exponent_max - 2)
            b = a ^ self.sign_bit
            mode = self.random.randrange(4)
            if mode == 1:
                b += self.random.randint(-3, 3)
            elif mode == 2:
                b ^= self.random.getrandbits(self.random.randint(1, self.fmt.fraction_bits))
            elif mode == 3:
                b -= 1 << self.fmt.fraction_bits
                b ^= self.random.getrandbits(self.fmt.fraction_bits)
            self.add(a, b)

    def tiny(self, count):
        for _ in range(count):
            a = self.encode(self.sign(), self.random.randint(1, 3), self.random.getrandbits(self.fmt.fraction_bits))
            field = (a >> self.fmt.fraction_bits) & self.fmt.exponent_max
            b = self.encode(1 - (a >> self.fmt.sign_shift), max(1, field + self.random.randint(-1, 1)),
                            self.random.getrandbits(self.fmt.fraction_bits))
            if self.random.random() < 0.5:
                b = (a ^ self.sign_bit) + self.random.randint(-40, 40)
            self.add(a, b)
        two_smallest = self.encode(0, 2, 0)
        smallest = self.encode(0, 1, 0)
        self.add(two_smallest, smallest | self.sign_bit)
        self.add(two_smallest | self.sign_bit, smallest)
        self.add(two_smallest + 1, (smallest + 1) | self.sign_bit)

    def flush(self, count):
        for _ in range(count):
            other = self.random.choice((self.subnormal(), self.normal(), self.normal(1, 3), 0, self.sign_bit))
            pair = (self.subnormal(), other)
            self.add(*(pair if self.random.random() < 0.5 else pair[::-1]))

    def overflow(self, count):
        top = self.fmt.exponent_max - 1
        largest = self.encode(0, top, self.fraction_mask)
        for _ in range(count):
            sign = self.sign() << self.fmt.sign_shift
            a = self.encode(0, self.random.randint(top - 1, top), self.random.getrandbits(self.fmt.fraction_bits)) | sign
            b = self.encode(0, self.random.randint(top - self.fmt.precision - 1, top),
                            self.random.getrandbits(self.fmt.fraction_bits)) | sign
            self.add(a, b)
        for shift in (self.fmt.precision - 1, self.fmt.precision, self.fmt.precision + 1):
            step = self.encode(0, top - shift, 0)
            for sign in (0, self.sign_bit):
                self.add(largest | sign, step | sign)
                self.add(largest | sign, (step - 1) | sign)
                self.add(largest | sign, (step + 1) | sign)

    def infinities(self, count):
        infinity = self.encode(0, self.fmt.exponent_max, 0)
        for _ in range(count):
            other = self.random.choice((self.normal(), self.subnormal(), 0, self.sign_bit, infinity,
                                        infinity | self.sign_bit, self.nan()))
            pair = (infinity | (self.sign() << self.fmt.sign_shift), other)
            self.add(*(pair if self.random.random() < 0.5 else pair[::-1]))

    def nans(self, count):
        for _ in range(count):
            other = self.random.choice((self.normal(), self.subnormal(), 0, self.nan(),
                                        self.encode(self.sign(), self.fmt.exponent_max, 0)))
            pair = (self.nan(), other)
            self.add(*(pair if self.random.random() < 0.5 else pair[::-1]))

    def signed_zeros(self, count):
        for a in (0, self.sign_bit):
            for b in (0, self.sign_bit):
                self.add(a, b)
        for _ in range(count):
            zero = self.random.choice((0, self.sign_bit))
            other = self.random.choice((self.subnormal(), self.normal(), zero ^ self.sign_bit, zero))
            self.add(zero, other)
            a = self.normal()
            self.add(a, a ^ self.sign_bit)

    def random_pairs(self, count):
        for _ in range(count):
            if self.random.random() < 0.5:
                self.add(self.random.getrandbits(self.width), self.random.getrandbits(self.width))
            else:
                a = self.normal(self.fmt.precision + 4, self.fmt.exponent_max - 2)
                field = (a >> self.fmt.fraction_bits) & self.fmt.exponent_max
                b = self.encode(self.sign(), field - self.random.randint(0, self.fmt.precision + 3),
                                self.random.getrandbits(self.fmt.fraction_bits))
                self.add(a, b)

    def build(self):
        self.specials()
        self.ties(350)
        self.near_ties(180)
        self.cancellation(350)
        self.tiny(270)
        self.flush(270)
        self.overflow(180)
        self.infinities(130)
        self.nans(130)
        self.signed_zeros(90)
        self.random_pairs(CASES - len(self.pairs))
        return self.pairs


def write(path, script, lines):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/{script} from model/atu_ref.py, do not edit\n")
        handle.write(f"// {len(lines)} cases, one a line: a, b, expected sum, each a 32-bit hex word ($readmemh)\n")
        for a, b, total in lines:
            handle.write(f"{a:08x} {b:08x} {total:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--output", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    script = os.path.basename(__file__)

    single = Cases(atu_ref.BINARY32, random.Random(SEED)).build()
    lines = [(a, b, atu_ref.fadd32(a, b)) for a, b in single]
    write(os.path.join(args.output, "fadd32.hex"), script, lines)

    # HADD: every line pairs two binary16 cases of different kinds, shuffled apart
    generator = random.Random(SEED + 1)
    high = Cases(atu_ref.BINARY16, generator).build()
    low = list(high)
    generator.shuffle(low)
    pairs = []
    for (a_high, b_high), (a_low, b_low) in zip(high, low):
        pairs.append(((a_high << 16) | a_low, (b_high << 16) | b_low))
    lines = [(a, b, atu_ref.hadd(a, b)) for a, b in pairs]
    write(os.path.join(args.output, "hadd.hex"), script, lines)

    print(f"fadd32.hex: {len(single)} cases, hadd.hex: {len(pairs)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
