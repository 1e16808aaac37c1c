"""Fault operators of the mutation table, each an exact edit of one source line."""

import re
from dataclasses import dataclass
from fnmatch import fnmatch


@dataclass(frozen=True)
class Site:
    start: int
    end: int
    text: str


# SystemVerilog tokens
TOKEN = re.compile(r"""
    (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
             | '[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+
             | '[01xXzZ](?![\w'])
             | \d[\d_]*(?:\.\d+)?(?:[eE][-+]?\d+)?)
  | (?P<name>[A-Za-z_][\w$]*|\$[A-Za-z_]\w*|`\w+)
  | (?P<operator><<<=|>>>=|===|!==|==\?|!=\?|<<<|>>>|<<=|>>=|\|->|\|=>|<->|->
             |<=|>=|==|!=|&&|\|\||<<|>>|\+\+|--|\+=|-=|\*=|/=|%=|&=|\|=|\^=|\+:|-:|::|\*\*
             |~&|~\||~\^|\^~|'\{|'\(|[-+*/%<>=!~&|^?:;,.(){}\[\]#@'])
""", re.VERBOSE)

TYPES = {"logic", "wire", "reg", "bit", "byte", "int", "integer", "signed", "unsigned", "input", "output",
         "inout", "var"}
RESET_TEST = re.compile(r"\bif\s*\(\s*!?\s*\w*(rst|reset)\w*\s*\)")
SYSTEM_TASK = re.compile(r"\$(display|write|error|fatal|warning|info|finish|stop|monitor)\b|\bassert\b|\bcover\b")


class Token:
    __slots__ = ("kind", "text", "start", "end", "paren", "bracket")

    def __init__(self, kind, text, start, end, paren, bracket):
        self.kind, self.text, self.start, self.end = kind, text, start, end
        self.paren, self.bracket = paren, bracket


def code_mask(line):
    """Blank out comments and string literals, keeping every column in place."""
    out = []
    index = 0
    while index < len(line):
        if line.startswith("//", index):
            out.append(" " * (len(line) - index))
            break
        if line.startswith("/*", index):
            stop = line.find("*/", index + 2)
            stop = len(line) if stop < 0 else stop + 2
            out.append(" " * (stop - index))
            index = stop
            continue
        if line[index] == '"':
            stop = index + 1
            while stop < len(line) and line[stop] != '"':
                stop += 2 if line[stop] == "\\" else 1
            stop = min(stop + 1, len(line))
            out.append(" " * (stop - index))
            index = stop
            continue
        out.append(line[index])
        index += 1
    return "".join(out)


def tokens(line):
    code = code_mask(line)
    result = []
    paren = bracket = 0
    position = 0
    while position < len(code):
        if code[position].isspace():
            position += 1
            continue
        match = TOKEN.match(code, position)
        if not match:
            position += 1
            continue
        kind = match.lastgroup
        text = match.group()
        if text in (")",):
            paren -= 1
        if text == "]":
            bracket -= 1
        result.append(Token(kind, text, match.start(), match.end(), paren, bracket))
        if text in ("(", "'("):
            paren += 1
        if text == "[":
            bracket += 1
        position = match.end()
    return result


def operand_before(items, index):
    if index == 0:
        return False
    previous = items[index - 1]
    return previous.kind in ("name", "number") or previous.text in (")", "]", "}")


def condition_spans(items):
    """Column spans of the parenthesised conditions of every if on the line."""
    spans = []
    for index, item in enumerate(items):
        if item.text != "if" or index + 1 >= len(items) or items[index + 1].text != "(":
            continue
        opening = items[index + 1]
        for closing in items[index + 2:]:
            if closing.text == ")" and closing.paren == opening.paren:
                spans.append((opening.start, closing.end))
                break
    return spans


def plain_rtl(line):
    """Lines the RTL operators may touch: code, not directives, checks or messages."""
    code = code_mask(line).strip()
    return bool(code) and not code.startswith("`") and not SYSTEM_TASK.search(code)


# RTL operators

def eq_ne(line, context):
    swap = {"==": "!=", "!=": "=="}
    return [Site(t.start, t.end, swap[t.text]) for t in tokens(line) if t.text in swap]


