#!/usr/bin/env python3
import argparse
import os
import sys

import operators

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
TABLE = os.path.join("tests", "cases", "mutants", "table.tsv")
COLUMNS = ["id", "file", "line", "context", "operator", "mutated", "check", "cases", "status"]
CHECKS = ("core", "pins")
STATUSES = ("active", "equivalent")


class TableError(Exception):
    pass


class CannotApply(Exception):
    pass


def read_table(path):
    """Rows of a mutant table and the text of its comment lines."""
    rows = []
    comments = []
    header = None
    seen = set()
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.rstrip("\n")
            if not text.strip():
                continue
            if text.startswith("#"):
                comments.append(text)
                continue
            fields = text.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise TableError("%s:%d: header must be %s" % (path, number, " ".join(COLUMNS)))
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise TableError("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(COLUMNS)))
            row = dict(zip(COLUMNS, fields))
            row["number"] = number
            if row["id"] in seen:
                raise TableError("%s:%d: id %s is used twice" % (path, number, row["id"]))
            seen.add(row["id"])
            if row["status"] not in STATUSES:
                raise TableError("%s:%d: status %s is not one of %s" % (path, number, row["status"], ", ".join(STATUSES)))
            rows.append(row)
    if header is None:
        raise TableError("%s: no header line" % path)
    return rows, comments


def anchor_texts(kind, lines):
    """Normalised code of every line, with the code of the line before it."""
    texts = []
    previous = "-"
    for line in lines:
        code = operators.code_of(kind, line)
        text = operators.normalise(line if code is None else code)
        texts.append((text, previous))
        if text:
            previous = text
    return texts


def find_line(kind, lines, anchor, context):
    """Index of the anchored line. The context decides only between equal lines."""
    texts = anchor_texts(kind, lines)
    matches = [index for index, (text, _) in enumerate(texts) if text == anchor]
    if not matches:
        raise CannotApply("anchor not found")
    if len(matches) > 1:
        lines_found = ", ".join(str(index + 1) for index in matches)
        matches = [index for index in matches if texts[index][1] == context]
        if not matches:
            raise CannotApply("anchor matches lines %s, none of them after the context line" % lines_found)
    if len(matches) > 1:
        raise CannotApply("anchor matches lines %s" % ", ".join(str(index + 1) for index in matches))
    return matches[0]


def mutate(row, root=ROOT):
    """Lines of the mutated file and the index of the changed line."""
    path = os.path.join(root, row["file"])
    kind = operators.file_kind(row["file"])
    if kind is None:
        raise CannotApply("no operators for %s" % row["file"])
    if row["operator"] not in operators.OPERATORS:
        raise CannotApply("unknown operator %s" % row["operator"])
    try:
        with open(path) as handle:
            lines = handle.read().splitlines(True)
    except OSError as error:
        raise CannotApply("cannot read %s: %s" % (row["file"], error.strerror))
    index = find_line(kind, lines, row["line"], row["context"])

    # The stored mutation must still be one that the operator gives for the
    # anchored line, so a hand edit of the table cannot change the fault.
    constraints = operators.Constraints(lines) if kind == "lpf" else None
    code = operators.code_of(kind, lines[index])
    candidates = operators.mutations(kind, row["operator"], code or "", constraints)
    if row["mutated"] not in candidates:
        raise CannotApply("%s does not give '%s' from line %d" % (row["operator"], row["mutated"], index + 1))

    original = lines[index]
    indent = original[:len(original) - len(original.lstrip())]
    ending = "\n" if original.endswith("\n") else ""
    changed = list(lines)
    changed[index] = ending if row["mutated"] == operators.DELETED else indent + row["mutated"] + ending
    return changed, index


def write_mutant(row, directory, root=ROOT):
    changed, index = mutate(row, root)
    os.makedirs(directory, exist_ok=True)
    path = os.path.join(directory, os.path.basename(row["file"]))
    with open(path, "w") as handle:
        handle.writelines(changed)
    return path, index + 1


def main():
    parser = argparse.ArgumentParser(description="Write the mutated copy of one table row's file.")
    parser.add_argument("id")
    parser.add_argument("directory")
    parser.add_argument("--table", default=os.path.join(ROOT, TABLE))
    args = parser.parse_args()
    try:
        rows, _ = read_table(args.table)
    except (OSError, TableError) as error:
        print("apply: %s" % error)
        return 1
    row = next((row for row in rows if row["id"] == args.id), None)
    if row is None:
        print("apply: no row %s in %s" % (args.id, args.table))
        return 1
    try:
        path, number = write_mutant(row, args.directory)
    except CannotApply as error:
        print("apply: %s cannot apply: %s" % (args.id, error))
        return 1
    print("%s: %s line %d now reads: %s" % (args.id, path, number, row["mutated"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
