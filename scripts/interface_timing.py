# Interface timing from the sign-off reports

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("output", help="output folder of a signoff run that held the slack check")
parser.add_argument("--config", default="signoff/persimmon.toml", help="sign-off configuration, for modes and corners")
parser.add_argument("--brief", action="store_true", help="leave out the path, clock and uncertainty columns")
arguments = parser.parse_args()


class ReportError(Exception):
    pass


def fail(text):
    print("Interface timing: FAIL: %s" % text, file=sys.stderr)
    sys.exit(1)


def progress(text):
    print("Interface timing: %s" % text, file=sys.stderr)


# Interfaces: ports, the clocks of their registers by mode, and whether a path must exist
# The register's clock leaves out the crossing bounds that start at the same pads.
INTERFACES = [
    ("ADC in", ["adc_data0[*]", "adc_data1[*]"], {"func": ["adc_clk"]}, True),
    ("laser out", ["ld_code0[*]", "ld_code1[*]", "ld_enable"], {"func": ["clk_div2"]}, True),
    ("encoder in", ["enc_data[*]", "enc_gate"], {"func": ["clk_div4"]}, True),
    ("detected data out", ["det_data[*]", "det_valid"], {"func": ["clk_div4"]}, True),
    ("SPI in", ["spi_mosi", "spi_cs_n"], {"func": ["spi_clk"]}, True),
    ("SPI out", ["spi_miso"], {"func": ["spi_clk"]}, True),
    ("scan in", ["scan_in[*]"], {"func": ["clk"], "shift": ["shift_clk*"], "capture": ["test_clk"]}, True),
    ("scan enable in", ["scan_en"], {"capture": ["test_clk"]}, True),
    ("scan out", ["scan_out[*]"], {"shift": ["shift_clk*"], "capture": ["test_clk"]}, True),
    # The scan outputs are gated by test_mode, so functional mode has no path to them
    ("scan out", ["scan_out[*]"], {"func": ["clk"]}, False),
]

CHECKS = [("setup", "max", "setup.rpt"), ("hold", "min", "hold.rpt")]


def is_port(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


# Read modes from the configuration and corner roles from the file that it includes
def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    sources = [config]
    for name in included:
        with open(name, "rb") as file:
            sources.append(tomllib.load(file))
    modes = [mode["name"] for source in sources for mode in source.get("mode", [])]
    corners = {}
    for source in sources:
        for corner in source.get("corner", []):
            if "role" in corner:
                corners[corner["role"]] = corner["name"]
    if not modes or "slow" not in corners or "fast" not in corners:
        fail("%s names no modes, or no slow and fast corner" % path)
    return modes, [("slow", corners["slow"]), ("fast", corners["fast"])]


# Split one row of a path report into numbers, edge and description
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
KNOWN = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock source latency|"
                   r"input external delay|output external delay|data arrival time|data required time|clock uncertainty|"
                   r"clock reconvergence pessimism|library (setup|hold|recovery|removal) time|clock gating (setup|hold) time|"
                   r"max_delay|min_delay|slack \((MET|VIOLATED)\))$")
PIN = re.compile(r"^(\S+) \(([^)]+)\)$")


def split_row(line, where):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    edge = None
    if words and words[0] in ("^", "v"):
        edge = words.pop(0)
    text = " ".join(words)
    if not numbers or not text:
        raise ReportError("%s: cannot read the row '%s'" % (where, line.strip()))
    if KNOWN.match(text):
        return {"kind": text, "numbers": numbers}
    pin = PIN.match(text)
    if not pin or edge is None or len(numbers) < 3:
        raise ReportError("%s: cannot read the row '%s'" % (where, line.strip()))
    return {"kind": "pin", "pin": pin.group(1), "cell": pin.group(2), "delay": numbers[-2], "time": numbers[-1]}


