# Capture clock skew over the four scan groups and the SRAM clock pins

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_windows import ArrivalError, corners_measured, parser, run, window, write_table

# The scan groups and the SRAMs are judged together; the clock generation flops on the root are reported beside
JUDGED = ["0", "1", "2", "3", "sram"]
GROUPS = JUDGED + ["root"]
CLOCK = "test_clk"

arguments = parser("Capture clock skew", "largest skew of the scan groups and SRAMs in ns", 0.6).parse_args()


def report(corner, group, rows, judged, table):
    """Print a window and its two ends, and add it to the figure table."""
    whole = window(rows)
    skew = whole["closes"] - whole["opens"]
    verdict = ("pass" if skew <= arguments.limit else "FAIL") if judged else "reported"
    print("%-6s %-6s %6d %8.3f %8.3f %8.3f %s" % (corner, group, whole["pins"], whole["opens"], whole["closes"], skew,
                                                verdict))
    for end, row, time in (("earliest", whole["first"], "early_ns"), ("latest", whole["last"], "late_ns")):
        print("Capture: %s %s %s %.3f ns, %s, driven by %s at (%.0f, %.0f) um"
              % (corner, group, end, row[time], row["pin"], row["driver"], row["x_um"], row["y_um"]))
    table.append([corner, group, CLOCK, whole["pins"], whole["opens"], whole["closes"], skew,
                  arguments.limit if judged else "", verdict, whole["first"]["pin"], whole["last"]["pin"]])
    return skew


def main():
    # Print each group's window, then the judged window over the groups and SRAMs
    failed = False
    table = []
    print("%-6s %-6s %6s %8s %8s %8s" % ("corner", "group", "pins", "earliest", "latest", "skew"))
    for corner, groups in corners_measured(arguments):
        for group in GROUPS:
            if group not in groups:
                raise ArrivalError("%s corner has no pins of group %s" % (corner, group))
        for group in groups:
            if group not in GROUPS:
                raise ArrivalError("%s corner has pins of an unknown group %s" % (corner, group))
            clocks = sorted(set(row["clock"] for row in groups[group]))
            if clocks != [CLOCK]:
                raise ArrivalError("%s corner group %s is clocked by %s, not %s" % (corner, group, ", ".join(clocks),
                                                                                   CLOCK))
        for group in GROUPS:
            report(corner, group, groups[group], False, table)
        skew = report(corner, "all", [row for group in JUDGED for row in groups[group]], True, table)
        print("Capture: %s corner skew of the scan groups and SRAMs %.3f ns, %s the %.3f ns limit"
              % (corner, skew, "within" if skew <= arguments.limit else "BEYOND", arguments.limit))
        failed = failed or skew > arguments.limit

    if arguments.table:
        write_table(arguments.table, ["corner", "group", "clock", "pins", "earliest_ns", "latest_ns", "skew_ns",
                                      "limit_ns", "verdict", "earliest_pin", "latest_pin"], table, arguments)
    print("Capture: %s" % ("FAIL" if failed else "pass"))
    return failed


run(main)
