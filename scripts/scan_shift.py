# Scan chain trace for the shift simulation

import argparse
import collections
import pathlib
import re
import sys

OUTPUT_PINS = {"Q", "Y", "X", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
GROUPS = 4

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdfrbpq_")


def is_idle_spare(name, cells, drivers):
    """A spare flop whose clock pin is open, constant or on a tie cell, and so in no chain."""
    cell, pins = cells[name]
    if not name.startswith("spare_") or not is_scan_flop(cell):
        return False
    net = pins.get("CLK")
    if net is None or "'" in net:
        return True
    driver = drivers.get(net)
    return driver is not None and cells[driver[0]][0] in ("sg13g2_tielo", "sg13g2_tiehi")


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    body = text.split(");", 1)[1]
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in instance_pattern.finditer(body):
        cell = match.group(1)
        name = plain_name(match.group(2))
        if cell in ("wire", "input", "output", "inout"):
            continue
        pins = {}
        for pin, net in pin_pattern.findall(match.group(3)):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if "'" in net:
                continue
            if pin.split("[")[0] in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, drivers, loads


def follow_forward(net, cells, loads, enable=None):
    """Pins reached from net through buffers, inverters and AND gates opened by enable."""
    reached = []
    pending = [(net, 0)]
    while pending:
        current, inversion = pending.pop()
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if is_buffer(cell):
                pending.append((pins["X"], inversion))
            elif cell.startswith("sg13g2_and2_") and pin == "A" and pins.get("B") in enable:
                pending.append((pins["X"], inversion))
            elif is_inverter(cell):
                pending.append((pins["Y"], inversion ^ 1))
            else:
                reached.append((name, pin, inversion))
    return reached


def follow_back(net, cells, drivers):
    """Driver of net behind buffers and inverters, with the inversion on the way."""
    inversion = 0
    while net in drivers:
        name, pin = drivers[net]
        cell, pins = cells[name]
        if is_buffer(cell):
            net = pins["A"]
        elif is_inverter(cell):
            net = pins["A"]
            inversion ^= 1
        else:
            return name, pin, inversion
    return None, net, inversion


def clock_source(net, cells, drivers):
    """Group gate that clocks net in test mode, and whether a functional gate lies between."""
    gated = False
    for _ in range(64):
        name, pin, inversion = follow_back(net, cells, drivers)
        if name is None or inversion:
            return None, gated
        cell, pins = cells[name]
        group = re.search(r"u_clock_reset\.u_group_gate(\d)\.u_gate$", name)
        if group:
            return int(group.group(1)), gated
        if cell.startswith("sg13g2_slgcp_"):
            gated = True
            net = pins["CLK"]
        elif cell.startswith("sg13g2_mux2_"):
            net = pins["A1"]
        else:
            return None, gated
    return None, gated


def trace_chains(cells, drivers, loads):
    pads_in = {}
    pads_out = {}
    for name, (cell, pins) in cells.items():
        match = re.match(r"u_pad_s\d\d_scan_(in|out)_(\d)$", name)
        if match:
            (pads_in if match.group(1) == "in" else pads_out)[int(match.group(2))] = name
    # Nets that carry test_mode, behind its buffers
    test_mode = {next(pins["p2c"] for name, (cell, pins) in cells.items()
                      if re.match(r"u_pad_s\d\d_test_mode$", name))}
    pending = list(test_mode)
    while pending:
        for name, pin in loads.get(pending.pop(), []):
            cell, pins = cells[name]
            if is_buffer(cell) and pins["X"] not in test_mode:
                test_mode.add(pins["X"])
                pending.append(pins["X"])
    chains = []
    faults = []
    for group in range(GROUPS):
        chain = []
        net = cells[pads_in[group]][1]["p2c"]
        inversion = 0
        seen = set()
        while True:
            reached = [r for r in follow_forward(net, cells, loads, test_mode)
                       if r[1] == "SCD" or r[0] in pads_out.values()]
            if len(reached) != 1:
                faults.append(f"chain {group}: {len(reached)} scan loads after position {len(chain) - 1}")
                break
            name, pin, step = reached[0]
            inversion ^= step
            if name in pads_out.values():
                if name != pads_out[group]:
                    faults.append(f"chain {group} ends at {name}")
                break
            if name in seen:
                faults.append(f"chain {group}: loop at {name}")
                break
            seen.add(name)
            chain.append((name, inversion))
            net = cells[name][1]["Q"]
        chains.append((chain, inversion))
    return chains, faults


def compare_with_list(chains, chain_list):
    faults = []
    listed = collections.defaultdict(dict)
    for line in pathlib.Path(chain_list).read_text().splitlines()[1:]:
        chain, position, instance = line.split("\t")
        listed[int(chain)][int(position)] = instance.replace("\\", "")
    for group, (chain, _) in enumerate(chains):
        order = [listed[group][p] for p in sorted(listed[group])]
        if len(order) != len(chain):
            faults.append(f"chain {group}: {len(chain)} flops in the netlist, {len(order)} in the list")
            continue
        for position, ((name, _), expected) in enumerate(zip(chain, order)):
            if name != expected:
                faults.append(f"chain {group} position {position}: {name} in the netlist, {expected} in the list")
                break
    return faults


def capture_watches(chains, cells, drivers):
    """Flops whose capture value follows from the load alone: D from a tie cell or from a chain flop."""
    position_of = {}
    for group, (chain, _) in enumerate(chains):
        for position, (name, inversion) in enumerate(chain):
            position_of[name] = (group, position, inversion)
    watches = []
    for group, (chain, out_inversion) in enumerate(chains):
        for position, (name, inversion) in enumerate(chain):
            cell, pins = cells[name]
            clock_group, gated = clock_source(pins["CLK"], cells, drivers)
            if clock_group != group or gated:
                continue
            source, pin, flip = follow_back(pins["D"], cells, drivers)
            flip ^= out_inversion ^ inversion
            if source is None:
                continue
            source_cell = cells[source][0]
            if source_cell == "sg13g2_tiehi" or source_cell == "sg13g2_tielo":
                value = int(source_cell == "sg13g2_tiehi") ^ flip
                watches.append((group, position, 0, value, 0, 0, name))
            elif source in position_of and pin == "Q":
                source_group, source_position, source_inversion = position_of[source]
                watches.append((group, position, 1, source_group, source_position,
                                flip ^ source_inversion, name))
    return watches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Trace every chain from its scan_in pad to its scan_out pad
    print(f"Scan: tracing the chains of {args.netlist}")
    cells, drivers, loads = read_netlist(args.netlist)
    chains, faults = trace_chains(cells, drivers, loads)
    faults += compare_with_list(chains, args.chain_list)

    # Check that each chain flop is clocked by its own group gate
    for group, (chain, _) in enumerate(chains):
        wrong = [name for name, _ in chain
                 if clock_source(cells[name][1]["CLK"], cells, drivers)[0] != group]
        if wrong:
            faults.append(f"chain {group}: {len(wrong)} flops not on group gate {group}, first {wrong[0]}")

    # Count every scan flop but the spare flops with a tied clock
    # A spare flop whose clock joins a tree is counted like any other and must sit in a chain.
    idle_spares = {name for name in cells if is_idle_spare(name, cells, drivers)}
    counted = [name for name, (cell, _) in cells.items() if is_scan_flop(cell) and name not in idle_spares]
    chained_names = {name for chain, _ in chains for name, _ in chain}
    chained = sum(len(chain) for chain, _ in chains)
    if chained != len(counted):
        outside = sorted(set(counted) - chained_names)
        faults.append(f"{len(counted)} scan flops in the netlist, {chained} in chains"
                      + (f", {len(outside)} outside them such as {outside[0]}" if outside else ""))
    idle_chained = sorted(idle_spares & chained_names)
    if idle_chained:
        faults.append(f"{len(idle_chained)} spare flops with a tied clock sit in chains, first {idle_chained[0]}")

    # Write the lengths and the capture watch list for the testbench
    lengths = [len(chain) for chain, _ in chains]
    inversions = [inversion for _, inversion in chains]
    watches = capture_watches(chains, cells, drivers)
    with open(out_dir / "chains.txt", "w") as handle:
        for group in range(GROUPS):
            handle.write(f"{lengths[group]} {inversions[group]}\n")
    with open(out_dir / "watch.txt", "w") as handle:
        for watch in watches:
            handle.write(" ".join(str(field) for field in watch[:6]) + "\n")
    with open(out_dir / "watch_names.txt", "w") as handle:
        for watch in watches:
            handle.write(" ".join(str(field) for field in watch) + "\n")

    for group in range(GROUPS):
        print(f"Scan: chain {group} has {lengths[group]} flops, inversion {inversions[group]}")
    print(f"Scan: {len(counted)} scan flops counted, {len(idle_spares)} spare flops with a tied clock left out")
    constant = sum(1 for watch in watches if watch[2] == 0)
    print(f"Scan: {len(watches)} flops with a known capture value ({constant} from tie cells)")
    for fault in faults:
        print(f"Scan: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