def lt_le(line, context):
    items = tokens(line)
    sites = []
    for index, item in enumerate(items):
        if not operand_before(items, index):
            continue
        if item.text in ("<", ">"):
            sites.append(Site(item.start, item.end, item.text + "="))
        elif item.text == ">=":
            sites.append(Site(item.start, item.end, ">"))
        elif item.text == "<=" and item.paren > 0:
            # At depth zero a <= is the nonblocking assignment
            sites.append(Site(item.start, item.end, "<"))
    return sites


def and_or(line, context):
    items = tokens(line)
    spans = condition_spans(items)
    sites = []
    for index, item in enumerate(items):
        if item.text in ("&&", "||"):
            sites.append(Site(item.start, item.end, "||" if item.text == "&&" else "&&"))
        elif item.text in ("&", "|") and operand_before(items, index):
            if any(start < item.start < end for start, end in spans):
                sites.append(Site(item.start, item.end, "|" if item.text == "&" else "&"))
    return sites


def declared_ranges(items):
    """Column spans of packed dimensions in declarations, such as [WIDTH-1:0] after logic."""
    spans = []
    for index, item in enumerate(items):
        if item.text != "[" or index == 0:
            continue
        previous = items[index - 1]
        if previous.text not in TYPES and not (previous.text == "]" and spans and spans[-1][1] == previous.end):
            continue
        for closing in items[index + 1:]:
            if closing.text == "]" and closing.bracket == item.bracket:
                spans.append((item.start, closing.end))
                break
    return spans


def plus_minus(line, context):
    items = tokens(line)
    declared = declared_ranges(items)
    sites = []
    for index, item in enumerate(items):
        if item.text not in ("+", "-") or not operand_before(items, index):
            continue
        if any(start < item.start < end for start, end in declared):
            continue
        sites.append(Site(item.start, item.end, "-" if item.text == "+" else "+"))
    return sites


SIZED = re.compile(r"(\d+)(\s*'[sS]?)([bBoOdDhH])(\s*)([0-9a-fA-F_]+)$")


def bumped_literal(text):
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    match = SIZED.match(text)
    if not match:
        return None
    width, tick, base, space, digits = match.groups()
    # A one-bit literal has no neighbour, flipping it is reset_value's job
    if int(width) == 1:
        return None
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    value = (int(digits.replace("_", ""), radix) + 1) % (1 << int(width))
    count = len(digits.replace("_", ""))
    if radix == 2:
        body = format(value, "b").zfill(count)
    elif radix == 8:
        body = format(value, "o").zfill(count)
    elif radix == 16:
        body = format(value, "x" if digits.islower() else "X").zfill(count)
    else:
        body = str(value)
    return f"{width}{tick}{base}{space}{body}"


def const_off_by_one(line, context):
    items = tokens(line)
    declared = declared_ranges(items)
    sites = []
    for index, item in enumerate(items):
        if item.kind != "number":
            continue
        if any(start < item.start < end for start, end in declared):
            continue
        if index and items[index - 1].text == "#" and items[index - 1].end == item.start:
            continue
        bumped = bumped_literal(item.text)
        if bumped is not None:
            sites.append(Site(item.start, item.end, bumped))
    return sites


def invert_condition(line, context):
    items = tokens(line)
    sites = []
    for start, end in condition_spans(items):
        inner = line[start + 1:end - 1]
        sites.append(Site(start, end, f"(!({inner.strip()}))"))
    return sites


def in_reset_branch(line, context):
    if RESET_TEST.search(code_mask(line)):
        return True
    for previous in reversed(context[-8:]):
        code = code_mask(previous)
        if re.search(r"\belse\b|\bend\b\s*$|^\s*end\b", code):
            return False
        if RESET_TEST.search(code):
            return True
    return False


def reset_value(line, context):
    if not in_reset_branch(line, context):
        return []
    swap = {"1'b0": "1'b1", "1'b1": "1'b0"}
    return [Site(t.start, t.end, swap[t.text]) for t in tokens(line) if t.text in swap]


# Constraint and flow operators

