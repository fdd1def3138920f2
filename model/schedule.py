"""Phase-by-phase cycle schedule of one slot on the lane array."""

import sys
from dataclasses import dataclass
from math import ceil
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE_PATH = ROOT / "doc" / "schedule_table.rst"

SPREAD = 16
ROWS = 11
LANE_COUNTS = (3, 4, 5)
BUDGET_4_LANES = 40000
SLOT_CYCLES = 54000

READ_LATENCY = 3
CHIP_LATENCY = 4
RESULT_LATENCY = 9
LOOP_CYCLES = 5 + 5
FILE_PORTS = 2
RSQRT_LATENCY = 4

ASSUMPTIONS = (
    "The estimates arrive after the chips, so the last input word is the last estimate and "
    "the estimates phase runs under the input. The builder forms b_k and the midamble tail "
    "with adders at one estimate per cycle, so only its final writes (the last code's b_k "
    "words and H2) fall after the last input.",
    "Chips are all in the sample bank before the estimates end, so the wait for chips costs "
    "nothing.",
    "Operand files are loaded two words per cycle and cannot be loaded while their lanes "
    "work, so every lane group pays for its own load.",
    "Each Cholesky column of a row in the current lane group waits for its pivot: the result "
    f"latency ({RESULT_LATENCY}), the reciprocal square root ({RSQRT_LATENCY}, assumed), the "
    f"bank write (1) and the read ({READ_LATENCY}).",
    "At 3 lanes the split substitution mapping, which needs 4 lanes, falls back to two lanes "
    "(one per field) on one factor bus. At 5 lanes the fifth lane idles during substitution.",
    "The last soft symbol leaves before the tail of F2 block 1 is written to region T, so the "
    "budget figure stops at the last symbol and the slot is done a little later.",
)


@dataclass
class Shape:
    k: int = 16
    w: int = 32
    passes: int = 1

    @property
    def response(self):
        return SPREAD + self.w - 1

    def lag_length(self, lag):
        return max(0, self.response - SPREAD * lag)


def groups(count, lanes):
    return [min(lanes, count - first) for first in range(0, count, lanes)]


def file_load(words):
    return READ_LATENCY + ceil(words / FILE_PORTS)


# Phases

def estimates(shape, lanes):
    adds = shape.k * shape.w * SPREAD + shape.k * shape.w * (shape.w - 1) // 2
    drain = max(SPREAD, shape.w - 1) + 1
    return adds, drain


