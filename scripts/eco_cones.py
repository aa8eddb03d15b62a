# Fan-in cones of a functional ECO

import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\w+)")
MACRO = re.compile(r"^\s*MACRO\s+(\S+)")

# Cells whose outputs bound a cone: registers, latches, clock gates, pads and macros
BOUNDARY = re.compile(r"^(sg13g2_s?df|sg13g2_dl|sg13g2_slgcp|sg13g2_IOPad|RM_)")
REGISTER = re.compile(r"^(sg13g2_s?df|sg13g2_slgcp)")

# Pins of a register that belong to the clock, reset and scan structure, not to its data cone
STRUCTURE_PINS = {"CLK", "RESET_B", "SCD", "SCE"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_directions(lefs):
    """Output pins of every cell, from the LEF views."""
    outputs = {}
    for lef in lefs:
        macro = pin = None
        for line in pathlib.Path(lef).read_text(errors="replace").splitlines():
            found = MACRO.match(line)
            if found:
                macro = found.group(1)
                outputs.setdefault(macro, set())
                continue
            found = PIN.match(line)
            if found:
                pin = found.group(1)
                continue
            found = DIRECTION.match(line)
            if found and macro and pin:
                if found.group(1) == "OUTPUT":
                    outputs[macro].add(pin)
                pin = None
    return outputs


def read_netlist(path):
    """Instances of a flat netlist as name -> (master, {pin: net})."""
    text = pathlib.Path(path).read_text()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body + " ")}
        cells[clean(name)] = (master, pins)
    if not cells:
        sys.exit(f"Cones: no instances read from {path}")
    return cells


