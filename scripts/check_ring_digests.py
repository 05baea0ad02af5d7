#!/usr/bin/env python3
# ============================================================================
# check_ring_digests.py
# The runs of a test read in parts must have captured the same ring
# ============================================================================
"""Usage: check_ring_digests.py LOG...

Each run of capture_wrap_long_1 to capture_wrap_long_8 reads one part of the
ring through the pins and prints a digest of the whole ring in read order,
in a line 'capture N: W words through the pins equal the SDRAM model's
memory, ring digest D over C words from address A'. The parts cover the
ring only if every run captured the same ring, so every log must hold
exactly one such line per capture, and the digest, word count and first
address of each capture must be the same in all logs, and the words read
through the pins in all the runs together must be as many as the ring
holds, so that a missing part fails. A log without the line, a line that
does not parse or a difference fails. At least two logs are needed."""

import re
import sys

LINE = re.compile(r"capture (\d+): (\d+) words through the pins equal the SDRAM model's memory, "
                  r"ring digest ([0-9A-F]{16}) over (\d+) words from address (\d+)\s*$")
MARK = "ring digest"
PART = re.compile(r"capture (\d+): part (\d+) of (\d+), ring words (\d+) to (\d+) read through the pins")
PART_MARK = " read through the pins, the other "


def read(path):
    """Capture index to (digest, words, first), the pin word count and the
    parts as (capture, part, parts, first word, last word)."""
    found = {}
    pins = 0
    parts = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if PART_MARK in line:
                match = PART.search(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
                parts.append(tuple(int(group) for group in match.groups()))
                continue
            if MARK not in line:
                continue
            match = LINE.search(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            index = int(match.group(1))
            if index in found:
                raise ValueError(f"{path}: capture {index} has two digest lines")
            found[index] = (match.group(3), int(match.group(4)), int(match.group(5)))
            pins += int(match.group(2))
    if not found:
        raise ValueError(f"{path}: no ring digest line")
    return found, pins, parts


def main():
    paths = sys.argv[1:]
    if len(paths) < 2:
        print("check_ring_digests: at least two logs are needed", file=sys.stderr)
        return 2
    try:
        runs = [(path, *read(path)) for path in paths]
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    reference_path, reference, _, _ = runs[0]
    failed = False
    for path, found, pins, _ in runs:
        if found != reference:
            print(f"FAIL  {path}: {found} differs from {reference_path}: {reference}")
            failed = True
        else:
            print(f"same  {path}: {pins} words through the pins")
    total = sum(pins for _, _, pins, _ in runs)
    words = sum(words for _, words, _ in reference.values())
    if not failed and total != words:
        print(f"FAIL  {total} words read through the pins in {len(runs)} runs, the ring holds {words}")
        failed = True

    # Every part once, each part's words following the last, to the end
    for capture, (_, ring_words, _) in sorted(reference.items()):
        seen = sorted((part[1], part[2], part[3], part[4]) for _, _, _, parts in runs
                      for part in parts if part[0] == capture)
        count = seen[0][1] if seen else 0
        if [part[0] for part in seen] != list(range(1, count + 1)) or any(part[1] != count for part in seen):
            print(f"FAIL  capture {capture}: parts {[part[0] for part in seen]} of {count} are not each part once")
            failed = True
            continue
        following = 0
        for part, _, first, last in seen:
            if first != following:
                print(f"FAIL  capture {capture}: part {part} starts at word {first}, not {following}")
                failed = True
            following = last + 1
        if following != ring_words:
            print(f"FAIL  capture {capture}: the parts end at word {following - 1} of {ring_words}")
            failed = True
    if failed:
        return 1
    print(f"{len(runs)} runs captured the same ring, {total} words read through the pins, "
          f"{words} words in the ring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
