#!/usr/bin/env python3
# Zero-delay Verilog models of the ASAP7 cells that a netlist uses, from Liberty functions
import argparse
import gzip
import os
import pathlib
import re
import sys

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "SLVT", "RVT"]

# values of the ff variables while clear and preset are both active
CLEAR_PRESET_VALUES = {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}


def fail(message):
    print(f"cell_models: FAIL: {message}")
    sys.exit(1)


def liberty_files():
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    folder = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {threshold} SS Liberty in {folder}")
            files.append(found[0])
    return files


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)


def group_end(text, start):
    depth = 0
    quoted = False
    index = start
    while index < len(text):
        char = text[index]
        if quoted:
            if char == "\\":
                index += 1
            elif char == '"':
                quoted = False
        elif char == '"':
            quoted = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise ValueError("unbalanced braces")


ITEM = re.compile(r'\s*([A-Za-z_][\w]*)\s*(?:\(([^)]*)\)\s*(\{|;)|:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;)', re.S)


def items(body):
    # Top-level groups and simple attributes of one group body.
    index = 0
    while True:
        match = ITEM.search(body, index)
        if not match:
            return
        name, arguments, opening, value = match.groups()
        if opening == "{":
            start = match.end() - 1
            end = group_end(body, start)
            yield "group", name, arguments.strip().strip('"'), body[start + 1:end]
            index = end + 1
        elif opening == ";":
            index = match.end()
        else:
            yield "attribute", name, None, value.strip().strip('"')
            index = match.end()


# Liberty expressions
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


class Expression:
    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise ValueError(f"can't read {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.verilog = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"can't read {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.unary()})"
        operand = self.primary()
        while self.peek() == "'":
            self.take()
            operand = f"(~{operand})"
        return operand

    def primary(self):
        token = self.take()
        if token == "(":
            inner = self.either()
            if self.take() != ")":
                raise ValueError("missing )")
            return inner
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise ValueError(f"unexpected {token!r}")
        return token


def verilog(text):
    return Expression(text).verilog


def model(name, body):
    inputs = []
    outputs = {}
    state = None
    for kind, item, arguments, content in items(body):
        if kind == "group" and item == "pin":
            attributes = {key: value for form, key, _, value in items(content) if form == "attribute"}
            direction = attributes.get("direction")
            if direction == "input":
                inputs.append(arguments)
            elif direction == "output":
                if "function" not in attributes:
                    raise ValueError(f"output {arguments} has no function")
                outputs[arguments] = attributes["function"]
            elif direction != "internal":
                raise ValueError(f"pin {arguments} has direction {direction}")
        elif kind == "group" and item == "ff":
            state = (arguments, {key: value for form, key, _, value in items(content) if form == "attribute"})
        elif kind == "group" and item in ("latch", "statetable", "bus", "bundle"):
            raise ValueError(f"{item} groups are not modelled")

    ports = inputs + list(outputs)
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    if state:
        names, attributes = state
        variables = [part.strip() for part in names.split(",")]
        if len(variables) != 2 or "clocked_on" not in attributes or "next_state" not in attributes:
            raise ValueError("ff group without two variables, clocked_on and next_state")
        first, second = variables
        lines += [f"  reg {first};", f"  reg {second};",
                  f"  wire lib_clock = {verilog(attributes['clocked_on'])};",
                  f"  wire lib_next = {verilog(attributes['next_state'])};"]
        events = ["posedge lib_clock"]
        steps = []
        if "clear" in attributes and "preset" in attributes:
            both = [CLEAR_PRESET_VALUES.get(attributes.get(f"clear_preset_var{number}", "X"), "1'bx")
                    for number in (1, 2)]
            if None in both:
                raise ValueError("clear_preset_var N or T is not modelled")
            steps.append(f"if (lib_clear & lib_preset) begin {first} <= {both[0]}; {second} <= {both[1]}; end")
        if "clear" in attributes:
            lines.append(f"  wire lib_clear = {verilog(attributes['clear'])};")
            events.append("posedge lib_clear")
            steps.append(f"if (lib_clear) begin {first} <= 1'b0; {second} <= 1'b1; end")
        if "preset" in attributes:
            lines.append(f"  wire lib_preset = {verilog(attributes['preset'])};")
            events.append("posedge lib_preset")
            steps.append(f"if (lib_preset) begin {first} <= 1'b1; {second} <= 1'b0; end")
        steps.append(f"begin {first} <= lib_next; {second} <= ~lib_next; end")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(steps))

    for pin, function in outputs.items():
        lines.append(f"  assign {pin} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--models", default="models", help="folder of models that take precedence")
parser.add_argument("--output", required=True)
args = parser.parse_args()

netlist = pathlib.Path(args.netlist).read_text()
defined = set(re.findall(r"^\s*module\s+(\w+)", netlist, re.M))
for path in sorted(pathlib.Path(args.models).glob("*.v")):
    defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", netlist, re.M)) - keywords
wanted = sorted(used - defined)

found = {}
for path in liberty_files():
    text = read_text(path)
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) in wanted and match.group(1) not in found:
            start = match.end() - 1
            found[match.group(1)] = text[start + 1:group_end(text, start)]

missing = [name for name in wanted if name not in found]
if missing:
    fail(f"no Liberty cell for {', '.join(missing)}")

modules = []
for name in wanted:
    try:
        modules.append(model(name, found[name]))
    except ValueError as error:
        fail(f"{name}: {error}")

pathlib.Path(args.output).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(args.output).write_text(
    "// Generated by scripts/cell_models.py from the ASAP7 SS Liberty functions\n\n" + "\n\n".join(modules) + "\n")
print(f"cell_models: {len(modules)} cells modelled in {args.output}")
