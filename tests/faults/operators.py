import fnmatch
import io
import re
import tokenize
from dataclasses import dataclass

# OPERATORS BY FILE KIND
OPERATORS = {
    "python": ("cmp", "int+1", "int-1", "and-or", "not", "rise-fall", "true-false", "return-none"),
    "python-sdc": ("flip01", "scale-x2", "scale-half"),
    "sv": ("sv-arith", "sv-logic", "sv-eq", "sv-bit", "sv-cond"),
    "sdc": ("scale-x2", "scale-half", "flip01", "drop"),
    "make": ("scale-x2", "scale-half", "flip01", "drop"),
    "tcl": ("cmp", "int+1", "int-1", "not", "and-or", "eq-ne"),
}
# A judging tool takes the Python operators, under a kind of its own so that
# a row never follows its line into the tool's code or out of it.
OPERATORS["python-tool"] = OPERATORS["python"]

# TARGET FILES
# A file takes the kinds of every pattern that matches it and the check of the
# first one.
TARGETS = (
    ("hodden/sdc.py", ("python", "python-sdc"), "unit"),
    ("hodden/*.py", ("python",), "unit"),
    ("hodden/tcl/repair_hold_eco.tcl", ("tcl",), "repair-tiny"),
    ("hodden/tcl/repair_hold.tcl", ("tcl",), "repair-tiny"),
    ("tools/rule_spacing/*.py", ("python-tool",), "rule-spacing"),
    ("tests/cases/vector_unit/rtl/*.sv", ("sv",), "smoke"),
    ("tests/cases/tiny/*.sdc", ("sdc",), "tiny"),
    ("tests/cases/tiny/config.mk", ("make",), "tiny"),
    ("tests/cases/tiny/drop/config.mk", ("make",), "tiny"),
    ("tests/cases/vector_unit/flow/*.sdc", ("sdc",), "vector-reduced"),
    ("tests/cases/vector_unit/flow/config.mk", ("make",), "vector-reduced"),
)


def target(path):
    kinds, check = [], None
    for pattern, pattern_kinds, pattern_check in TARGETS:
        if fnmatch.fnmatchcase(path, pattern):
            kinds += [kind for kind in pattern_kinds if kind not in kinds]
            check = check or pattern_check
    return tuple(kinds), check


def operator_kinds(path):
    return {operator: kind for kind in target(path)[0] for operator in OPERATORS[kind]}


@dataclass(frozen=True)
class Site:
    start: int
    end: int
    replacement: str


def splice(line, site):
    return line[:site.start] + site.replacement + line[site.end:]


# LEXING
# Every lexer returns, for each line, what the operators may look at: Python
# tokens, or a copy of the line with comments and strings blanked out.

class LexError(Exception):
    pass


def python_lines(text):
    lines = text.splitlines()
    tokens = [[] for _ in lines]
    try:
        for token in tokenize.generate_tokens(io.StringIO(text).readline):
            row = token.start[0] - 1
            if 0 <= row < len(lines) and token.start[0] == token.end[0]:
                tokens[row].append(token)
    except (tokenize.TokenError, SyntaxError, IndentationError) as error:
        raise LexError(str(error)) from error
    return tokens


def masked_lines(text, comment, strings, block_comments=False):
    """Blank comments (and string contents) so that operators see code only."""
    out = []
    in_block = False
    for line in text.splitlines():
        chars = list(line)
        index = 0
        quote = None
        while index < len(chars):
            char = line[index]
            if in_block:
                if line.startswith("*/", index):
                    chars[index] = chars[index + 1] = " "
                    in_block = False
                    index += 2
                    continue
                chars[index] = " "
            elif quote:
                if char == "\\":
                    chars[index:index + 2] = [" "] * len(chars[index:index + 2])
                    index += 2
                    continue
                if char == quote:
                    quote = None
                else:
                    chars[index] = " "
            elif strings and char == '"':
                quote = char
            elif block_comments and line.startswith("/*", index):
                chars[index] = chars[index + 1] = " "
                in_block = True
                index += 2
                continue
            elif comment(line, index):
                chars[index:] = [" "] * (len(chars) - index)
                break
            index += 1
        out.append("".join(chars))
    return out


def sv_comment(line, index):
    return line.startswith("//", index)


def tcl_comment(line, index):
    # A Tcl comment starts where a command could start.
    if line[index] != "#":
        return False
    before = line[:index].rstrip()
    return before == "" or before.endswith(";")