def band_correlation(shape, lanes):
    spacing = ceil(lanes / 2)
    macs = sum(shape.lag_length(lag) * (shape.k * (shape.k + 1) // 2 if lag == 0 else shape.k ** 2)
               for lag in range(3))
    cycles = 0
    first = 0
    for codes in groups(shape.k, lanes):
        cycles += file_load(codes * shape.response)
        for a in range(shape.k):
            for lag in range(3):
                if lag == 0 and a < first or shape.lag_length(lag) == 0:
                    continue
                cycles += max(shape.lag_length(lag), spacing)
        first += codes
    return macs, cycles + RESULT_LATENCY + spacing


def cholesky(shape, lanes):
    size = 3 * shape.k
    spacing = ceil(lanes / 2)
    pivot_wait = RESULT_LATENCY + RSQRT_LATENCY + 1 + READ_LATENCY
    macs = sum(j for i in range(size) for j in range(i + 1))
    cycles = 0
    first = 0
    for rows in groups(size, lanes):
        cycles += file_load(sum(i + 1 for i in range(first, first + rows)))
        for j in range(first + rows):
            cycles += max(j + 1, spacing)
            if j >= first:
                cycles += pivot_wait
        first += rows
    return macs, cycles


def matched_filter(shape, lanes):
    macs = 2 * ROWS * shape.k * shape.response
    cycles = 0
    for codes in groups(shape.k, lanes):
        cycles += file_load(codes * shape.response) + CHIP_LATENCY + 2 * ROWS * shape.response
    return macs, cycles + RESULT_LATENCY


def substitution(shape, lanes):
    k = shape.k
    split = lanes >= 4
    macs = 0
    cycles = READ_LATENCY

    for backward in (False, True):
        for r in range(ROWS):
            for a in range(k):
                if backward:
                    lag2 = k if r + 2 < ROWS else 0
                    lag1 = k if r + 1 < ROWS else 0
                    lag0 = k - 1 - a
                else:
                    lag2 = k if r >= 2 else 0
                    lag1 = k if r >= 1 else 0
                    lag0 = a
                terms = lag2 + lag1 + lag0
                macs += 2 * terms

                if split:
                    lane_rate = ceil((1 + terms) / 2)
                    port_rate = max(lag2, lag1, lag0, ceil(terms / 2))
                else:
                    lane_rate = 1 + terms
                    port_rate = terms
                cycles += max(lane_rate, port_rate, LOOP_CYCLES)
    return macs, cycles + RESULT_LATENCY


def regeneration(shape, lanes, vectors, symbols):
    """vectors: list of (kind, first chip kept) for tails and heads."""
    spacing = ceil(lanes / 2)
    macs = 0
    cycles = 0
    vector_reads = 0

    for index, codes in enumerate(groups(shape.k, lanes)):
        cycles += file_load(codes * shape.response)
        for kind, first_chip in vectors:
            cycles += READ_LATENCY + 2 * codes
            vector_reads += 2 * codes
            for t in range(first_chip, shape.w - 1):
                if kind == "tail":
                    terms = 1 + (t + 2 * SPREAD < shape.response)
                else:
                    terms = 1 + (t >= SPREAD)
                macs += terms * codes
                bank_accesses = 1 if index == 0 else 2
                cycles += max(terms, spacing, bank_accesses)
    cycles += RESULT_LATENCY + spacing

    output = symbols + vector_reads + READ_LATENCY + 1 if symbols else 0
    return macs, cycles, output


def slot_phases(shape, lanes):
    """Rows of (phase, MACs text, cycles) after the last input, and the cycles after the
    last soft symbol."""
    phases = []
    adds, drain = estimates(shape, lanes)
    phases.append(("estimates (after last word)", f"{adds} adds", drain))
    phases.append(("band correlation", *band_correlation(shape, lanes)))
    phases.append(("Cholesky, block rows 0 to 2", *cholesky(shape, lanes)))

    symbols = 2 * ROWS * shape.k
    after_last_symbol = 0
    for pass_index in range(shape.passes):
        last = pass_index == shape.passes - 1
        label = f"pass {pass_index + 1}, " if shape.passes > 1 else ""
        for pair in (0, 1):
            phases.append((f"{label}matched filter, pair {pair}", *matched_filter(shape, lanes)))
            phases.append((f"{label}substitution, pair {pair}", *substitution(shape, lanes)))

            if pair == 0:
                vectors = [("tail", 0), ("tail", 0)]
            else:
                vectors = [("tail", SPREAD)] + ([] if last else [("head", 0), ("head", 0)])
            macs, regen, output = regeneration(shape, lanes, vectors, symbols if last else 0)
            name = f"{label}regeneration{' and symbols' if last else ''}, pair {pair}"
            if last and pair == 1:
                phases.append((name, macs, output))
                after_last_symbol = max(0, regen - output)
            else:
                phases.append((name, macs, max(regen, output)))
    return phases, after_last_symbol


# Report

def table(shape):
    per_lanes = {lanes: slot_phases(shape, lanes) for lanes in LANE_COUNTS}
    rows = []
    for index, (name, macs, _) in enumerate(per_lanes[4][0]):
        rows.append((name, str(macs), *[per_lanes[n][0][index][2] for n in LANE_COUNTS]))
    totals = [sum(row[2] for row in per_lanes[n][0]) for n in LANE_COUNTS]
    tails = [per_lanes[n][1] for n in LANE_COUNTS]
    return rows, totals, tails


def print_table(shape):
    rows, totals, tails = table(shape)
    header = ("phase", "complex MACs") + tuple(f"{n} lanes" for n in LANE_COUNTS)
    widths = [max(len(header[0]), *(len(r[0]) for r in rows)), 14, 9, 9, 9]
    line = "  ".join(f"{h:<{widths[0]}}" if i == 0 else f"{h:>{widths[i]}}"
                     for i, h in enumerate(header))
    passes = "one pass" if shape.passes == 1 else "two passes"
    print(f"One slot, K={shape.k}, W={shape.w}, {passes}, cycles after the last input word")
    print(line)
    print("-" * len(line))
    for row in rows:
        print("  ".join(f"{v:<{widths[0]}}" if i == 0 else f"{v:>{widths[i]}}"
                        for i, v in enumerate(row)))
    print("-" * len(line))
    print(f"{'total to last soft symbol':<{widths[0]}}  {'':>14}  "
          + "  ".join(f"{t:>9}" for t in totals))
    print(f"{'then T written, slot done':<{widths[0]}}  {'':>14}  "
          + "  ".join(f"{t + extra:>9}" for t, extra in zip(totals, tails)))
    print()

    four = totals[LANE_COUNTS.index(4)]
    print(f"4 lanes: {four} cycles against {BUDGET_4_LANES}: "
          f"{'meets' if four <= BUDGET_4_LANES else 'misses'} the budget")
    for lanes, total, extra in zip(LANE_COUNTS, totals, tails):
        verdict = "within" if total + extra <= SLOT_CYCLES else "over"
        print(f"{lanes} lanes: slot done after {total + extra} cycles, {verdict} the slot "
              f"time of {SLOT_CYCLES}")
    print()
    print("Assumptions:")
    for text in ASSUMPTIONS:
        print(f"- {text}")
    return totals


def write_rst(shape):
    rows, totals, _ = table(shape)
    column = LANE_COUNTS.index(4)
    body = [(name, macs, str(cycles[column])) for name, macs, *cycles in rows]
    body.append(("total after the last input", "", str(totals[column])))
    header = ("phase", "complex MACs", "cycles")
    widths = [max(len(r[i]) for r in body + [header]) for i in range(3)]
    rule = "  ".join("=" * width for width in widths)

    def format_row(values):
        return "  ".join(f"{v:<{w}}" for v, w in zip(values, widths)).rstrip()

    lines = [".. Generated by model/schedule.py; do not edit.", "", rule,
             format_row(header), rule, *[format_row(r) for r in body], rule]
    TABLE_PATH.write_text("\n".join(lines) + "\n")


def main():
    shape = Shape()
    print_table(shape)
    write_rst(shape)
    print(f"\n4-lane table written to {TABLE_PATH.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
