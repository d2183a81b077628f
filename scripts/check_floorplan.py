#!/usr/bin/env python3
"""Hold a placed or routed ifdfe and the flow's settings to the floorplan and scan targets.

Run under OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py --db-stage global build/flow/results/sky130hd/ifdfe/base/3_3_place_gp.odb
"""

import argparse
import bisect
import math
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
UTILIZATION_TARGET = 46.0
TRIAL_BAND = 15.0
FREEZE_BAND = 2.0
HALO_UM = 2.0
GCELL_UM = 6.9
TOP_OFFSET_UM = 0.8
NORTH_GAP_UM = 10.0
CORE_CHAINS = 8
ASPECT_TARGET = 1.4
ASPECT_TOLERANCE = 0.05
PIN_CLEARANCE_UM = 15.0
# An SRAM edge with a few connected pins needs only room for their vias and
# jogs. Routing may use the die margin outside the core.
SPARSE_EDGE_PINS = 4
SPARSE_CLEARANCE_UM = 5.0
DENSITY_LIMIT = 62.0
FILL = re.compile(r"__(fill|decap)_\d+$")
# Non-inverting single-input cells that repair puts on a net, A to X
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
AND2 = re.compile(r"__and2_\d+$")

results = []
odb = None


def record(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


# Targets from the documents

def interface_ports():
    """Port name to width, from the Ports table of the interface specification."""
    text = (ROOT / "doc/interface.rst").read_text()
    section = text.split("\nPorts\n", 1)[1]
    ports = {}
    for line in section.splitlines():
        match = re.match(r"^(\w+)\s+(in|out)\s+(\d+)\b", line)
        if match:
            ports[match.group(1)] = int(match.group(3))
        elif ports and line.startswith("====") and len(ports) > 4:
            break
    if not ports:
        raise ValueError("no port table in doc/interface.rst")
    return ports


def south_order():
    """The south edge's pins from west to east, from the interface specification."""
    text = (ROOT / "doc/interface.rst").read_text()
    start = text.index("The south edge carries")
    paragraph = " ".join(text[start:text.index("\n\n", start)].split())
    paragraph = paragraph.split("from west to east", 1)[1]
    pins = []
    for token in re.findall(r"``([^`]+)``", paragraph):
        end = re.fullmatch(r"\[(\d+)\]", token)
        if end:
            bus, first = re.fullmatch(r"(\w+)\[(\d+)\]", pins.pop()).groups()
            pins += [f"{bus}[{bit}]" for bit in range(int(first), int(end.group(1)) + 1)]
        else:
            pins.append(token)
    return pins


def expand(ports):
    pins = []
    for name, width in ports.items():
        pins += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
    return pins


def macro_slots():
    """Wrapper instance to (column, row, orientation), from the floorplan document."""
    slots = {}
    for line in (ROOT / "doc/floorplan.rst").read_text().splitlines():
        match = re.match(r"^(u_\w+)\s+([ABC])([123])\s+(R0|MX|MY|R180)\b", line)
        if match:
            slots[match.group(1)] = (match.group(2), int(match.group(3)), match.group(4))
    if len(slots) != 9:
        raise ValueError(f"doc/floorplan.rst gives {len(slots)} SRAM slots, not 9")
    return slots


# The flow's settings

def read_config(path):
    """The flow's exported settings, following its includes of the stage files."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
        included = re.match(r"^include\s+\$\(FLOW_DIR\)/(\S+)$", line)
        if included:
            settings.update(read_config(ROOT / "flow" / included.group(1)))
    return settings


def read_pin_order(path):
    edges = {"south": [], "north": []}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        edge = words[0]
        if edge not in edges:
            raise ValueError(f"unknown edge in pin order file: {line}")
        for word in words[3:]:
            match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
            if match:
                bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                edges[edge] += [f"{bus}[{bit}]" for bit in range(first, last + step, step)]
            else:
                edges[edge].append(word)
    return edges


def check_settings(args):
    limits = tomllib.loads((ROOT / "signoff/ifdfe.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    config = read_config(args.config)
    layer = config.get("MAX_ROUTING_LAYER")
    record(layer == top_layer, "settings routing layer",
           f"MAX_ROUTING_LAYER {layer}, limit {top_layer}")
    pin_layers = {config.get("IO_PLACER_H"), config.get("IO_PLACER_V")}
    record(pin_layers <= {"met2", "met3"}, "settings pin layers", " ".join(sorted(map(str, pin_layers))))
    die = re.fullmatch(r"\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*", config.get("DIE_AREA", ""))
    if die:
        x1, y1, x2, y2 = map(float, die.groups())
        check_outline("settings outline", x2 - x1, y2 - y1)
    else:
        record(False, "settings outline", f"DIE_AREA {config.get('DIE_AREA')} is not four numbers")

    order = read_pin_order(args.pin_order)
    expected = south_order()
    first_difference = next((i for i, (a, b) in enumerate(zip(order["south"], expected)) if a != b), None)
    if order["south"] == expected:
        record(True, "settings south order", f"{len(expected)} pins as the interface specification")
    else:
        where = first_difference if first_difference is not None else min(len(order["south"]), len(expected))
        record(False, "settings south order",
               f"position {where}: {order['south'][where:where + 2]} where the interface "
               f"specification has {expected[where:where + 2]}")
    ports = set(expand(interface_ports()))
    north = set(ports) - set(expected)
    placed = order["south"] + order["north"]
    record(set(order["north"]) == north and len(placed) == len(set(placed)) == len(ports),
           "settings north pins", f"{len(order['north'])} pins, {len(north)} expected, "
           f"{len(placed) - len(set(placed))} repeated")
    return expected, north, top_layer


def check_outline(name, width, height):
    ratio = width / height
    ok = abs(ratio - ASPECT_TARGET) <= ASPECT_TOLERANCE
    record(ok, name, f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1, "
           f"requirement {ASPECT_TARGET}:1 +- {ASPECT_TOLERANCE}")


# The placed design

def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_fill(master):
    return master.isFiller() or FILL.search(master.getName()) is not None


def check_pins(block, south, north, top_layer):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(top_layer).getRoutingLevel()
    die = block.getDieArea()
    sides = {}
    too_high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            sides[bterm.getName()] = ("none", 0)
            continue
        box = pins[0].getBBox()
        for shape in pins[0].getBoxes():
            if shape.getTechLayer().getRoutingLevel() > top:
                too_high.append(bterm.getName())
        x = (box.xMin() + box.xMax()) / 2
        if box.yMin() <= die.yMin():
            sides[bterm.getName()] = ("south", x)
        elif box.yMax() >= die.yMax():
            sides[bterm.getName()] = ("north", x)
        else:
            sides[bterm.getName()] = ("side", x)
    wrong = [name for name in south if sides.get(name, ("none",))[0] != "south"]
    wrong += [name for name in north if sides.get(name, ("none",))[0] != "north"]
    record(not wrong, "pin sides", f"{len(wrong)} ports off their edge {wrong[:4]}" if wrong
           else f"{len(south)} south, {len(north)} north")
    placed = sorted((sides[name][1], name) for name in south if sides.get(name, ("none",))[0] == "south")
    order = [name for _, name in placed]
    record(order == south, "south order", "west to east as the interface specification" if order == south
           else f"first difference at {next(i for i, (a, b) in enumerate(zip(order, south)) if a != b)}")
    record(not too_high, "pin layers", f"none above {top_layer}" if not too_high else f"{too_high[:4]}")


def check_macros(block, slots):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    record(len(srams) == 9, "SRAM count", str(len(srams)))
    columns, rows = {}, {}
    problems = []
    for inst in srams:
        wrapper = re.split(r"[./]", inst.getName())[0]
        if wrapper not in slots:
            problems.append(f"{inst.getName()} has no slot")
            continue
        column, row, orientation = slots[wrapper]
        box = inst.getBBox()
        if inst.getOrient() != orientation:
            problems.append(f"{wrapper} is {inst.getOrient()}, planned {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            problems.append(f"{wrapper} is {inst.getPlacementStatus()}")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            problems.append(f"{wrapper} leaves the core")
        if box.xMin() % 5 or box.yMin() % 5:
            problems.append(f"{wrapper} is off the manufacturing grid")
        columns.setdefault(column, set()).add(box.xMin())
        rows.setdefault(row, set()).add(box.yMin())
    for a in srams:
        for b in srams:
            ba, bb = a.getBBox(), b.getBBox()
            if (a.getName() < b.getName() and ba.xMin() < bb.xMax() and bb.xMin() < ba.xMax()
                    and ba.yMin() < bb.yMax() and bb.yMin() < ba.yMax()):
                problems.append(f"{a.getName()} overlaps {b.getName()}")
    if any(len(xs) != 1 for xs in columns.values()) or any(len(ys) != 1 for ys in rows.values()):
        problems.append("a column or row is not aligned")
    elif sorted(columns) == ["A", "B", "C"] and sorted(rows) == [1, 2, 3]:
        if not min(columns["A"]) < min(columns["B"]) < min(columns["C"]):
            problems.append("columns are not A, B, C from west to east")
        if not min(rows[1]) < min(rows[2]) < min(rows[3]):
            problems.append("rows are not 1, 2, 3 from south to north")
    record(not problems, "SRAM slots and orientation", "; ".join(problems[:4]) if problems
           else "nine SRAMs in their planned slots")

    height = srams[0].getMaster().getHeight() if srams else 0
    tops = sorted({microns(block, inst.getBBox().yMax()) for inst in srams})
    off_rule = [top for top in tops if abs((top - TOP_OFFSET_UM) / GCELL_UM - round((top - TOP_OFFSET_UM) / GCELL_UM)) * GCELL_UM > 0.05]
    record(not off_rule, "SRAM top edges", f"{len(off_rule)} rows off the 6.9 um rule" if off_rule
           else f"rows at {', '.join(f'{t:.2f}' for t in tops)}, each 0.8 um above a 6.9 um line")
    gap = microns(block, core.yMax()) - max(tops) if tops else math.inf
    record(gap <= NORTH_GAP_UM, "north row", f"{gap:.2f} um below the core edge")
    return srams, height


def check_keepouts(block, srams, db_stage):
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    grown = []
    for inst in srams:
        box = inst.getBBox()
        grown.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    def inside(box, area):
        return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]

    rows = [row for row in block.getRows() if any(inside(row.getBBox(), area) for area in grown)]
    record(not rows, "rows under halos", f"{len(rows)} rows reach into an SRAM halo" if rows
           else f"no row within {HALO_UM} um of an SRAM")
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(inside(inst.getBBox(), area) for area in grown)]
    if db_stage == "global":
        print(f"note: cells under halos not judged, because global placement leaves some on the SRAMs "
              f"({len(intruders)} here) and legalization moves them to rows, which no halo holds")
    else:
        record(not intruders, "cells under halos", f"{len(intruders)} cells, first {intruders[:3]}" if intruders
               else "none")
    if db_stage == "final":
        print("note: pin-edge bands not checked, because soft blockages steer global placement only")
        return
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    core = block.getCoreArea()
    bare = []
    for inst in srams:
        box = inst.getBBox()
        for name, y in (("south", box.yMin() - halo), ("north", box.yMax() + halo)):
            if y <= core.yMin() or y >= core.yMax():
                continue
            covered = any(b.xMin() <= box.xMin() and b.xMax() >= box.xMax() and b.yMin() <= y <= b.yMax()
                          for b in soft)
            if not covered:
                bare.append(f"{inst.getName()} {name}")
    record(not bare, "pin-edge bands", f"no soft blockage along {bare[:3]}" if bare
           else f"{len(soft)} soft blockages cover every pinned edge")


def grow(box, margin):
    return (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def fixed_shapes(block):
    """Supply wires, supply vias and routing blockages as (layer, box)."""
    shapes = []
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                box = (wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())
                if wire.isVia():
                    via = wire.getBlockVia() or wire.getTechVia()
                    shapes.append((via.getBottomLayer().getName(), box))
                    shapes.append((via.getTopLayer().getName(), box))
                else:
                    shapes.append((wire.getTechLayer().getName(), box))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def pin_edge(inst, shape):
    box = inst.getBBox()
    if shape.yMin() == box.yMin():
        return "south"
    if shape.yMax() == box.yMax():
        return "north"
    if shape.xMin() == box.xMin():
        return "west"
    if shape.xMax() == box.xMax():
        return "east"
    return None


def pin_exit(block, inst, layer, shape, keepouts, blockers, clearance_um):
    """Why a pin shape on an SRAM edge cannot be reached, or None."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getDieArea()
    box = inst.getBBox()
    depth = round(clearance_um * dbu)
    spacing = layer.getSpacing()
    reach = layer.getPitch() + spacing
    x1, y1, x2, y2 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()

    # Zone in front of the pin, and the stub that must stay free on the pin's
    # own layer so that a via to the next layer fits before any strap
    if y1 == box.yMin():
        room = y1 - core.yMin()
        zone = (x1, y1 - depth, x2, y1)
        stub = (x1 - spacing, y1 - reach, x2 + spacing, y1)
    elif y2 == box.yMax():
        room = core.yMax() - y2
        zone = (x1, y2, x2, y2 + depth)
        stub = (x1 - spacing, y2, x2 + spacing, y2 + reach)
    elif x1 == box.xMin():
        room = x1 - core.xMin()
        zone = (x1 - depth, y1, x1, y2)
        stub = (x1 - reach, y1 - spacing, x1, y2 + spacing)
    elif x2 == box.xMax():
        room = core.xMax() - x2
        zone = (x2, y1, x2 + depth, y2)
        stub = (x2, y1 - spacing, x2 + reach, y2 + spacing)
    else:
        return "not on an edge"

    if room < depth:
        return f"die edge at {room / dbu:.2f} um"
    for other, area in keepouts.items():
        if other != inst.getName() and overlaps(zone, area):
            return f"faces {other.split('/')[0]}"
    for name, blocker in blockers:
        if name == layer.getName() and overlaps(stub, blocker):
            return f"{name} blocked at the edge"
    return None


def check_pin_access(block, srams):
    dbu = block.getDbUnitsPerMicron()
    halo = round(HALO_UM * dbu)
    keepouts = {inst.getName(): grow(inst.getBBox(), halo) for inst in srams}
    shapes = fixed_shapes(block)
    checked = 0
    unreachable = []
    for inst in srams:
        near = grow(inst.getBBox(), halo + dbu)
        blockers = [(name, box) for name, box in shapes if overlaps(box, near)]
        connected = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            # An output that drives nothing needs no route.
            if len(net.getITerms()) + len(net.getBTerms()) < 2:
                continue
            connected.append(iterm)
        edge_pins = {}
        for iterm in connected:
            edges = {pin_edge(inst, shape) for _, shape in iterm.getGeometries()}
            for edge in edges:
                edge_pins[edge] = edge_pins.get(edge, 0) + 1
        for iterm in connected:
            checked += 1
            reasons = []
            for layer, shape in iterm.getGeometries():
                edge = pin_edge(inst, shape)
                sparse = edge_pins.get(edge, 0) <= SPARSE_EDGE_PINS
                clearance = SPARSE_CLEARANCE_UM if sparse else PIN_CLEARANCE_UM
                reasons.append(pin_exit(block, inst, layer, shape, keepouts, blockers, clearance))
            if not reasons or all(reasons):
                unreachable.append((inst.getName(), iterm.getMTerm().getName(),
                                    reasons[0] if reasons else "no pin shape"))
    unreachable.sort()
    counts = {}
    for name, _, _ in unreachable:
        wrapper = name.split("/")[0]
        counts[wrapper] = counts.get(wrapper, 0) + 1
    first = ", ".join(f"{name}/{pin} ({reason})" for name, pin, reason in unreachable[:4])
    if checked == 0:
        record(False, "SRAM pin access", "no connected SRAM pins found")
    elif unreachable:
        record(False, "SRAM pin access", f"{len(unreachable)} of {checked} connected pins unreachable "
               f"({', '.join(f'{wrapper} {count}' for wrapper, count in counts.items())}), first {first}")
    else:
        record(True, "SRAM pin access", f"{checked} connected pins, each facing {PIN_CLEARANCE_UM:.0f} um "
               f"of open die ({SPARSE_CLEARANCE_UM:.0f} um on an edge with {SPARSE_EDGE_PINS} pins or fewer) "
               f"with its own layer free at the edge")


# Density by region

def region_grid(block, srams, slots):
    """Grid lines at the core and SRAM edges, and the region of each grid cell."""
    columns, rows = {}, {}
    for inst in srams:
        wrapper = re.split(r"[./]", inst.getName())[0]
        if wrapper not in slots:
            continue
        column, row, _ = slots[wrapper]
        box = inst.getBBox()
        x1, x2 = columns.get(column, (box.xMin(), box.xMax()))
        columns[column] = (min(x1, box.xMin()), max(x2, box.xMax()))
        y1, y2 = rows.get(row, (box.yMin(), box.yMax()))
        rows[row] = (min(y1, box.yMin()), max(y2, box.yMax()))
    if sorted(columns) != ["A", "B", "C"] or sorted(rows) != [1, 2, 3]:
        raise ValueError("an SRAM column or row is empty, so the regions are not defined")
    core = block.getCoreArea()
    xs = [core.xMin(), *columns["A"], *columns["B"], *columns["C"], core.xMax()]
    ys = [core.yMin(), *rows[1], *rows[2], *rows[3], core.yMax()]
    if xs != sorted(xs) or ys != sorted(ys):
        raise ValueError("SRAM columns or rows overlap, so the regions are not defined")

    # Strips and logic columns run the full core height. Channels lie between
    # the SRAM rows inside the SRAM columns, and the SRAMs themselves belong to
    # no region.
    names = {0: "west strip", 2: "L1", 4: "L2", 6: "east strip"}
    channels = {0: "S", 2: "C12", 4: "C23"}
    regions = {}
    for i in range(7):
        for j in range(7):
            regions[i, j] = names.get(i) or (channels.get(j) if i in (1, 3, 5) else None)
    return xs, ys, regions


def spread(box, xs, ys, regions, totals):
    """Add the area of box to the regions that it covers."""
    x1, y1, x2, y2 = box
    for i in range(max(bisect.bisect_right(xs, x1) - 1, 0), min(bisect.bisect_left(xs, x2), len(xs) - 1)):
        for j in range(max(bisect.bisect_right(ys, y1) - 1, 0), min(bisect.bisect_left(ys, y2), len(ys) - 1)):
            name = regions[i, j]
            if name:
                width = min(x2, xs[i + 1]) - max(x1, xs[i])
                height = min(y2, ys[j + 1]) - max(y1, ys[j])
                if width > 0 and height > 0:
                    totals[name] = totals.get(name, 0) + width * height


def check_density(block, srams, slots):
    xs, ys, regions = region_grid(block, srams, slots)
    free, cells = {}, {}
    for row in block.getRows():
        box = row.getBBox()
        spread((box.xMin(), box.yMin(), box.xMax(), box.yMax()), xs, ys, regions, free)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_fill(master) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        spread((box.xMin(), box.yMin(), box.xMax(), box.yMax()), xs, ys, regions, cells)
    dbu2 = block.getDbUnitsPerMicron() ** 2
    for name in ("L1", "L2", "C12", "C23", "S", "west strip", "east strip"):
        if not free.get(name):
            record(False, f"density {name}", "no rows in the region")
            continue
        density = 100.0 * cells.get(name, 0) / free[name]
        record(density <= DENSITY_LIMIT, f"density {name}",
               f"{density:.1f}% ({cells.get(name, 0) / dbu2 / 1e6:.4f} mm2 of cells and taps over "
               f"{free[name] / dbu2 / 1e6:.4f} mm2 of rows), limit {DENSITY_LIMIT:.0f}%")


def check_utilization(block, srams, stage):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    macro_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in srams)
    cells = fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_fill(master):
            fill += master.getWidth() * master.getHeight()
        else:
            cells += master.getWidth() * master.getHeight()
    utilization = 100.0 * cells / (core_area - macro_area)
    band = TRIAL_BAND if stage == "trial" else FREEZE_BAND
    ok = abs(utilization - UTILIZATION_TARGET) <= band
    dbu2 = block.getDbUnitsPerMicron() ** 2
    record(ok, "utilization", f"{utilization:.1f}% ({cells / dbu2 / 1e6:.3f} mm2 of cells and taps over "
           f"{(core_area - macro_area) / dbu2 / 1e6:.3f} mm2 outside the SRAMs, {fill / dbu2 / 1e6:.3f} mm2 "
           f"of fill and decap left out), {stage} band {UTILIZATION_TARGET:.0f} +- {band:.0f}%")


