# Functional IR report from a sign-off output folder

import argparse
import csv
import json
import pathlib
import re
import struct
import sys
import textwrap
import zlib

RAILS = ("VDD", "VSS")
SCALE = 1.25
SPEC_LIMIT_PCT = 2.0
BIN_UM = 8.0
POWER_FIGURES = ("power_mw", "pad_power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "workload_energy_nj")


# Title of the report unless --title gives another
TITLE = "Static IR drop, functional mode"

def fail(text):
    raise SystemExit(f"IR report: FAIL {text}")


def read_text(path):
    if not path.exists():
        fail(f"{path} does not exist")
    return path.read_text()


def item(check, name):
    for entry in check["items"]:
        if entry["name"] == name:
            return entry
    fail(f"the sign-off check has no item {name}")


def read_window(power):
    """Activity window of the power check, in ns, from its note and its workload_ns figure."""
    notes = [note for note in power["notes"] if note.startswith("activity is counted from")]
    if not notes:
        fail("the power check has no activity window, so its power is not the steady read's")
    match = re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", notes[0])
    try:
        start, end, run = (float(value) for value in match.groups())
    except (AttributeError, ValueError):
        fail(f"unparsed window note of the power check: {notes[0]}")
    if not 0.0 <= start < end <= run:
        fail(f"the window {start:g} to {end:g} ns does not lie inside the run's {run:g} ns")
    if "workload_ns" not in power["figures"]:
        fail("the power check has no figure workload_ns")
    length = power["figures"]["workload_ns"]["value"]
    if abs(length - (end - start)) > max(1.0, 1e-4 * length):
        fail(f"workload_ns {length:g} is not the window's {end - start:g} ns")
    return {"start_ns": start, "end_ns": end, "run_ns": run, "length_ns": length}


def read_signoff(folder):
    """Verdicts, figures and window of the power and ir checks."""
    report = json.loads(read_text(folder / "report.json"))
    checks = report["checks"]
    for name in ("power", "ir"):
        if name not in checks:
            fail(f"the sign-off output holds no {name} check")
    power = checks["power"]
    ir = checks["ir"]
    window = read_window(power)
    figures = {key: value["value"] for key, value in power["figures"].items()}
    for name in POWER_FIGURES:
        if name not in figures:
            fail(f"the power check has no figure {name}")
    annotated = re.match(r"([\d.]+) % .*of (\d+) pins", item(power, "annotated")["text"])
    total = re.match(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)", item(power, "total")["text"])
    if not annotated or not total:
        fail("unparsed power items")
    rails = {}
    for rail in RAILS:
        entry = item(ir, f"drop/{rail}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)",
                         entry["text"])
        if not match:
            fail(f"unparsed ir item: {entry['text']}")
        rails[rail] = {
            "status": entry["status"],
            "pct": float(match.group(1)),
            "limit_pct": float(match.group(2)),
            "mv": float(match.group(3)),
            "instance": match.group(4),
            "x": float(match.group(5)),
            "y": float(match.group(6)),
        }

        # The report's argument holds only for the specification's limit scaled down by 1.25
        if abs(rails[rail]["limit_pct"] - SPEC_LIMIT_PCT / SCALE) > 1e-6:
            fail(f"{rail}: the ir check's limit is {rails[rail]['limit_pct']:g}%, not "
                 f"{SPEC_LIMIT_PCT / SCALE:g}% ({SPEC_LIMIT_PCT:g}% over {SCALE:g})")
    return {
        "verdict": report["verdict"],
        "power_status": power["status"],
        "ir_status": ir["status"],
        "ir_notes": ir["notes"],
        "power_notes": power["notes"],
        "figures": figures,
        "window": window,
        "annotated_pct": float(annotated.group(1)),
        "pins": int(annotated.group(2)),
        "test": total.group(1),
        "mode": total.group(2),
        "corner": total.group(3),
        "rails": rails,
    }


def read_workload(folder, window):
    """Clocks and timeline of the workload run, from the activity run's log."""
    log = read_text(folder / "activity" / "run.log")
    clocks = dict(re.findall(r"SIGNOFF clock (\S+) ([\d.]+) \d+", log))
    bits = re.search(r"(\d+) detected bits in (\d+) core cycles", log)
    start = re.search(r"\[(\d+)\] \S+ read of \S+ started, (\d+) pairs", log)
    end = re.search(r"\[(\d+)\] \S+ read ended", log)
    swap = re.search(r"\[(\d+)\] \S+ swapping pages", log)
    done = re.search(r"\[(\d+)\] \S+ workload checks done", log)
    setup = re.search(r"CTRL ([0-9a-fA-F]+)", log)
    if not (bits and start and end and swap and done and setup) or "clk" not in clocks \
            or "adc_clk" not in clocks or "BENCH PASS" not in log:
        fail("the activity run's log lacks its clocks, read, readout, control word or verdict")

    # Convert the testbench's time stamps from ps
    times = {name: int(match.group(1)) / 1e3 for name, match in
             (("read_start", start), ("read_end", end), ("swap", swap), ("done", done))}
    if not (times["read_start"] < window["start_ns"] < window["end_ns"] <= times["read_end"]
            < times["swap"] < times["done"]):
        fail(f"the window {window['start_ns']:g} to {window['end_ns']:g} ns does not lie inside the read "
             f"of the activity run's log ({times['read_start']:g} to {times['read_end']:g} ns)")
    return {
        "period_ns": float(clocks["clk"]),
        "adc_period_ns": float(clocks["adc_clk"]),
        "read_bits": int(bits.group(1)),
        "read_cycles": int(bits.group(2)),
        "pairs": int(start.group(2)),
        "ctrl": int(setup.group(1), 16),
        "times": times,
    }


def read_voltages(path, supply):
    """Drop of every pin in a voltage file, in volts."""
    if not path.exists():
        fail(f"{path} does not exist")
    pins = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if supply > 0 else voltage
            pins.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def read_rail_log(path):
    text = read_text(path)
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    average = re.search(r"Average IR drop\s*:\s*(\S+) V", text)
    total = re.search(r"Total power\s*:\s*(\S+) W", text)
    if not (supply and average and total):
        fail(f"{path} lacks its supply, average drop or power")
    return float(supply.group(1)), float(average.group(1)), float(total.group(1))


def read_layout(path):
    """Die outline and supply terminals from the DEF that the sign-off exported."""
    die = None
    terminals = {rail: [] for rail in RAILS}
    rail = None
    with open(path) as handle:
        for line in handle:
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) / 1000.0 for value in match.groups()]
                continue
            if line.startswith("END PINS"):
                break
            match = re.match(r"\s+- (\S+) \+ NET", line)
            if match:
                rail = match.group(1) if match.group(1) in RAILS else None
            match = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", line)
            if match and rail:
                terminals[rail].append((int(match.group(1)) / 1000.0, int(match.group(2)) / 1000.0))
    if die is None:
        fail(f"{path} has no die area")
    return die, terminals