def database_name(name):
    """The database spells brackets of an escaped name with a backslash."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old_netlist", help="synthesized netlist of the frozen release")
    parser.add_argument("new_netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("layout_netlist", help="netlist of the frozen layout")
    parser.add_argument("output", help="Tcl file of the cones")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="outlier_")
    args = parser.parse_args()

    # Read both netlists and the cells' outputs
    outputs = read_directions(args.lef)
    old = read_netlist(args.old_netlist)
    new = read_netlist(args.new_netlist)
    layout = read_netlist(args.layout_netlist)
    print(f"Cones: {len(old)} instances in {args.old_netlist}, {len(new)} in {args.new_netlist}, "
          f"{len(layout)} in {args.layout_netlist}")

    # Index the new netlist's drivers
    driver = {}
    for name, (master, pins) in new.items():
        if master not in outputs:
            sys.exit(f"Cones: no LEF view gives the pins of {master}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (name, pin)

    registers = [name for name, (master, _) in new.items() if REGISTER.match(master)]
    added = [name for name in registers if name not in old]
    for name in added:
        if not new[name][0].startswith("sg13g2_dfrbpq"):
            sys.exit(f"Cones: added register {name} is a {new[name][0]}, not a plain flop")
    print(f"Cones: {len(added)} registers added")

    # Collect the combinational cone behind each register's data pins
    def cone(name):
        master, pins = new[name]
        gates = set()
        sources = set()
        stack = [net for pin, net in pins.items() if pin not in outputs[master] and pin not in STRUCTURE_PINS]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in driver:
                sources.add(("port", net))
                continue
            cell, pin = driver[net]
            if BOUNDARY.match(new[cell][0]):
                sources.add((cell, pin))
                continue
            if cell in gates:
                continue
            gates.add(cell)
            cell_master, cell_pins = new[cell]
            stack.extend(n for p, n in cell_pins.items() if p not in outputs[cell_master])
        return gates, sources

    # A register changes when its cone reads an added register
    added_set = set(added)
    changed = []
    gates = set()
    for name in registers:
        cone_gates, sources = cone(name)
        if name in added_set or any(source[0] in added_set for source in sources):
            changed.append(name)
            gates |= cone_gates
    kept = [name for name in changed if name not in added_set]
    print(f"Cones: {len(kept)} registers of the frozen netlist change, {len(gates)} cone cells")

    # Find cone cells that the frozen netlist already has, from the cone's sources inward
    # A cell matches when a frozen cell of the same kind reads the same frozen nets on the same
    # pins, and the layout still holds that cell under its name; its output is then reused.
    old_driver = {}
    old_gates = {}
    for name, (master, pins) in old.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                old_driver[net] = (name, pin)
        if not BOUNDARY.match(master):
            inputs = tuple(sorted((pin, net) for pin, net in pins.items() if pin not in outputs[master]))
            old_gates.setdefault((master, inputs), []).append(name)
    same = {}
    for net, (cell, pin) in driver.items():
        if BOUNDARY.match(new[cell][0]) and cell in old and cell not in added:
            same[net] = old[cell][1].get(pin)
    for net in list(driver) + [n for _, (m, pins) in new.items() for n in pins.values()]:
        if net not in driver and net in old_driver:
            same[net] = net
    matched = {}
    progress = True
    while progress:
        progress = False
        for cell in gates:
            if cell in matched:
                continue
            master, pins = new[cell]
            inputs = [(pin, net) for pin, net in pins.items() if pin not in outputs[master]]
            if not all(net in same for _, net in inputs):
                continue
            key = (master, tuple(sorted((pin, same[net]) for pin, net in inputs)))
            candidates = [name for name in old_gates.get(key, []) if name in layout]
            if not candidates:
                matched[cell] = None
                continue
            frozen = candidates[0]
            matched[cell] = frozen
            for pin, net in pins.items():
                if pin in outputs[master]:
                    same[net] = old[frozen][1][pin]
            progress = True
    reused = {cell: frozen for cell, frozen in matched.items() if frozen}
    gates -= set(reused)
    print(f"Cones: {len(reused)} cone cells found in the frozen layout, {len(gates)} to copy")

    # Nets that the copied cells drive, and the frozen nets that they read
    new_nets = set()
    for cell in gates:
        master, pins = new[cell]
        for pin, net in pins.items():
            if pin in outputs[master]:
                new_nets.add(net)
    for name in added:
        master, pins = new[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                new_nets.add(net)

    def reference(net):
        if net in new_nets:
            return ["new", args.prefix + "net_" + net]
        if net in driver and driver[net][0] in reused:
            frozen = reused[driver[net][0]]
            return ["pin", database_name(frozen), driver[net][1]]
        if net not in driver:
            return ["port", net]
        cell, pin = driver[net]
        if cell in added_set:
            return ["new", args.prefix + "net_" + net]
        if cell not in old:
            sys.exit(f"Cones: {net} comes from {cell}, which is neither frozen nor copied")
        return ["pin", database_name(cell), pin]

    # Write the cells, the added registers' data pins and the rewired pins
    lines = ["# Cones of the ECO, written by scripts/eco_cones.py", ""]
    lines.append("set cone_cells {")
    numbered = {cell: f"{args.prefix}{index}" for index, cell in enumerate(sorted(gates))}
    for cell in sorted(gates):
        master, pins = new[cell]
        connections = " ".join(f"{pin} {{{' '.join(tcl_word(w) for w in reference(net))}}}" for pin, net in sorted(pins.items()))
        lines.append(f"    {numbered[cell]} {master} {{{connections}}}")
    lines.append("}")
    lines.append("set added_registers {")
    for name in added:
        master, pins = new[name]
        connections = " ".join(f"{pin} {{{' '.join(tcl_word(w) for w in reference(net))}}}"
                               for pin, net in sorted(pins.items()) if pin not in ("CLK", "RESET_B"))
        reset = pins["RESET_B"]
        twins = [other for other in registers if other in old and other not in added_set
                 and new[other][1].get("RESET_B") == reset]
        same_unit = [other for other in twins if other.rsplit(".", 1)[0] == name.rsplit(".", 1)[0]]
        if not twins:
            sys.exit(f"Cones: no frozen register shares the reset of {name}")
        twin = sorted(same_unit or twins)[0]
        lines.append(f"    {tcl_word(database_name(name))} {master} {{{connections}}} {tcl_word(database_name(twin))}")
    lines.append("}")
    lines.append("set rewired_pins {")
    for name in kept:
        master, pins = new[name]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master] or pin in STRUCTURE_PINS:
                continue
            lines.append(f"    {tcl_word(database_name(name))} {pin} {{{' '.join(tcl_word(w) for w in reference(net))}}}")
    lines.append("}")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"Cones: wrote {args.output}")


if __name__ == "__main__":
    main()
