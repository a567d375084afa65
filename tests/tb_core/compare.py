#!/usr/bin/env python3
import argparse
import sys

FRAME_WORDS = 54
HEADER_WORDS = 36
IDLE_FRAME = ["c5a3", "0080"] + ["0000"] * 51 + ["53a2"]
COUNTERS = ("unmapped", "zero_energy", "overflow", "crc_skip", "truncated", "truncated_bins")
NOT_EXPOSED = ("link_error",)


class FormatError(Exception):
    pass


def read_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                yield number, fields


def integer(text, path, number):
    try:
        return int(text)
    except ValueError:
        raise FormatError(f"{path}, line {number}: '{text}' is not a number") from None


def read_expected(path):
    frames, verdicts, counts, order = {}, {}, {}, []
    for number, fields in read_lines(path):
        kind = fields[0]
        if kind == "out" and len(fields) == 3 + FRAME_WORDS:
            key = ("out", integer(fields[1], path, number), integer(fields[2], path, number))
            frames[key] = fields[3:]
        elif kind == "verdict" and len(fields) == 4:
            key = ("verdict", integer(fields[1], path, number), integer(fields[2], path, number))
            verdicts[key] = fields[3]
        elif kind == "count" and len(fields) == 5:
            if fields[2] not in COUNTERS + NOT_EXPOSED:
                raise FormatError(f"{path}, line {number}: unknown counter {fields[2]}")
            key = ("count", integer(fields[1], path, number), fields[2], integer(fields[3], path, number))
            counts[key] = fields[4]
        else:
            raise FormatError(f"{path}, line {number}: unparsed line")
        order.append(key)
    if not order:
        raise FormatError(f"{path}: no data lines")
    return frames, verdicts, counts, order


def read_actual(path):
    values, lists, errors, unknowns, notes, cuts = {}, {}, [], [], [], []
    done = False
    for number, fields in read_lines(path):
        kind = fields[0]
        if kind == "out" and len(fields) == 3 + FRAME_WORDS:
            values[("out", int(fields[1]), int(fields[2]))] = fields[3:]
        elif kind == "verdict" and len(fields) == 4:
            values[("verdict", int(fields[1]), int(fields[2]))] = fields[3]
        elif kind == "count" and len(fields) == 5 and fields[2] in COUNTERS:
            values[("count", int(fields[1]), fields[2], int(fields[3]))] = fields[4]
        elif kind == "cut" and len(fields) == 4 + FRAME_WORDS and fields[3] in ("void", "sent"):
            # frame of an event sent again after a clk80 reset, judged on its own
            cuts.append((int(fields[1]), int(fields[2]), fields[3], fields[4:]))
        elif kind == "list" and 4 <= len(fields) <= 8:
            lists[(int(fields[1]), int(fields[2]))] = (int(fields[3]), fields[4:])
        elif kind == "error":
            errors.append(" ".join(fields[1:]))
        elif kind == "unknown":
            unknowns.append(" ".join(fields[1:]))
        elif kind == "note":
            notes.append(" ".join(fields[1:]))
        elif kind == "lost" and len(fields) == 2:
            # cut by a reset and sent again, so only the later lines count
            event = int(fields[1])
            for key in [key for key in values if key[0] != "verdict" and key[1] == event]:
                del values[key]
            for key in [key for key in lists if key[0] == event]:
                del lists[key]
            notes.append(f"event {event} cut by the reset")
        elif kind == "done":
            done = True
        else:
            raise FormatError(f"{path}, line {number}: unparsed line")
    return values, lists, errors, unknowns, notes, cuts, done


def describe(key, wanted, actual):
    if key[0] == "out":
        where = f"event {key[1]} out link {key[2]}"
        if actual is None:
            return f"{where} missing"
        for word, (want, got) in enumerate(zip(wanted, actual)):
            if want.lower() != got.lower():
                return f"{where} word {word} is {got}, expected {want}"
        return None
    if key[0] == "verdict":
        where = f"event {key[1]} verdict of link {key[2]}"
    else:
        where = f"event {key[1]} {key[2]} {key[3]}"
    if actual is None:
        return f"{where} missing"
    if wanted != actual:
        return f"{where} is {actual}, expected {wanted}"
    return None


