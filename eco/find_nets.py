# ===========================================================================
# find_nets.py : release nets that the saturation-flag ECO joins
# ===========================================================================
# Usage: python3 eco/find_nets.py --netlist 6_final.v --liberty DIR --out nets.tcl
#
# The release netlist keeps the names of its registers, not of its gates.
# Every register is given random contents, the gates are simulated, and a
# net is taken when it equals, in every sample, a condition that the RTL
# defines on those registers. Each condition must be met by exactly one net
# that a logic gate drives, or the script fails.

import argparse
import glob
import gzip
import random
import re
import sys

SAMPLES = 4096
MASK = (1 << SAMPLES) - 1
OUTPUTS = {"Y", "QN", "CON", "SN", "H", "L", "GCLK"}
STATE = ("SDFH", "DFF", "ICG", "DHL", "DLL", "fakeram")


# ---------------------------------------------------------------------------
# Netlist and cell functions
# ---------------------------------------------------------------------------

def read_netlist(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"find_nets: no cells read from {path}")
    return cells


def read_functions(folder):
    functions = {}
    files = glob.glob(f"{folder}/*_TT_*.lib*")
    if not files:
        sys.exit(f"find_nets: no typical Liberty files in {folder}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    pins[pin.group(1)] = function.group(1)
            if pins:
                functions[cell.group(1)] = pins
    return functions


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def simulate(cells, functions, seed):
    generator = random.Random(seed)
    values = {}
    gates = {}
    for name, (master, pins) in cells.items():
        if master.startswith(STATE):
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith("rd_out"):
                    values[net] = generator.getrandbits(SAMPLES)
        elif master.startswith("TIEHI"):
            values[pins["H"]] = MASK
        elif master.startswith("TIELO"):
            values[pins["L"]] = 0
        elif master in functions:
            for pin, expression in functions[master].items():
                if pin in pins:
                    python = expression.replace("!", " ~").replace("*", "&").replace("+", "|")
                    gates[pins[pin]] = (name, master, python, pins)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net not in values and net not in gates and net:
                values[net] = generator.getrandbits(SAMPLES)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            name, master, python, pins = gates[current]
            inputs = {pin: other for pin, other in pins.items()
                      if other != current and re.search(rf"\b{pin}\b", python)}
            missing = [other for other in inputs.values() if other not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {pin: values[other] for pin, other in inputs.items()}
            values[current] = eval(python, {}, scope) & MASK
            stack.pop()

    for net in gates:
        evaluate(net)
    drivers = {net: gate[:2] for net, gate in gates.items()}
    return values, drivers


# ---------------------------------------------------------------------------
# Conditions on named registers
# ---------------------------------------------------------------------------

def registers(cells, values):
    state = {}
    for name, (master, pins) in cells.items():
        if master.startswith("SDFH") and "QN" in pins:
            state[re.sub(r"\$_\w+$", "", name)] = ~values[pins["QN"]] & MASK
    return state


def samples(bits):
    words = [0] * SAMPLES
    for position, bit in enumerate(bits):
        for sample in range(SAMPLES):
            if bit >> sample & 1:
                words[sample] |= 1 << position
    return words


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def conditions(state):
    def register(name):
        if name not in state:
            sys.exit(f"find_nets: register {name} not in the netlist")
        return state[name]

    # Accumulator S4: the entry's meta fields keep their RTL names, except the
    # low slot bits, which synthesis named after imag_lane.
    real_product = samples([register(f"accumulator.s4_real_q[{bit}]") for bit in range(33)])
    imag_product = samples([register(f"accumulator.s4_imag_q[{bit}]") for bit in range(33)])
    stored = samples([register(f"context_store.acc_rdata[{bit}]") for bit in range(256)])
    first = register("accumulator.s4_meta_q[14]")
    power = register("accumulator.s4_meta_q[11]")
    slot = samples([register("accumulator.imag_lane[1]"), register("accumulator.imag_lane[2]"),
                    register("accumulator.s4_meta_q[3]")])

    real_in_range = 0
    imag_in_range = 0
    for sample in range(SAMPLES):
        is_first = first >> sample & 1
        real_lane = slot[sample] if power >> sample & 1 else (slot[sample] & 3) << 1
        imag_lane = (slot[sample] & 3) << 1 | 1
        real_stored = 0 if is_first else signed(stored[sample] >> 32 * real_lane & 0xFFFFFFFF, 32)
        imag_stored = 0 if is_first else signed(stored[sample] >> 32 * imag_lane & 0xFFFFFFFF, 32)
        real_total = real_stored + signed(real_product[sample], 33)
        imag_total = imag_stored + signed(imag_product[sample], 33)
        if -2**31 <= real_total < 2**31:
            real_in_range |= 1 << sample
        if -2**31 <= imag_total < 2**31:
            imag_in_range |= 1 << sample

    # Search queue and egress entries
    busy = register("search.busy")
    pending_valid = register("search.pending_valid[0][0]")
    credits = register("egress.credits[0]") | register("egress.credits[1]") | register("egress.credits[2]")
    done_valid = register("accumulator.ctx_done_valid")
    start = ~busy & pending_valid & credits & MASK
    pointer_low = register("egress.write_pointer[0]")
    pointer_high = register("egress.write_pointer[1]")
    select_push = register("search.sel_push")

    found = {
        "real_in_range": real_in_range,
        "imag_in_range": imag_in_range,
        "start": start,
        "start_n": ~start & MASK,
        "pending_load": start | (done_valid & ~pending_valid & MASK),
    }
    for entry in range(4):
        low = pointer_low if entry & 1 else ~pointer_low & MASK
        high = pointer_high if entry & 2 else ~pointer_high & MASK
        found[f"write_selection_{entry}"] = select_push & low & high
    return found


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    cells = read_netlist(options.netlist)
    values, drivers = simulate(cells, read_functions(options.liberty), options.seed)
    by_value = {}
    for net, value in values.items():
        if net in drivers:
            by_value.setdefault(value, []).append(net)

    lines = [f"# Generated by eco/find_nets.py from {options.netlist}, seed {options.seed}"]
    failed = False
    for label, value in conditions(registers(cells, values)).items():
        # A buffer's output repeats its input, so only nets that a logic
        # gate drives are candidates.
        sources = [net for net in by_value.get(value, [])
                   if not drivers[net][1].startswith(("BUF", "HB"))]
        # Timing repair clones a gate under a name of its own, and the
        # original, which keeps its synthesis name, is taken.
        if len(sources) > 1:
            sources = [net for net in sources if re.fullmatch(r"_\d+_", drivers[net][0])]
        if len(sources) != 1:
            print(f"find_nets: {label}: {len(sources)} nets match ({' '.join(sources[:6])})")
            failed = True
            continue
        net = sources[0].lstrip("\\")
        print(f"find_nets: {label} = {net} ({drivers[net][1]} {drivers[net][0]})")
        lines.append(f"set flag_net({label}) {{{net}}}")
    if failed:
        sys.exit("find_nets: FAIL")
    with open(options.out, "w") as output:
        output.write("\n".join(lines) + "\n")


main()