def check_routing(block, top_layer):
    top = block.getDataBase().getTech().findLayer(top_layer).getRoutingLevel()
    high = set()
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > top:
                high.add(net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
    record(not high, "signal layers", f"{len(high)} nets above {top_layer}" if high
           else f"no signal wire or route guide above {top_layer}")
    return wired


# Scan

def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(iterm):
    for _ in range(64):
        net = iterm.getNet()
        source = driver(net) if net else None
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        cell = source.getInst()
        iterm = cell.findITerm("CLK") or cell.findITerm("A")
        if iterm is None:
            return None
    return None


def check_scan(block):
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    clocks = {}
    for name, inst in flops.items():
        pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
        clocks[name] = clock_port(pin)
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    record(not plain, "scan flops", f"{len(plain)} flops without scan, first {plain[:3]}" if plain
           else f"{len(flops)} mux-D scan flops")

    enable = block.findBTerm("scan_en").getNet().getName()
    loose = [name for name, inst in flops.items() if inst.findITerm("SCE").getNet() is None
             or name_of(buffered_source(inst.findITerm("SCE").getNet())) != enable]
    record(not loose, "scan enable", f"{len(loose)} flops off scan_en" if loose else "every SCE on scan_en")

    seen = set()
    problems = []
    lengths = []
    for index in range(CORE_CHAINS + 1):
        port_in = block.findBTerm(f"scan_in[{index}]")
        port_out = f"scan_out[{index}]"
        if port_in is None or block.findBTerm(port_out) is None:
            problems.append(f"chain {index} has no ports")
            continue
        net = port_in.getNet()
        chain = []
        while len(chain) <= len(flops):
            cells, ports = fanout(net)
            if port_out in ports or len(cells) != 1:
                break
            chain.append(cells[0])
            net = (cells[0].findITerm("Q") or cells[0].findITerm("Q_N")).getNet()
        if port_out not in fanout(net)[1] or not chain:
            problems.append(f"chain {index} is not stitched from scan_in to scan_out")
            continue
        domain = "clk_core" if index < CORE_CHAINS else "pclk"
        foreign = [inst.getName() for inst in chain if clocks.get(inst.getName()) != domain]
        if foreign:
            problems.append(f"chain {index} holds {len(foreign)} flops not on {domain}")
        last = chain[-1]
        source = buffered_source(last.findITerm("D").getNet())
        source_name = name_of(source)
        if source_name in clocks and clocks[source_name] != clocks[last.getName()]:
            problems.append(f"chain {index} ends on the first stage {last.getName()}")
        seen.update(inst.getName() for inst in chain)
        lengths.append(len(chain))
    missing = set(flops) - seen
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain")
    record(not problems, "scan chains", "; ".join(problems[:4]) if problems
           else f"9 chains of {', '.join(map(str, lengths))} flops")


def name_of(item):
    return item.getName() if item is not None else None


def fanout(net):
    """Scan-data pins and output ports that a net reaches through buffers."""
    cells, ports = [], []
    stack = [net] if net is not None else []
    while stack:
        current = stack.pop()
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            cell = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                cells.append(cell)
            elif BUFFER.search(cell.getMaster().getName()) and iterm.getMTerm().getName() == "A":
                stack.append(cell.findITerm("X").getNet())
            elif enable_gate(cell, iterm):
                stack.append(cell.findITerm("X").getNet())
    return cells, ports


def enable_gate(cell, iterm):
    """An AND2 whose other input is scan_en passes the chain to scan_out."""
    if not AND2.search(cell.getMaster().getName()) or iterm.getMTerm().getName() not in ("A", "B"):
        return False
    other = cell.findITerm("B" if iterm.getMTerm().getName() == "A" else "A").getNet()
    enable = cell.getBlock().findBTerm("scan_en").getNet()
    return other is not None and name_of(buffered_source(other)) == enable.getName()


def buffered_source(net):
    """The cell that drives a net, through buffers, or the net's port."""
    while net is not None:
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return net
        cell = source.getInst()
        if not BUFFER.search(cell.getMaster().getName()):
            return cell
        net = cell.findITerm("A").getNet()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", nargs="?", help="placed or routed database")
    parser.add_argument("--config", default=ROOT / "flow/config.mk")
    parser.add_argument("--pin-order", default=ROOT / "flow/pin_order.txt")
    parser.add_argument("--stage", choices=["trial", "freeze"], default="trial")
    parser.add_argument("--settings-only", action="store_true",
                        help="check the settings alone, without a database")
    parser.add_argument("--no-chains", action="store_true", help="before the chains are stitched")
    parser.add_argument("--db-stage", choices=["global", "place", "final"], default="place",
                        help="flow stage that wrote the database: global placement, detailed placement or final")
    parser.add_argument("--edit", type=Path, help="Python file run on the loaded block before the checks")
    args = parser.parse_args()
    if args.edit and args.settings_only:
        parser.error("--edit needs a database")

    # The layout checks need OpenROAD's Python, so run again under it.
    if not args.settings_only:
        try:
            import odb  # noqa: F401
        except ImportError:
            os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

    try:
        south, north, top_layer = check_settings(args)
        if args.settings_only:
            print("note: layout not checked (--settings-only)")
        elif not args.odb or not Path(args.odb).exists():
            record(False, "database", f"{args.odb} not found")
        else:
            global odb
            import odb
            db = odb.dbDatabase.create()
            db = odb.read_db(db, str(args.odb))
            block = db.getChip().getBlock()
            if args.edit:
                exec(compile(args.edit.read_text(), str(args.edit), "exec"), {"block": block, "odb": odb})
                print(f"note: database edited by {args.edit} before the checks")
            placed = args.db_stage != "final"
            check_pins(block, south, north, top_layer)
            die = block.getDieArea()
            check_outline("outline", microns(block, die.dx()), microns(block, die.dy()))
            slots = macro_slots()
            srams, _ = check_macros(block, slots)
            check_keepouts(block, srams, args.db_stage)
            check_pin_access(block, srams)
            check_utilization(block, srams, args.stage)
            if placed:
                check_density(block, srams, slots)
            else:
                print("note: density by region not checked, because its limit is a placement target")
            wired = check_routing(block, top_layer)
            if not placed and wired == 0:
                record(False, "routed wires", "none in a database given as final")
            if args.no_chains:
                print("note: scan chains not checked (--no-chains)")
            else:
                check_scan(block)
    except Exception as error:  # a check that cannot run fails
        record(False, "check", f"could not run: {type(error).__name__}: {error}")

    verdict = "PASS" if results and all(results) else "FAIL"
    print(f"check_floorplan: {verdict} ({results.count(True)} passed, {results.count(False)} failed)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
