#!/usr/bin/env python3

import argparse
import collections
import re
import sys

BOUND = 28

LOOP_LINE = re.compile(r"^LOOP slice (\d) beat0 (\d+) correct (\d+) cycles (\d+)$")


def read_log(path):
    """Returns the loop lengths of one log, or raises ValueError."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}") from error

    lengths = []
    for number, line in enumerate(lines, 1):
        if not line.startswith("LOOP"):
            continue
        match = LOOP_LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unreadable loop line: {line}")
        slice_index, beat, correct, cycles = (int(field) for field in match.groups())
        if correct - beat != cycles:
            raise ValueError(f"{path}:{number}: cycles {cycles} do not match {correct} - {beat}")
        lengths.append((slice_index, beat, cycles))

    if not lengths:
        raise ValueError(f"{path}: no loop line")

    # The probe rides on a bench run, which must itself pass
    if not bench_passed([line for line in lines if line.startswith("BENCH ")]):
        raise ValueError(f"{path}: the bench run did not pass")
    return lengths


def bench_passed(verdicts):
    """True where a run's BENCH lines end in a pass and hold no failure."""
    return bool(verdicts) and verdicts[-1] == "BENCH PASS" and not any(v.startswith("BENCH FAIL") for v in verdicts)


def main():
    parser = argparse.ArgumentParser(description="alignment loop length from bench logs of the loop probe")
    parser.add_argument("logs", nargs="+", help="bench logs of the loop probe")
    parser.add_argument("--bound", type=int, default=BOUND)
    arguments = parser.parse_args()

    failed = False
    worst = 0
    for path in arguments.logs:
        try:
            lengths = read_log(path)
        except ValueError as error:
            print(f"check-loop: FAIL {error}")
            failed = True
            continue

        histogram = collections.Counter(cycles for _, _, cycles in lengths)
        spread = ", ".join(f"{cycles} cycles x {count}" for cycles, count in sorted(histogram.items()))
        print(f"check-loop: {path}: {len(lengths)} loops, {spread}")
        for slice_index, beat, cycles in lengths:
            if cycles > arguments.bound:
                print(f"check-loop: FAIL {path}: slice {slice_index}, beat 0 in cycle {beat}, loop {cycles} cycles "
                      f"over the bound of {arguments.bound}")
                failed = True
        worst = max(worst, max(histogram))

    if worst > 0:
        print(f"FIGURE alignment_loop_cycles {worst}")
    if failed:
        print("check-loop: FAIL")
        return 1
    print(f"check-loop: PASS, longest loop {worst} cycles against {arguments.bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
