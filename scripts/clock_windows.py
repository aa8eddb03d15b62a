# Clock arrival windows from the arrival lists

import argparse
import csv
import math
import sys

COLUMNS = ["corner", "group", "clock", "edge_ns", "period_ns", "early_ns", "late_ns", "pin", "driver", "x_um", "y_um"]
TIMES = ["edge_ns", "period_ns", "early_ns", "late_ns", "x_um", "y_um"]


class ArrivalError(Exception):
    pass


def parser(description, limit_help, limit):
    options = argparse.ArgumentParser(description=description)
    options.add_argument("arrivals", nargs="+", help="arrival lists written by the Tcl script, one a corner")
    options.add_argument("--limit", type=float, default=limit, help=limit_help)
    options.add_argument("--corners", default="slow,typ,fast", help="corners that must all be measured")
    options.add_argument("--table", help="figure table to write (TSV)")
    options.add_argument("--layout", default="", help="layout the arrivals came from, for the table")
    options.add_argument("--commit", default="", help="commit the arrivals came from, for the table")
    return options


def read_arrivals(names):
    """Return {corner: {group: [row, ...]}}, refusing any line that does not parse."""
    corners = {}
    for name in names:
        with open(name, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != COLUMNS:
                raise ArrivalError("%s: columns %s, expected %s" % (name, reader.fieldnames, COLUMNS))
            count = 0
            for row in reader:
                if None in row or None in row.values():
                    raise ArrivalError("%s line %d: %d fields" % (name, reader.line_num, len(COLUMNS)))
                for key in TIMES:
                    text = row[key]
                    try:
                        row[key] = float(text)
                    except ValueError:
                        raise ArrivalError("%s line %d: %s is %r" % (name, reader.line_num, key, text))
                    # An unreached pin shows an infinite or huge arrival
                    if not math.isfinite(row[key]) or abs(row[key]) > 1e4:
                        raise ArrivalError("%s line %d: %s is %r" % (name, reader.line_num, key, text))
                if row["early_ns"] > row["late_ns"]:
                    raise ArrivalError("%s line %d: early arrival after late" % (name, reader.line_num))
                corners.setdefault(row["corner"], {}).setdefault(row["group"], []).append(row)
                count += 1
        if not count:
            raise ArrivalError("%s lists no pin" % name)
        print("Clocks: %d pins read from %s" % (count, name))
    return corners


def window(rows):
    """Earliest early and latest late arrival, each against its clock's own ideal edge."""
    first = min(rows, key=lambda row: row["early_ns"] - row["edge_ns"])
    last = max(rows, key=lambda row: row["late_ns"] - row["edge_ns"])
    return {
        "pins": len(rows),
        "opens": first["early_ns"] - first["edge_ns"],
        "closes": last["late_ns"] - last["edge_ns"],
        "first": first,
        "last": last,
    }


def corners_measured(arguments):
    """Return (corner, {group: rows}) for every corner that must be measured, in order."""
    corners = read_arrivals(arguments.arrivals)
    wanted = arguments.corners.split(",")
    missing = [corner for corner in wanted if corner not in corners]
    if missing:
        raise ArrivalError("no arrivals at the %s corner" % ", ".join(missing))
    return [(corner, corners[corner]) for corner in wanted]


def write_table(name, columns, rows, arguments):
    with open(name, "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t", lineterminator="\n")
        writer.writerow(columns + ["layout", "commit"])
        for row in rows:
            writer.writerow([("%.3f" % value) if isinstance(value, float) else value for value in row]
                            + [arguments.layout, arguments.commit])
    print("Clocks: figures written to %s" % name)


def run(main):
    """Run a check, so that an unreadable list fails like a missed limit."""
    try:
        failed = main()
    except (ArrivalError, OSError) as error:
        print("Clocks: FAIL %s" % error)
        sys.exit(1)
    sys.exit(1 if failed else 0)
