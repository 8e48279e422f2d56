# ===========================================================================
# compare_lef.py : outline, pins and supplies of two abstracts
# ===========================================================================

import re
import sys
from collections import Counter
from decimal import Decimal

MACRO = "bps"
SUPPLIES = ["VDD", "VSS"]

NUMBER = r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"
MACRO_LINE = re.compile(r"MACRO\s+(\S+)")
SIZE_LINE = re.compile(rf"SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;")
ORIGIN_LINE = re.compile(rf"ORIGIN\s+{NUMBER}\s+{NUMBER}\s*;")
PIN_LINE = re.compile(r"PIN\s+(\S+)")
END_LINE = re.compile(r"END(?:\s+(\S+))?")
DIRECTION_LINE = re.compile(r"DIRECTION\s+(INPUT|OUTPUT|OUTPUT\s+TRISTATE|INOUT|FEEDTHRU)\s*;")
USE_LINE = re.compile(r"USE\s+(SIGNAL|ANALOG|POWER|GROUND|CLOCK)\s*;")
LAYER_LINE = re.compile(r"LAYER\s+(\S+)\s*;")
RECT_LINE = re.compile(rf"RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.ports = []


# Parsing
def statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text


def parse(path):
    size = None
    origin = None
    pins = {}
    found = 0
    lines = statements(path)

    for number, text in lines:
        macro = MACRO_LINE.fullmatch(text)
        if not macro:
            continue
        if macro.group(1) != MACRO:
            skip_block(lines, macro.group(1), path)
            continue
        found += 1
        if found > 1:
            raise LefError(f"{path}: line {number}: macro {MACRO} defined a second time")

        for number, text in lines:
            if match := SIZE_LINE.fullmatch(text):
                if size:
                    raise LefError(f"{path}: line {number}: second SIZE in macro {MACRO}")
                size = (Decimal(match.group(1)), Decimal(match.group(2)))
            elif match := ORIGIN_LINE.fullmatch(text):
                if origin:
                    raise LefError(f"{path}: line {number}: second ORIGIN in macro {MACRO}")
                origin = (Decimal(match.group(1)), Decimal(match.group(2)))
            elif match := PIN_LINE.fullmatch(text):
                name = match.group(1)
                if name in pins:
                    raise LefError(f"{path}: line {number}: pin {name} defined a second time")
                pins[name] = parse_pin(lines, name, path)
            elif text == "OBS":
                skip_block(lines, None, path)
            elif text.split() == ["END", MACRO]:
                break
            elif text.startswith("END"):
                raise LefError(f"{path}: line {number}: unexpected '{text}' in macro {MACRO}")
        else:
            raise LefError(f"{path}: file ends inside macro {MACRO}")

    if not found:
        raise LefError(f"{path}: no macro {MACRO}")
    if not size:
        raise LefError(f"{path}: macro {MACRO} has no SIZE")
    if not pins:
        raise LefError(f"{path}: macro {MACRO} has no pins")
    # LEF places a macro without ORIGIN at 0 0.
    return size, origin, pins


def parse_pin(lines, name, path):
    pin = Pin(name)
    for number, text in lines:
        where = f"{path}: line {number}"
        if match := DIRECTION_LINE.fullmatch(text):
            if pin.direction:
                raise LefError(f"{where}: second DIRECTION in pin {name}")
            pin.direction = " ".join(match.group(1).split())
        elif match := USE_LINE.fullmatch(text):
            if pin.use:
                raise LefError(f"{where}: second USE in pin {name}")
            pin.use = match.group(1)
        elif text == "PORT":
            pin.ports.append(parse_port(lines, name, path))
        elif (match := END_LINE.fullmatch(text)) and match.group(1):
            if match.group(1) != name:
                raise LefError(f"{where}: pin {name} closed by '{text}'")
            for statement, value in (("DIRECTION", pin.direction), ("USE", pin.use), ("PORT", pin.ports)):
                if not value:
                    raise LefError(f"{where}: pin {name} has no {statement}")
            return pin
        else:
            raise LefError(f"{where}: cannot parse '{text}' in pin {name}")
    raise LefError(f"{path}: file ends inside pin {name}")


# A port is kept as a sorted tuple of shapes, with each rectangle's corners
# put in order, so that only the geometry counts and not the writing order.
# Coordinates stay decimals and compare exactly: 149.8 equals 149.800, and a
# move of one database unit (0.001 um) is a difference.
def parse_port(lines, name, path):
    layer = None
    shapes = []
    for number, text in lines:
        where = f"{path}: line {number}"
        if match := LAYER_LINE.fullmatch(text):
            layer = match.group(1)
        elif match := RECT_LINE.fullmatch(text):
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER in pin {name}")
            x0, y0, x1, y1 = (Decimal(value) for value in match.groups())
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif text == "END":
            if not shapes:
                raise LefError(f"{where}: PORT without shapes in pin {name}")
            return tuple(sorted(shapes))
        else:
            raise LefError(f"{where}: cannot parse '{text}' in a PORT of pin {name}")
    raise LefError(f"{path}: file ends inside a PORT of pin {name}")


def skip_block(lines, name, path):
    closing = ["END", name] if name else ["END"]
    for _, text in lines:
        if text.split() == closing:
            return
    raise LefError(f"{path}: file ends inside {'macro ' + name if name else 'OBS'}")


# Comparison
results = []


def check(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:<22} {detail}")


def decimal_text(value):
    return format(value.normalize(), "f")


def shape_text(shape):
    return f"{shape[0]} ({' '.join(decimal_text(value) for value in shape[1:])})"


def shape_list(shapes):
    listed = [shape_text(shape) for shape in sorted(shapes)]
    return ", ".join(listed[:3]) + (f" and {len(listed) - 3} more" if len(listed) > 3 else "")


def differences(reference, candidate):
    found = []
    if reference.direction != candidate.direction:
        found.append(f"DIRECTION {reference.direction} -> {candidate.direction}")
    if reference.use != candidate.use:
        found.append(f"USE {reference.use} -> {candidate.use}")
    if sorted(reference.ports) != sorted(candidate.ports):
        before = Counter(shape for port in reference.ports for shape in port)
        after = Counter(shape for port in candidate.ports for shape in port)
        missing = before - after
        added = after - before
        if missing:
            found.append(f"missing {shape_list(missing.elements())}")
        if added:
            found.append(f"added {shape_list(added.elements())}")
        if not missing and not added:
            found.append(f"same shapes in {len(reference.ports)} -> {len(candidate.ports)} ports, grouped differently")
    return found


def shape_summary(pin):
    layers = sorted({shape[0] for port in pin.ports for shape in port})
    count = sum(len(port) for port in pin.ports)
    ports = f"{len(pin.ports)} port" + ("s" if len(pin.ports) > 1 else "")
    return f"{pin.direction} {pin.use}, {ports}, {count} shapes on {' '.join(layers)}"


def outline_text(size, origin):
    given = "" if origin else " (not written)"
    x, y = origin or (Decimal(0), Decimal(0))
    return f"{decimal_text(size[0])} x {decimal_text(size[1])} um, origin {decimal_text(x)} {decimal_text(y)}{given}"


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py REFERENCE.lef CANDIDATE.lef")
        return 2
    reference_path, candidate_path = sys.argv[1], sys.argv[2]
    try:
        reference = parse(reference_path)
        candidate = parse(candidate_path)
    except (LefError, OSError, ArithmeticError) as error:
        print(f"FAIL  cannot read abstract: {error}")
        print("LEF COMPARE FAIL (not compared)")
        return 1
    reference_size, reference_origin, reference_pins = reference
    candidate_size, candidate_origin, candidate_pins = candidate

    # Outline
    zero = (Decimal(0), Decimal(0))
    outline = [reference_size, reference_origin or zero]
    candidate_outline = [candidate_size, candidate_origin or zero]

    detail = outline_text(reference_size, reference_origin)
    if outline != candidate_outline:
        detail = f"{outline_text(candidate_size, candidate_origin)}, reference {detail}"
    check("outline", outline == candidate_outline, detail)

    # Pin set
    missing = [name for name in reference_pins if name not in candidate_pins]
    added = [name for name in candidate_pins if name not in reference_pins]
    detail = f"{len(reference_pins)} pins in the reference, {len(candidate_pins)} in the candidate"
    if missing:
        detail += f", missing {' '.join(missing[:6])}" + (" ..." if len(missing) > 6 else "")
    if added:
        detail += f", added {' '.join(added[:6])}" + (" ..." if len(added) > 6 else "")
    check("pin set", not missing and not added, detail)

    # Pin order
    # Pins found in only one file are the pin set's failure, so the order is
    # judged on the pins common to both.
    reference_order = [name for name in reference_pins if name in candidate_pins]
    candidate_order = [name for name in candidate_pins if name in reference_pins]
    moved = [index for index, (first, second) in enumerate(zip(reference_order, candidate_order)) if first != second]
    if moved:
        index = moved[0]
        detail = (f"{len(moved)} of {len(reference_order)} positions differ, first at PIN block {index + 1}: "
                  f"{candidate_order[index]} where the reference has {reference_order[index]}")
    else:
        detail = f"{len(reference_order)} PIN blocks in the same order"
    check("pin order", bool(reference_order) and not moved, detail)

    # Signal pins
    supplies = SUPPLIES + [name for name in reference_pins
                           if name not in SUPPLIES and reference_pins[name].use in ("POWER", "GROUND")]
    signals = [name for name in reference_order if name not in supplies]
    differing = 0
    for name in signals:
        found = differences(reference_pins[name], candidate_pins[name])
        if found:
            differing += 1
            check(f"pin {name}", False, "; ".join(found))
    if not differing:
        check("signal pins", bool(signals),
              f"{len(signals)} compared, direction, use and every port's shapes equal")

    # Supply pins
    for name in supplies:
        if name not in reference_pins or name not in candidate_pins:
            where = "reference" if name not in reference_pins else "candidate"
            check(f"supply {name}", False, f"not in the {where}")
            continue
        found = differences(reference_pins[name], candidate_pins[name])
        if reference_pins[name].use not in ("POWER", "GROUND"):
            found.insert(0, f"reference USE is {reference_pins[name].use}")
        check(f"supply {name}", not found, "; ".join(found) or shape_summary(reference_pins[name]) + ", equal")

    failed = results.count(False)
    verdict = f"LEF COMPARE PASS ({len(results)} items)" if not failed else \
        f"LEF COMPARE FAIL ({failed} of {len(results)} items)"
    print(f"{verdict}: {candidate_path} against {reference_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        print("LEF COMPARE FAIL (not compared)")
        status = 1
    sys.exit(status)
