"""Soft-symbol error of the bit-exact model against an exact MMSE solution."""

import argparse
import os
import sys
from dataclasses import replace

# Single-threaded BLAS: the matrices are small and the machine is shared
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

import gen_cases
import jd_model as jd

LIMIT_DB = -20.0


# Floating-point detector on the same windows

def band_matrix(band, k, rows=jd.ROWS):
    size = rows * k
    full = np.zeros((size, size), complex)
    for r in range(rows):
        for lag in range(3):
            if r - lag >= 0:
                block = band[lag]
                full[r * k:(r + 1) * k, (r - lag) * k:(r - lag + 1) * k] = block
    lower = np.tril(full)
    return lower + lower.conj().T - np.diag(np.diag(full).real)


def exact_solve(band, k, y):
    return np.linalg.solve(band_matrix(band, k), y.reshape(-1)).reshape(jd.ROWS, k)


def reuse_solve(band, k, y):
    """Factor of block rows 0 to 2, rows 3 and up reuse row 2."""
    factor = np.linalg.cholesky(band_matrix(band, k, 3))
    diag = [factor[r * k:(r + 1) * k, r * k:(r + 1) * k] for r in range(3)]
    sub = [None] + [factor[r * k:(r + 1) * k, (r - 1) * k:r * k] for r in (1, 2)]
    lag2 = factor[2 * k:, :k]

    z = np.zeros((jd.ROWS, k), complex)
    for r in range(jd.ROWS):
        x = y[r].copy()
        if r >= 2:
            x -= lag2 @ z[r - 2]
        if r >= 1:
            x -= sub[min(r, 2)] @ z[r - 1]
        z[r] = np.linalg.solve(diag[min(r, 2)], x)

    d = np.zeros((jd.ROWS, k), complex)
    for r in reversed(range(jd.ROWS)):
        x = z[r].copy()
        if r + 2 < jd.ROWS:
            x -= lag2.conj().T @ d[r + 2]
        if r + 1 < jd.ROWS:
            x -= sub[min(r + 1, 2)].conj().T @ d[r + 1]
        d[r] = np.linalg.solve(diag[min(r, 2)].conj().T, x)
    return d


class FloatDetector:
    """The model's slot stream without rounding, in symbol units."""

    def __init__(self, solver):
        self.solver = solver
        self.tail = None

    def run_slot(self, cfg, chips, taps):
        if not cfg.enable:
            self.tail = None
            return None

        k, w = cfg.k, cfg.w
        h = np.array([[complex(*tap) for tap in code] for code in taps]) / 16
        codes = np.array([[complex(*c) for c in jd.spreading_code(a, cfg.scramble)]
                          for a in range(k)])
        b = np.zeros((k, jd.RESPONSE_WORDS), complex)
        for a in range(k):
            b[a, :jd.SPREAD + w - 1] = np.convolve(codes[a], h[a])

        midamble = np.array([[complex(*m) for m in jd.midamble_code(a, cfg.midamble)]
                             for a in range(k)])
        mt = np.array([sum(h[a, v] * midamble[a, jd.MIDAMBLE_CHIPS + t - v]
                           for a in range(k) for v in range(t + 1, w)) for t in range(w - 1)])

        loading = cfg.noise / 2.0 ** (8 - cfg.sr)
        band = []
        for lag in range(3):
            offset = jd.SPREAD * lag
            block = b[:, :jd.RESPONSE_WORDS - offset].conj() @ b[:, offset:].T
            band.append(block + (loading * np.eye(k) if lag == 0 else 0))

        received = np.array([complex(*chip) for chip in chips])
        heads = {1: None, 2: None}
        for pass_index in range(cfg.passes):
            d = {}
            for field_index, start in ((1, self.tail), (2, mt)):
                d[field_index, 0] = self._block(received, field_index, 0, b, band, cfg,
                                                start, heads[field_index])
            tails = {f: self._tail(d[f, 0], b, w) for f in (1, 2)}
            for field_index in (1, 2):
                d[field_index, 1] = self._block(received, field_index, 1, b, band, cfg,
                                                tails[field_index], None)
            spill = self._tail(d[2, 1], b, w)[jd.SPREAD:]
            heads = {f: self._head(d[f, 1], b, w) for f in (1, 2)}

        self.tail = spill
        return np.concatenate([d[key].reshape(-1) for key in jd.BLOCK_ORDER])

    def _block(self, received, field_index, block, b, band, cfg, start, end):
        base = 0 if field_index == 1 else jd.FIELD2_START
        limit = jd.FIELD_CHIPS + (0 if field_index == 1 else jd.GUARD_CHIPS)
        length = jd.BLOCK_CHIPS + cfg.w - 1
        first = jd.BLOCK_CHIPS * block
        window = np.zeros(length, complex)
        usable = max(0, min(length, limit - first))
        window[:usable] = received[base + first:base + first + usable]
        if start is not None and len(start):
            span = min(len(start), usable)
            window[:span] -= start[:span]
        if end is not None and len(end):
            span = min(len(end), usable - jd.BLOCK_CHIPS)
            if span > 0:
                window[jd.BLOCK_CHIPS:jd.BLOCK_CHIPS + span] -= end[:span]

        padded = np.concatenate([window, np.zeros(jd.RESPONSE_WORDS)])
        y = np.array([b.conj() @ padded[jd.SPREAD * r:jd.SPREAD * r + jd.RESPONSE_WORDS]
                      for r in range(jd.ROWS)])
        return self.solver(band, cfg.k, y)

    @staticmethod
    def _tail(d, b, w):
        padded = np.concatenate([b, np.zeros((b.shape[0], 48))], axis=1)
        t = np.arange(w - 1)
        return d[10] @ padded[:, t + 16] + d[9] @ padded[:, t + 32]

    @staticmethod
    def _head(d, b, w):
        t = np.arange(w - 1)
        earlier = np.where(t >= jd.SPREAD, t - jd.SPREAD, 0)
        return d[0] @ b[:, t] + d[1] @ (b[:, earlier] * (t >= jd.SPREAD))


