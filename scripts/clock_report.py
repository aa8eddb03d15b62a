# Clock report tables from the skew, stagger and capture figure tables

import argparse
import csv
import sys

BEGIN = ".. Tables below are written by scripts/clock_report.py; edit the generator, not them."
END = ".. End of the generated tables."

parser = argparse.ArgumentParser()
parser.add_argument("skew", help="figure table written by clock_skew.py")
parser.add_argument("stagger", help="figure table written by shift_stagger.py")
parser.add_argument("capture", help="figure table written by capture_skew.py")
parser.add_argument("report", help="reStructuredText report whose generated part is replaced")
parser.add_argument("--run", default="", help="run whose layout the three tables measured, such as 'run 08'")
arguments = parser.parse_args()
if not arguments.run:
    sys.exit("Clock report: name the run whose layout the tables measured (--run)")


def read(name):
    with open(name, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        sys.exit("Clock report: %s holds no figure" % name)
    return rows


def pick(rows, name, *key):
    if key not in rows:
        sys.exit("Clock report: %s has no figure for %s" % (name, " ".join(key)))
    return rows[key]


def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend(("     - %s" % cell).rstrip() for cell in row[1:])
    return lines + [""]


def result(slow, fast):
    failed = [corner for corner, row in (("slow", slow), ("fast", fast)) if row["verdict"] != "pass"]
    return "fail at %s" % " and ".join(failed) if failed else "pass"


skew = read(arguments.skew)
stagger = read(arguments.stagger)
capture = read(arguments.capture)

# Index the figures by corner and group
skew_by = {(row["corner"], row["group"], row["clock"]): row for row in skew}
stagger_by = {(row["corner"], row["group"]): row for row in stagger}
capture_by = {(row["corner"], row["group"]): row for row in capture}

# Write the stagger table
lines = [BEGIN, ""]
rows = []
for group in ["0", "1", "2", "3"]:
    slow = pick(stagger_by, arguments.stagger, "slow", group)
    fast = pick(stagger_by, arguments.stagger, "fast", group)
    rows.append(["%s (%s pins)" % (group, format(int(slow["pins"]), ",")), slow["edge_ns"],
                 "%s to %s" % (slow["opens_ns"], slow["closes_ns"]), "%s to %s" % (fast["opens_ns"], fast["closes_ns"]),
                 slow["gap"].replace("->", " to "), slow["gap_ns"], fast["gap_ns"], slow["limit_ns"],
                 result(slow, fast)])
lines += list_table("Shift windows from each group's own edge, and gaps to the next group (ns)",
                    ["Group", "Edge", "Window, slow", "Window, fast", "Gap", "Gap, slow", "Gap, fast", "Least",
                     "Result"], rows)

# Write the skew table, the judged tree first and its clocks below it
rows = []
names = {"tree": "core tree", "sram": "SRAM clock pins", "adc_clk": "adc_clk tree", "spi_clk": "spi_clk tree"}
for group in ["tree", "sram", "adc_clk", "spi_clk"]:
    clocks = ["all"] + sorted(clock for corner, name, clock in skew_by if name == group and corner == "slow"
                              and clock != "all")
    for clock in clocks if group == "tree" else ["all"]:
        slow = pick(skew_by, arguments.skew, "slow", group, clock)
        fast = pick(skew_by, arguments.skew, "fast", group, clock)
        label = names[group] if clock == "all" else "%s: %s" % (names[group], clock)
        judged = group == "tree" and clock == "all"
        rows.append([label, format(int(slow["pins"]), ","), "%s to %s" % (slow["earliest_ns"], slow["latest_ns"]), slow["skew_ns"],
                     "%s to %s" % (fast["earliest_ns"], fast["latest_ns"]), fast["skew_ns"],
                     slow["limit_ns"] if judged else "", result(slow, fast) if judged else ""])
lines += list_table("Functional clock arrivals, earliest early to latest late (ns)",
                    ["Group", "Pins", "Slow", "Skew, slow", "Fast", "Skew, fast", "Limit", "Result"], rows)

# Write the pins at both ends of the core tree
rows = []
for corner in ["slow", "fast"]:
    row = pick(skew_by, arguments.skew, corner, "tree", "all")
    rows.append([corner, "``%s``" % row["earliest_pin"], "``%s``" % row["latest_pin"]])
lines += list_table("Core tree pins with the earliest and the latest arrival", ["Corner", "Earliest", "Latest"], rows)

# Write the capture table, the judged window first and the groups below it
rows = []
names = [("all", "scan groups and SRAMs"), ("0", "group 0"), ("1", "group 1"), ("2", "group 2"), ("3", "group 3"),
         ("sram", "SRAM clock pins"), ("root", "clock generation on the root")]
for group, label in names:
    slow = pick(capture_by, arguments.capture, "slow", group)
    fast = pick(capture_by, arguments.capture, "fast", group)
    judged = group == "all"
    rows.append([label, format(int(slow["pins"]), ","), "%s to %s" % (slow["earliest_ns"], slow["latest_ns"]),
                 slow["skew_ns"], "%s to %s" % (fast["earliest_ns"], fast["latest_ns"]), fast["skew_ns"],
                 slow["limit_ns"] if judged else "", result(slow, fast) if judged else ""])
lines += list_table("Capture clock arrivals on test_clk, earliest early to latest late (ns)",
                    ["Group", "Pins", "Slow", "Skew, slow", "Fast", "Skew, fast", "Limit", "Result"], rows)

# Write the pins at both ends of the capture window
rows = []
for corner in ["slow", "fast"]:
    row = pick(capture_by, arguments.capture, corner, "all")
    rows.append([corner, "``%s``" % row["earliest_pin"], "``%s``" % row["latest_pin"]])
lines += list_table("Capture pins with the earliest and the latest arrival", ["Corner", "Earliest", "Latest"], rows)

# Write where each table came from
# One run is named for all three tables, so they must all have measured one layout.
rows = []
layouts = set()
for title, name, figures in (("functional skew", arguments.skew, skew), ("shift stagger", arguments.stagger, stagger),
                             ("capture skew", arguments.capture, capture)):
    for layout, commit in sorted(set((row["layout"], row["commit"]) for row in figures)):
        path, _, written = layout.partition(" of ")
        if not path or not written or not commit:
            sys.exit("Clock report: %s does not name its layout, date and commit" % name)
        if path.startswith("/"):
            sys.exit("Clock report: %s names the layout by a machine path; measure with CLOCK_BUILD" % name)
        layouts.add(layout)
        rows.append([title, arguments.run, "``%s``" % path, written, commit])
if len(layouts) != 1:
    sys.exit("Clock report: the tables measured %d layouts, and one run is named for them" % len(layouts))
lines += list_table("Where the figures come from", ["Table", "Run", "Layout", "Written", "Commit"], rows)
lines += [END]

# Replace the generated part of the report
with open(arguments.report) as file:
    text = file.read()
if BEGIN not in text or END not in text:
    sys.exit("Clock report: %s has no generated part" % arguments.report)
head = text[:text.index(BEGIN)]
tail = text[text.index(END) + len(END):]
with open(arguments.report, "w") as file:
    file.write(head + "\n".join(lines) + tail)
print("Clock report: tables of %s, %s and %s written into %s" % (arguments.skew, arguments.stagger, arguments.capture,
                                                                 arguments.report))
