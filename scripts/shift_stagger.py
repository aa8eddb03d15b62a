# Shift stagger: each scan group's clock arrival window, and the gaps between successive groups

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_windows import ArrivalError, corners_measured, parser, run, window, write_table

GROUPS = ["0", "1", "2", "3"]
SPARE = "spare"
PIN_COLUMNS = ["corner", "group", "kind", "pin"]

options = parser("Shift stagger", "least gap between successive groups' windows in ns", 6.0)
options.add_argument("--pins", nargs="+", required=True,
                     help="the design's clock pins by group, written beside the arrival lists")
arguments = options.parse_args()


def read_design_pins(names):
    """Return {corner: {group: {pin: kind}}} from the design's clock pin lists."""
    design = {}
    for name in names:
        with open(name, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != PIN_COLUMNS:
                raise ArrivalError("%s: columns %s, expected %s" % (name, reader.fieldnames, PIN_COLUMNS))
            for row in reader:
                if None in row or None in row.values():
                    raise ArrivalError("%s line %d: %d fields" % (name, reader.line_num, len(PIN_COLUMNS)))
                if row["kind"] not in ("register", "sram"):
                    raise ArrivalError("%s line %d: kind %r" % (name, reader.line_num, row["kind"]))
                design.setdefault(row["corner"], {}).setdefault(row["group"], {})[row["pin"]] = row["kind"]
    return design


def check_pins(corner, group, rows, design):
    """Refuse a group whose arrivals miss a clock pin of the design or hold a pin of another group."""
    expected = design.get(group, {})
    measured = [row["pin"] for row in rows]
    if len(set(measured)) != len(measured):
        raise ArrivalError("%s corner group %s lists a pin twice" % (corner, group))
    missing = sorted(set(expected) - set(measured))
    if missing:
        raise ArrivalError("%s corner group %s has %d of its %d clock pins, missing %s"
                           % (corner, group, len(expected) - len(missing), len(expected), ", ".join(missing)))
    foreign = sorted(set(measured) - set(expected))
    if foreign:
        raise ArrivalError("%s corner group %s lists %s, which the design does not clock from its gate"
                           % (corner, group, ", ".join(foreign)))
    sram = sum(1 for pin in measured if expected[pin] == "sram")
    print("Stagger: %s group %s has all %s of its clock pins, %s on registers and %d on SRAMs"
          % (corner, group, format(len(measured), ","), format(len(measured) - sram, ","), sram))
    return sram


def check_spares(corner, pins):
    """Refuse a pin listed as a tied-off spare flop's that belongs to no spare cell."""
    strangers = sorted(pin for pin in pins if not pin.rsplit("/", 1)[0].startswith("spare_"))
    if strangers:
        raise ArrivalError("%s corner lists %s as tied-off spare clock pins, but no spare cell holds them"
                           % (corner, ", ".join(strangers)))
    print("Stagger: %s corner %d spare flops with a tied clock pin left out" % (corner, len(pins)))


def main():
    # Check each group's pins against the design, then print its window against its own edge and
    # the gap to the next group's
    # The gap after group 3 runs to group 0 of the next shift period.
    failed = False
    table = []
    design_pins = read_design_pins(arguments.pins)
    for corner, groups in corners_measured(arguments):
        if sorted(groups) != GROUPS:
            raise ArrivalError("%s corner has groups %s, not 0 to 3" % (corner, sorted(groups)))
        if corner not in design_pins:
            raise ArrivalError("no list of the design's clock pins at the %s corner" % corner)
        design = design_pins[corner]
        unknown = sorted(set(design) - set(GROUPS) - {"root", SPARE})
        if unknown:
            raise ArrivalError("%s corner design pins of unknown groups %s" % (corner, ", ".join(unknown)))
        check_spares(corner, design.get(SPARE, {}))
        sram_pins = {group: check_pins(corner, group, groups[group], design) for group in GROUPS}
        print("Stagger: %s corner %d clock pins hang on the root ahead of the group gates and shift in no group"
              % (corner, len(design.get("root", {}))))

        windows = {}
        for group in GROUPS:
            edges = set((row["edge_ns"], row["period_ns"]) for row in groups[group])
            if len(edges) != 1:
                raise ArrivalError("%s corner group %s has %d clock edges" % (corner, group, len(edges)))
            windows[group] = window(groups[group])
            windows[group]["edge"], windows[group]["period"] = edges.pop()
        print("%-6s %5s %6s %5s %7s %8s %8s %8s" % ("corner", "group", "pins", "sram", "edge", "opens", "closes",
                                                  "gap_next"))
        smallest = None
        for index, group in enumerate(GROUPS):
            this = windows[group]
            following = windows[GROUPS[(index + 1) % len(GROUPS)]]
            start = following["edge"] + following["opens"] + (this["period"] if index == len(GROUPS) - 1 else 0.0)
            gap = start - (this["edge"] + this["closes"])
            smallest = gap if smallest is None else min(smallest, gap)
            print("%-6s %5s %6d %5d %7.3f %8.3f %8.3f %8.3f" % (corner, group, this["pins"], sram_pins[group],
                                                              this["edge"], this["opens"], this["closes"], gap))
            for end, row in (("opens", this["first"]), ("closes", this["last"])):
                print("Stagger: %s group %s %s at %s, driven by %s" % (corner, group, end, row["pin"], row["driver"]))
            table.append([corner, group, this["pins"], sram_pins[group], this["edge"], this["opens"], this["closes"],
                          "%s->%s" % (group, GROUPS[(index + 1) % len(GROUPS)]), gap, arguments.limit,
                          "pass" if gap >= arguments.limit else "FAIL"])
        print("Stagger: %s corner smallest gap %.3f ns, %s the %.3f ns limit"
              % (corner, smallest, "at least" if smallest >= arguments.limit else "BELOW", arguments.limit))
        failed = failed or smallest < arguments.limit

    if arguments.table:
        write_table(arguments.table, ["corner", "group", "pins", "sram_pins", "edge_ns", "opens_ns", "closes_ns", "gap",
                                      "gap_ns", "limit_ns", "verdict"], table, arguments)
    print("Stagger: %s" % ("FAIL" if failed else "pass"))
    return failed


run(main)
