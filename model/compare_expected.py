#!/usr/bin/env python3
import sys


def data_lines(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text and not text.startswith("#"):
                lines.append((number, text.split()))
    return lines


def describe(number, wanted, actual):
    if wanted[:3] == actual[:3] and len(wanted) == len(actual):
        for index, (want, got) in enumerate(zip(wanted, actual)):
            if want != got:
                place = f"word {index - 3}" if wanted[0] == "out" else f"field {index}"
                return f"line {number}: {' '.join(wanted[:3])} {place} is {got}, expected {want}"
    return f"line {number}: got '{' '.join(actual)}', expected '{' '.join(wanted)}'"


def main():
    if len(sys.argv) != 3:
        print("usage: compare_expected.py WANTED ACTUAL")
        return 2
    try:
        wanted = data_lines(sys.argv[1])
        actual = data_lines(sys.argv[2])
    except OSError as error:
        print(f"compare_expected: {error}")
        return 2
    if not wanted or not actual:
        print("compare_expected: a file has no data lines")
        return 2

    differences = [describe(number, want, got)
                   for (number, want), (_, got) in zip(wanted, actual) if want != got]
    if len(wanted) != len(actual):
        differences.append(f"{len(actual)} data lines, expected {len(wanted)}")
    for text in differences[:5]:
        print(f"compare_expected: {sys.argv[2]} {text}")
    if differences:
        print(f"compare_expected: {len(differences)} differences")
        return 1
    print(f"compare_expected: {sys.argv[2]} matches {sys.argv[1]} ({len(wanted)} lines)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
