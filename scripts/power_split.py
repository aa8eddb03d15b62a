#!/usr/bin/env python3
"""Power split by unit and class from the sign-off's power and activity reports"""

import argparse
import collections
import re
import sys

# Ports whose pad drives a root clock of the core
ROOT_PORTS = ("clk", "adc_clk", "spi_sclk")


def read_liberty(paths):
    """Cells with their pin directions, clock pins, and sequential and clock-gate kinds"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = {"out": set(), "in": set(), "clock": set(), "kind": "logic"}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(2)
                    continue
                if text.startswith("ff (") or text.startswith("ff(") or text.startswith("latch"):
                    cell["kind"] = "register"
                if "clock_gating_integrated_cell" in text:
                    cell["kind"] = "gate"
                if pin is None:
                    continue
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    cell["out" if match.group(1) == "output" else "in"].add(pin)
                if re.match(r'clock\s*:\s*"?true"?', text) or re.match(r'clock_gate_clock_pin\s*:\s*"?true"?', text):
                    cell["clock"].add(pin)
    return cells


def read_netlist(path):
    """Instances with their cell and pin-to-net map"""
    text = open(path).read()
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in pin_pattern.findall(body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
    return instances


def read_activity(path):
    """Toggle rate per second of each pin"""
    rates = {}
    pattern = re.compile(r'activity\((.*)\)"\s*\{(\S+)\s+(\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.search(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


def read_power(path):
    """Internal, switching, leakage and total power of each instance in watts"""
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: unexpected header in {path}: {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return power


def unit_of(name):
    match = re.match(r'u_core\.(u_\w+?)\.', name)
    if match:
        return match.group(1)
    if name.startswith("u_core."):
        return "core_top"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of the power check")
    parser.add_argument("--activity", required=True, help="activity.tcl of the power check")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of cells, pads and macros")
    parser.add_argument("--out", required=True, help="report file (Markdown tables)")
    parser.add_argument("--registers", help="TSV of every register with its clock rate and power")
    parser.add_argument("--group-gates", default=r"u_clock_reset\.u_group_gate",
                        help="clock gates of the scan groups, open through every functional cycle")
    args = parser.parse_args()

    print("power_split: reading Liberty", flush=True)
    cells = read_liberty(args.liberty)
    print("power_split: reading netlist", flush=True)
    instances = read_netlist(args.netlist)
    print("power_split: reading activity and power", flush=True)
    rates = read_activity(args.activity)
    power = read_power(args.power)

    physical = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "persimmon_bond_pad")
    missing = [name for name, row in power.items() if name not in instances and not row[0].startswith(physical)]
    if missing:
        sys.exit(f"power_split: {len(missing)} instances of the power report are not in the netlist, e.g. {missing[:3]}")
    unknown = sorted({cell for cell, _ in instances.values() if cell not in cells})
    if unknown:
        sys.exit(f"power_split: cells without Liberty: {unknown[:5]}")

    # Net connectivity
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in cells[cell]["out"]:
                driver[net] = (name, pin)
            elif pin in cells[cell]["in"]:
                loads[net].append((name, pin))

    def is_pad(name, cell):
        return name.startswith("u_pad") or cell.startswith("sg13g2_IOPad") or cell == "sg13g2_Corner" or cell.startswith("sg13g2_Filler")

    def is_macro(cell):
        return cell.startswith("RM_IHPSG13")

    # Clock network: trace back from every clock pin through buffers, inverters, gates and muxes
    clock_cells = set()
    roots = set()
    frontier = []
    for name, (cell, pins) in instances.items():
        for pin in cells[cell]["clock"]:
            if pin in pins and cells[cell]["kind"] in ("register", "gate") or (is_macro(cell) and pin in pins):
                frontier.append(pins[pin])
    seen_nets = set()
    while frontier:
        net = frontier.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        if net not in driver:
            roots.add(("port", net))
            continue
        name, pin = driver[net]
        cell, pins = instances[name]
        kind = cells[cell]["kind"]
        if is_pad(name, cell) or kind == "register":
            roots.add((name, net))
            continue
        base = re.sub(r'_\d+$', '', cell)
        if kind == "gate":
            clock_cells.add(name)
            frontier.extend(pins[p] for p in cells[cell]["clock"] if p in pins)
        elif base in ("sg13g2_buf", "sg13g2_inv", "sg13g2_mux2", "sg13g2_dlygate4sd3", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2"):
            clock_cells.add(name)
            inputs = ["A0", "A1"] if base == "sg13g2_mux2" else sorted(cells[cell]["in"])
            frontier.extend(pins[p] for p in inputs if p in pins)
        else:
            roots.add((name, net))

    # Levels from the roots, and each clock cell's root
    level = {}
    root_of = {}
    queue = collections.deque()
    for source, net in sorted(roots):
        queue.append((net, 0, net if source == "port" else source))
    while queue:
        net, depth, root = queue.popleft()
        for name, pin in loads.get(net, []):
            if name not in clock_cells or name in level:
                continue
            cell, pins = instances[name]
            if cells[cell]["kind"] == "gate" and pin not in cells[cell]["clock"]:
                continue
            level[name] = depth + 1
            root_of[name] = root
            for out in sorted(cells[cell]["out"]):
                if out in pins:
                    queue.append((pins[out], depth + 1, root))
    unplaced = clock_cells - set(level)
    if unplaced:
        sys.exit(f"power_split: {len(unplaced)} clock cells reached from no root, e.g. {sorted(unplaced)[:3]}")

    # Unit of every instance: its own name, else the units of its neighbours
    unit = {}
    for name in instances:
        found = unit_of(name)
        if found:
            unit[name] = found
    neighbours = collections.defaultdict(set)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net in driver and driver[net][0] != name:
                neighbours[name].add(driver[net][0])
            if pin in cells[cell]["out"]:
                neighbours[name].update(load for load, _ in loads.get(net, []))
    for _ in range(12):
        added = {}
        for name in instances:
            if name in unit:
                continue
            votes = collections.Counter(unit[n] for n in sorted(neighbours[name]) if n in unit)
            if name in clock_cells:
                votes = collections.Counter(unit[n] for n in sorted(neighbours[name]) if n in unit and n not in clock_cells) or votes
            # Break a tie by the unit's name, so that the split repeats exactly
            if votes:
                added[name] = min(votes.items(), key=lambda vote: (-vote[1], vote[0]))[0]
        if not added:
            break
        unit.update(added)

    # Clock cells below a clock gate
    gated = set()
    for name in sorted(clock_cells, key=lambda n: (level[n], n)):
        cell, pins = instances[name]
        if cells[cell]["kind"] == "gate" and not re.search(args.group_gates, name):
            gated.add(name)
            continue
        inputs = [pins[p] for p in cells[cell]["in"] if p in pins]
        if any(driver.get(net, (None,))[0] in gated for net in inputs):
            gated.add(name)

    # Root clock rates, for the share of cycles that each register's clock runs
    root_rate = {}
    for name, (cell, pins) in instances.items():
        for pin in cells[cell]["clock"]:
            if pin in pins:
                key = f"{name}.{pin}"
                if key in rates:
                    root = root_of.get(driver.get(pins[pin], (None,))[0])
                    if root is None:
                        root = pins[pin]
                    root_rate[root] = max(root_rate.get(root, 0.0), rates[key])

    # Class of every instance
    def classify(name, cell):
        if is_pad(name, cell):
            return "pads"
        if is_macro(cell):
            return "SRAMs"
        if name in clock_cells:
            if cells[cell]["kind"] == "gate" and not re.search(args.group_gates, name):
                return "clock gates"
            return f"clock tree level {level[name]}"
        if cells[cell]["kind"] == "register":
            return "registers"
        if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or cell.startswith("sg13g2_antenna"):
            return "fill and antenna"
        if name.startswith("hold") or "dlygate" in cell:
            return "logic: hold cells"
        if re.match(r'(rebuffer|fanout|load_slew|split|wire|max_cap|max_length)\d', name):
            return "logic: repair buffers"
        return "logic"

    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    register_rows = []
    buckets = collections.OrderedDict((label, [0, 0.0]) for label in
                                      ("ungated (runs every cycle)", "gated, open 99.9% or more", "gated, open 90 to 99.9%", "gated, open 50 to 90%",
                                       "gated, open 10 to 50%", "gated, open 1 to 10%", "gated, open under 1%",
                                       "gated, never open in the window"))
    for name, (cell, internal, switching, leakage, total) in power.items():
        if name not in instances:
            row = table[("top", "fill and antenna")]
            row[0] += internal
            row[1] += switching
            row[2] += leakage
            row[3] += 1
            continue
        category = classify(name, cell)
        owner = "pad ring" if category == "pads" else unit.get(name, "unassigned")
        row = table[(owner, category)]
        row[0] += internal
        row[1] += switching
        row[2] += leakage
        row[3] += 1
        if category == "registers":
            pins = instances[name][1]
            clock_pin = next(p for p in cells[cell]["clock"] if p in pins)
            clock_net = pins[clock_pin]
            source = driver.get(clock_net, (None,))[0]
            root = root_of.get(source, clock_net) if source in clock_cells else clock_net
            rate = rates.get(f"{name}.{clock_pin}")
            if rate is None:
                sys.exit(f"power_split: no activity on {name}.{clock_pin}")
            full = root_rate.get(root, rate)
            share = rate / full if full else 0.0
            is_gated = source in gated
            if not is_gated:
                label = "ungated (runs every cycle)"
            elif share >= 0.999:
                label = "gated, open 99.9% or more"
            elif share >= 0.9:
                label = "gated, open 90 to 99.9%"
            elif share >= 0.5:
                label = "gated, open 50 to 90%"
            elif share >= 0.1:
                label = "gated, open 10 to 50%"
            elif share >= 0.01:
                label = "gated, open 1 to 10%"
            elif share > 0.0:
                label = "gated, open under 1%"
            else:
                label = "gated, never open in the window"
            buckets[label][0] += 1
            buckets[label][1] += total
            register_rows.append((name, cell, owner, root, share, total, is_gated))

    def mw(value):
        return f"{value * 1e3:.2f}"

    total_all = sum(row[0] + row[1] + row[2] for row in table.values())
    lines = [f"Total {mw(total_all)} mW over {sum(row[3] for row in table.values())} instances", ""]

    # By class
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for (owner, category), row in table.items():
        for index in range(4):
            by_class[category][index] += row[index]
    lines += ["| class | cells | internal mW | switching mW | total mW |", "|---|---:|---:|---:|---:|"]
    def class_order(category):
        match = re.match(r'clock tree level (\d+)', category)
        if match:
            return (1, int(match.group(1)))
        order = ["registers", "", "clock gates", "logic", "logic: repair buffers", "logic: hold cells", "SRAMs", "pads"]
        return (order.index(category) if category in order else len(order), 0)

    for category in sorted(by_class, key=class_order):
        row = by_class[category]
        lines.append(f"| {category} | {row[3]} | {mw(row[0])} | {mw(row[1])} | {mw(row[0] + row[1] + row[2])} |")
    lines.append("")

    # By unit, with the classes as columns
    groups = ["registers", "clock", "logic", "SRAMs", "pads", "other"]

    def group_of(category):
        if category.startswith("clock"):
            return "clock"
        if category.startswith("logic"):
            return "logic"
        if category in ("registers", "SRAMs", "pads"):
            return category
        return "other"

    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for (owner, category), row in table.items():
        by_unit[owner][group_of(category)] += row[0] + row[1] + row[2]
    lines += ["| unit | " + " | ".join(f"{g} mW" for g in groups) + " | total mW |",
              "|---|" + "---:|" * (len(groups) + 1)]
    for owner in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        values = by_unit[owner]
        lines.append(f"| {owner} | " + " | ".join(mw(values[g]) for g in groups) + f" | {mw(sum(values.values()))} |")
    lines.append("")

    # Registers by how often their clock runs
    lines += ["| register clock | registers | total mW |", "|---|---:|---:|"]
    for label, (count, value) in buckets.items():
        lines.append(f"| {label} | {count} | {mw(value)} |")
    lines.append("")

    # Ungated registers by unit
    clocked = collections.defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, cell, owner, root, share, total, is_gated in register_rows:
        column = 0 if not is_gated else (2 if share >= 0.999 else 4)
        clocked[owner][column] += 1
        clocked[owner][column + 1] += total
    lines += ["| unit | ungated | mW | gated, open 99.9% or more | mW | gated, open less | mW |", "|---|---:|---:|---:|---:|---:|---:|"]
    for owner in sorted(clocked, key=lambda u: -(clocked[u][1] + clocked[u][3] + clocked[u][5])):
        row = clocked[owner]
        lines.append(f"| {owner} | {row[0]} | {mw(row[1])} | {row[2]} | {mw(row[3])} | {row[4]} | {mw(row[5])} |")
    lines.append("")

    # Largest register groups, by the name that synthesis kept
    named = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, owner, root, share, total, is_gated in register_rows:
        group = re.sub(r'\[\d+\]', '', re.sub(r'\$.*', '', name)).removeprefix("u_core.")
        named[group][0] += 1
        named[group][1] += total
    lines += ["| register group | registers | total mW | uW each |", "|---|---:|---:|---:|"]
    for group in sorted(named, key=lambda g: -named[g][1])[:24]:
        count, value = named[group]
        lines.append(f"| {group} | {count} | {mw(value)} | {value / count * 1e6:.1f} |")
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("register\tcell\tunit\troot\tclock_share\ttotal_w\tgated\n")
            for row in sorted(register_rows):
                handle.write("\t".join(str(v) for v in row) + "\n")


if __name__ == "__main__":
    main()
