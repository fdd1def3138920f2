"""Capacity, window and per-row accuracy checks raised by the third design review."""

import sys
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import accuracy  # noqa: E402
import gen_cases  # noqa: E402
import jd_model as jd  # noqa: E402

FILE_WORDS = 48
VECTOR_WORDS = 512
TAIL_WORDS = 256
TAIL_REGIONS = {"T0": (0, 16), "T1": (16, 16), "H2": (32, 31), "M1": (64, 31), "M2": (96, 31)}

# Workload row errors against the transmitted symbols, in dB by passes. These
# are measured figures of the open cases T5 and T6, not goals.
MIDAMBLE_SPILL_DB = {1: -6.8, 2: -6.8}
END_OVERLAP_DB = {1: (-7.5, -4.7), 2: (-12.2, -9.5)}
OTHER_ROWS_DB = (-14.0, -11.0)
TOLERANCE_DB = 0.2


def operand_words(k, w):
    response = jd.SPREAD + w - 1
    return {
        "band correlation": response,
        "matched filter": response,
        "cholesky": 3 * k,
        "substitution": 3 * k,
        "regeneration": response,
    }


def vector_words(rows, k):
    return [176 * field + 16 * r + a for field in (0, 1) for r in range(rows) for a in range(k)]


def regeneration_indices(w):
    tail = [n for t in range(w - 1) for n in (t + 16, t + 32) if n < jd.RESPONSE_WORDS]
    head = [n for t in range(w - 1) for n in (t, t - 16) if n >= 0]
    return tail + head


# Operand files

def test_operand_file_holds_every_phase(file_words=FILE_WORDS):
    for k in range(1, 17):
        for w in range(1, 33):
            for phase, words in operand_words(k, w).items():
                assert words <= file_words, f"{phase} needs {words} words at K={k}, W={w}"


def test_word_47_in_use_at_full_load():
    # Cholesky row 47 and the three z rows both fill the file at K = 16
    words = operand_words(16, 32)
    assert words["cholesky"] == FILE_WORDS
    assert words["substitution"] == FILE_WORDS


def test_regeneration_stays_inside_response(limit=jd.RESPONSE_WORDS):
    for w in range(1, 33):
        assert max(regeneration_indices(w), default=0) < limit, f"W={w}"


# Memory words

def test_vector_bank_holds_one_pair(rows=jd.ROWS):
    words = vector_words(rows, 16)
    assert len(set(words)) == len(words)
    assert max(words) < VECTOR_WORDS


def test_tail_regions_apart(regions=TAIL_REGIONS):
    spans = sorted(regions.values())
    for (start, length), (next_start, _) in zip(spans, spans[1:]):
        assert start + length <= next_start
    assert spans[-1][0] + spans[-1][1] <= TAIL_WORDS
    for w in range(1, 33):
        assert max(0, w - 1 - jd.SPREAD) <= regions["T0"][1]
        assert w - 1 <= min(regions[name][1] for name in ("H2", "M1", "M2"))


# Windows

def test_window_edges(w=32):
    chips = [(1, 1)] * jd.SLOT_CHIPS
    field1 = jd.block_window(chips, 1, 1, w)
    field2 = jd.block_window(chips, 2, 1, w)
    assert len(field1) == len(field2) == jd.BLOCK_CHIPS + w - 1

    # F1 block 1 stops at the midamble, F2 block 1 keeps the folded guard
    assert all(chip == jd.ZERO for chip in field1[jd.BLOCK_CHIPS:])
    guard = jd.BLOCK_CHIPS + jd.GUARD_CHIPS
    assert all(chip == (16, 16) for chip in field2[jd.BLOCK_CHIPS:guard])
    assert all(chip == jd.ZERO for chip in field2[guard:])


# Per-row error

@lru_cache(maxsize=None)
def workload_rows(passes):
    case = next(case for case in gen_cases.CASES if case.name == "workload")
    return accuracy.row_errors(case, passes)


def check_block(sent, key, row_10, passes, other_rows=OTHER_ROWS_DB):
    figures = sent[jd.BLOCK_ORDER.index(key)]
    name = f"F{key[0]} block {key[1]} with passes = {passes}"
    assert abs(figures[10] - row_10) <= TOLERANCE_DB, (
        f"{name}: row 10 at {figures[10]:.2f} dB, measured {row_10} dB")
    low, high = other_rows
    assert low <= figures[:10].min() and figures[:10].max() <= high, (
        f"{name}: rows 0 to 9 from {figures[:10].min():.2f} to {figures[:10].max():.2f} dB")


def test_midamble_spill_of_field_1_block_1(figures=MIDAMBLE_SPILL_DB, rows=workload_rows):
    for passes, row_10 in figures.items():
        sent, _ = rows(passes)
        check_block(sent, (1, 1), row_10, passes)


def test_end_overlap_of_block_0(figures=END_OVERLAP_DB, rows=workload_rows):
    for passes, row_10 in figures.items():
        sent, _ = rows(passes)
        for field_index, value in zip((1, 2), row_10):
            check_block(sent, (field_index, 0), value, passes)


def test_same_windows_hide_row_faults(rows=workload_rows):
    # every row meets the limit against the exact solution of its own window
    for passes in (1, 2):
        _, exact = rows(passes)
        assert exact.max() <= accuracy.LIMIT_DB, (
            f"passes = {passes}: worst row at {exact.max():.2f} dB")


if __name__ == "__main__":
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
            except AssertionError as error:
                failures += 1
                print(f"FAIL {name}: {error}")
    sys.exit(1 if failures else 0)
