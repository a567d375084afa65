import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_pins  # noqa: E402

VERILOG_OPERATORS = (
    "invert_condition",
    "swap_comparison",
    "constant_neighbour",
    "swap_ternary",
    "delete_assignment",
    "bit_index",
)
LPF_OPERATORS = (
    "locate_complement",
    "locate_same_bank",
    "locate_other_bank",
    "change_io_type",
    "drop_frequency",
    "change_frequency",
)
OPERATORS = VERILOG_OPERATORS + LPF_OPERATORS

DELETED = "<deleted>"


def normalise(text):
    return " ".join(text.split())


def file_kind(path):
    if path.endswith(".v"):
        return "verilog"
    if path.endswith(".lpf"):
        return "lpf"
    return None


# VERILOG TOKENS
TOKEN = re.compile(r"""
    (?P<string>"(?:\\.|[^"\\])*")
  | (?P<sized>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*|`[A-Za-z_][A-Za-z0-9_]*)
  | (?P<operator><<<|>>>|===|!==|\+:|-:|<<|>>|<=|>=|==|!=|&&|\|\||~&|~\||~\^|\^~|\*\*|[-+*/%<>=!~&|^?:;,.()\[\]{}#@])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "integer", "genvar", "parameter",
                "localparam", "function", "task", "module", "endmodule", "tri", "signed"}
OPENING = {"(": ")", "[": "]", "{": "}"}
COMPARISONS = {"==": "!=", "!=": "==", "<": "<=", "<=": "<", ">": ">=", ">=": ">"}


class Token:
    def __init__(self, kind, text, start, end, depth, brackets):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.depth = depth          # depth of (, [ and { around the token
        self.brackets = brackets    # depth of [ alone


def split_comment(line):
    """Code part and comment of a Verilog line; None if the line cannot be split safely."""
    if "/*" in line or "*/" in line:
        return None
    position = 0
    while True:
        match = TOKEN.match(line, position)
        if match is None:
            return line, ""
        if match.group("string") is None and line.startswith("//", position):
            return line[:position], line[position:]
        position = match.end()


def tokenize(code):
    tokens = []
    stack = []
    position = 0
    while position < len(code):
        match = TOKEN.match(code, position)
        kind = match.lastgroup
        text = match.group()
        if kind == "other":
            return None
        if kind != "space":
            if text in (")", "]", "}"):
                if not stack or OPENING[stack[-1]] != text:
                    return None
                stack.pop()
            tokens.append(Token(kind, text, match.start(), match.end(), len(stack), stack.count("[")))
            if text in OPENING:
                stack.append(text)
        position = match.end()
    return tokens


def assignment_start(tokens):
    """Index of the first token that may hold an expression site."""
    if not tokens:
        return None
    # A parameter default is overridden by every instance in this design.
    if tokens[0].text == "parameter":
        return None
    if tokens[0].text in DECLARATIONS:
        for index, token in enumerate(tokens):
            if token.text == "=" and token.depth == 0:
                return index + 1
        return None
    if tokens[0].kind == "name" and tokens[0].text.startswith("`"):
        return None
    return 0


def nonblocking_index(tokens):
    """Index of the non-blocking assignment operator, if the line has one."""
    for index, token in enumerate(tokens):
        if token.depth > 0:
            continue
        if token.text == "=":
            return None
        if token.text == "<=":
            return index
    return None


def case_label_end(tokens):
    """Index of the colon that ends a case label, if the line starts with one."""
    question = 0
    for index, token in enumerate(tokens):
        if token.depth > 0:
            continue
        if token.text == "?":
            question += 1
        elif token.text == ":":
            if question == 0:
                return index
            question -= 1
        elif token.text in ("=", "<=", "begin"):
            return None
    return None


def replace(code, start, end, text):
    return code[:start] + text + code[end:]


def closing_index(tokens, index):
    depth = tokens[index].depth
    for later in range(index + 1, len(tokens)):
        if tokens[later].depth == depth and tokens[later].text in (")", "]", "}"):
            return later
    return None


def sized_neighbours(text):
    match = re.fullmatch(r"(\d+)?(\s*)'([sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)", text)
    if not match:
        return []
    width_text, space_before, signed, base_letter, space_after, digits = match.groups()
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[base_letter.lower()]
    value = int(digits.replace("_", ""), base)
    width = int(width_text) if width_text else 32
    results = []
    for neighbour in (value + 1, value - 1):
        if neighbour < 0 or neighbour >= 1 << width:
            continue
        if base == 2:
            body = format(neighbour, "b").zfill(len(digits.replace("_", "")))
        elif base == 8:
            body = format(neighbour, "o")
        elif base == 16:
            body = format(neighbour, "X" if any(c in "ABCDEF" for c in digits) else "x")
            body = body.zfill(len(digits.replace("_", "")))
        else:
            body = str(neighbour)
        results.append("%s%s'%s%s%s%s" % (width_text or "", space_before, signed, base_letter, space_after, body))
    return results


def verilog_mutations(operator, code):
    tokens = tokenize(code)
    if tokens is None:
        return []
    first = assignment_start(tokens)
    if first is None:
        return []
    sites = tokens[first:]
    nonblocking = nonblocking_index(tokens)
    label_end = case_label_end(tokens)
    results = []

    if operator == "invert_condition":
        for index, token in enumerate(tokens):
            if token.text == "if" and index + 1 < len(tokens) and tokens[index + 1].text == "(":
                closing = closing_index(tokens, index + 1)
                if closing is None:
                    continue
                inner = code[tokens[index + 1].end:tokens[closing].start]
                results.append(replace(code, tokens[index + 1].start, tokens[closing].end, "(!(%s))" % inner.strip()))

    elif operator == "swap_comparison":
        for index, token in enumerate(tokens):
            if index < first or token.text not in COMPARISONS or index == nonblocking:
                continue
            results.append(replace(code, token.start, token.end, COMPARISONS[token.text]))

    elif operator == "constant_neighbour":
        for index, token in enumerate(tokens):
            if index < first or token.brackets > 0 or (label_end is not None and index < label_end):
                continue
            if index > 0 and tokens[index - 1].text == "#":
                continue
            if index + 1 < len(tokens) and tokens[index + 1].text == "{":
                continue
            if token.kind == "number" and "." not in token.text:
                value = int(token.text)
                for neighbour in (value + 1, value - 1):
                    if neighbour >= 0:
                        results.append(replace(code, token.start, token.end, str(neighbour)))
            elif token.kind == "sized":
                for text in sized_neighbours(token.text):
                    results.append(replace(code, token.start, token.end, text))

    elif operator == "swap_ternary":
        for index, token in enumerate(sites, first):
            if token.text != "?":
                continue
            depth = token.depth
            colon = None
            nested = 0
            for later in range(index + 1, len(tokens)):
                other = tokens[later]
                if other.depth < depth or (other.depth == depth and other.text in (";", ",")):
                    break
                if other.depth == depth and other.text == "?":
                    nested += 1
                elif other.depth == depth and other.text == ":":
                    if nested == 0:
                        colon = later
                        break
                    nested -= 1
            if colon is None or colon == index + 1:
                continue
            end = None
            for later in range(colon + 1, len(tokens)):
                other = tokens[later]
                if other.depth < depth or (other.depth == depth and other.text in (";", ",")):
                    end = later
                    break
            if end is None or end == colon + 1:
                continue
            chosen = code[token.end:tokens[colon].start].strip()
            other_branch = code[tokens[colon].end:tokens[end].start].strip()
            if chosen == other_branch:
                continue
            results.append(replace(code, token.end, tokens[end].start, " %s : %s" % (other_branch, chosen)))

    elif operator == "delete_assignment":
        if (nonblocking is not None and first == 0 and label_end is None and tokens[0].kind == "name"
                and tokens[0].text not in DECLARATIONS | {"if", "else", "case", "for", "begin", "end", "assign"}
                and tokens[-1].text == ";" and [t.text for t in tokens].count(";") == 1):
            results.append(";")

    elif operator == "bit_index":
        for index in range(max(first, 1), len(tokens) - 2):
            token = tokens[index]
            if (token.text == "[" and tokens[index - 1].kind == "name" and tokens[index + 1].kind == "number"
                    and tokens[index + 2].text == "]" and "." not in tokens[index + 1].text):
                value = int(tokens[index + 1].text)
                neighbour = value - 1 if value > 0 else value + 1
                number = tokens[index + 1]
                results.append(replace(code, number.start, number.end, str(neighbour)))

    else:
        raise ValueError("unknown Verilog operator %s" % operator)

    unique = []
    for result in results:
        text = normalise(result)
        if text != normalise(code) and text not in unique:
            unique.append(text)
    return unique


# LPF
class Constraints:
    """What the rest of an LPF says about ports and pins."""

    def __init__(self, lines, iodb=check_pins.IODB):
        self.pins, self.by_site = check_pins.load_device(iodb)
        self.locates = {}
        self.io_types = {}
        for line in lines:
            text = line.split("#", 1)[0].strip()
            match = check_pins.LOCATE.match(text)
            if match:
                self.locates[match.group(1)] = match.group(2)
            match = check_pins.IOBUF.match(text)
            if match:
                attributes = dict(item.split("=", 1) for item in match.group(2).split())
                self.io_types[match.group(1)] = attributes.get("IO_TYPE")

    def partner(self, pin):
        row, col, pio = self.pins[pin]["site"]
        return self.by_site.get((row, col, check_pins.PARTNER.get(pio, "")))

    def taken(self):
        taken = set(self.locates.values())
        for port, pin in self.locates.items():
            if self.io_types.get(port) == "LVDS" and pin in self.pins:
                partner = self.partner(pin)
                if partner:
                    taken.add(partner)
        return taken

    def free_pins(self, port, pin, same_bank):
        here = self.pins[pin]
        taken = self.taken()
        found = []
        for other in sorted(self.pins):
            entry = self.pins[other]
            if other in taken or entry["bank"] is None or entry["bank"] == check_pins.CONFIG_BANK:
                continue
            if entry["site"][2] != here["site"][2] or (entry["bank"] == here["bank"]) != same_bank:
                continue
            if self.io_types.get(port) == "LVDS":
                partner = self.partner(other)
                if partner is None or partner in taken:
                    continue
            found.append(other)
        return found


def lpf_mutations(operator, code, constraints):
    text = normalise(code)
    results = []
    locate = check_pins.LOCATE.match(text)
    iobuf = check_pins.IOBUF.match(text)
    frequency = check_pins.FREQUENCY.match(text)

    if operator in ("locate_complement", "locate_same_bank", "locate_other_bank"):
        if not locate or locate.group(2) not in constraints.pins:
            return []
        port, pin = locate.groups()
        if operator == "locate_complement":
            if constraints.io_types.get(port) != "LVDS":
                return []
            partner = constraints.partner(pin)
            targets = [partner] if partner else []
        else:
            targets = constraints.free_pins(port, pin, operator == "locate_same_bank")
        results = ['LOCATE COMP "%s" SITE "%s";' % (port, target) for target in targets]

    elif operator == "change_io_type":
        if not iobuf:
            return []
        match = re.search(r"\bIO_TYPE=(\w+)", text)
        if not match:
            return []
        for standard in ("LVDS", "LVCMOS25", "LVCMOS33"):
            if standard != match.group(1):
                results.append(text[:match.start(1)] + standard + text[match.end(1):])

    elif operator == "drop_frequency":
        if frequency:
            results = [DELETED]

    elif operator == "change_frequency":
        if not frequency:
            return []
        match = re.search(r"\s([0-9]+)\s*MHz", text)
        if match:
            value = int(match.group(1))
            results = [text[:match.start(1)] + str(neighbour) + text[match.end(1):]
                       for neighbour in (value + 1, value - 1) if neighbour > 0]

    else:
        raise ValueError("unknown LPF operator %s" % operator)
    return [normalise(result) if result != DELETED else result for result in results]


# BOTH KINDS
def code_of(kind, line):
    """Code part of a line, or None if operators must leave the line alone."""
    if kind == "verilog":
        split = split_comment(line)
        return None if split is None else split[0]
    return line.split("#", 1)[0]


def mutations(kind, operator, code, constraints=None):
    if kind == "verilog":
        if operator not in VERILOG_OPERATORS:
            return []
        return verilog_mutations(operator, code)
    if kind == "lpf":
        if operator not in LPF_OPERATORS:
            return []
        return lpf_mutations(operator, code, constraints)
    return []
