# =============================================================================
# operators.py : fixed fault operators and the checks that own files
# =============================================================================
"""Fixed fault operators for SystemVerilog, pin constraints and flow settings."""

import re
from pathlib import PurePosixPath

# =============================================================================
# Owning checks
# =============================================================================

# first matching prefix wins
CHECKS = [
    ("rtl/common/",                      "unit:common"),
    ("rtl/control/",                     "unit:control"),
    ("rtl/variant/counting/",            "unit:counting"),
    ("rtl/stripe/estimator_core.sv",     "unit:estimator_core"),
    ("rtl/stripe/",                      "unit:stripe"),
    ("rtl/mac/",                         "unit:mac"),
    ("rtl/merge/",                       "unit:merge"),
    ("rtl/rx/",                          "unit:rx"),
    ("rtl/pipeline/stripe_sequencer.sv", "unit:rx"),
    ("rtl/sram/",                        "unit:sram"),
    ("rtl/",                             "tb"),
    ("constraints/",                     "pins"),
    ("flow/lint.vlt",                    "lint"),
]


def owning_check(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    return None


def pool_of(path):
    if path.startswith("rtl/") and path.endswith(".sv") and not path.startswith("rtl/sim/"):
        return "rtl"
    if path.startswith("constraints/") and path.endswith(".lpf"):
        return "constraints"
    if path == "flow/lint.vlt":
        return "flow"
    return None


def in_pool(path, pool):
    return pool_of(path) == pool and PurePosixPath(path).name != ""


# =============================================================================
# SystemVerilog lexing
# =============================================================================

DECLARATION_WORDS = {
    "logic", "wire", "reg", "bit", "byte", "int", "integer", "genvar", "input", "output", "inout",
    "localparam", "parameter", "typedef", "module", "endmodule", "import", "package", "endpackage",
    "function", "endfunction", "task", "endtask", "struct", "enum", "automatic", "const",
}
STATEMENT_WORDS = {
    "assign", "return", "if", "else", "case", "casez", "unique", "priority", "for", "begin", "end",
    "always", "always_ff", "always_comb", "always_latch", "initial", "default", "endcase", "generate",
    "endgenerate", "while", "repeat", "forever",
}

OPERATOR_TOKENS = sorted([
    "<<<", ">>>", "===", "!==", "==", "!=", "<=", ">=", "<<", ">>", "->", "+:", "-:", "++", "--",
    "+=", "-=", "::", "&&", "||", "**",
], key=len, reverse=True)

FILL = re.compile(r"'[01xXzZ](?![\w'])")
NUMBER = re.compile(r"(\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d[\d_]*")


def split_comment(line, leader="//"):
    quoted = False
    for i, char in enumerate(line):
        if char == '"':
            quoted = not quoted
        elif not quoted and line.startswith(leader, i):
            return line[:i], line[i:]
    return line, ""


def tokens(code):
    """Yield (start, end, text, bracket_depth) for every token outside strings."""
    i = 0
    depth = 0
    while i < len(code):
        char = code[i]
        if char.isspace():
            i += 1
            continue
        if char == '"':
            end = code.find('"', i + 1)
            i = len(code) if end < 0 else end + 1
            continue
        match = FILL.match(code, i)
        if match:
            yield i, match.end(), match.group(0), depth
            i = match.end()
            continue
        match = NUMBER.match(code, i)
        if match and (i == 0 or not (code[i - 1].isalnum() or code[i - 1] in "_$'")):
            yield i, match.end(), match.group(0), depth
            i = match.end()
            continue
        match = re.compile(r"[A-Za-z_$`][\w$]*").match(code, i)
        if match:
            yield i, match.end(), match.group(0), depth
            i = match.end()
            continue
        for operator in OPERATOR_TOKENS:
            if code.startswith(operator, i):
                yield i, i + len(operator), operator, depth
                i += len(operator)
                break
        else:
            if char == "[":
                depth += 1
            yield i, i + 1, char, depth
            if char == "]":
                depth = max(0, depth - 1)
            i += 1


def is_declaration(code):
    stripped = code.strip()
    if not stripped or stripped.startswith(("`", ".", ")", "#", "(", "//", "*", "/*")):
        return True
    first = re.match(r"[A-Za-z_]\w*", stripped)
    if first and first.group(0) in DECLARATION_WORDS:
        return True
    # typed declaration or module instance, e.g. "state_t state;" or "reset_sync watch ("
    if first and first.group(0) not in STATEMENT_WORDS:
        if re.match(r"[A-Za-z_][\w:]*(\s*#\s*\(.*\))?\s+(\[[^\]]*\]\s*)*[A-Za-z_]\w*\s*(\[[^\]]*\]\s*)*[;=(,]",
                    stripped):
            return True
    return False


def balanced(code):
    depth = 0
    for char in code:
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth < 0:
            return False
    return depth == 0


OPERAND_END = re.compile(r"[\w$)\]}']$")


# =============================================================================
# SystemVerilog operators
# =============================================================================

def sites_compare_invert(code, context):
    # "<=" is left alone, because on one line it cannot be told from a non-blocking assignment
    inverse = {"==": "!=", "!=": "==", "===": "!==", "!==": "===", "<": ">=", ">=": "<", ">": "<="}
    result = []
    for start, end, text, _ in tokens(code):
        if text in inverse:
            result.append((start, end, inverse[text]))
    return result


def sites_add_sub_swap(code, context):
    result = []
    previous = None
    for start, end, text, _ in tokens(code):
        if text in ("+", "-") and previous is not None and OPERAND_END.search(previous):
            result.append((start, end, "-" if text == "+" else "+"))
        previous = text
    return result


def literal_value(text):
    """Return (size, base, digits, value) of a literal, or None for x, z or fill."""
    match = re.fullmatch(r"(\d[\d_]*)?'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if match:
        size = int(match.group(1).replace("_", "")) if match.group(1) else None
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
        digits = match.group(4).replace("_", "")
        try:
            value = int(digits, base)
        except ValueError:
            return None
        return size, base, match, value
    if re.fullmatch(r"\d[\d_]*", text):
        return None, 10, None, int(text.replace("_", ""))
    return None


def format_literal(text, parsed, value):
    size, base, match, _ = parsed
    if match is None:
        return str(value)
    digits = match.group(4).replace("_", "")
    body = {2: "b", 8: "o", 10: "d", 16: "h"}[base]
    if value == 0:
        new_digits = "0"
    else:
        new_digits = {2: format(value, "b"), 8: format(value, "o"), 10: str(value),
                      16: format(value, "X" if digits.isupper() else "x")}[base]
    if base != 10 and len(new_digits) < len(digits):
        new_digits = new_digits.rjust(len(digits), "0")
    case = match.group(3)
    body = body.upper() if case.isupper() else body
    return f"{match.group(1) or ''}'{match.group(2)}{body}{new_digits}"


def constant_sites(code, change):
    result = []
    for start, end, text, depth in tokens(code):
        if not text[0].isdigit() and not text.startswith("'"):
            continue
        # sizes of casts, replication counts and constants in selects are left alone,
        # because a changed width seldom builds
        following = code[end:].lstrip()
        if depth > 0 or following.startswith(("'", "{")):
            continue
        parsed = literal_value(text)
        if parsed is None:
            continue
        value = change(parsed[3])
        if value is None or value == parsed[3]:
            continue
        if parsed[0] is not None and value >= 1 << parsed[0]:
            continue
        result.append((start, end, format_literal(text, parsed, value)))
    return result


def sites_constant_plus_one(code, context):
    return constant_sites(code, lambda value: value + 1)


def sites_constant_zero(code, context):
    return constant_sites(code, lambda value: 0 if value != 0 else None)


def sites_condition_negate(code, context):
    result = []
    for match in re.finditer(r"\bif\s*\(", code):
        open_index = match.end() - 1
        depth = 0
        for i in range(open_index, len(code)):
            depth += {"(": 1, ")": -1}.get(code[i], 0)
            if depth == 0:
                inner = code[open_index + 1:i]
                result.append((open_index, i + 1, f"(!({inner}))"))
                break
    return result


LVALUE_ASSIGNMENT = re.compile(r"^(assign\s+)?([A-Za-z_][\w$]*(\s*\[[^\]]*\])*(\.\w+)?|\{[^}]*\})\s*(<=|=)(?!=)")


def sites_statement_delete(code, context):
    stripped = code.strip()
    if not stripped.endswith(";") or not balanced(stripped):
        return []
    if not (LVALUE_ASSIGNMENT.match(stripped) or re.match(r"return\b", stripped)):
        return []
    previous = context.get("previous_code", "").strip()
    if previous and not re.search(r"(;|\bbegin|\bend|\belse|\)|\bendcase)$", previous):
        return []
    start = len(code) - len(code.lstrip())
    # a procedural statement becomes a null statement, so an if or else around it still parses
    replacement = "" if stripped.startswith("assign") else ";"
    return [(start, len(code.rstrip()), replacement)]


# =============================================================================
# Pin constraint and flow operators
# =============================================================================

IO_TYPE_SWAP = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVCMOS18": "LVCMOS25", "LVDS": "LVCMOS25"}


def sites_io_type_change(code, context):
    match = re.search(r"\bIO_TYPE=(\w+)", code)
    if not match or not code.lstrip().startswith("IOBUF") or match.group(1) not in IO_TYPE_SWAP:
        return []
    return [(match.start(1), match.end(1), IO_TYPE_SWAP[match.group(1)])]


def sites_pin_move(code, context):
    match = re.match(r'\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"(\w+)"', code)
    if not match:
        return []
    # the new site comes from the draw, which picks a free pin of the same bank
    return [(match.start(1), match.end(1), context.get("new_site"))]


def sites_frequency_change(code, context):
    match = re.match(r'\s*FREQUENCY\s+PORT\s+"[^"]+"\s+(\d+(?:\.\d+)?)\s+MHZ', code)
    if not match:
        return []
    value = float(match.group(1))
    doubled = f"{value * 2:g}"
    return [(match.start(1), match.end(1), doubled)]


def sites_waiver_delete(code, context):
    if not code.strip().startswith("lint_off"):
        return []
    return [(0, len(code.rstrip()), "")]


# =============================================================================
# Operator list
# =============================================================================

# name, pool, comment leader, site function
OPERATORS = [
    ("compare_invert",     "rtl",         "//", sites_compare_invert),
    ("add_sub_swap",       "rtl",         "//", sites_add_sub_swap),
    ("constant_plus_one",  "rtl",         "//", sites_constant_plus_one),
    ("constant_zero",      "rtl",         "//", sites_constant_zero),
    ("condition_negate",   "rtl",         "//", sites_condition_negate),
    ("statement_delete",   "rtl",         "//", sites_statement_delete),
    ("io_type_change",     "constraints", "#",  sites_io_type_change),
    ("pin_move",           "constraints", "#",  sites_pin_move),
    ("frequency_change",   "constraints", "#",  sites_frequency_change),
    ("waiver_delete",      "flow",        "//", sites_waiver_delete),
]

OPERATOR_BY_NAME = {entry[0]: entry for entry in OPERATORS}


def previous_code(lines, index, leader):
    for j in range(index - 1, -1, -1):
        code = split_comment(lines[j], leader)[0].strip()
        if code:
            return code
    return ""


def line_sites(name, lines, index, context=None):
    """Sites of operator NAME on line INDEX of LINES: (start, end, replacement)."""
    _, pool, leader, function = OPERATOR_BY_NAME[name]
    code, _ = split_comment(lines[index].rstrip("\n"), leader)
    if not code.strip():
        return []
    if pool == "rtl" and is_declaration(code):
        return []
    if pool == "rtl" and inside_block_comment(lines, index):
        return []
    context = dict(context or {})
    context["previous_code"] = previous_code(lines, index, leader)
    return [site for site in function(code, context) if site[2] is not None]


def inside_block_comment(lines, index):
    text = "".join(lines[:index])
    return text.rfind("/*") > text.rfind("*/")


def apply_site(line, site):
    start, end, replacement = site
    return line[:start] + replacement + line[end:]


def operators_for(pool):
    return [entry[0] for entry in OPERATORS if entry[1] == pool]