def tcl_code_lines(text):
    """Tcl lines with comments and the text of quoted words blanked out. A
    quoted word may run over several lines, and a quote inside a word is
    literal."""
    out = []
    quote = False
    for line in text.splitlines():
        chars = list(line)
        index = 0
        while index < len(chars):
            char = line[index]
            if quote:
                if char == "\\":
                    chars[index:index + 2] = [" "] * len(chars[index:index + 2])
                    index += 2
                    continue
                if char == '"':
                    quote = False
                else:
                    chars[index] = " "
            elif char == "\\":
                index += 2
                continue
            elif char == '"' and (index == 0 or line[index - 1] in " \t{[;"):
                quote = True
            elif tcl_comment(line, index):
                chars[index:] = [" "] * (len(chars) - index)
                break
            index += 1
        out.append("".join(chars))
    return out


def make_comment(line, index):
    return line[index] == "#" and (index == 0 or line[index - 1] != "\\")


def contexts(kind, text):
    if kind.startswith("python"):
        return python_lines(text)
    if kind == "sv":
        return masked_lines(text, sv_comment, strings=True, block_comments=True)
    if kind == "sdc":
        return masked_lines(text, tcl_comment, strings=False)
    if kind == "make":
        return masked_lines(text, make_comment, strings=False)
    if kind == "tcl":
        return tcl_code_lines(text)
    raise ValueError(kind)


# PYTHON OPERATORS
FALSY = {"None", "False", "0", '""', "''", "[]", "{}", "()"}
COMPARISON_SWAP = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}


def token_site(token, replacement):
    return Site(token.start[1], token.end[1], replacement)


def python_sites(operator, line, tokens):
    sites = []
    code = [token for token in tokens if token.type not in (tokenize.COMMENT, tokenize.NL, tokenize.NEWLINE)]
    for position, token in enumerate(code):
        if operator == "cmp" and token.type == tokenize.OP and token.string in COMPARISON_SWAP:
            sites.append(token_site(token, COMPARISON_SWAP[token.string]))
        elif operator in ("int+1", "int-1") and token.type == tokenize.NUMBER and token.string.isdigit():
            value = int(token.string) + (1 if operator == "int+1" else -1)
            if value >= 0:
                sites.append(token_site(token, str(value)))
        elif operator == "and-or" and token.type == tokenize.NAME and token.string in ("and", "or"):
            sites.append(token_site(token, "or" if token.string == "and" else "and"))
        elif operator == "not" and token.type == tokenize.NAME and token.string == "not":
            end = token.end[1]
            if position + 1 < len(code) and code[position + 1].start[1] > end:
                end += 1
            sites.append(Site(token.start[1], end, ""))
        elif operator == "rise-fall" and token.type == tokenize.STRING:
            match = re.fullmatch(r"(['\"])(rise|fall)\1", token.string)
            if match:
                other = "fall" if match.group(2) == "rise" else "rise"
                sites.append(token_site(token, match.group(1) + other + match.group(1)))
        elif operator == "true-false" and token.type == tokenize.NAME and token.string in ("True", "False"):
            sites.append(token_site(token, "False" if token.string == "True" else "True"))
        elif operator == "return-none" and token.type == tokenize.NAME and token.string == "return":
            rest = code[position + 1:]
            # Only a whole return statement on this line, so the result still parses.
            complete = any(t.type == tokenize.NEWLINE for t in tokens)
            returned = "".join(t.string for t in rest)
            # None is as false as these, so returning it would change nothing.
            if rest and complete and returned not in FALSY:
                end = rest[-1].end[1]
                sites.append(Site(token.start[1], end, "return None"))
        elif operator == "flip01" and token.type == tokenize.STRING:
            for match in re.finditer(r"set_case_analysis ([01])\b", token.string):
                offset = token.start[1] + match.start(1)
                sites.append(Site(offset, offset + 1, "0" if match.group(1) == "1" else "1"))
        elif operator in ("scale-x2", "scale-half") and token.type == tokenize.NUMBER and "." in token.string:
            try:
                value = float(token.string)
            except ValueError:
                continue
            if value:
                sites.append(token_site(token, scaled(token.string, 2.0 if operator == "scale-x2" else 0.5)))
    return sites


def scaled(text, factor):
    value = float(text) * factor
    if "." not in text and value.is_integer():
        return str(int(value))
    if value.is_integer():
        return f"{value:.1f}"
    return f"{value:.6g}"


# SYSTEMVERILOG OPERATORS
BASED = re.compile(r"(?<![\w$'])(\d+)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)\b")
UNSIZED = re.compile(r"(?<![\w$'])'([01])(?![\w'])")


def in_range_select(code):
    """For each column, whether it lies inside a [high:low] range."""
    inside = [False] * len(code)
    stack = []
    for index, char in enumerate(code):
        if char == "[":
            stack.append(index)
        elif char == "]" and stack:
            start = stack.pop()
            if ":" in code[start:index]:
                inside[start:index + 1] = [True] * (index + 1 - start)
    return inside


