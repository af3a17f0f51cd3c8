#!/usr/bin/env python3
# ============================================================================
# scale_cases.py  generates and checks the column scale select cases
# ============================================================================
import argparse
import cmath
import filecmp
import os
import struct
import subprocess
import sys
import tempfile
from fractions import Fraction
import random

MAX_ANTENNAS = 32
REFERENCE_AMPLITUDE = 1000
CASE_CLASS = "scale-rule"

# A pivot's deficiency decision must sit at least this factor away from the
# threshold under every scale rule, so binary32 rounding of s never decides it.
MARGIN = Fraction(2)


# ---- random numbers --------------------------------------------------------
# Only random.Random.random() is used, because it is the one generator call
# whose sequence Python keeps stable across versions.

class Source:
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self):
        return self.generator.random()

    def integer(self, low, high):
        return low + min(int(self.uniform() * (high - low + 1)), high - low)

    def sign(self):
        return 1 if self.uniform() < 0.5 else -1

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.integer(0, index)
            items[index], items[other] = items[other], items[index]


# ---- scale rules -----------------------------------------------------------
# Each rule gives the scale compared at pivot i. The first is the
# specification's, the other two select a wrong column and feed it to the same
# running maximum. Column 32 does not exist and selects nothing.

def scale_specified(scales, i):
    return max(scales[:i + 1])


def scale_neighbour(scales, i):
    return max([scales[c] if c < MAX_ANTENNAS else 0 for c in range(1, i + 2)])


def scale_column_zero(scales, i):
    return scales[0]


RULES = (("specified", scale_specified),
         ("neighbour", scale_neighbour),
         ("column 0", scale_column_zero))


def deficient(norm, scale, threshold):
    return norm <= Fraction(scale * scale, 2 ** threshold)


def scales_of(antenna):
    return [max([max(abs(i), abs(q)) for i, q in column]) for column in antenna] + \
           [0] * (MAX_ANTENNAS - len(antenna))


# ---- double-precision prediction -------------------------------------------
# Modified Gram-Schmidt on the antenna columns with a given scale rule. A
# deficient pivot is cleared, as in the solver, so the later residuals follow
# the rule's own decisions.

def predict(antenna, threshold, rule, exact_bound):
    columns = [[complex(i, q) for i, q in column] for column in antenna]
    scales = scales_of(antenna)
    mask = 0
    for i in range(len(columns)):
        norm = sum(abs(x) ** 2 for x in columns[i])
        scale = rule(scales, i)
        if norm > 0 and scale > 0 and not exact_bound:
            ratio = Fraction(norm) * 2 ** threshold / (scale * scale)
            if 1 / MARGIN < ratio < MARGIN:
                raise ValueError("pivot %d: s / (2^-T S^2) = %.3f is too close to 1"
                                 % (i, float(ratio)))
        if deficient(Fraction(norm), scale, threshold):
            mask |= 1 << i
            continue
        length = cmath.sqrt(norm).real
        q = [x / length for x in columns[i]]
        for j in range(i + 1, len(columns)):
            dot = sum(a.conjugate() * b for a, b in zip(q, columns[j]))
            columns[j] = [b - dot * a for a, b in zip(q, columns[j])]
    return mask


# ---- case construction -----------------------------------------------------

class Case:
    def __init__(self, name, description, rows, threshold, seed, antenna, references,
                 exact_bound=False):
        self.name = name
        self.description = description
        self.rows = rows
        self.threshold = threshold
        self.seed = seed
        self.antenna = antenna
        self.references = references
        try:
            self.masks = [predict(antenna, threshold, rule, exact_bound) for _, rule in RULES]
        except ValueError as error:
            raise ValueError("%s: %s" % (name, error))

    def text(self):
        n, r = len(self.antenna), len(self.references)
        lines = ["# " + "=" * 76,
                 "# %s.case  %s" % (self.name, self.description),
                 "# " + "=" * 76,
                 "# Written by tests/engine/scale_cases.py.",
                 "# deficient mask with the specified scale     0x%08x" % self.masks[0],
                 "# deficient mask with column i+1's scale      0x%08x" % self.masks[1],
                 "# deficient mask with column 0's scale        0x%08x" % self.masks[2],
                 "qrd-case %d %d %d %d %d %s" % (self.rows, n, r, self.threshold,
                                                 self.seed, CASE_CLASS)]
        for k in range(self.rows):
            words = []
            for column in self.antenna + self.references:
                i, q = column[k]
                words.append("%08x" % (((q & 0xFFFF) << 16) | (i & 0xFFFF)))
            lines.append(" ".join(words))
        return "\n".join(lines) + "\n"


