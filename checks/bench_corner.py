#!/usr/bin/env python3

import argparse
import collections
import pathlib
import re
import sys

import bench_loop

CORNER_LINE = re.compile(r"^CORNER ([a-z0-9_]+) (PASS|FAIL|note): (.+)$")
BENCH_LINE = re.compile(r"^BENCH (PASS|FAIL .+)$")
TRIAL_NOTE = re.compile(r"^trial (\d+), offset (-?\d+), hop (\d+) ends in cycle (\d+)$")

# Beat 0 follows the hop's last sample at the ports by at most 25 cycles (ingress and burst)
TRIAL_REACH = 40


def read_lines(path):
    """Returns the lines of one log, or raises ValueError."""
    try:
        raw = pathlib.Path(path).read_bytes()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}") from error
    if not raw.strip():
        raise ValueError(f"{path}: empty log")

    lines = []
    for number, line in enumerate(raw.split(b"\n"), 1):
        try:
            text = line.decode("utf-8")
        except UnicodeDecodeError as error:
            raise ValueError(f"{path}:{number}: unreadable line, not UTF-8") from error
        if any(ord(character) < 32 and character != "\t" for character in text):
            raise ValueError(f"{path}:{number}: unreadable line, control characters")
        lines.append(text)
    return lines


def judge_log(path, name):
    """Returns the run's corner notes and loop lines, or raises ValueError on a log that can't be judged."""
    lines = read_lines(path)
    notes = []
    verdicts = []
    benches = []
    loops = []

    # Every tagged line must parse
    for number, line in enumerate(lines, 1):
        if line.startswith("LOOP"):
            match = bench_loop.LOOP_LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: unreadable loop line: {line}")
            loops.append(tuple(int(field) for field in match.groups()))
        elif line.startswith("CORNER"):
            match = CORNER_LINE.match(line)
            if not match or match.group(1) != name:
                raise ValueError(f"{path}:{number}: unreadable corner line: {line}")
            if match.group(2) == "note":
                notes.append(match.group(3))
            else:
                verdicts.append((match.group(2), match.group(3)))
        elif line.startswith("BENCH"):
            if not BENCH_LINE.match(line):
                raise ValueError(f"{path}:{number}: unreadable bench line: {line}")
            benches.append(line)

    # Verdicts of the run
    if len(verdicts) != 1:
        raise ValueError(f"{path}: {len(verdicts)} CORNER verdict lines for {name}, one expected")
    if not benches:
        raise ValueError(f"{path}: no BENCH verdict line")
    return notes, verdicts[0], benches, loops


def trial_table(path, notes, loops):
    """Prints the loop counts of each trial of a loop run, matched by the missed hop's last sample."""
    trials = []
    for note in notes:
        match = TRIAL_NOTE.match(note)
        if match:
            trials.append(tuple(int(field) for field in match.groups()))
    if not trials:
        raise ValueError(f"{path}: loop run with no trial notes")

    for trial, offset, hop, hop_last in trials:
        counts = collections.Counter(cycles for _, beat, _, cycles in loops if hop_last <= beat < hop_last + TRIAL_REACH)
        if not counts:
            raise ValueError(f"{path}: trial {trial} (hop {hop} ending in cycle {hop_last}) has no loop line")
        spread = ", ".join(f"{cycles} cycles x {count}" for cycles, count in sorted(counts.items()))
        print(f"check-loop-corner: {path}: trial {trial}, offset {offset:+d}: {spread}")


def main():
    parser = argparse.ArgumentParser(description="verdicts of the alignment control corner runs")
    parser.add_argument("logs", nargs="+", help="bench logs of the corner runs, named after their tests")
    parser.add_argument("--loop", action="append", default=[], help="log of a loop run, whose trials are listed")
    arguments = parser.parse_args()

    failed = False
    for path in arguments.logs:
        name = pathlib.Path(path).stem
        try:
            notes, (verdict, reason), benches, loops = judge_log(path, name)
            if path in arguments.loop:
                trial_table(path, notes, loops)
        except ValueError as error:
            print(f"check-loop-corner: FAIL {error}")
            failed = True
            continue

        for note in notes:
            if not TRIAL_NOTE.match(note):
                print(f"check-loop-corner: {path}: {note}")
        print(f"check-loop-corner: {path}: CORNER {verdict}: {reason}; {benches[-1]}")
        if verdict != "PASS" or not bench_loop.bench_passed(benches):
            print(f"check-loop-corner: FAIL {name}")
            failed = True

    if failed:
        print("check-loop-corner: FAIL")
        return 1
    print("check-loop-corner: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