# Read every path of one report into its header and its three sections
def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    with open(path) as file:
        lines = file.read().split("\n")
    paths = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith("Startpoint: "):
            raise ReportError("%s:%d: expected a Startpoint line, found '%s'" % (path, index + 1, line.strip()))
        header = []
        while not lines[index].startswith("Fanout"):
            header.append(lines[index].strip())
            index += 1
            if index >= len(lines):
                raise ReportError("%s: a path ends in its header" % path)
        text = " ".join(line for line in header if line)
        match = re.match(r"Startpoint: (\S+) \((.*?)\) Endpoint: (\S+) \((.*?)\) Path Group: (.+?) Path Type: (max|min)$", text)
        if not match:
            raise ReportError("%s:%d: cannot read the path header '%s'" % (path, index, text))
        entry = {"start": match.group(1), "start_kind": match.group(2), "end": match.group(3),
                 "end_kind": match.group(4), "group": match.group(5), "type": match.group(6),
                 "sections": [[], [], []], "file": path, "line": index}
        index += 2
        section = 0
        while True:
            if index >= len(lines):
                raise ReportError("%s: the path from %s ends before its slack" % (path, entry["start"]))
            line = lines[index]
            index += 1
            if not line.strip():
                if section == 0 and entry["sections"][0]:
                    section = 1
                continue
            if set(line.strip()) == {"-"}:
                section = 2
                continue
            row = split_row(line, "%s:%d" % (path, index))
            entry["sections"][section].append(row)
            if row["kind"].startswith("slack"):
                break
        paths.append(entry)
    return paths


def first(rows, kind):
    for row in rows:
        if row["kind"] == kind:
            return row
    return None


def starts_with(rows, prefix):
    return [row for row in rows if row["kind"] == "pin" and row["pin"].startswith(prefix + "/")]


# Work out a path's budget arithmetic
def arithmetic(entry):
    launch, capture, summary = entry["sections"]
    where = "%s:%d" % (entry["file"], entry["line"])
    values = {}
    clock = next((row for row in launch if row["kind"].startswith("clock ") and "edge" in row["kind"]), None)
    capture_clock = next((row for row in capture if row["kind"].startswith("clock ") and "edge" in row["kind"]), None)
    arrival = first(launch, "data arrival time")
    required = first(capture, "data required time")
    slack = next((row for row in summary if row["kind"].startswith("slack")), None)
    if None in (clock, capture_clock, arrival, required, slack):
        raise ReportError("%s: the path from %s lacks an edge, arrival, required time or slack" % (where, entry["start"]))
    values["launch_edge"] = clock["numbers"][-1]
    values["capture_edge"] = capture_clock["numbers"][-1]
    values["arrival"] = arrival["numbers"][-1]
    values["required"] = required["numbers"][-1]
    values["slack"] = slack["numbers"][-1]
    values["launch_clock"] = clock["kind"].split()[1]
    values["capture_clock"] = capture_clock["kind"].split()[1]
    pads = [row for row in launch if row["kind"] == "pin" and row["cell"].startswith("sg13g2_IOPad")]
    is_input = "input port" in entry["start_kind"]
    is_output = "output port" in entry["end_kind"]

    # Launch: external delay and pad on an input, clock insertion at the register on an output
    network = first(launch, "clock network delay (propagated)") or first(launch, "clock network delay (ideal)")
    if is_input:
        external = first(launch, "input external delay")
        if external is None or network is None or not pads:
            raise ReportError("%s: input path from %s lacks its external delay, clock or pad" % (where, entry["start"]))
        values["external"] = external["numbers"][-2]
        values["launch_insertion"] = network["numbers"][-2]
        values["pad"] = pads[0]["delay"]
        values["on_chip"] = values["arrival"] - pads[0]["time"]
    else:
        pins = starts_with(launch, entry["start"])
        if network is not None:
            values["launch_insertion"] = network["numbers"][-2]
        elif pins:
            values["launch_insertion"] = pins[0]["time"] - values["launch_edge"]
        else:
            raise ReportError("%s: no clock pin of %s in the launch section" % (where, entry["start"]))
        start_time = values["launch_edge"] + values["launch_insertion"]
        if is_output:
            if not pads:
                raise ReportError("%s: output path to %s passes no pad" % (where, entry["end"]))
            values["pad"] = pads[-1]["delay"]
            values["on_chip"] = pads[-1]["time"] - pads[-1]["delay"] - start_time
        else:
            values["on_chip"] = values["arrival"] - start_time

    # Capture: the forwarded clock at its pin on an output, clock insertion at the register otherwise
    network = first(capture, "clock network delay (propagated)") or first(capture, "clock network delay (ideal)")
    if is_output:
        external = first(capture, "output external delay")
        if external is None:
            raise ReportError("%s: output path to %s lacks its external delay" % (where, entry["end"]))
        values["external"] = -external["numbers"][-2]
        ports = [row for row in capture if row["kind"] == "pin" and row["cell"] == "out"]
        if ports:
            values["capture_insertion"] = ports[-1]["time"] - values["capture_edge"]
        elif network is not None:
            values["capture_insertion"] = network["numbers"][-2]
        else:
            values["capture_insertion"] = 0.0
    else:
        pins = starts_with(capture, entry["end"])
        if pins:
            values["capture_insertion"] = pins[0]["time"] - values["capture_edge"]
        elif network is not None:
            values["capture_insertion"] = network["numbers"][-2]
        else:
            raise ReportError("%s: no clock pin of %s in the capture section" % (where, entry["end"]))
    for name, kind in (("uncertainty", "clock uncertainty"), ("pessimism", "clock reconvergence pessimism")):
        row = first(capture, kind)
        values[name] = row["numbers"][-2] if row else 0.0
    library = first(capture, "library setup time") or first(capture, "library hold time")
    values["library"] = library["numbers"][-2] if library else 0.0

    # Check that the parts add up to the report's own times
    if is_input:
        total = values["launch_edge"] + values["launch_insertion"] + values["external"] + values["pad"] + values["on_chip"]
    elif is_output:
        total = values["launch_edge"] + values["launch_insertion"] + values["on_chip"] + values["pad"]
    else:
        total = values["launch_edge"] + values["launch_insertion"] + values["on_chip"]
    if abs(total - values["arrival"]) > 0.002:
        raise ReportError("%s: the parts of the arrival add to %.4f, not %.4f" % (where, total, values["arrival"]))
    sign = 1.0 if entry["type"] == "max" else -1.0
    difference = (values["required"] - values["arrival"]) * sign
    if abs(difference - values["slack"]) > 0.002:
        raise ReportError("%s: required less arrival is %.4f, but the slack reads %.4f" % (where, difference, values["slack"]))
    return values