def flipped_literal(match):
    size, signed, base, digits = match.group(1) or "", match.group(2), match.group(3), match.group(4)
    clean = digits.replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    try:
        value = int(clean, radix) ^ 1
    except ValueError:
        return None
    if radix == 2:
        text = format(value, "b").zfill(len(clean))
    elif radix == 8:
        text = format(value, "o").zfill(len(clean))
    elif radix == 16:
        text = format(value, "x" if clean.islower() or clean.isdigit() else "X").zfill(len(clean))
    else:
        text = str(value)
    return f"{size}'{signed}{base}{text}"


def sv_sites(operator, line, code):
    sites = []
    ranges = in_range_select(code)
    if operator == "sv-arith":
        for index, char in enumerate(code):
            if char not in "+-":
                continue
            before = code[index - 1] if index else ""
            after = code[index + 1] if index + 1 < len(code) else ""
            if before in "+-" or after in "+-=:>":
                continue
            operand = code[:index].rstrip()
            if not operand or not (operand[-1].isalnum() or operand[-1] in "_)]}$"):
                continue
            # Range bounds give widths, not logic.
            if re.search(r"\d[eE]$", operand) or ranges[index]:
                continue
            sites.append(Site(index, index + 1, "-" if char == "+" else "+"))
    elif operator == "sv-logic":
        index = 0
        while index < len(code):
            pair = code[index:index + 2]
            if pair in ("&&", "||"):
                if code[index + 2:index + 3] not in ("&", "|", "-", "="):
                    sites.append(Site(index, index + 2, "||" if pair == "&&" else "&&"))
                index += 2
                continue
            char = code[index]
            if char in "&|" and code[index + 1:index + 2] not in ("=", "-", "&", "|"):
                sites.append(Site(index, index + 1, "|" if char == "&" else "&"))
            index += 1
    elif operator == "sv-eq":
        for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
            sites.append(Site(match.start(), match.end(), "!=" if match.group(1) == "==" else "=="))
    elif operator == "sv-bit":
        for match in BASED.finditer(code):
            flipped = flipped_literal(match)
            if flipped:
                sites.append(Site(match.start(), match.end(), flipped))
        for match in UNSIZED.finditer(code):
            sites.append(Site(match.start(), match.end(), "'0" if match.group(1) == "1" else "'1"))
    elif operator == "sv-cond":
        for match in re.finditer(r"\bif\s*\(", code):
            close = matching_paren(code, match.end() - 1)
            if close is not None:
                condition = line[match.end():close]
                sites.append(Site(match.end(), close, f"!({condition})"))
        for index, char in enumerate(code):
            if char == "?" and code[index - 1:index] != "'":
                start = ternary_start(code, index)
                if start is not None:
                    condition = line[start:index].strip()
                    if condition:
                        begin = start + len(line[start:index]) - len(line[start:index].lstrip())
                        end = begin + len(condition)
                        sites.append(Site(begin, end, f"!({condition})"))
    return sites


