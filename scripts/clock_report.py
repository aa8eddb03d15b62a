# Clock report tables from the skew, stagger and capture figure tables of each release

import argparse
import csv
import os
import sys

BEGIN = ".. Tables below are written by scripts/clock_report.py; edit the generator, not them."
END = ".. End of the generated tables."
CORNERS = ["slow", "typ", "fast"]
TABLES = [("functional skew", "clock_skew_figures.tsv"), ("shift stagger", "shift_stagger_figures.tsv"),
          ("capture skew", "capture_skew_figures.tsv")]

parser = argparse.ArgumentParser()
parser.add_argument("report", help="reStructuredText report whose generated part is replaced")
parser.add_argument("--release", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "FOLDER"),
                    help="a release, the run that made its layout (such as 'run 10') and the folder of its "
                         "three figure tables; repeat it for each release, newest first")
arguments = parser.parse_args()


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


def result(figures):
    failed = [corner for corner, row in zip(CORNERS, figures) if row["verdict"] != "pass"]
    return "fail at %s" % " and ".join(failed) if failed else "pass"


def span(row):
    return "%s to %s" % (row["earliest_ns"], row["latest_ns"])


def release_tables(name, run, folder):
    """Return the lines of one release's tables."""
    paths = {title: os.path.join(folder, file_name) for title, file_name in TABLES}
    skew_name, stagger_name, capture_name = (paths[title] for title, _ in TABLES)
    skew, stagger, capture = (read(paths[title]) for title, _ in TABLES)

    # Index the figures by corner and group
    skew_by = {(row["corner"], row["group"], row["clock"]): row for row in skew}
    stagger_by = {(row["corner"], row["group"]): row for row in stagger}
    capture_by = {(row["corner"], row["group"]): row for row in capture}

    heading = "Release %s (%s)" % (name, run)
    lines = [heading, "~" * len(heading), ""]

    # Write the stagger table
    rows = []
    for group in ["0", "1", "2", "3"]:
        figures = [pick(stagger_by, stagger_name, corner, group) for corner in CORNERS]
        first = figures[0]
        if "sram_pins" not in first:
            sys.exit("Clock report: %s does not count the SRAM clock pins; measure it again" % stagger_name)
        label = "%s (%s pins" % (group, format(int(first["pins"]), ","))
        label += ", %s on SRAMs)" % first["sram_pins"] if int(first["sram_pins"]) else ")"
        rows.append([label, first["edge_ns"]]
                    + ["%s to %s" % (row["opens_ns"], row["closes_ns"]) for row in figures]
                    + [first["gap"].replace("->", " to ")] + [row["gap_ns"] for row in figures]
                    + [first["limit_ns"], result(figures)])
    lines += list_table("Shift windows from each group's own edge, and gaps to the next group (ns)",
                        ["Group", "Edge"] + ["Window, %s" % corner for corner in CORNERS] + ["Gap"]
                        + ["Gap, %s" % corner for corner in CORNERS] + ["Least", "Result"], rows)

    # Write the skew table, the judged tree first and its clocks below it
    rows = []
    names = {"tree": "core tree", "sram": "SRAM clock pins", "adc_clk": "adc_clk tree", "spi_clk": "spi_clk tree"}
    for group in ["tree", "sram", "adc_clk", "spi_clk"]:
        clocks = ["all"] + sorted(clock for corner, part, clock in skew_by if part == group and corner == "slow"
                                  and clock != "all")
        for clock in clocks if group == "tree" else ["all"]:
            figures = [pick(skew_by, skew_name, corner, group, clock) for corner in CORNERS]
            label = names[group] if clock == "all" else "%s: %s" % (names[group], clock)
            judged = group == "tree" and clock == "all"
            rows.append([label, format(int(figures[0]["pins"]), ",")]
                        + [cell for row in figures for cell in (span(row), row["skew_ns"])]
                        + [figures[0]["limit_ns"] if judged else "", result(figures) if judged else ""])
    lines += list_table("Functional clock arrivals, earliest early to latest late (ns)",
                        ["Group", "Pins"] + [cell for corner in CORNERS for cell in (corner.capitalize(),
                                                                                    "Skew, %s" % corner)]
                        + ["Limit", "Result"], rows)

    # Write the pins at both ends of the core tree
    rows = []
    for corner in CORNERS:
        row = pick(skew_by, skew_name, corner, "tree", "all")
        rows.append([corner, "``%s``" % row["earliest_pin"], "``%s``" % row["latest_pin"]])
    lines += list_table("Core tree pins with the earliest and the latest arrival", ["Corner", "Earliest", "Latest"],
                        rows)

    # Write the capture table, the judged window first and the groups below it
    rows = []
    names = [("all", "scan groups and SRAMs"), ("0", "group 0"), ("1", "group 1"), ("2", "group 2"),
             ("3", "group 3"), ("sram", "SRAM clock pins"), ("root", "clock generation on the root")]
    for group, label in names:
        figures = [pick(capture_by, capture_name, corner, group) for corner in CORNERS]
        judged = group == "all"
        rows.append([label, format(int(figures[0]["pins"]), ",")]
                    + [cell for row in figures for cell in (span(row), row["skew_ns"])]
                    + [figures[0]["limit_ns"] if judged else "", result(figures) if judged else ""])
    lines += list_table("Capture clock arrivals on test_clk, earliest early to latest late (ns)",
                        ["Group", "Pins"] + [cell for corner in CORNERS for cell in (corner.capitalize(),
                                                                                    "Skew, %s" % corner)]
                        + ["Limit", "Result"], rows)

    # Write the pins at both ends of the capture window
    rows = []
    for corner in CORNERS:
        row = pick(capture_by, capture_name, corner, "all")
        rows.append([corner, "``%s``" % row["earliest_pin"], "``%s``" % row["latest_pin"]])
    lines += list_table("Capture pins with the earliest and the latest arrival", ["Corner", "Earliest", "Latest"],
                        rows)

    # Write where each table came from
    # One run is named for all three tables, so they must all have measured one layout.
    rows = []
    layouts = set()
    for (title, _), figures in zip(TABLES, (skew, stagger, capture)):
        for layout, commit in sorted(set((row["layout"], row["commit"]) for row in figures)):
            path, _, written = layout.partition(" of ")
            if not path or not written or not commit:
                sys.exit("Clock report: %s does not name its layout, date and commit" % paths[title])
            if path.startswith("/"):
                sys.exit("Clock report: %s names the layout by a machine path; measure with CLOCK_BUILD" % paths[title])
            layouts.add(layout)
            rows.append([title, run, "``%s``" % path, written, commit])
    if len(layouts) != 1:
        sys.exit("Clock report: the tables of %s measured %d layouts, and one run is named for them"
                 % (name, len(layouts)))
    lines += list_table("Where the figures of %s come from" % name, ["Table", "Run", "Layout", "Written", "Commit"],
                        rows)
    return lines


# Write each release's tables, newest first
lines = [BEGIN, ""]
for name, run, folder in arguments.release:
    if not run:
        sys.exit("Clock report: name the run whose layout release %s measured" % name)
    lines += release_tables(name, run, folder)
    print("Clock report: release %s (%s) from the figure tables in %s" % (name, run, folder))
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
print("Clock report: tables of %d releases written into %s" % (len(arguments.release), arguments.report))
