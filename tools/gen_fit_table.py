#!/usr/bin/env python3
import argparse
import sys
from fractions import Fraction
from pathlib import Path

LANES = 44
PREAMBLE = 64
RATES = (0, 1)
TRACK_MIN = 22
TRACK_MAX = 44

MANTISSA_BITS = 20
ROW_SCALE = (1, 1 << 11, 1)

# The slope's prior weight is 2^19 samples^2, (noise / slope spread)^2 for 0.42 LSB of noise against 38 units of S
PRIOR_SHIFT = 19
STATE_SHIFT = PRIOR_SHIFT - 11

ERROR_MIN = -3040
ERROR_MAX = 3071
SUM_BITS = (19, 24, 19)
RESULT_BITS = (14, 20, 13)
TERM_BITS = 16
SLOPE_MIN = -2048


def tracked_lanes(track_lanes):
    """Lanes feeding the trees, in lane order."""
    if not TRACK_MIN <= track_lanes <= TRACK_MAX:
        raise ValueError(f"TRACK_LANES {track_lanes} outside {TRACK_MIN}..{TRACK_MAX}")
    if track_lanes == LANES:
        return list(range(LANES))
    base = [lane for lane in range(LANES // 2) if lane % 2 == 0]
    base += [lane for lane in range(LANES // 2, LANES) if lane % 2 == 1]
    others = [lane for lane in range(LANES) if lane not in base]
    return sorted(base + others[:track_lanes - len(base)])


def preamble_sign(t, rate):
    """Known decision of preamble sample t, +1 for L1 and -1 for L0."""
    if rate == 0:
        return 1 if t % 2 == 0 else -1
    return 1 if (t >> 1) % 2 == 0 else -1


def summed_times(track_lanes, start_lane):
    """Burst-relative times of the samples that reach the preamble sums."""
    lanes = tracked_lanes(track_lanes)
    times = []
    word = 0
    while LANES * word - start_lane < PREAMBLE:
        for lane in lanes:
            t = LANES * word + lane - start_lane
            if 0 <= t < PREAMBLE:
                times.append(t)
        word += 1
    return sorted(times)


def normal_matrix(track_lanes, rate, start_lane):
    matrix = [[0] * 3 for _ in range(3)]
    for t in summed_times(track_lanes, start_lane):
        v = (1, t, preamble_sign(t, rate))
        for i in range(3):
            for j in range(3):
                matrix[i][j] += v[i] * v[j]
    return matrix


def prior_matrix(track_lanes, rate, start_lane):
    """Normal matrix with the slope's prior weight added to its slope entry."""
    matrix = normal_matrix(track_lanes, rate, start_lane)
    matrix[1][1] += 1 << PRIOR_SHIFT
    return matrix


def determinant(m):
    return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
            - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
            + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))


def exact_inverse(m):
    det = determinant(m)
    if det == 0:
        raise ArithmeticError(f"singular normal matrix {m}")
    cofactor = [[0] * 3 for _ in range(3)]
    for i in range(3):
        for j in range(3):
            rows = [r for r in range(3) if r != i]
            cols = [c for c in range(3) if c != j]
            minor = (m[rows[0]][cols[0]] * m[rows[1]][cols[1]]
                     - m[rows[0]][cols[1]] * m[rows[1]][cols[0]])
            cofactor[i][j] = (-1) ** (i + j) * minor
    return [[Fraction(cofactor[j][i], det) for j in range(3)] for i in range(3)]


def scaled_inverses(track_lanes):
    """Exact Minv scaled per row, indexed [rate][start_lane][row][col]."""
    result = []
    for rate in RATES:
        per_lane = []
        for start_lane in range(LANES):
            matrix = normal_matrix(track_lanes, rate, start_lane)
            if determinant(matrix) == 0:
                sys.exit(f"gen_fit_table: singular normal matrix for TRACK_LANES {track_lanes}, "
                         f"rate {rate}, start lane {start_lane}: {matrix}")
            inverse = exact_inverse(prior_matrix(track_lanes, rate, start_lane))
            per_lane.append([[inverse[i][j] * ROW_SCALE[i] for j in range(3)] for i in range(3)])
        result.append(per_lane)
    return result


def round_fraction(value):
    return (value.numerator * 2 + value.denominator) // (value.denominator * 2)


def table(track_lanes):
    """Integers of the fit table for one tracked-lane count.

    Returns 'shift' (one right shift per row) and 'mantissa' indexed
    [rate][start_lane][row][col]. The fit unit computes
    a_i = (m_i0 * A0 + m_i1 * A1 + m_i2 * A2) >> shift_i with a floor shift,
    where A0 = sum e and A2 = sum sgn * e in 1/32 LSB and A1 = sum t * e.
    a0 and a2 come out in 1/32 LSB and a1 in 2^-16 LSB per sample.
    """
    exact = scaled_inverses(track_lanes)
    limit = 1 << (MANTISSA_BITS - 1)
    shifts = []
    for row in range(3):
        largest = max(abs(exact[r][s][row][c]) for r in range(2) for s in range(LANES) for c in range(3))
        shift = 0
        while abs(round_fraction(largest * (1 << (shift + 1)))) < limit:
            shift += 1
        shifts.append(shift)
    mantissa = [[[[round_fraction(exact[r][s][row][c] * (1 << shifts[row])) for c in range(3)]
                  for row in range(3)] for s in range(LANES)] for r in range(2)]
    for r in range(2):
        for s in range(LANES):
            for row in range(3):
                for c in range(3):
                    if not -limit <= mantissa[r][s][row][c] < limit:
                        raise OverflowError("mantissa out of range")
    return {"shift": shifts, "mantissa": mantissa}


def fit_residuals(track_lanes, rate, start_lane, sums, fit_table=None):
    """a = Minv * A with the fit unit's exact integer arithmetic."""
    fit_table = fit_table or table(track_lanes)
    rows = fit_table["mantissa"][rate][start_lane]
    return tuple(sum(rows[i][j] * sums[j] for j in range(3)) >> fit_table["shift"][i]
                 for i in range(3))


def state_terms(track_lanes, rate, start_lane, slope, fit_table=None):
    """Offset and slope terms of the stored slope S that centre the slope's prior on zero, in the fit's units.

    They are 2^PRIOR_SHIFT * Minv'_i1 * S / 2^11 for rows 0 and 1, from the table's own entries.
    """
    fit_table = fit_table or table(track_lanes)
    rows = fit_table["mantissa"][rate][start_lane]
    shifts = fit_table["shift"]
    return tuple((rows[i][1] * slope) >> (shifts[i] - STATE_SHIFT) for i in range(2))


def result_bound(track_lanes, fit_table):
    """Largest |a_i| over all tables and all errors in ERROR_MIN..ERROR_MAX."""
    bounds = [0, 0, 0]
    for rate in RATES:
        for start_lane in range(LANES):
            rows = fit_table["mantissa"][rate][start_lane]
            times = summed_times(track_lanes, start_lane)
            for i in range(3):
                high = 0
                low = 0
                for t in times:
                    weight = rows[i][0] + rows[i][1] * t + rows[i][2] * preamble_sign(t, rate)
                    high += weight * (ERROR_MAX if weight > 0 else ERROR_MIN)
                    low += weight * (ERROR_MIN if weight > 0 else ERROR_MAX)
                shift = fit_table["shift"][i]
                bounds[i] = max(bounds[i], abs(high >> shift), abs(low >> shift))
    return bounds


def check_widths():
    """Sum and result widths used by the RTL hold for every table."""
    sum_bound = [0, 0, 0]
    for track_lanes in range(TRACK_MIN, TRACK_MAX + 1):
        for start_lane in range(LANES):
            times = summed_times(track_lanes, start_lane)
            sum_bound[0] = max(sum_bound[0], len(times) * max(-ERROR_MIN, ERROR_MAX))
            sum_bound[1] = max(sum_bound[1], sum(times) * max(-ERROR_MIN, ERROR_MAX))
        fit_table = table(track_lanes)
        for rate in RATES:
            for start_lane in range(LANES):
                for i, term in enumerate(state_terms(track_lanes, rate, start_lane, SLOPE_MIN, fit_table)):
                    if not -(1 << (TERM_BITS - 1)) <= term < 1 << (TERM_BITS - 1):
                        sys.exit(f"gen_fit_table: stored slope term {i} of {term} exceeds {TERM_BITS} bits "
                                 f"at TRACK_LANES {track_lanes}")
        for i, bound in enumerate(result_bound(track_lanes, fit_table)):
            if bound >= 1 << (RESULT_BITS[i] - 1):
                sys.exit(f"gen_fit_table: a{i} bound {bound} exceeds {RESULT_BITS[i]} bits "
                         f"at TRACK_LANES {track_lanes}")
    sum_bound[2] = sum_bound[0]
    for i, bound in enumerate(sum_bound):
        if bound >= 1 << (SUM_BITS[i] - 1):
            sys.exit(f"gen_fit_table: A{i} bound {bound} exceeds {SUM_BITS[i]} bits")


def format_package():
    lines = [
        "// Generated by tools/gen_fit_table.py from the preamble normal matrices, do not edit.",
        "package kbmr_fit_table_pkg;",
        "",
        "  // a_i = (m_i0 * A0 + m_i1 * A1 + m_i2 * A2) >>> row_shift(TRACK_LANES, i)",
        "  // a0 and a2 in 1/32 LSB, a1 in 2^-16 LSB per sample",
        f"  localparam int MANTISSA_BITS = {MANTISSA_BITS};",
        f"  localparam int STATE_SHIFT = {STATE_SHIFT};",
        f"  localparam int SUM0_BITS = {SUM_BITS[0]};",
        f"  localparam int SUM1_BITS = {SUM_BITS[1]};",
        f"  localparam int SUM2_BITS = {SUM_BITS[2]};",
        f"  localparam int RESULT0_BITS = {RESULT_BITS[0]};",
        f"  localparam int RESULT1_BITS = {RESULT_BITS[1]};",
        f"  localparam int RESULT2_BITS = {RESULT_BITS[2]};",
        "",
        "  // ROW SHIFTS",
        "  function automatic int row_shift(input int track_lanes, input int row);",
        "    int shift;",
        "    shift = 0;",
        "    case (track_lanes)",
    ]
    tables = {track_lanes: table(track_lanes) for track_lanes in range(TRACK_MIN, TRACK_MAX + 1)}
    for track_lanes, fit_table in tables.items():
        values = fit_table["shift"]
        lines.append(f"      {track_lanes}: shift = (row == 0) ? {values[0]} : ((row == 1) ? {values[1]} : {values[2]});")
    lines += [
        "      default: shift = 0;",
        "    endcase",
        "    return shift;",
        "  endfunction",
        "",
        "  // MANTISSAS",
        f"  // entry (row, col) in bits [(3 * row + col) * {MANTISSA_BITS} +: {MANTISSA_BITS}], two's complement",
        f"  function automatic logic [{9 * MANTISSA_BITS - 1}:0] mantissa_rows(input int track_lanes, input logic rate, input logic [5:0] start_lane);",
        f"    logic [{9 * MANTISSA_BITS - 1}:0] rows;",
        "    rows = '0;",
        "    case (track_lanes)",
    ]
    mask = (1 << MANTISSA_BITS) - 1
    digits = (9 * MANTISSA_BITS + 3) // 4
    for track_lanes, fit_table in tables.items():
        lines.append(f"      {track_lanes}: begin")
        lines.append("        case ({rate, start_lane})")
        for rate in RATES:
            for start_lane in range(LANES):
                packed = 0
                rows = fit_table["mantissa"][rate][start_lane]
                for row in range(3):
                    for col in range(3):
                        packed |= (rows[row][col] & mask) << ((3 * row + col) * MANTISSA_BITS)
                key = rate * 64 + start_lane
                lines.append(f"          7'd{key}: rows = {9 * MANTISSA_BITS}'h{packed:0{digits}x};")
        lines.append("          default: rows = '0;")
        lines.append("        endcase")
        lines.append("      end")
    lines += [
        "      default: rows = '0;",
        "    endcase",
        "    return rows;",
        "  endfunction",
        "",
        "endpackage",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the preamble fit table package.")
    parser.add_argument("--write", action="store_true", help="write rtl/kbmr_fit_table_pkg.sv")
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "rtl" / "kbmr_fit_table_pkg.sv")
    parser.add_argument("--print", type=int, metavar="TRACK_LANES", help="print one table")
    args = parser.parse_args()
    if args.print is not None:
        fit_table = table(args.print)
        print("shift", fit_table["shift"])
        for rate in RATES:
            for start_lane in range(LANES):
                print(rate, start_lane, fit_table["mantissa"][rate][start_lane])
        return
    check_widths()
    text = format_package()
    if args.write:
        args.output.write_text(text)
        print(f"gen_fit_table: wrote {args.output}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