def colour(value):
    """Blue through green and yellow to red for 0 to 1."""
    stops = [(0.0, (20, 30, 120)), (0.25, (30, 110, 220)), (0.5, (40, 180, 90)),
             (0.75, (240, 210, 40)), (1.0, (210, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(path, die, rails, terminals, worst):
    """One panel per rail: the worst drop in each bin, on one colour scale, with a scale bar."""
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) / BIN_UM) + 1
    rows = int((y1 - y0) / BIN_UM) + 1
    margin = 12
    bar = 14
    width = 2 * columns + 3 * margin
    height = rows + 3 * margin + bar
    white = (255, 255, 255)
    grey = (200, 200, 200)
    pixels = [[white] * width for _ in range(height)]
    for panel, rail in enumerate(RAILS):
        left = margin + panel * (columns + margin)
        top = margin
        binned = {}
        for x, y, drop, _ in rails[rail]:
            key = (int((x - x0) / BIN_UM), int((y1 - y) / BIN_UM))
            binned[key] = max(binned.get(key, 0.0), drop)
        for row in range(rows):
            for column in range(columns):
                pixels[top + row][left + column] = grey
        for (column, row), drop in binned.items():
            pixels[top + row][left + column] = colour(drop / worst)

        # Mark the supply terminals in black and the worst pin with a white cross
        for x, y in terminals[rail]:
            column = int((x - x0) / BIN_UM)
            row = int((y1 - y) / BIN_UM)
            for dx in range(-3, 4):
                for dy in range(-3, 4):
                    if 0 <= row + dy < rows and 0 <= column + dx < columns:
                        pixels[top + row + dy][left + column + dx] = (0, 0, 0)
        x, y, _, _ = max(rails[rail], key=lambda pin: pin[2])
        column = int((x - x0) / BIN_UM)
        row = int((y1 - y) / BIN_UM)
        for step in range(-6, 7):
            for thick in (-1, 0, 1):
                for dx, dy in ((step, thick), (thick, step)):
                    if 0 <= row + dy < rows and 0 <= column + dx < columns:
                        pixels[top + row + dy][left + column + dx] = white

    # Draw the scale bar from no drop to the worst drop of both rails
    top = rows + 2 * margin
    for column in range(margin, width - margin):
        shade = colour((column - margin) / (width - 2 * margin - 1))
        for row in range(top, top + bar):
            pixels[row][column] = shade
    write_png(path, pixels)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(block):
    """Fill a prose block to 100 columns; tables, code, lists and headings stay as they are."""
    if block.startswith(("    ", "=", "- ", ".. ")) or "\n-" in block or "\n=" in block:
        return block
    return textwrap.fill(" ".join(block.split()), width=100)


def verdict(pct, limit):
    return "met" if pct <= limit else "missed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir", help="output folder of a sign-off run with the power and ir checks")
    parser.add_argument("--run", required=True, help="run record that the figures belong to, such as 'run 04'")
    parser.add_argument("--layout", required=True, help="layout that the run judged, as the report names it")
    parser.add_argument("--out", required=True, help="reStructuredText report to write")
    parser.add_argument("--picture", required=True, help="PNG drop map to write beside it")
    parser.add_argument("--title", default=TITLE, help="title of the report")
    args = parser.parse_args()
    folder = pathlib.Path(args.signoff_dir)
    out = pathlib.Path(args.out)
    picture = pathlib.Path(args.picture)

    # Read the sign-off's verdicts, figures, window and workload
    print(f"IR report: reading {folder}")
    signoff = read_signoff(folder)
    window = signoff["window"]
    workload = read_workload(folder, window)
    times = workload["times"]
    figures = signoff["figures"]
    grid_mw = figures["power_mw"] - figures["pad_power_mw"]
    window_cycles = window["length_ns"] / workload["period_ns"]
    window_pairs = window["length_ns"] / workload["adc_period_ns"]
    print(f"IR report: power {figures['power_mw']:.2f} mW over {window['start_ns']:,.0f} to "
          f"{window['end_ns']:,.0f} ns of the run's {window['run_ns']:,.0f} ns")

    # Read each rail's voltage file and check it against the ir check's own figures
    rails = {}
    averages = {}
    supply = None
    for rail in RAILS:
        rail_supply, average, rail_power = read_rail_log(folder / "ir" / f"{rail}.log")
        if rail == "VDD":
            supply = rail_supply
        if abs(rail_power * 1e3 - grid_mw) > 0.005 * grid_mw:
            fail(f"{rail}: the ir check analyzed {rail_power * 1e3:.2f} mW, not the window's core grid "
                 f"power of {grid_mw:.2f} mW")
        print(f"IR report: reading {folder / 'ir' / (rail + '.voltage.csv')}")
        rails[rail] = read_voltages(folder / "ir" / f"{rail}.voltage.csv", rail_supply)
        averages[rail] = average
        worst_mv = max(pin[2] for pin in rails[rail]) * 1e3
        if abs(worst_mv - signoff["rails"][rail]["mv"]) > 0.01:
            fail(f"{rail}: the voltage file's worst drop {worst_mv:.3f} mV is not the check's "
                 f"{signoff['rails'][rail]['mv']} mV")
        print(f"IR report: {rail} worst {worst_mv:.3f} mV over {len(rails[rail])} pins")
    if not supply:
        fail("no supply voltage in the VDD log")

    # Draw the drop map
    die, terminals = read_layout(folder / "layout" / "final.def")
    worst = max(pin[2] for rail in RAILS for pin in rails[rail])
    draw_map(picture, die, rails, terminals, worst)
    print(f"IR report: wrote {picture}")

    # Tabulate the timeline, the power and the drop at the steady read and at 1.25 times it
    timeline = [
        [f"{times['read_start'] / 1e3:,.1f}", f"The read starts, {workload['pairs']:,} ADC sample pairs"],
        [f"{window['start_ns'] / 1e3:,.1f}", "A quarter of the pairs have passed, and the window starts"],
        [f"{window['end_ns'] / 1e3:,.1f}", "The last pair arrives, and the window ends"],
        [f"{times['read_end'] / 1e3:,.1f}", "The read ends, and the testbench reads the equalizer taps"],
        [f"{times['swap'] / 1e3:,.1f}", "Page swap and SPI readout of every accumulator word"],
        [f"{window['run_ns'] / 1e3:,.1f}", "The run ends"],
    ]
    power = [
        ["Clock tree", f"{figures['clock_power_mw']:.2f}"],
        ["Registers", f"{figures['sequential_power_mw']:.2f}"],
        ["Combinational logic", f"{figures['combinational_power_mw']:.2f}"],
        ["SRAMs", f"{figures['macro_power_mw']:.2f}"],
        ["Core grid (the four above)", f"{grid_mw:.2f}"],
        ["Pads", f"{figures['pad_power_mw']:.2f}"],
        ["Total (core grid and pads)", f"{figures['power_mw']:.2f}"],
    ]
    results = []
    for rail in RAILS:
        figure = signoff["rails"][rail]
        limit = figure["limit_pct"]
        pct = figure["pct"]
        results.append([rail, f"{figure['mv']:.2f} mV, {pct:.3f}%", f"{limit:g}%", verdict(pct, limit),
                        f"{figure['mv'] * SCALE:.2f} mV, {pct * SCALE:.3f}%", f"{SPEC_LIMIT_PCT:g}%",
                        verdict(pct * SCALE, SPEC_LIMIT_PCT)])
    places = []
    for rail in RAILS:
        figure = signoff["rails"][rail]
        half = sum(1 for pin in rails[rail] if pin[2] >= 0.5 * figure["mv"] * 1e-3)
        nearest = min(((x - figure["x"]) ** 2 + (y - figure["y"]) ** 2) ** 0.5 for x, y in terminals[rail])
        places.append([rail, f"``{figure['instance']}``", f"({figure['x']:.1f}, {figure['y']:.1f})",
                       f"{nearest:,.0f} um", f"{averages[rail] * 1e3:.2f} mV",
                       f"{100.0 * half / len(rails[rail]):.0f}%"])
    ctrl = workload["ctrl"]
    flags = [name for bit, name in ((0, "the read path"), (1, "the write path"), (2, "equalizer adaptation"),
                                    (3, "timing recovery"), (4, "edge accumulation")) if ctrl >> bit & 1]
    if ctrl >> 1 & 1:
        fail(f"CTRL {ctrl:#x} of the workload enables the write path")

    setup = ", ".join(flags[:-1]) + f" and {flags[-1]}" if len(flags) > 1 else flags[0]
    notes = "\n".join(f"- {note}" for note in signoff["ir_notes"] + signoff["power_notes"])
    blocks = [
        f"{args.title}\n{'=' * len(args.title)}",
        f"""This report gives the static drop of the core supply rails VDD and VSS at the steady read,
        from the sign-off's ``power`` and ``ir`` checks. The figures come from {args.run}, on
        {args.layout}. ``scripts/ir_report.py`` generated it, with its tables and the picture, from that run's
        sign-off output folder. To regenerate it from the next sign-off run, type::""",
        f"""    python3 scripts/ir_report.py {args.signoff_dir} --run "run NN" --layout "..." \\
        --out {args.out} --picture {args.picture}{' --title "' + args.title + '"' if args.title != TITLE else ''}""",
        f"""The specification allows 2% per rail at 1.25 times the peak read workload. Static drop
        scales linearly with current, so the locked sign-off limit is
        {signoff['rails']['VDD']['limit_pct']:g}% at the steady read's own power. The script fails
        when the power check counts no window, because the whole run's average would dilute the
        read.""",
        "Workload and window\n-------------------",
        f"""The power check runs the testbench's ``{signoff['test']}`` on the final netlist in mode
        ``{signoff['mode']}`` at corner ``{signoff['corner']}``, with ``clk`` at
        {workload['period_ns']:g} ns and ``adc_clk`` at {workload['adc_period_ns']:g} ns. The run
        reads {workload['pairs']:,} ADC sample pairs of random channel data, written by the reference
        model into the ``workload`` test case, with ``CTRL`` set to {ctrl:#04x}. That turns on
        {setup}. It selects recording layer {ctrl >> 5 & 3} and leaves the write path idle
        (``write_enable`` 0). The detector delivered {workload['read_bits']:,} bits in
        {workload['read_cycles']:,} core cycles. After the read, the testbench checks the equalizer
        taps, swaps the accumulator pages and reads every accumulator word over SPI, with ``clk``
        still running.""",
        f"""The power check counts activity only over the steady read, between the testbench's
        figures ``read_steady_start_ns`` and ``read_steady_end_ns``. The first quarter of the pairs
        is left out, because it holds the acquisition and the taps' first convergence. The window
        runs from {window['start_ns'] / 1e3:,.1f} us to {window['end_ns'] / 1e3:,.1f} us, which is
        {window['length_ns'] / 1e3:,.1f} us, {window_cycles:,.0f} ``clk`` cycles and
        {window_pairs:,.0f} pairs. In it a new pair arrives in every ``adc_clk`` cycle, and the timing
        recovery loop, the LMS equalizer and the Viterbi detector work in every ``clk`` cycle. The
        equalizer taps adapt, and the edge monitor updates the four accumulator SRAMs. The window ends at the last pair, so the detector's drain and
        the SPI readout after the read lie outside it, as do the reset and the read's start. The
        run's timeline is:""",
        table(["Time (us)", "Event"], timeline),
        f"""The activity annotates {signoff['annotated_pct']:g}% of {signoff['pins']:,} pins. The
        average power over the window is {figures['power_mw']:.2f} mW
        ({figures['workload_energy_nj'] / 1e3:,.2f} uJ in the window), split as below. The ``ir``
        check analyzes the core grid's {grid_mw:.2f} mW.""",
        table(["Part", "Power (mW)"], power),
        "Results\n-------",
        f"""The ``ir`` check's verdict is {signoff['ir_status']}. Its figures at the steady read, and
        the same drop scaled to 1.25 times the steady read, are:""",
        table(["Rail", "Drop at the steady read", "Limit", "", "Drop at 1.25 times", "Limit", ""], results),
        "Where the drop lies\n-------------------",
        table(["Rail", "Worst pin", "Location (um)", "Nearest terminal", "Average drop",
               "Pins above half the worst"], places),
        f".. image:: {picture.name}\n   :alt: Static drop of VDD (left) and VSS (right) over the die",
        f"""The picture shows VDD on the left and VSS on the right, over the whole die in {BIN_UM:g} um
        bins. Each bin takes the worst pin drop in it, from no drop (dark blue) to the worst drop of
        both rails, {worst * 1e3:.2f} mV (red), as the bar below shows. Black squares are the supply
        terminals on the bond side of the core supply pads, and a white cross marks each rail's worst
        pin. The drop is lowest next to the pads and rises with the distance from them. Bins that hold
        no pin, such as the SRAM strips, show grey.""",
        "What the check models\n---------------------",
        """The check solves each rail's grid as a resistive network with the kit's layer resistances,
        fed at ideal voltage sources on the supply terminals of the rail's five core supply pads. Each
        instance draws its average power over the window as a constant current at its supply pins.
        These are left out: the pads' own current, the bond wires, package and board, dynamic drop
        within a cycle, and glitch power, because the activity comes from a simulation without cell
        delays. The power is taken at the typical corner only.""",
        f"""The SRAM power comes from their typical Liberty views ({figures['macro_power_mw']:.3f} mW in
        total), so it is an estimate. The checks' own notes on this run are:""",
        notes,
    ]
    text = "\n\n".join(paragraph(block) for block in blocks) + "\n"
    out.write_text(text)
    print(f"IR report: wrote {out}")
    for rail in RAILS:
        figure = signoff["rails"][rail]
        print(f"IR report: {rail} {figure['pct']:.3f}% at the steady read (limit {figure['limit_pct']:g}%), "
              f"{figure['pct'] * SCALE:.3f}% at 1.25 times (limit {SPEC_LIMIT_PCT:g}%)")
    if signoff["ir_status"] != "pass" or signoff["power_status"] != "pass":
        fail(f"the sign-off's power check is {signoff['power_status']} and its ir check {signoff['ir_status']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