def csv_field(line, field):
    """Column span of one field of a plain comma-separated line."""
    if line.lstrip().startswith("#") or not line.strip():
        return None
    start = 0
    for _ in range(field):
        comma = line.find(",", start)
        if comma < 0:
            return None
        start = comma + 1
    stop = line.find(",", start)
    stop = len(line.rstrip("\r\n")) if stop < 0 else stop
    return start, stop


def lpf_frequency(line, context):
    span = csv_field(line, 2)
    if span is None:
        return []
    text = line[span[0]:span[1]].strip()
    try:
        half = float(text) / 2
    except ValueError:
        return []
    return [Site(span[0], span[1], f"{half:g}")]


def lpf_site(line, context):
    span = csv_field(line, 1)
    if span is None:
        return []
    match = re.fullmatch(r"([A-Z]+)(\d+)", line[span[0]:span[1]].strip())
    if not match:
        return []
    return [Site(span[0], span[1], f"{match.group(1)}{int(match.group(2)) + 1}")]


def lpf_iotype(line, context):
    span = csv_field(line, 3)
    if span is None:
        return []
    swap = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25"}
    text = line[span[0]:span[1]].strip()
    return [Site(span[0], span[1], swap[text])] if text in swap else []


FLOW_EDITS = [
    (r"--placer static", "--placer heap"),
    (r"--speed 8\b", "--speed 6"),
    (r"--package CABGA554\b", "--package CABGA381"),
    (r"--85k\b", "--45k"),
    (r" --lpf \$\(LPF\)", ""),
    (r" --seed \$\(SEED\)", ""),
    (r" -nowidelut\b", ""),
    (r"\bhierarchy -check\b", "hierarchy"),
]


def flow_option(line, context):
    code = line.split("#", 1)[0]
    sites = []
    for pattern, replacement in FLOW_EDITS:
        for match in re.finditer(pattern, code):
            sites.append(Site(match.start(), match.end(), replacement))
    return sorted(sites, key=lambda site: site.start)


# Operator table: name, files it applies to, function
OPERATORS = {
    "eq_ne": (("rtl/*.sv",), eq_ne),
    "lt_le": (("rtl/*.sv",), lt_le),
    "and_or": (("rtl/*.sv",), and_or),
    "plus_minus": (("rtl/*.sv",), plus_minus),
    "const_off_by_one": (("rtl/*.sv",), const_off_by_one),
    "invert_condition": (("rtl/*.sv",), invert_condition),
    "reset_value": (("rtl/*.sv",), reset_value),
    "lpf_frequency": (("constraints/clocks.csv",), lpf_frequency),
    "lpf_site": (("constraints/pins.csv",), lpf_site),
    "lpf_iotype": (("constraints/pins.csv",), lpf_iotype),
    "flow_option": (("Makefile", "flow/*.tcl"), flow_option),
}


def block_comment_lines(lines):
    """Indices of lines that start inside a /* */ comment."""
    inside = set()
    open_comment = False
    for index, line in enumerate(lines):
        if open_comment:
            inside.add(index)
        code = re.sub(r'"(\\.|[^"\\])*"', '""', line.split("//", 1)[0])
        for token in re.findall(r"/\*|\*/", code):
            open_comment = token == "/*"
    return inside


def sites(operator, path, lines, index, comments=None):
    """Every place where an operator applies to line index of a file, in column order."""
    globs, function = OPERATORS[operator]
    if not any(fnmatch(path, pattern) for pattern in globs):
        return []
    line = lines[index]
    if path.endswith(".sv"):
        if comments is None:
            comments = block_comment_lines(lines)
        if not plain_rtl(line) or index in comments:
            return []
    return function(line, lines[max(0, index - 8):index])


def applicable(path, lines, index, comments=None):
    """Operators that apply to a line, with their sites."""
    return {name: found for name in OPERATORS if (found := sites(name, path, lines, index, comments))}


def apply(operator, path, lines, index, occurrence):
    """The line with the fault planted, or None when the operator no longer applies there."""
    found = sites(operator, path, lines, index)
    if occurrence >= len(found):
        return None
    site = found[occurrence]
    line = lines[index]
    return line[:site.start] + site.text + line[site.end:]
