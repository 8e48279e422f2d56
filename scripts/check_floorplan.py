# ===========================================================================
# check_floorplan.py : floorplan, pin, macro and scan targets
# ===========================================================================

import re
import sys

import odb

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Orientation, row and the edge that the pins face, for each SRAM.
SRAMS = {
    "input":   ({"MY", "R180"}, "north", "east"),
    "0,0":     ({"MY"},         "north", "east"),
    "0,1":     ({"R0"},         "north", "west"),
    "1,0":     ({"R180"},       "south", "east"),
    "1,1":     ({"MX"},         "south", "west"),
}
PIN_EDGE = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}

results = []


def check(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:<34} {detail}")


# A configuration that includes another takes its settings first
def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            included = re.match(r"\s*include\s+(\S+)\s*$", line)
            if included:
                values.update(settings(included.group(1)))
                continue
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2).replace("$$", "$")
    return values


# Port and hold buffers sit inside the chains. A net driven by a buffer is
# traced back to the net at the buffer's input.
def origin(net):
    for _ in range(64):
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r"^(BUF|HB)", drivers[0].getInst().getMaster().getName()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def main():
    if len(sys.argv) != 3:
        print("usage: check_floorplan.py PLACED.odb flow/config.mk")
        return 2
    config = settings(sys.argv[2])
    utilization = float(config["BPS_UTILIZATION"])
    aspect = float(config["BPS_ASPECT"])
    channel = float(config["BPS_CHANNEL"])
    halo = float(config["BPS_HALO"])
    pattern = re.compile(config["BPS_CONTEXT_SRAM_PATTERN"].replace("\\\\", "\\"))

    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
        print(f"FAIL  cannot read {sys.argv[1]}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
    core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
    width, height = core_x1 - core_x0, core_y1 - core_y0

    # Outline
    area = 0.0
    filled = False
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            continue
        if master.getType() == "CORE_SPACER" or re.match(r"^(FILLER|DECAP)", master.getName()):
            filled = True
            continue
        area += master.getWidth() * master.getHeight() / dbu / dbu
    measured = area / (width * height)
    # The 54% target is the starting utilization. A finished database has
    # grown by the tree, repair and scan buffers, so its figure is shown only.
    if filled:
        print(f"NOTE  utilization                        {100 * measured:.1f}% of {width:.2f} x {height:.2f} um "
              f"after routing, fill left out; the {100 * utilization:.0f}% starting target is checked at placement")
    else:
        check("utilization", abs(measured - utilization) <= 0.03,
              f"{100 * measured:.1f}% of {width:.2f} x {height:.2f} um, target {100 * utilization:.0f}% +-3")
    check("aspect ratio", abs(width / height - aspect) <= 0.05,
          f"{width / height:.3f}:1, target {aspect}:1 +-0.05")

    # Pin edges
    sides = {"west": [], "east": [], "south": [], "north": [], "none": []}
    signal = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for bterm in signal:
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            sides["none"].append(name)
            continue
        box = boxes[0]
        if box.xMin() <= die.xMin():
            sides["west"].append(name)
        elif box.xMax() >= die.xMax():
            sides["east"].append(name)
        elif box.yMin() <= die.yMin():
            sides["south"].append(name)
        else:
            sides["north"].append(name)
    expected = {"west": r"^(srs_|scan_|rst_n$)", "east": r"^rsp_", "south": r"^clk$"}
    for side, rule in expected.items():
        wrong = [name for name in sides[side] if not re.match(rule, name)]
        missing = [bterm.getName() for bterm in signal
                   if re.match(rule, bterm.getName()) and bterm.getName() not in sides[side]]
        check(f"pins {side}", not wrong and not missing,
              f"{len(sides[side])} pins" + (f", misplaced {wrong[:4]}" if wrong else "")
              + (f", missing {missing[:4]}" if missing else ""))
    check("pins placed", not sides["north"] and not sides["none"],
          f"{len(sides['north'])} on the north edge, {len(sides['none'])} unplaced")
    outside = []
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if (box.xMin() < die.xMin() or box.yMin() < die.yMin()
                        or box.xMax() > die.xMax() or box.yMax() > die.yMax()):
                    outside.append(f"{bterm.getName()} ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) "
                                   f"to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")
    check("pin shapes inside outline", not outside,
          f"{len(outside)} shapes outside the die" + (f": {outside[:3]}" if outside else ""))

    clock = block.findBTerm("clk")
    if clock and clock.getBPins():
        box = clock.getBPins()[0].getBoxes()[0]
        middle = (box.xMin() + box.xMax()) / 2 / dbu
        centre = (die.xMin() + die.xMax()) / 2 / dbu
        check("clock pin at mid south", abs(middle - centre) <= 5.0,
              f"x {middle:.2f} um, centre {centre:.2f} um")
        layer = box.getTechLayer()
        grid = block.findTrackGrid(layer) if layer else None
        on_track = False
        if grid:
            middle_dbu = (box.xMin() + box.xMax()) // 2
            for index in range(grid.getNumGridPatternsX()):
                origin_x, count, pitch = grid.getGridPatternX(index)
                if pitch and (middle_dbu - origin_x) % pitch == 0 and 0 <= (middle_dbu - origin_x) // pitch < count:
                    on_track = True
        check("clock pin on a track", on_track,
              f"x {middle:.3f} um on {layer.getName() if layer else 'no layer'}")

    # SRAMs
    srams = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master == "fakeram_256x64":
            srams.setdefault("input", []).append(inst)
        elif master == "fakeram7_64x256":
            found = pattern.search(inst.getName())
            key = f"{found.group(1)},{found.group(2)}" if found else inst.getName()
            srams.setdefault(key, []).append(inst)
    check("SRAM count", sorted(srams) == sorted(SRAMS) and all(len(v) == 1 for v in srams.values()),
          f"found {sorted(srams)}")
    centre = (core_x0 + core_x1) / 2
    for key, (orientations, row, facing) in SRAMS.items():
        if key not in srams:
            continue
        inst = srams[key][0]
        box = inst.getBBox()
        x0, y0, x1, y1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
        orientation = inst.getOrient()
        label = f"SRAM {key} {inst.getName()}"
        check(f"{key} orientation", orientation in orientations and PIN_EDGE.get(orientation) == facing,
              f"{label} {orientation}, pins face {PIN_EDGE.get(orientation, 'sideways')}, wanted {facing}")
        flush = abs(y1 - core_y1) < 0.3 if row == "north" else abs(y0 - core_y0) < 0.3
        check(f"{key} {row} row", flush and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"y {y0:.2f} to {y1:.2f} um, core {core_y0:.2f} to {core_y1:.2f}, {inst.getPlacementStatus()}")
        if key == "input":
            check("input west edge", abs(x0 - core_x0) < 0.3, f"x {x0:.2f} um, core {core_x0:.2f}")
        else:
            side = "west" if key.endswith(",0") else "east"
            gap = centre - x1 if side == "west" else x0 - centre
            check(f"{key} channel side", abs(gap - channel / 2) <= 1.0,
                  f"{gap:.2f} um from the centre on the {side}, wanted {channel / 2:.1f}")

        # Keep-out: a blockage over the SRAM and its halo, and no row inside.
        blockages = [b for b in block.getBlockages() if b.getInstance() and b.getInstance().getName() == inst.getName()]
        covered = any(b.getBBox().xMin() <= box.xMin() - halo * dbu or b.getBBox().xMin() <= core.xMin()
                      for b in blockages) and any(
                      b.getBBox().xMax() >= box.xMax() + halo * dbu or b.getBBox().xMax() >= core.xMax()
                      for b in blockages)
        rows = [row for row in block.getRows()
                if row.getBBox().xMax() > box.xMin() - halo * dbu + 1 and row.getBBox().xMin() < box.xMax() + halo * dbu - 1
                and row.getBBox().yMax() > box.yMin() - halo * dbu + 1 and row.getBBox().yMin() < box.yMax() + halo * dbu - 1]
        check(f"{key} keep-out", covered and not rows,
              f"{len(blockages)} blockage(s), {len(rows)} row(s) within the {halo:g} um halo")

    # Macro legality
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    grid = db.getTech().getManufacturingGrid() or 1
    illegal = []
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            illegal.append(f"{inst.getName()} outside the core")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            illegal.append(f"{inst.getName()} off the manufacturing grid")
        for other in macros[index + 1:]:
            them = other.getBBox()
            if box.xMin() < them.xMax() and them.xMin() < box.xMax() and box.yMin() < them.yMax() and them.yMin() < box.yMax():
                illegal.append(f"{inst.getName()} overlaps {other.getName()}")
    check("macros legal", macros and not illegal, f"{len(macros)} macros" + (f", {illegal[:3]}" if illegal else ""))

    # Supply connections
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check("supply pins connected", not unconnected,
          f"{len(unconnected)} unconnected" + (f", {unconnected[:3]}" if unconnected else ""))

    # Routing layers
    top = config["MAX_ROUTING_LAYER"]
    check("flow top layer", top == "M7", f"MAX_ROUTING_LAYER {top}")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer and LAYERS.index(layer.getName()) > LAYERS.index("M7"):
                    high.add(layer.getName())
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > LAYERS.index("M7"):
                    high.add(layer.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if LAYERS.index(box.getTechLayer().getName()) > LAYERS.index("M7"):
                    high.add(box.getTechLayer().getName())
    check("nothing above M7", not high, f"layers above M7: {sorted(high) or 'none'}")
    supply = {box.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
              for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
    check("supply pins on M7", supply == {"M7"}, f"supply pin layers {sorted(supply) or 'none'}")

    # Scan chains
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|SDFL|DHL|DLL)", inst.getMaster().getName())]
    check("every flop is a scan flop", not plain and flops, f"{len(flops)} SDFH, {len(plain)} others {plain[:3]}")
    si_on = {}
    for inst in flops:
        net = inst.findITerm("SI").getNet()
        if net:
            si_on.setdefault(origin(net).getName(), []).append(inst)
    seen = set()
    lengths = []
    for chain in range(8):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        broken = "no port" if net is None else ""
        while net is not None and not broken:
            loads = si_on.get(net.getName(), [])
            if not loads:
                break
            if len(loads) > 1:
                broken = f"net {net.getName()} feeds {len(loads)} SI pins"
                break
            flop = loads[0]
            if flop.getName() in seen:
                broken = f"{flop.getName()} is on two chains"
                break
            seen.add(flop.getName())
            length += 1
            net = flop.findITerm("QN").getNet()
        end = block.findBTerm(f"scan_out[{chain}]")
        reaches = False
        if net is not None and end and end.getNet():
            reaches = origin(end.getNet()).getName() == net.getName()
        lengths.append(length)
        check(f"scan chain {chain}", length > 0 and reaches and not broken,
              f"{length} flops, {'reaches' if reaches else 'does not reach'} scan_out[{chain}] {broken}")
    check("scan chains cover every flop", len(seen) == len(flops) and max(lengths) - min(lengths) <= 1,
          f"{len(seen)} of {len(flops)} flops, lengths {min(lengths)} to {max(lengths)}")

    failed = results.count(False)
    print(f"{'FLOORPLAN CHECK PASS' if not failed else f'FLOORPLAN CHECK FAIL ({failed} of {len(results)})'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check could not run: {error!r}")
        status = 1
    sys.exit(status)
