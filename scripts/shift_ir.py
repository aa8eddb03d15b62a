# Shift activity by quarter, from the shift simulation's waveform

import argparse
import bisect
import collections
import pathlib
import re
import sys

from scan_shift import read_netlist

GROUPS = 4
GROUP_GATE = "u_core.u_clock_reset.u_group_gate{}.u_gate"


def plain(name):
    """Net name without the escape; a bit of an escaped bus is spelled name[bit], as in the waveform."""
    name = name[1:] if name.startswith("\\") else name
    return re.sub(r"\s+\[", "[", name)


def timing_name(name):
    """Instance name as the timer spells it: brackets that are part of the name are escaped."""
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


def read_header(handle):
    """Map each waveform code to the net names of its bits, most significant first."""
    codes = collections.defaultdict(list)
    scale_ps = None
    depth = 0
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:]).replace("$end", "").strip()
            if not text:
                text = next(handle).strip()
            match = re.match(r"(\d+)\s*(ps|ns|fs|us)", text)
            scale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[match.group(2)]
        elif words[0] == "$scope":
            depth += 1
        elif words[0] == "$upscope":
            depth -= 1
        elif words[0] == "$var" and depth == 2:
            width = int(words[2])
            code = words[3]
            name = plain(words[4])
            if width == 1:
                codes[code].append(name)
            else:
                high, low = re.match(r"\[(\d+):(\d+)\]", words[5]).groups()
                step = -1 if int(high) >= int(low) else 1
                for bit in range(int(high), int(low) + step, step):
                    codes[code].append(f"{name}[{bit}]")
        elif words[0] == "$enddefinitions":
            break
    if scale_ps is None:
        raise SystemExit("Shift IR: FAIL no timescale in the waveform")
    return codes, scale_ps


class Count:
    """Transitions and time high of one net within each quarter window."""

    __slots__ = ("value", "since", "toggles", "high")

    def __init__(self):
        self.value = None
        self.since = 0
        self.toggles = [0.0] * GROUPS
        self.high = [0] * GROUPS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("waveform")
    parser.add_argument("out_dir")
    parser.add_argument("--scope", default="scan_shift_tb/dut")
    parser.add_argument("--quarter-ns", type=float, default=10.0)
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Read the netlist's pins and the nets of the clocks
    print(f"Shift IR: reading {args.netlist}")
    cells, drivers, loads = read_netlist(args.netlist)
    gate_nets = [plain(cells[GROUP_GATE.format(group)][1]["GCLK"]) for group in range(GROUPS)]

    # Read the waveform's nets
    print(f"Shift IR: reading {args.waveform}")
    handle = open(args.waveform)
    codes, scale_ps = read_header(handle)
    quarter = round(args.quarter_ns * 1000 / scale_ps)
    net_code = {}
    for code, names in codes.items():
        for bit, name in enumerate(names):
            net_code[name] = (code, bit)
    clock_code = net_code["clk"]
    gate_codes = [net_code[net] for net in gate_nets]
    counts = {code: [Count() for _ in names] for code, names in codes.items()}

    # Quarter windows: each starts at a rising test clock edge and belongs to the group
    # whose gate passes that edge
    window_starts = []
    window_groups = []
    unknown_edges = 0

    def window_at(time):
        index = bisect.bisect_right(window_starts, time) - 1
        if index < 0 or time >= window_starts[index] + quarter:
            return -1
        return index

    def add_high(count, start, end):
        index = max(bisect.bisect_right(window_starts, start) - 1, 0)
        while index < len(window_starts) and window_starts[index] < end:
            low = max(start, window_starts[index])
            high = min(end, window_starts[index] + quarter)
            if high > low:
                count.high[window_groups[index]] += high - low
            index += 1

    def apply(time, changes):
        nonlocal unknown_edges
        rising = {key for key, value in changes if value == "1"}
        if clock_code in rising:
            groups = [group for group in range(GROUPS) if gate_codes[group] in rising]
            if len(groups) == 1:
                window_starts.append(time)
                window_groups.append(groups[0])
            else:
                unknown_edges += 1
        window = window_at(time)
        for (code, bit), value in changes:
            count = counts[code][bit]
            if count.value is not None and value != count.value:
                if count.value == "1":
                    add_high(count, count.since, time)
                if window >= 0:
                    known = value in "01" and count.value in "01"
                    count.toggles[window_groups[window]] += 1.0 if known else 0.5
            if count.value != value:
                count.since = time
            count.value = value

    # Walk the value changes, one time step at a time
    time = None
    changes = []
    end_time = None
    for line in handle:
        line = line.strip()
        if not line or line.startswith("$dumpvars") or line == "$end":
            continue
        if line.startswith("$dumpoff"):
            end_time = time
            break
        if line.startswith("#"):
            if time is not None:
                apply(time, changes)
            time = int(line[1:])
            changes = []
        elif line[0] in "01xzXZ":
            changes.append(((line[1:], 0), line[0].lower()))
        elif line[0] in "bB":
            value, code = line[1:].split()
            width = len(codes[code])
            value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])
            for bit in range(width):
                changes.append(((code, bit), value[bit]))
    if time is not None:
        apply(time, changes)
    if end_time is None:
        end_time = time

    # Close the time high of every net at the end of the last window
    last = window_starts[-1] + quarter if window_starts else 0
    for code_counts in counts.values():
        for count in code_counts:
            if count.value == "1":
                add_high(count, count.since, min(end_time, last))

    # Use only whole periods, so that each group has the same number of windows
    windows = collections.Counter(window_groups)
    print(f"Shift IR: {len(window_starts)} quarter windows of {args.quarter_ns} ns, "
          + ", ".join(f"group {group} {windows[group]}" for group in range(GROUPS)))
    faults = []
    if unknown_edges:
        faults.append(f"{unknown_edges} test clock edges passed by no group gate or by several")
    if min(windows[group] for group in range(GROUPS)) < 16:
        faults.append("fewer than 16 windows in some quarter")

    # Write one activity file per quarter, every pin of every instance in it
    missing = set()
    for group in range(GROUPS):
        duration = windows[group] * quarter
        path = out_dir / f"quarter{group}.saif"
        toggles = 0.0
        with open(path, "w") as saif:
            saif.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
            saif.write("(DESIGN \"persimmon\")\n(DIVIDER / )\n")
            saif.write(f"(TIMESCALE {int(scale_ps)} ps)\n(DURATION {duration})\n")
            scopes = args.scope.split("/")
            for scope in scopes:
                saif.write(f"(INSTANCE {scope}\n")
            for name, (cell, pins) in cells.items():
                entries = []
                for pin, net in pins.items():
                    if "'" in net:
                        continue
                    key = net_code.get(plain(net))
                    if key is None:
                        missing.add(plain(net))
                        continue
                    count = counts[key[0]][key[1]]
                    high = count.high[group]
                    toggles += count.toggles[group]
                    entries.append(f"({pin} (T0 {duration - high}) (T1 {high}) (TC {round(count.toggles[group])}))")
                if entries:
                    saif.write(f"(INSTANCE {timing_name(name)}\n(NET\n")
                    saif.write("\n".join(entries))
                    saif.write("\n)\n)\n")
            saif.write(")\n" * len(scopes))
            saif.write(")\n")
        print(f"Shift IR: quarter {group}: {duration * scale_ps / 1000:.0f} ns, "
              f"{toggles / max(windows[group], 1):.0f} pin transitions per window, {path}")
    if missing:
        faults.append(f"{len(missing)} nets not in the waveform, first {sorted(missing)[0]}")

    for fault in faults:
        print(f"Shift IR: FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
