# The ECO revision's [frozen] table, written before the layout stage runs:
#   python3 scripts/eco_frozen.py PATCH PLAN START_DUMP REMOVED [OUT]
# PATCH is the netlist patch that eco/eco_patch.py writes, PLAN the committed
# list of base cells that the stage may move or resize (eco/frozen_plan.txt),
# START_DUMP the base's final database as eco/netlist_dump.tcl writes it, and
# REMOVED the cells that eco/eco_apply.tcl removes when it patches that
# database, one a line.
# The exceptions are those removed cells, the patch's new registers, which
# join existing clock leaves, and the cells of the plan. A cell of the clock
# tree is never an exception, so the script stops on one.
import re
import sys

CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(sdlclkp|dlclkp)_")
CLOCK_DRIVER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*|lpflow_clk\w*)_")
PASSING = re.compile(r"^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|clkinvlp|clkdlybuf\w*)_\d+$")
CLOCK_PINS = ("CLK", "CLK_N", "clk0", "clk1")


def plain(name):
    return name.replace("\\", "")


def read_base(path):
    cells = {}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if fields and fields[0] == "inst":
                pins = dict(field.split("=", 1) for field in fields[6:])
                cells[plain(fields[1])] = (fields[2], pins)
    if not cells:
        raise SystemExit(f"eco_frozen: {path} holds no cell")
    return cells


def clock_nets(cells):
    """Nets on clock pins, and back through the buffers, inverters and gates that drive them."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    nets = {net for master, pins in cells.values() for pin, net in pins.items() if pin in CLOCK_PINS}
    stack = list(nets)
    while stack:
        name = driver.get(stack.pop())
        if name is None:
            continue
        master, pins = cells[name]
        if CLOCK_GATE.match(master):
            inputs = [pins["CLK"]]
        elif PASSING.match(master):
            inputs = [pins["A"]]
        else:
            continue
        for net in inputs:
            if net not in nets:
                nets.add(net)
                stack.append(net)
    return nets


def read_patch(path):
    removed, registers = [], []
    with open(path) as patch:
        for line in patch:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "remove":
                removed.append(plain(fields[1]))
            elif fields[0] == "register":
                registers.append((plain(fields[1]), fields[2]))
    if not registers:
        raise SystemExit(f"eco_frozen: {path} adds no register")
    return removed, registers


def read_plan(path):
    planned = []
    with open(path) as plan:
        for number, line in enumerate(plan, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 3 or fields[0] not in ("moved", "resized"):
                raise SystemExit(f"eco_frozen: {path} line {number} is not 'moved|resized NAME MASTER': {line.strip()}")
            planned.append((fields[0], plain(fields[1]), fields[2]))
    return planned


def read_removed(path):
    with open(path) as listing:
        return [plain(line.strip()) for line in listing if line.strip()]


def quoted(items):
    return ",\n          ".join(f'"{item}"' for item in items)


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit("usage: eco_frozen.py PATCH PLAN START_DUMP REMOVED [OUT]")
    listed, registers = read_patch(sys.argv[1])
    planned = read_plan(sys.argv[2])
    cells = read_base(sys.argv[3])
    removed = read_removed(sys.argv[4])
    output = sys.argv[5] if len(sys.argv) == 6 else "signoff/ifdfe_eco_frozen.toml"
    print(f"eco_frozen: the patch lists {len(listed)} cells to remove, and {len(removed)} go from the start "
          f"database, {len(set(listed) & set(removed))} of them listed")
    clock = clock_nets(cells)

    # Every entry with its master, and where it came from
    entries = [(name, cells[name][0] if name in cells else None, "removed by the patch") for name in removed]
    entries += [(name, master, "a new register") for name, master in registers]
    entries += [(name, master, f"{kind} by the plan") for kind, name, master in planned]
    refused = []
    for name, master, source in entries:
        if master is None:
            refused.append(f"{name} ({source}) is not in the base netlist")
        elif CLOCK_GATE.match(master):
            refused.append(f"{name} ({source}) is a clock gate, {master}")
        elif name in cells and any(net in clock for pin, net in cells[name][1].items() if pin not in CLOCK_PINS):
            refused.append(f"{name} ({source}) is on the clock network, {master}")
        elif name not in cells and CLOCK_DRIVER.match(master):
            refused.append(f"{name} ({source}) is a clock buffer or inverter of the tree, {master}")
    if refused:
        for line in refused:
            print(f"eco_frozen: refused: {line}", file=sys.stderr)
        raise SystemExit(f"eco_frozen: the clock tree is frozen, so {len(refused)} entries cannot be exceptions")

    moved = [name for kind, name, master in planned if kind == "moved"]
    resized = [name for kind, name, master in planned if kind == "resized"]
    text = f"""# Generated by scripts/eco_frozen.py from the netlist patch, its pass on the base's final
# database and eco/frozen_plan.txt. Do not edit.
# What the ECO may not change, against the base's final database. The
# exceptions are the base cells that the patch removes from it ({len(removed)}), its new
# registers ({len(registers)}), which join existing leaves of the clock tree, and the
# base cells that the plan lets the stage move ({len(moved)}) or resize ({len(resized)}).
# Signal routing ends at met4, so met5 and via4 hold only the power grid.
[frozen]
start = "$base_results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5", "via4"]
except = [{quoted(removed + [name for name, master in registers] + moved + resized)}]
reason = "the patch removes base cells whose loads its logic takes over, its new registers (the THRESHOLD register, its snapshot copies, the descriptor slots, the burst copy and the bound's two range flags) are clocked from existing leaves of the tree, and the listed base cells are those that the stage's plan moves or resizes"
"""
    with open(output, "w") as stream:
        stream.write(text)
    print(f"eco_frozen: {len(removed)} removed, {len(registers)} registers, {len(moved)} moved, "
          f"{len(resized)} resized, written to {output}")


if __name__ == "__main__":
    main()
