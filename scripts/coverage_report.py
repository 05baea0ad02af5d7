#!/usr/bin/env python3
# ============================================================================
# coverage_report.py
# RTL line coverage from Verilator coverage data
# ============================================================================
"""Usage: coverage_report.py [--minimum PERCENT] [--annotated DIR]
                          [--uncovered FILE] MERGED.dat [TEST.dat ...]
                          --sources FILE ..."""

import argparse
import os
import re
import sys

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
ANNOTATED = re.compile(r"^([ ~%])(\d+) ")


class DataError(Exception):
    pass


# ----------------------------------------------------------------------------
# Coverage data files
# ----------------------------------------------------------------------------
def read_points(path):
    if not os.path.isfile(path):
        raise DataError(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise DataError(f"{path}: last line is not terminated, the file is cut short")
    if not lines or lines[0] != HEADER:
        raise DataError(f"{path}: first line is not '{HEADER}'")

    points = {}
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        match = POINT.match(line)
        if not match:
            raise DataError(f"{path}:{number}: unparsed line: {line[:80]!r}")
        name, count = match.group(1), int(match.group(2))
        if name in points:
            raise DataError(f"{path}:{number}: point given twice")
        points[name] = count
    if not points:
        raise DataError(f"{path}: no coverage point")
    return points


def split_point(name, where):
    keys = {}
    for field in name.split("\x01"):
        if not field:
            continue
        key, separator, value = field.partition("\x02")
        if not separator:
            raise DataError(f"{where}: point field without a value: {field!r}")
        keys[key] = value
    for key in ("f", "l", "t"):
        if key not in keys:
            raise DataError(f"{where}: point without key '{key}'")
    if not keys["l"].isdigit():
        raise DataError(f"{where}: line number {keys['l']!r}")
    return keys


def covered_lines(keys, where):
    lines = {int(keys["l"])}
    for item in filter(None, keys.get("S", "").split(",")):
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", item)
        if not match:
            raise DataError(f"{where}: line list {keys['S']!r}")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        lines.update(range(first, last + 1))
    return lines


def check_merge(merged, path, points):
    missing = len(set(merged) - set(points))
    extra = len(set(points) - set(merged))
    if missing or extra:
        raise DataError(f"{path}: {missing} points of the merged data missing, {extra} points not in it")


# ----------------------------------------------------------------------------
# Lines per source file
# ----------------------------------------------------------------------------
def line_table(merged, sources):
    """Source lines with the summed count of every point attached to them.

    Instances of one module are summed into one point, so a line counts as
    covered when every point on it was reached in at least one instance."""
    attached = {source: {} for source in sources}
    types = set()
    for name, count in merged.items():
        keys = split_point(name, "merged data")
        types.add(keys["t"])
        source = os.path.normpath(keys["f"])
        if source not in attached:
            continue
        if keys["t"] not in ("line", "branch"):
            raise DataError(f"{source}:{keys['l']}: point of type {keys['t']!r}, expected line and branch")
        identity = (keys["l"], keys.get("n", "0"), keys.get("o", ""), keys.get("S", ""))
        for line in covered_lines(keys, f"{source}:{keys['l']}"):
            points = attached[source].setdefault(line, {})
            points[identity] = points.get(identity, 0) + count
    return attached, types


def ranges(numbers):
    text = []
    numbers = sorted(numbers)
    start = previous = None
    for number in numbers + [None]:
        if start is not None and number == previous + 1:
            previous = number
            continue
        if start is not None:
            text.append(str(start) if start == previous else f"{start}-{previous}")
        start = previous = number
    return ", ".join(text)


# ----------------------------------------------------------------------------
# Agreement with verilator_coverage --annotate
# ----------------------------------------------------------------------------

# The annotation takes the minimum over instances, so a line that is missed
# in every instance here must be flagged there, and both must list the same
# lines.
def check_annotation(directory, source, lines, uncovered):
    path = os.path.join(directory, os.path.basename(source))
    if not os.path.isfile(path):
        raise DataError(f"{path}: no annotated copy of {source}")
    with open(path, errors="replace") as handle:
        text = handle.read().split("\n")
    annotated = set()
    flagged = set()
    for number, line in enumerate(text[1:], start=1):
        match = ANNOTATED.match(line)
        if match:
            annotated.add(number)
            if match.group(1) != " ":
                flagged.add(number)
        elif line and not line.startswith("        "):
            raise DataError(f"{path}:{number + 1}: unparsed annotated line")
    if annotated != set(lines):
        raise DataError(f"{source}: annotation lists lines {ranges(annotated ^ set(lines))} differently")
    if not uncovered <= flagged:
        raise DataError(f"{source}: lines {ranges(uncovered - flagged)} are missed here but covered in the annotation")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--annotated")
    parser.add_argument("--uncovered")
    parser.add_argument("data", nargs="+")
    parser.add_argument("--sources", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        merged = read_points(arguments.data[0])
        runs = []
        for path in arguments.data[1:]:
            runs.append(read_points(path))
            check_merge(merged, path, runs[-1])
        if runs:
            wrong = [name for name in merged if merged[name] != sum(run[name] for run in runs)]
            if wrong:
                raise DataError(f"{arguments.data[0]}: {len(wrong)} merged counts differ from the sum of the runs")

        sources = [os.path.normpath(source) for source in arguments.sources]
        for source in sources:
            if not os.path.isfile(source):
                raise DataError(f"{source}: no such source file")
        if len(set(map(os.path.basename, sources))) != len(sources) and arguments.annotated:
            raise DataError("two sources share a file name, so the annotation cannot be matched")
        attached, types = line_table(merged, sources)
        if not types <= {"line", "branch"}:
            raise DataError(f"coverage types {sorted(types)} found, expected line and branch")

        rows = []
        for source in sources:
            lines = attached[source]
            if not lines:
                rows.append((source, 0, 0, set()))
                continue
            uncovered = {line for line, points in lines.items() if min(points.values()) == 0}
            if arguments.annotated:
                check_annotation(arguments.annotated, source, lines, uncovered)
            rows.append((source, len(lines), len(lines) - len(uncovered), uncovered))
    except (DataError, OSError) as error:
        print(f"coverage_report: error: {error}")
        sys.exit(2)

    # Table by file, subtotal by folder
    width = max(len(source) for source in sources) + 2
    print(f"{'file':<{width}}{'lines':>7}{'covered':>9}{'percent':>9}")
    folders = {}
    for source, lines, covered, _ in rows:
        folder = folders.setdefault(os.path.dirname(source), [0, 0])
        folder[0] += lines
        folder[1] += covered
        # Verilator places line points on procedural code only, so a file of
        # continuous assignments and instances has no line to count
        percent = f"{100.0 * covered / lines:.1f}" if lines else "none"
        print(f"{source:<{width}}{lines:>7}{covered:>9}{percent:>9}")
    print()
    for folder, (lines, covered) in folders.items():
        if not lines:
            raise SystemExit(f"coverage_report: error: {folder}: no coverage point in any file")
        print(f"{folder + '/':<{width}}{lines:>7}{covered:>9}{100.0 * covered / lines:>9.1f}")
    total_lines = sum(row[1] for row in rows)
    total_covered = sum(row[2] for row in rows)
    total = 100.0 * total_covered / total_lines
    print(f"{'total':<{width}}{total_lines:>7}{total_covered:>9}{total:>9.1f}")
    print()

    # Uncovered lines
    for source, _, _, uncovered in rows:
        if uncovered:
            print(f"not covered: {source}: {ranges(uncovered)}")
    if arguments.uncovered:
        with open(arguments.uncovered, "w") as output:
            for source, _, _, uncovered in rows:
                if not uncovered:
                    continue
                with open(source, errors="replace") as handle:
                    text = handle.read().split("\n")
                for line in sorted(uncovered):
                    output.write(f"{source}:{line}: {text[line - 1].strip()}\n")

    # Verdict, truncated so that 89.99 % is never shown as 90.0 %
    passed = total_covered * 100 >= arguments.minimum * total_lines
    shown = int(total * 100) / 100
    print(f"line coverage {shown:.2f} % ({total_covered}/{total_lines}), minimum {arguments.minimum:g} %: "
          f"{'pass' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
