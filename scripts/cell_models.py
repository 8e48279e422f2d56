# ===========================================================================
# cell_models.py : Verilog models of kit cells from Liberty
# ===========================================================================

import argparse
import glob
import gzip
import itertools
import json
import os
import re
import sys

LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_GLOB = "*_SS_*.lib*"
FLAVOURS = ("LVT", "RVT", "SLVT")


class LibertyError(Exception):
    pass


# ---------------------------------------------------------------------------
# Boolean functions
# ---------------------------------------------------------------------------

# Liberty precedence, from tightest: inversion, XOR, AND, OR. Juxtaposed
# operands are an AND.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            found.append(("name", name))
        elif constant:
            found.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            if symbol not in "!'^*&+|()":
                raise LibertyError(f"unexpected '{symbol}' in \"{text}\"")
            found.append(("op", symbol))
    return found


class FunctionParser:
    def __init__(self, text):
        self.text = text
        self.items = tokens(text)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None)

    def take(self, value=None):
        kind, item = self.peek()
        if kind is None or (value is not None and item != value):
            raise LibertyError(f"cannot parse \"{self.text}\"")
        self.index += 1
        return kind, item

    def parse(self):
        tree = self.union()
        if self.index != len(self.items):
            raise LibertyError(f"cannot parse \"{self.text}\"")
        return tree

    def union(self):
        tree = self.product()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.product())
        return tree

    def starts_operand(self):
        kind, item = self.peek()
        return kind in ("name", "const") or (kind == "op" and item in "!(")

    def product(self):
        tree = self.exclusive()
        while True:
            if self.peek() in (("op", "*"), ("op", "&")):
                self.take()
            elif not self.starts_operand():
                return tree
            tree = ("and", tree, self.exclusive())

    def exclusive(self):
        tree = self.unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.unary())
        return tree

    def unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.unary())
        tree = self.primary()
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def primary(self):
        kind, item = self.take()
        if kind == "name":
            return ("pin", item)
        if kind == "const":
            return ("const", item)
        if item == "(":
            tree = self.union()
            self.take(")")
            return tree
        raise LibertyError(f"cannot parse \"{self.text}\"")


def parse_function(text):
    return FunctionParser(text).parse()