def element(source, amplitude, pure):
    """One sample whose larger part is exactly the amplitude."""
    main = -amplitude if amplitude == 32768 else source.sign() * amplitude
    other = 0 if pure else source.sign() * source.integer(0, amplitude // 2)
    return (main, other) if source.uniform() < 0.5 else (other, main)


def disjoint_columns(source, rows, specification):
    """Antenna columns on disjoint rows, so no pivot projects onto another.
    Each entry is (amplitude, number of rows, pure)."""
    free = list(range(rows))
    source.shuffle(free)
    antenna = []
    for amplitude, count, pure in specification:
        column = [(0, 0)] * rows
        for _ in range(count):
            column[free.pop()] = element(source, amplitude, pure)
        antenna.append(column)
    return antenna


def dense_column(source, rows, amplitude):
    column = [(source.integer(-amplitude, amplitude), source.integer(-amplitude, amplitude))
              for _ in range(rows)]
    peak = source.integer(0, rows - 1)
    column[peak] = (source.sign() * amplitude, column[peak][1])
    return column


def reference_columns(source, rows, count):
    return [[(source.integer(-REFERENCE_AMPLITUDE, REFERENCE_AMPLITUDE),
              source.integer(-REFERENCE_AMPLITUDE, REFERENCE_AMPLITUDE))
             for _ in range(rows)] for _ in range(count)]


def spread(source, count, low, high, rows_low=1, rows_high=1, pure=False):
    return [(source.integer(low, high), source.integer(rows_low, rows_high), pure)
            for _ in range(count)]


def committed_cases():
    cases = []

    # doubling scales, so the neighbour's scale flags pivots 0 to 14
    s = Source(501)
    layout = [(1 << i if i < 15 else 32768, 1, True) for i in range(16)]
    cases.append(Case("scale_doubling_n16", "column scales doubling from 1 to 32768",
                      24, 1, 501, disjoint_columns(s, 24, layout), reference_columns(s, 24, 2)))

    # column 0 largest, so a select that skips it clears pivots 1 to 31
    s = Source(502)
    layout = [(32767, 2, False)] + spread(s, 31, 128, 512, 1, 2)
    cases.append(Case("scale_large_first_n32", "column 0 at full scale, 31 small columns",
                      64, 8, 502, disjoint_columns(s, 64, layout), reference_columns(s, 64, 4)))

    # column 0 small and column 1 large at full size
    s = Source(503)
    layout = [(16, 3, False), (32767, 4, False)] + spread(s, 30, 128, 256, 1, 6)
    cases.append(Case("scale_small_first_n32", "small column 0, full-scale column 1, m 256",
                      256, 8, 503, disjoint_columns(s, 256, layout), reference_columns(s, 256, 8)))

    # column 1 is 256 times column 0 plus a small part on its own row
    s = Source(504)
    layout = [(64, 1, True), (256, 1, True), (400, 2, False), (300, 1, False)]
    antenna = disjoint_columns(s, 16, layout)
    common_row = [k for k in range(16) if antenna[0][k] != (0, 0)][0]
    i, q = antenna[0][common_row]
    antenna[1][common_row] = (256 * i, 256 * q)
    cases.append(Case("scale_dependent_n4", "column 1 = 256 x column 0 + small part",
                      16, 8, 504, antenna, reference_columns(s, 16, 3)))

    # column 0 largest with a reference column next to the last pivot
    s = Source(505)
    layout = [(20000, 1, False)] + spread(s, 6, 8, 64, 1, 2)
    cases.append(Case("scale_large_first_n7", "column 0 large, m 13, last neighbour a reference",
                      13, 12, 505, disjoint_columns(s, 13, layout), reference_columns(s, 13, 5)))

    # peak in column 2, small columns before and after it
    s = Source(506)
    layout = [(16, 1, False), (512, 1, False), (16384, 1, False), (64, 1, False),
              (128, 1, False)]
    cases.append(Case("scale_middle_peak_n5", "scales 16, 512, 16384, then two small",
                      9, 6, 506, disjoint_columns(s, 9, layout), reference_columns(s, 9, 2)))

    # dense random columns, so every pivot projects onto the earlier ones
    s = Source(507)
    amplitudes = [100, 30000, 150, 120, 90, 140, 110, 130]
    antenna = [dense_column(s, 40, amplitude) for amplitude in amplitudes]
    cases.append(Case("scale_dense_n8", "dense random columns, column 1 at full scale",
                      40, 8, 507, antenna, reference_columns(s, 40, 4)))

    # step in the middle: the first wrong decisions fall on pivots 7 and 9
    s = Source(508)
    layout = spread(s, 7, 600, 1000, 1, 2) + [(1000, 1, True), (30000, 2, False)] + \
        spread(s, 3, 100, 200, 1, 3)
    cases.append(Case("scale_middle_step_n12", "eight columns near 1000, then 30000, then small",
                      48, 8, 508, disjoint_columns(s, 48, layout), reference_columns(s, 48, 3)))

    # one pivot at T = 0 with s equal to S^2, deficient only by the equality
    s = Source(509)
    antenna = [[(300, 0), (0, 0), (0, 0)]]
    cases.append(Case("scale_single_equal_n1", "one column, T 0, s equal to S^2",
                      3, 0, 509, antenna, reference_columns(s, 3, 1), exact_bound=True))
    return cases


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    cases = committed_cases()
    for case in cases:
        with open(os.path.join(folder, case.name + ".case"), "w") as out:
            out.write(case.text())
    return cases


# ---- check against the model -----------------------------------------------
# The model's own s_i decide which pivot a wrong scale changes first. Up to
# that pivot a solver with the wrong scale computes exactly the model's values,
# so its deficient mask differs there whatever happens later.

def read_case(path):
    masks, samples, header = [], [], None
    with open(path) as case_file:
        for line in case_file:
            if line.startswith("# deficient mask"):
                masks.append(int(line.split()[-1], 16))
            elif line.startswith("qrd-case"):
                header = [int(field) for field in line.split()[1:5]]
            elif line.strip() and not line.startswith("#"):
                samples.append([int(word, 16) for word in line.split()])
    if header is None or len(masks) != 3 or len(samples) != header[0]:
        raise ValueError("header, masks or rows missing")
    rows, n, r, threshold = header
    antenna = []
    for c in range(n):
        column = []
        for k in range(rows):
            word = samples[k][c]
            column.append((struct.unpack("<h", struct.pack("<H", word & 0xFFFF))[0],
                           struct.unpack("<h", struct.pack("<H", word >> 16))[0]))
        antenna.append(column)
    return threshold, antenna, masks


def solve(solver, path):
    output = subprocess.run([solver, path], capture_output=True, text=True, timeout=60)
    if output.returncode != 0:
        raise ValueError("qrd_solve failed: " + output.stderr.strip())
    norms, status = {}, None
    for line in output.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "pivot":
            norms[int(fields[1])] = (int(fields[2]), int(fields[3], 16))
        elif fields and fields[0] == "status":
            status = int(fields[1], 16)
    if status is None:
        raise ValueError("no status line from qrd_solve")
    return norms, status


def binary32(bits):
    if (bits >> 23) & 0xFF == 0:
        return Fraction(0)
    return Fraction(struct.unpack("<f", struct.pack("<I", bits))[0])


def first_pivot(mask):
    return (mask & -mask).bit_length() - 1 if mask else None


def check_case(solver, path):
    threshold, antenna, masks = read_case(path)
    norms, model_mask = solve(solver, path)
    scales = scales_of(antenna)
    if sorted(norms) != list(range(len(antenna))):
        raise ValueError("pivot lines missing")
    problems = []
    if model_mask != masks[0]:
        problems.append("model mask 0x%08x, case says 0x%08x" % (model_mask, masks[0]))

    decided = []
    for _, rule in RULES:
        mask = 0
        for i, (model_scale, norm_bits) in norms.items():
            if rule is scale_specified and model_scale != rule(scales, i):
                problems.append("pivot %d: model S %d, rule gives %d"
                                % (i, model_scale, rule(scales, i)))
            if deficient(binary32(norm_bits), rule(scales, i), threshold):
                mask |= 1 << i
        decided.append(mask)
    if decided[0] != model_mask:
        problems.append("rule on the model's s gives 0x%08x" % decided[0])

    firsts = []
    for index in (1, 2):
        expected = first_pivot(masks[index] ^ masks[0])
        found = first_pivot(decided[index] ^ decided[0])
        firsts.append(found)
        if expected != found:
            problems.append("%s scale: first changed pivot %s, case says %s"
                            % (RULES[index][0], found, expected))
    if firsts == [None, None]:
        problems.append("neither wrong scale changes a pivot")
    shown = ["none" if pivot is None else str(pivot) for pivot in firsts]
    summary = "mask 0x%08x, first pivot changed by column i+1's scale %s, by column 0's %s" % (
        model_mask, shown[0], shown[1])
    return problems, summary


def check(solver, paths):
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        write_cases(folder)
        for path in paths:
            name = os.path.basename(path)
            try:
                fresh = os.path.join(folder, name)
                if not os.path.exists(fresh):
                    raise ValueError("not written by this generator")
                if not filecmp.cmp(fresh, path, shallow=False):
                    raise ValueError("differs from the generator's output")
                problems, summary = check_case(solver, path)
            except (OSError, ValueError, subprocess.SubprocessError) as error:
                problems, summary = [str(error)], ""
            if problems:
                failed += 1
                for problem in problems:
                    print("FAIL %s: %s" % (name, problem))
            else:
                passed += 1
                print("%s: %s" % (name, summary))
        missing = sorted(set(os.listdir(folder)) - set(os.path.basename(p) for p in paths))
        for name in missing:
            failed += 1
            print("FAIL %s: written by the generator but not checked" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


# ---- main ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="column scale select cases")
    parser.add_argument("--out", help="write the cases into this folder")
    parser.add_argument("--check", nargs="*", metavar="CASE",
                        help="compare these case files with the generator and the model")
    parser.add_argument("--solver", default="build/model/qrd_solve",
                        help="bit-exact model, used with --check")
    args = parser.parse_args()

    if args.out:
        cases = write_cases(args.out)
        for case in cases:
            print("%-24s masks 0x%08x 0x%08x 0x%08x" % ((case.name,) + tuple(case.masks)))
        print("%d cases written to %s" % (len(cases), args.out))
        return 0
    if args.check is not None:
        return check(args.solver, args.check)
    parser.error("give --out or --check")


if __name__ == "__main__":
    sys.exit(main())