# Comparison

def soft_values(result):
    cfg = result.config
    scale = 8.0 * 2.0 ** (cfg.sr - cfg.sy)
    return np.array([complex(*jd.decode_symbol(word)[1:]) for word in result.words]) / scale


def nmse_db(estimate, reference, symbol_power=2.0, axis=None):
    error = np.mean(np.abs(estimate - reference) ** 2, axis=axis) / symbol_power
    return 10 * np.log10(np.maximum(error, 1e-30))


def symbol_error_rate(values, sent):
    wrong = (np.sign(values.real) != sent.real) | (np.sign(values.imag) != sent.imag)
    return np.mean(wrong)


def measure(signals, results):
    slots = [(s.plan.cfg, s.chips, s.taps) for s in signals]
    sent = np.concatenate([gen_cases.transmitted_in_output_order(s)
                           for s in signals if s.plan.cfg.enable])
    exact = FloatDetector(exact_solve)
    reuse = FloatDetector(reuse_solve)
    model, reference, reused = [], [], []
    for (cfg, chips, taps), result in zip(slots, results):
        try:
            solved = exact.run_slot(cfg, chips, taps)
            approximate = reuse.run_slot(cfg, chips, taps)
        except np.linalg.LinAlgError:
            # twin codes at NOISE = 0 make the band singular: there is no exact
            # solution to compare with
            continue
        if solved is None:
            continue
        model.append(soft_values(result))
        reference.append(solved)
        reused.append(approximate)
    model, reference, reused = map(np.concatenate, (model, reference, reused))
    return (nmse_db(model, reference), nmse_db(reused, reference),
            symbol_error_rate(model, sent), symbol_error_rate(reference, sent))


def extra_cases():
    """Strong late echo with negligible noise, and a full load of unrelated channels."""
    echo = tuple(gen_cases.slot(16, 17, 8, 7, noise_sigma=0.05, channel="echo",
                                estimate_error=0.0) for _ in range(2))
    unrelated = tuple(gen_cases.slot(16, 32, 8, 7, shared=False, delay_spread=spread)
                      for spread in (2.0, 3.0, 4.0))
    return (gen_cases.Case("late echo", "", 606, echo),
            gen_cases.Case("per-code 16", "", 707, unrelated))


# Per-row error