def verilog(tree):
    kind = tree[0]
    if kind == "pin":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in values:
            raise LibertyError(f"function uses unknown pin {tree[1]}")
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def pins_of(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


def equivalent(first, second):
    names = sorted(pins_of(first) | pins_of(second))
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(first, values) != evaluate(second, values):
            return False
    return True


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")
PARSED_ATTRIBUTES = {"function", "state_function", "next_state", "clocked_on", "data_in", "enable"}


def open_liberty(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path, cells):
    stack = []
    with open_liberty(path) as liberty:
        for number, line in enumerate(liberty, 1):
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {"pins": {}, "groups": {}, "attributes": {}, "file": os.path.basename(path)}
                elif kind == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["pins"][name] = {}
                elif kind in ("ff", "latch", "statetable") and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["groups"][kind] = {"variables": name}
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and len(stack) >= 2 and stack[1][0] == "cell":
                    key, value = attribute.group(1), attribute.group(2).strip('"').strip()
                    cell = cells[stack[1][1]]
                    if len(stack) == 2:
                        cell["attributes"][key] = value
                    elif len(stack) == 3 and stack[2][0] == "pin":
                        cell["pins"][stack[2][1]][key] = value
                    elif len(stack) == 3 and stack[2][0] in cell["groups"]:
                        cell["groups"][stack[2][0]][key] = value
                    if key in PARSED_ATTRIBUTES and len(stack) == 3:
                        try:
                            parse_function(value)
                        except LibertyError as error:
                            raise LibertyError(f"{path}:{number}: {error}")
            depth = line.count("{") - line.count("}") - (1 if group else 0)
            stack.extend([("", "")] * max(depth, 0))
            for _ in range(-depth):
                if not stack:
                    raise LibertyError(f"{path}:{number}: unbalanced braces")
                stack.pop()
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")


# ---------------------------------------------------------------------------
# Hand-written sequential and tie models
# ---------------------------------------------------------------------------

# Each entry gives the cell family, its pins, the Liberty function that the
# model implements (checked against the library) and the model body.
HAND_MODELS = [
    (r"^SDFHx\d_", {"CLK": "input", "D": "input", "SE": "input", "SI": "input", "QN": "output"},
     ("ff", "CLK", "!((SE * SI) + (!SE * D))", "QN"),
     "  always @(posedge CLK)\n    QN <= ~(SE ? SI : D);\n"),
    (r"^DFFHQNx\d_", {"CLK": "input", "D": "input", "QN": "output"},
     ("ff", "CLK", "!D", "QN"),
     "  always @(posedge CLK)\n    QN <= ~D;\n"),
    (r"^DHLx\d_", {"CLK": "input", "D": "input", "Q": "output"},
     ("latch", "CLK", "D", "Q"),
     "  always_latch\n    if (CLK)\n      Q = D;\n"),
    (r"^DLLx\d_", {"CLK": "input", "D": "input", "Q": "output"},
     ("latch", "!CLK", "D", "Q"),
     "  always_latch\n    if (!CLK)\n      Q = D;\n"),
    (r"^ICGx\w+_", {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"},
     ("gate", "CLK & IQ", None, "GCLK"),
     "  reg enable_latch;\n\n  always_latch\n    if (!CLK)\n      enable_latch = ENA | SE;\n\n"
     "  assign GCLK = CLK & enable_latch;\n"),
    (r"^TIEHIx\d_", {"H": "output"}, ("tie", None, "1", "H"), "  assign H = 1'b1;\n"),
    (r"^TIELOx\d_", {"L": "output"}, ("tie", None, "0", "L"), "  assign L = 1'b0;\n"),
]


def check_hand_model(name, cell, pins, behaviour):
    kind, control, data, output = behaviour
    liberty_pins = {pin: values.get("direction") for pin, values in cell["pins"].items()
                    if values.get("direction") in ("input", "output")}
    if liberty_pins != pins:
        raise LibertyError(f"{name}: Liberty pins {liberty_pins} differ from the model's {pins}")
    function = cell["pins"][output].get("function") or cell["pins"][output].get("state_function")
    if kind == "ff":
        ff = cell["groups"].get("ff")
        state = ff["variables"].split(",")[0].strip() if ff else None
        if not ff or function != state:
            raise LibertyError(f"{name}: {output} is not the state of a single ff group")
        if not equivalent(parse_function(ff["clocked_on"]), parse_function(control)):
            raise LibertyError(f"{name}: clocked_on \"{ff['clocked_on']}\" differs from the model")
        if not equivalent(parse_function(ff["next_state"]), parse_function(data)):
            raise LibertyError(f"{name}: next_state \"{ff['next_state']}\" differs from the model")
    elif kind == "latch":
        latch = cell["groups"].get("latch")
        state = latch["variables"].split(",")[0].strip() if latch else None
        if not latch or function != state:
            raise LibertyError(f"{name}: {output} is not the state of a single latch group")
        if not equivalent(parse_function(latch["enable"]), parse_function(control)) or \
           not equivalent(parse_function(latch["data_in"]), parse_function(data)):
            raise LibertyError(f"{name}: latch enable or data_in differs from the model")
    elif kind == "gate":
        if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol" \
           or function is None or not equivalent(parse_function(function), parse_function(control)):
            raise LibertyError(f"{name}: not a latch_posedge_precontrol gate with GCLK = {control}")
    elif kind == "tie":
        if function is None or not equivalent(parse_function(function), parse_function(data)):
            raise LibertyError(f"{name}: {output} function \"{function}\" differs from the model")


# ---------------------------------------------------------------------------
# Model writer
# ---------------------------------------------------------------------------

def classify(name, cell):
    inputs = [pin for pin, values in cell["pins"].items() if values.get("direction") == "input"]
    outputs = [pin for pin, values in cell["pins"].items() if values.get("direction") == "output"]
    entry = {"inputs": sorted(inputs), "outputs": sorted(outputs), "kind": "logic"}
    if len(inputs) == 1 and len(outputs) == 1 and not cell["groups"]:
        tree = parse_function(cell["pins"][outputs[0]].get("function", ""))
        pin = ("pin", inputs[0])
        if equivalent(tree, pin):
            entry["kind"] = "buffer"
        elif equivalent(tree, ("not", pin)):
            entry["kind"] = "inverter"
    return entry


def model(name, cell):
    for pattern, pins, behaviour, body in HAND_MODELS:
        if re.match(pattern, name):
            check_hand_model(name, cell, pins, behaviour)
            kinds = {"ff": "flop", "latch": "latch", "gate": "clock_gate", "tie": "tie"}
            entry = {"inputs": sorted(p for p, d in pins.items() if d == "input"),
                     "outputs": sorted(p for p, d in pins.items() if d == "output"),
                     "kind": "scan_flop" if name.startswith("SDFH") else kinds[behaviour[0]]}
            ports = ", ".join(f"input {pin}" for pin, direction in pins.items() if direction == "input")
            registered = behaviour[0] in ("ff", "latch")
            outputs = ", ".join(f"output {'reg ' if registered else ''}{pin}"
                                for pin, direction in pins.items() if direction == "output")
            header = f"module {name} ({', '.join(part for part in (ports, outputs) if part)});\n"
            return header + body + "endmodule\n", entry

    if cell["groups"]:
        raise LibertyError(f"{name}: sequential cell ({', '.join(cell['groups'])}) without a model")
    lines = []
    ports = []
    for pin, values in cell["pins"].items():
        direction = values.get("direction")
        if direction == "input":
            ports.append(f"input {pin}")
        elif direction == "output":
            if "function" not in values:
                raise LibertyError(f"{name}: output {pin} has no function")
            ports.append(f"output {pin}")
            lines.append(f"  assign {pin} = {verilog(parse_function(values['function']))};\n")
        elif direction != "internal":
            raise LibertyError(f"{name}: pin {pin} has direction {direction}")
    if not lines:
        raise LibertyError(f"{name}: no output pin")
    return f"module {name} ({', '.join(ports)});\n" + "".join(lines) + "endmodule\n", classify(name, cell)


def used_cells(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    found = set()
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                found.add(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the kit cells used in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="Verilog file to write")
    parser.add_argument("--cells", required=True, help="JSON file of pins and kinds to write")
    parser.add_argument("--macro", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--liberty-dir", default=LIBERTY_DIR)
    arguments = parser.parse_args()

    # Libraries
    paths = sorted(path for path in glob.glob(os.path.join(arguments.liberty_dir, LIBERTY_GLOB))
                   if re.search(r"_(%s)_SS_" % "|".join(FLAVOURS), os.path.basename(path)))
    for flavour in FLAVOURS:
        if not any(f"_{flavour}_SS_" in os.path.basename(path) for path in paths):
            raise LibertyError(f"no {flavour} SS Liberty file in {arguments.liberty_dir}")
    cells = {}
    for path in paths:
        read_liberty(path, cells)
    print(f"cell_models: {len(cells)} cells from {len(paths)} Liberty files")

    # Macros
    macros = {}
    for path in arguments.macro:
        with open(path) as text:
            for name in re.findall(r"^\s*module\s+(\w+)", text.read(), re.M):
                macros[name] = path

    # Models
    needed = used_cells(arguments.netlist)
    if not needed:
        raise LibertyError(f"no cell instances found in {arguments.netlist}")
    missing = sorted(name for name in needed if name not in cells and name not in macros)
    if missing:
        raise LibertyError(f"no Liberty cell or macro model for {', '.join(missing)}")
    text = ["// " + "=" * 75 + "\n", f"// {os.path.basename(arguments.models)} : kit cell models for the netlist\n",
            "// " + "=" * 75 + "\n\n"]
    table = {}
    for name in sorted(needed):
        if name in macros:
            table[name] = {"inputs": [], "outputs": [], "kind": "macro", "model": macros[name]}
            continue
        body, entry = model(name, cells[name])
        text.append(body + "\n")
        entry["model"] = cells[name]["file"]
        table[name] = entry
    with open(arguments.models, "w") as output:
        output.writelines(text)
    with open(arguments.cells, "w") as output:
        json.dump(table, output, indent=1, sort_keys=True)
    kinds = {}
    for entry in table.values():
        kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
    print(f"cell_models: {len(table)} cell types used, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (LibertyError, OSError, KeyError) as error:
        print(f"cell_models: FAIL {error}", file=sys.stderr)
        status = 1
    sys.exit(status)