# Read the worst slack of every endpoint, and each register's clock insertion
def read_facts(path):
    if not os.path.isfile(path):
        raise ReportError("%s is missing" % path)
    slacks = []
    sinks = {}
    delays = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise ReportError("%s:%d: cannot read the slack row" % (path, number))
                try:
                    value = float(fields[4])
                except ValueError:
                    raise ReportError("%s:%d: cannot read the slack '%s'" % (path, number, fields[4]))
                slacks.append({"type": fields[1], "check": fields[2], "slack": value,
                               "end": fields[5], "start": fields[6]})
            elif fields[0] == "sink":
                if len(fields) != 4:
                    raise ReportError("%s:%d: cannot read the sink row" % (path, number))
                sinks.setdefault(fields[2].rsplit("/", 1)[0], {})[fields[1]] = float(fields[3])
            elif fields[0] == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
                delays.append(fields[1:])
    if not slacks or not sinks:
        raise ReportError("%s holds no slack or no clock sink rows" % path)
    return slacks, sinks, delays


def port_of(pin):
    return pin if "/" not in pin else None


def external_delay(delays, port, side):
    for fields in delays:
        if fields[-1] == "ports:" + port and ("-" + side) in fields:
            return float(fields[1]), fields[fields.index("-clock") + 1].replace("clocks:", "")
    return None, None


def worst_of_interface(slacks, sinks, patterns, clocks, kind, check):
    chosen = None
    for row in slacks:
        if row["type"] != kind or row["check"] not in (check, "output " + check):
            continue
        ports = [name for name in (port_of(row["start"]), port_of(row["end"])) if name]
        if len(ports) != 1 or not is_port(ports[0], patterns):
            continue
        register = instance(row["end"] if port_of(row["start"]) else row["start"])
        if any(fnmatch.fnmatchcase(clock, pattern) for clock in sinks.get(register, {}) for pattern in clocks):
            if chosen is None or row["slack"] < chosen["slack"]:
                chosen = row
    return chosen


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def fmt(value):
    return "" if value is None else "%.3f" % (value if abs(value) >= 0.0005 else 0.0)


# Check the run and name its layout
modes, corners = read_config(arguments.config)
report_path = os.path.join(arguments.output, "report.json")
if not os.path.isfile(report_path):
    fail("%s is missing" % report_path)
with open(report_path) as file:
    report = json.load(file)
slack_check = report.get("checks", {}).get("slack")
if slack_check is None:
    fail("%s holds no slack check" % report_path)
