# ===========================================================================
# scan_chains.py : scan chain trace for the shift testbench
# ===========================================================================

import argparse
import json
import re
import sys

CHAINS = 8
EXTRA_CYCLES = 16

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------

def lex(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped)
        elif name:
            yield ("name", name)
        elif constant:
            yield ("const", constant)
        elif number:
            yield ("number", number)
        elif symbol:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
        self.items = list(lex(text))
        self.index = 0
        self.instances = []
        self.aliases = []
        self.ports = set()
        self.parse()

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of netlist")
        item = self.items[self.index]
        if expected is not None and item[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{item[1]}' at token {self.index}")
        self.index += 1
        return item

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    # One net, a constant or a concatenation, as a list of bit names.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        kind, item = self.take()
        if kind == "const":
            return [item]
        if kind != "name":
            raise NetlistError(f"unexpected '{item}' in a connection")
        if self.peek() == "[":
            self.take("[")
            index = self.take()[1]
            if self.peek() == ":":
                raise NetlistError(f"part-select of {item} is not supported")
            self.take("]")
            return [f"{item}[{index}]"]
        return [item]

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        self.take("module")
        self.top = self.take()[1]
        self.skip_statement()
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout"):
                self.take()
                width = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take()[1])
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    width = (min(high, low), max(high, low))
                names = [self.take()[1]]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.take()[1])
                self.take(";")
                for name in names:
                    if width:
                        self.ports.update(f"{name}[{bit}]" for bit in range(width[0], width[1] + 1))
                    else:
                        self.ports.add(name)
            elif keyword == "wire":
                self.skip_statement()
            elif keyword == "assign":
                self.take("assign")
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                self.aliases.extend(zip(left, right))
            else:
                cell = self.take()[1]
                name = self.take()[1]
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                self.instances.append((cell, name, pins))


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.cells = {}
        self.loads = {}
        self.kinds = {}
        self.outputs = {}
        self.ports = {self.find(port): port for port in netlist.ports}
        for cell, name, pins in netlist.instances:
            if cell not in cells:
                raise NetlistError(f"{name}: cell {cell} has no model")
            entry = cells[cell]
            self.cells[name] = (cell, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
            self.kinds[name] = entry["kind"]
            self.outputs[name] = entry["outputs"]
            for pin in entry["inputs"]:
                for bit in self.cells[name][1].get(pin, []):
                    self.loads.setdefault(bit, []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def net(self, name, pin):
        bits = self.cells[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # Scan inputs and scan-out ports reached from a net through buffers and
    # inverters, each with its inversion parity.
    def reach(self, start):
        inputs, outputs = [], []
        pending, seen = [(start, 0)], {start}
        while pending:
            net, parity = pending.pop()
            if net in self.ports and self.ports[net].startswith("scan_out["):
                outputs.append((self.ports[net], parity))
            for name, pin in self.loads.get(net, []):
                kind = self.kinds[name]
                if kind == "scan_flop" and pin == "SI":
                    inputs.append((name, parity))
                elif kind in ("buffer", "inverter"):
                    output = self.net(name, self.outputs[name][0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        pending.append((output, parity ^ (kind == "inverter")))
        return inputs, outputs

    def trace(self, chain):
        port = f"scan_in[{chain}]"
        net = self.find(port)
        if port not in self.ports.values():
            return 0, 0, [], f"no port {port}"
        flops, parity = [], 0
        visited = set()
        while True:
            inputs, outputs = self.reach(net)
            if len(inputs) + len(outputs) > 1:
                names = [name for name, _ in inputs] + [name for name, _ in outputs]
                return len(flops), parity, flops, f"branches after {len(flops)} flops to {', '.join(names[:4])}"
            if outputs:
                name, inverted = outputs[0]
                if name != f"scan_out[{chain}]":
                    return len(flops), parity, flops, f"reaches {name}"
                return len(flops), parity ^ inverted, flops, ""
            if not inputs:
                return len(flops), parity, flops, f"ends at net {net} after {len(flops)} flops"
            flop, inverted = inputs[0]
            if flop in visited:
                return len(flops), parity, flops, f"loops back to {flop}"
            visited.add(flop)
            flops.append(flop)
            parity ^= inverted ^ 1
            net = self.net(flop, "QN")
            if net is None:
                return len(flops), parity, flops, f"{flop} QN is open"


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="JSON written by scripts/cell_models.py")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    with open(arguments.cells) as text:
        cells = json.load(text)
    netlist = Netlist(arguments.netlist)
    design = Design(netlist, cells)

    # Per-chain trace
    lengths, parities, faults = [], [], 0
    on_chain = set()
    print(f"{'chain':<6} {'flops':>6} {'parity':<14} structure")
    for chain in range(CHAINS):
        length, parity, flops, fault = design.trace(chain)
        on_chain.update(flops)
        lengths.append(length)
        parities.append(parity)
        faults += bool(fault)
        print(f"{chain:<6} {length:>6} {'inverting' if parity else 'non-inverting':<14} "
              + (f"BROKEN {fault}" if fault else f"scan_in[{chain}] to scan_out[{chain}]"))

    # Coverage
    flops = [name for name, kind in design.kinds.items() if kind in ("scan_flop", "flop", "latch")]
    plain = [name for name in flops if design.kinds[name] != "scan_flop"]
    stray = [name for name in flops if design.kinds[name] == "scan_flop" and name not in on_chain]
    print(f"scan flops {len(flops) - len(plain)}, on chains {len(on_chain)}, "
          f"off every chain {len(stray)}, other state elements {len(plain)}")
    for name in (stray + plain)[:5]:
        print(f"  not on a chain: {name}")
    faults += bool(stray) + bool(plain)

    # The stitching makes chains of equal count.
    balanced = max(lengths) - min(lengths) <= 1
    print(f"chain lengths {min(lengths)} to {max(lengths)}" + ("" if balanced else ", UNBALANCED"))
    faults += not balanced

    # Testbench parameters
    cycles = max(lengths) + EXTRA_CYCLES
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write(f"localparam int SHIFT_CYCLES = {cycles};\n")
        header.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, parities)) + "};\n")
    print(f"scan_chains: {'FAIL' if faults else 'PASS'} structure, {cycles} shift cycles")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        status = main()
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan_chains: FAIL {error}", file=sys.stderr)
        status = 2
    sys.exit(status)