def output_words(frames, event):
    words = [0] * (HEADER_WORDS + 100)
    for link in range(4):
        frame = [int(word, 16) for word in frames[("out", event, link)]]
        for pair in range(17):
            first = frame[2 + 3 * pair] << 8 | frame[3 + 3 * pair] >> 8
            second = (frame[3 + 3 * pair] & 0xFF) << 16 | frame[4 + 3 * pair]
            words[4 * (2 * pair) + link] = first
            words[4 * (2 * pair + 1) + link] = second
    return words


# Bin lists the frames imply, as code and cells, or code 7 for a cut bin
def expected_lists(frames, event):
    words = output_words(frames, event)
    lists = {}
    cell = HEADER_WORDS
    for bin_number in range(288):
        code = words[bin_number // 8] >> 3 * (bin_number % 8) & 7
        if code == 7:
            lists[bin_number] = (7, None)
        elif code:
            lists[bin_number] = (code, [f"{word:06x}" for word in words[cell:cell + code]])
            cell += code
    return lists


def compare_lists(frames, actual_lists, events):
    differences = []
    for event in events:
        if any(("out", event, link) not in frames for link in range(4)):
            continue
        if int(frames[("out", event, 0)][1], 16) & 0x80:
            continue                            # idle frame, no lists to compare
        wanted = expected_lists(frames, event)
        for bin_number in range(288):
            code, cells = wanted.get(bin_number, (0, []))
            count, got = actual_lists.get((event, bin_number), (0, []))
            if code == 7:
                if not 1 <= count <= 4:
                    differences.append(f"event {event} bin {bin_number} holds {count} cells, expected 1 to 4 (cut)")
            elif count != code or [cell.lower() for cell in got] != cells:
                differences.append(f"event {event} bin {bin_number} holds {count} {' '.join(got)}, "
                                   f"expected {code} {' '.join(cells)}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compare core testbench output with the model's expected file.")
    parser.add_argument("expected")
    parser.add_argument("actual")
    arguments = parser.parse_args()

    try:
        frames, verdicts, counts, order = read_expected(arguments.expected)
        values, lists, errors, unknowns, notes, cuts, done = read_actual(arguments.actual)
    except (FormatError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2

    wanted = {**frames, **verdicts, **counts}
    mismatches = []
    for key in order:
        if key[0] == "count" and key[2] in NOT_EXPOSED:
            continue
        text = describe(key, wanted[key], values.get(key))
        if text:
            mismatches.append(text)
    for key in values:
        if key not in wanted:
            mismatches.append(f"unexpected line for event {key[1]} ({key[0]})")

    # A void event must be sent idle and any other event word for word
    for event, link, verdict, words in cuts:
        words = [word.lower() for word in words]
        if verdict == "void":
            if words != IDLE_FRAME:
                word = next(index for index, (want, got) in enumerate(zip(IDLE_FRAME, words)) if want != got)
                mismatches.append(f"void event {event} link {link} not idle, word {word} is {words[word]}")
        elif ("out", event, link) not in frames:
            mismatches.append(f"cut frame of event {event} link {link} has no expected frame")
        else:
            text = describe(("out", event, link), frames[("out", event, link)], words)
            if text:
                mismatches.append(f"{text} (sent in the clk80 reset)")
    if cuts:
        void = sum(1 for cut in cuts if cut[2] == "void")
        notes.append(f"{len(cuts)} frames around the clk80 reset, {void} of them void")
        if not void:
            mismatches.append("no event void in the clk80 reset")

    events = sorted({key[1] for key in frames})
    list_differences = compare_lists(frames, lists, events)

    if not done:
        verdict = "FAIL: simulation did not finish"
    elif mismatches:
        verdict = f"FAIL: {mismatches[0]}"
    elif errors:
        verdict = f"FAIL: {errors[0]}"
    elif list_differences:
        verdict = f"FAIL: bank list differs, {list_differences[0]}"
    else:
        verdict = "PASS"
    if verdict != "PASS" and (mismatches or errors):
        verdict += (f" (bank lists differ first at {list_differences[0]})" if list_differences
                    else " (bank lists match)")
    print(verdict)

    print(f"{len(mismatches)} mismatches, {len(errors)} testbench errors, "
          f"{len(list_differences)} bank list differences, link_error counts not exposed by the core")
    for text in mismatches[:10]:
        print(f"mismatch: {text}")
    for text in errors[:10]:
        print(f"error: {text}")
    for text in list_differences[:10]:
        print(f"list: {text}")
    for text in unknowns:
        print(f"unknown: {text}")
    for text in notes:
        print(f"note: {text}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