def matching_paren(code, open_index):
    depth = 0
    for index in range(open_index, len(code)):
        if code[index] == "(":
            depth += 1
        elif code[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def ternary_start(code, question):
    depth = 0
    index = question - 1
    while index >= 0:
        char = code[index]
        if char in ")]}":
            depth += 1
        elif char in "([{":
            if depth == 0:
                return index + 1
            depth -= 1
        elif depth == 0:
            if char in ",?:;":
                return index + 1
            if char == "=" and code[index - 1:index] not in ("=", "!") and code[index + 1:index + 2] != "=":
                # a plain or non-blocking assignment ends the condition
                return index + 1
        index -= 1
    return None


# TCL OPERATORS
# Integers that name a regular expression's range ([0-9]), a format's
# precision (%.4f) or part of a name or a decimal are left alone.
TCL_INTEGER = re.compile(r"(?<![\w$.:\\\[%])(?<!\d-)(\d+)(?![\w.:-])")
TCL_COMPARISON = re.compile(r"(?<![<>=!-])(<=|>=|==|!=|<|>)(?![<>=])")
TCL_WORD_TEST = re.compile(r"(?<![\w$:-])(eq|ne)(?![\w:(])")
TCL_CONDITION = re.compile(r"(?<![\w$:])(if|elseif|while)\s+\{")


def tcl_sites(operator, line, code):
    sites = []
    if operator == "cmp":
        for match in TCL_COMPARISON.finditer(code):
            sites.append(Site(match.start(), match.end(), COMPARISON_SWAP[match.group(1)]))
    elif operator in ("int+1", "int-1"):
        for match in TCL_INTEGER.finditer(code):
            value = int(match.group(1)) + (1 if operator == "int+1" else -1)
            if value >= 0:
                sites.append(Site(match.start(1), match.end(1), str(value)))
    elif operator == "and-or":
        for match in re.finditer(r"&&|\|\|", code):
            sites.append(Site(match.start(), match.end(), "||" if match.group() == "&&" else "&&"))
    elif operator == "eq-ne":
        for match in TCL_WORD_TEST.finditer(code):
            sites.append(Site(match.start(), match.end(), "ne" if match.group(1) == "eq" else "eq"))
    elif operator == "not":
        # A negation goes, or a whole condition on one line is negated.
        for match in re.finditer(r"!(?!=)", code):
            sites.append(Site(match.start(), match.end(), ""))
        for match in TCL_CONDITION.finditer(code):
            close = matching_brace(code, match.end() - 1)
            if close is None:
                continue
            condition = line[match.end():close]
            if condition.strip() and not condition.lstrip().startswith("!"):
                sites.append(Site(match.end(), close, f"!({condition})"))
    return sites


def matching_brace(code, open_index):
    depth = 0
    for index in range(open_index, len(code)):
        if code[index] == "{":
            depth += 1
        elif code[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return None


# CONSTRAINT AND FLOW SETTING OPERATORS
NUMBER = re.compile(r"(?<![\w.$*/\[:-])(\d+(?:\.\d+)?)(?![\w.\]*:\[])")
# Dropping a variable or a sourced file breaks every later line, so those are left alone.
KEPT_WORDS = {"if", "else", "elseif", "proc", "foreach", "for", "while", "switch", "namespace", "}", "set", "source"}
MAKE_ASSIGN = re.compile(r"\s*(export\s+)?[A-Za-z_][A-Za-z0-9_]*\s*(\?=|:=|\+=|=)\s*(.*)$")


def balanced(text):
    return all(text.count(a) == text.count(b) for a, b in ("{}", "[]", "()"))


def flow_sites(operator, kind, line, code, previous):
    sites = []
    continued = previous.rstrip().endswith("\\") or code.rstrip().endswith("\\")
    if kind == "make":
        assign = MAKE_ASSIGN.match(code)
        if not assign:
            return sites
        value_start = assign.start(3)
    else:
        value_start = 0
    if operator in ("scale-x2", "scale-half"):
        factor = 2.0 if operator == "scale-x2" else 0.5
        words = code.split()
        if kind == "sdc" and words and words[0] == "set_case_analysis":
            return sites
        if kind == "make" and code[value_start:].strip() in ("0", "1"):
            return sites
        for match in NUMBER.finditer(code, value_start):
            number = match.group(1)
            # An odd integer is not halved, because it is often a count (-divide_by, -edges).
            if float(number) == 0 or (factor == 0.5 and "." not in number and int(number) % 2):
                continue
            sites.append(Site(match.start(1), match.end(1), scaled(match.group(1), factor)))
    elif operator == "flip01":
        if kind == "sdc":
            for match in re.finditer(r"\bset_case_analysis\s+([01])\b", code):
                sites.append(Site(match.start(1), match.end(1), "0" if match.group(1) == "1" else "1"))
        else:
            match = re.fullmatch(r"([01])\s*", code[value_start:])
            if match:
                sites.append(Site(value_start, value_start + 1, "0" if match.group(1) == "1" else "1"))
    elif operator == "drop" and not continued and code.strip() and balanced(code):
        words = code.split()
        if kind == "sdc" and (words[0] in KEPT_WORDS or not re.match(r"[a-z_]", words[0])):
            return sites
        indent = len(line) - len(line.lstrip())
        sites.append(Site(indent, len(line), "# " + line[indent:]))
    return sites


# ENTRY POINTS

def sites_for(operator, kind, lines, context, row):
    line = lines[row]
    if kind.startswith("python"):
        return python_sites(operator, line, context[row])
    if kind == "sv":
        return sv_sites(operator, line, context[row])
    if kind == "tcl":
        return tcl_sites(operator, line, context[row])
    previous = context[row - 1] if row else ""
    return flow_sites(operator, kind, line, context[row], previous)


def line_mutations(path, text):
    """Every mutation of every line: {row: [(operator, mutated line), ...]}, rows from 0."""
    lines = text.splitlines()
    found = {}
    for kind in target(path)[0]:
        context = contexts(kind, text)
        for row in range(len(lines)):
            for operator in OPERATORS[kind]:
                for site in sites_for(operator, kind, lines, context, row):
                    mutated = splice(lines[row], site)
                    if mutated != lines[row]:
                        found.setdefault(row, []).append((operator, mutated))
    return found


def mutate_line(path, text, row, operator):
    """The mutated texts that the operator gives for one line, one per site."""
    kind = operator_kinds(path).get(operator)
    if kind is None:
        return []
    lines = text.splitlines()
    context = contexts(kind, text)
    return [splice(lines[row], site) for site in sites_for(operator, kind, lines, context, row)]