items = {item["name"]: item for item in slack_check.get("items", [])}
layout = next((name for name in report.get("inputs", {}) if name.endswith(".def")), None)
progress("signoff %s, %s, layout %s (sha256 %s)" % (report.get("version"), report.get("name"), layout,
                                                   report["inputs"][layout][:12] if layout else "unknown"))

# Print one table row per interface, check and corner
columns = ["interface", "mode", "check", "corner", "path", "clocks", "external", "pad", "launch clock",
           "on chip", "capture clock", "uncertainty", "pessimism", "library", "arrival", "required", "slack"]
rows = []
missing_paths = 0
unlisted = 0
try:
    for mode in modes:
        for role, corner in corners:
            folder = os.path.join(arguments.output, "timing", mode, corner)
            progress("reading %s" % folder)
            facts = read_facts(os.path.join(folder, "sta.tsv"))
            for check, kind, report_name in CHECKS:
                if "%s/%s/%s" % (check, mode, corner) not in items:
                    raise ReportError("%s has no item %s/%s/%s" % (report_path, check, mode, corner))
                paths = read_paths(os.path.join(folder, report_name))
                for name, patterns, clocks, expected in INTERFACES:
                    if mode not in clocks:
                        continue
                    worst = worst_of_interface(facts[0], facts[1], patterns, clocks[mode], kind, check)
                    # An endpoint lists only its worst start point, so a pad path can hide behind another
                    if worst is None:
                        text = "not listed: every endpoint has a worse start point" if expected else "no path"
                        unlisted += expected
                        rows.append([name, mode, check, role, text] + [""] * (len(columns) - 5))
                        continue
                    label = "%s to %s" % (instance(worst["start"]), instance(worst["end"]))
                    if not expected:
                        label += " (none expected)"
                    entry = next((path for path in paths if path["type"] == kind
                                  and path["start"] == instance(worst["start"]) and path["end"] == instance(worst["end"])), None)
                    if entry is not None:
                        values = arithmetic(entry)
                        if abs(values["slack"] - worst["slack"]) > 0.001:
                            entry = None
                    if entry is not None:
                        rows.append([name, mode, check, role, label,
                                     "%s / %s" % (values["launch_clock"], values["capture_clock"]),
                                     fmt(values["external"]), fmt(values.get("pad")), fmt(values["launch_insertion"]),
                                     fmt(values["on_chip"]), fmt(values["capture_insertion"]),
                                     fmt(values["uncertainty"]), fmt(values["pessimism"]), fmt(values["library"]),
                                     fmt(values["arrival"]),
                                     fmt(values["required"]), fmt(values["slack"])])
                        continue

                    # Give what the facts hold where the report lists other paths of the group
                    missing_paths += 1
                    port = port_of(worst["start"]) or port_of(worst["end"])
                    side = kind
                    external, clock = external_delay(facts[2], port, side)
                    register = instance(worst["end"] if port_of(worst["start"]) else worst["start"])
                    insertion = next((value for sink_clock, value in facts[1].get(register, {}).items()
                                      if any(fnmatch.fnmatchcase(sink_clock, pattern) for pattern in clocks[mode])), None)
                    rows.append([name, mode, check, role, label + " (not in the report)", clock or "",
                                 fmt(external), "", fmt(insertion) if port_of(worst["end"]) else "",
                                 "", fmt(insertion) if port_of(worst["start"]) else "", "", "", "", "", "",
                                 fmt(worst["slack"])])
except ReportError as error:
    fail(str(error))

# Print the table in reStructuredText
if arguments.brief:
    kept = [number for number, name in enumerate(columns) if name not in ("clocks", "uncertainty")]
    columns = [columns[number] for number in kept]
    columns[4] = "port"
    columns = [name[0].upper() + name[1:] for name in columns]
    for row in rows:
        words = row[4].split()
        if len(words) >= 3 and words[1] == "to":
            port = words[0] if "." not in words[0] else words[2]
            notes = re.findall(r"\(([^)]*)\)", row[4].split(words[2], 1)[1])
            row[4] = " ".join(["``%s``" % port] + ["(%s)" % note for note in notes])
    rows = [[row[number] for number in kept] for row in rows]
print(".. list-table::")
print("   :header-rows: 1")
print()
for row in [columns] + rows:
    for number, cell in enumerate(row):
        print(("   %s %s" % ("* -" if number == 0 else "  -", cell)).rstrip())
progress("%d rows; %d with only the slack and clock insertion, because the report lists other paths of the group; "
         "%d not listed" % (len(rows), missing_paths, unlisted))
