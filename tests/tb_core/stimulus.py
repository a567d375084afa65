#!/usr/bin/env python3
import argparse
import os
import sys

LINKS = 5
FRAME_WORDS = 54
MARKER = 0xC5A3


class CaseError(Exception):
    pass


def decimal(text, limit, what):
    if not text.isdigit() or len(text) > 9:
        raise CaseError(f"{what} '{text}' is not a decimal number")
    value = int(text)
    if value > limit:
        raise CaseError(f"{what} {value} is above {limit}")
    return value


def hexadecimal(text, digits, what):
    if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
        raise CaseError(f"{what} '{text}' is not {digits} hex digits")
    return int(text, 16)


def read_case(path):
    tables = []         # (before event, link, page, entry, value)
    events = []         # (number, valid, lock, page, frames)
    page = 0
    current = None

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                keyword, values = fields[0], fields[1:]
                if current is not None and keyword != "frame":
                    raise CaseError("an event needs five frame lines")

                if keyword == "table":
                    if len(values) != 4:
                        raise CaseError("table needs LINK PAGE ENTRY VALUE")
                    value = hexadecimal(values[3], 9, "entry value")
                    if value >> 26:
                        raise CaseError("reserved entry bits must be zero")
                    tables.append((len(events),
                                   decimal(values[0], 4, "link"),
                                   decimal(values[1], 1, "page"),
                                   decimal(values[2], 127, "entry"),
                                   value))

                elif keyword == "page":
                    if len(values) != 1:
                        raise CaseError("page needs PAGE")
                    page = decimal(values[0], 1, "page")

                elif keyword == "event":
                    if len(values) != 3:
                        raise CaseError("event needs NUMBER VALID LOCK")
                    lock = hexadecimal(values[2], 2, "lock mask")
                    if lock > 0x1F:
                        raise CaseError("lock mask has more than five links")
                    current = [decimal(values[0], 255, "event number"),
                               decimal(values[1], 1, "valid"), lock, page, []]

                elif keyword == "frame":
                    if current is None:
                        raise CaseError("frame line outside an event")
                    if len(values) != 1 + FRAME_WORDS:
                        raise CaseError("frame needs LINK and 54 words")
                    link = decimal(values[0], 4, "link")
                    if link != len(current[4]):
                        raise CaseError("frame lines must come in link order")
                    words = [hexadecimal(word, 4, "frame word") for word in values[1:]]
                    if current[2] >> link & 1 and words[0] != MARKER:
                        raise CaseError("locked link without the marker in word 0")
                    current[4].append(words)
                    if len(current[4]) == LINKS:
                        events.append(tuple(current))
                        current = None

                else:
                    raise CaseError(f"unknown keyword '{keyword}'")
            except CaseError as error:
                raise CaseError(f"{path}, line {number}: {error}") from None

    if current is not None:
        raise CaseError(f"{path}: last event has fewer than five frame lines")
    if not events:
        raise CaseError(f"{path}: no events")
    return tables, events


def write_stimulus(tables, events, directory):
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "sizes.hex"), "w") as handle:
        handle.write(f"{len(events):08x}\n{len(tables):08x}\n")

    # {before event, link, page, entry, value}
    with open(os.path.join(directory, "tables.hex"), "w") as handle:
        for before, link, page, entry, value in tables:
            handle.write(f"{before:02x}{link:01x}{page:01x}{entry:02x}{value:09x}\n")

    # {page, valid, lock, number}
    with open(os.path.join(directory, "events.hex"), "w") as handle:
        for number, valid, lock, page, _ in events:
            handle.write(f"{page:01x}{valid:01x}{lock:02x}{number:02x}\n")

    with open(os.path.join(directory, "frames.hex"), "w") as handle:
        for event in events:
            for words in event[4]:
                handle.write(" ".join(f"{word:04x}" for word in words) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Turn a case file into the core testbench's memories.")
    parser.add_argument("case")
    parser.add_argument("directory")
    arguments = parser.parse_args()

    try:
        tables, events = read_case(arguments.case)
    except (CaseError, OSError) as error:
        print(f"stimulus: {error}")
        return 1
    if len(events) > 255:
        print(f"stimulus: {arguments.case}: {len(events)} events, the testbench holds 255")
        return 1
    write_stimulus(tables, events, arguments.directory)
    return 0


if __name__ == "__main__":
    sys.exit(main())