def row_errors(case, passes):
    """NMSE in dB of each block row, in BLOCK_ORDER, with every slot of the case set
    to the given passes: against the transmitted symbols and against the exact
    solution of the same windows. None when no slot has an exact solution."""
    signals, _ = gen_cases.synthesize(case)
    slots = [(replace(s.plan.cfg, two_pass=passes - 1), s.chips, s.taps) for s in signals]
    results, _ = jd.run_stream(slots)
    exact = FloatDetector(exact_solve)
    model, sent, reference = [], [], []
    for signal, (cfg, chips, taps), result in zip(signals, slots, results):
        try:
            solved = exact.run_slot(cfg, chips, taps)
        except np.linalg.LinAlgError:
            continue
        if solved is None:
            continue
        shape = (len(jd.BLOCK_ORDER), jd.ROWS, cfg.k)
        model.append(soft_values(result).reshape(shape))
        sent.append(np.reshape(gen_cases.transmitted_in_output_order(signal), shape))
        reference.append(solved.reshape(shape))
    if not model:
        return None

    # codes of every slot side by side
    model, sent, reference = (np.concatenate(part, axis=2) for part in (model, sent, reference))
    return nmse_db(model, sent, axis=2), nmse_db(model, reference, axis=2)


def print_row_report(cases):
    print("Soft-symbol NMSE of each detection block row, in dB relative to the transmitted")
    print("symbol power. Every slot of a case is run with one pass and again with two.")
    print("The sent line is against the transmitted symbols, the exact line against the")
    print("exact MMSE solution of the same windows. A row without error shows none.")
    header = " ".join(f"{r:6d}" for r in range(jd.ROWS))
    for case in cases:
        for passes in (1, 2):
            title = f"{case.name}, {passes} pass" + ("es" if passes > 1 else "")
            errors = row_errors(case, passes)
            print()
            if errors is None:
                print(f"{title}: not measured, the band is singular")
                continue

            print(title)
            print(f"{'block':10s} {'against':7s} {header}")
            for index, (field_index, block) in enumerate(jd.BLOCK_ORDER):
                for reference, figures in zip(("sent", "exact"), errors):
                    name = f"F{field_index} block {block}" if reference == "sent" else ""
                    text = [f"{v:6.1f}" if v > -100 else f"{'none':>6s}" for v in figures[index]]
                    print(f"{name:10s} {reference:7s} " + " ".join(text))


def main():
    parser = argparse.ArgumentParser(description="Soft-symbol error of the bit-exact model.")
    parser.add_argument("--rows", action="store_true",
                        help="also print the error of each detection block row")
    parser.add_argument("--case", action="append", metavar="NAME",
                        help="measure only this case (may be repeated)")
    args = parser.parse_args()

    cases = gen_cases.CASES + extra_cases()
    if args.case:
        unknown = set(args.case) - {case.name for case in cases}
        if unknown:
            parser.error(f"unknown case {', '.join(sorted(unknown))}")
        cases = tuple(case for case in cases if case.name in args.case)

    rows = []
    skipped = []
    for case in cases:
        signals, results, _, _ = gen_cases.build(case)
        try:
            rows.append((case.name, *measure(signals, results)))
        except ValueError:
            skipped.append(case.name)

    print("Soft-symbol NMSE against the exact MMSE solution of the same windows, in dB")
    print("relative to the transmitted symbol power.")
    print()
    print(f"{'channels':12s} {'model':>8s} {'reuse':>8s}   {'SER model':>9s} {'exact':>7s}")
    for name, model_db, reuse_db, model_ser, exact_ser in rows:
        flag = "" if model_db <= LIMIT_DB else "  misses"
        print(f"{name:12s} {model_db:8.1f} {reuse_db:8.1f}   {model_ser:9.4f} {exact_ser:7.4f}{flag}")
    print()

    if skipped:
        print(f"Not measured, since the band is singular and has no exact solution: {', '.join(skipped)}.")
        print()
    missed = [row[0] for row in rows if row[1] > LIMIT_DB]
    print(f"The model column is the bit-exact model, the reuse column the row-2 reuse alone in "
          f"floating point, and the symbol error rates are of hard decisions against the "
          f"transmitted symbols. With a limit of {LIMIT_DB:.0f} dB, "
          + (f"{', '.join(missed)} miss it." if missed else "every channel set meets it."))
    if missed:
        excess = max(row[1] - row[2] for row in rows if row[0] in missed)
        print(f"On those sets the reuse error dominates, and the rounding adds at most "
              f"{excess:.1f} dB to it.")

    if args.rows:
        print()
        print_row_report(cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
