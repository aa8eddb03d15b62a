# Verdicts of the project's checks on the layouts with spare cells

import argparse
import collections
import csv
import pathlib
import re
import sys

CORNERS = ["slow", "typ", "fast"]


class Judge:
    """Collects the expectations that held and those that did not."""

    def __init__(self):
        self.failures = 0
        self.count = 0

    def expect(self, condition, text):
        self.count += 1
        if not condition:
            self.failures += 1
        print("Spare checks: %s %s" % ("ok  " if condition else "WRONG", text))


def read_joined(folder):
    """The join that add_spares.tcl recorded: flop, leaf, group, chain and position."""
    lines = (folder / "joined.txt").read_text().splitlines()
    return dict(line.split(" ", 1) for line in lines if not line.startswith("#"))


def spare_flops(def_file):
    """Names of the spare flops placed in a DEF."""
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+sg13g2_sdfrbpq_")
    with open(def_file) as handle:
        return {match.group(1) for match in map(pattern.match, handle) if match}


def chain_lengths(chain_list):
    lengths = collections.Counter()
    with open(chain_list, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            lengths[int(row["chain"])] += 1
    return [lengths[chain] for chain in sorted(lengths)]


def status(path):
    return int(path.read_text().split()[0]) if path.exists() else None


def judge_floorplan(folder, judge):
    # Each variant against the chain list that add_spares.tcl wrote for it
    joined = read_joined(folder)
    spares = len(spare_flops(folder / "spare.def"))
    expected = {
        "spare": (0, ["ok   scan: 4 chains of %s flops, every scan flop in one, %d unused spare flops left out"
                      % (" ".join(map(str, chain_lengths(folder / "spare_chains.tsv"))), spares)]),
        "joined": (0, ["ok   scan: 4 chains of %s flops, every scan flop in one, %d unused spare flops left out"
                       % (" ".join(map(str, chain_lengths(folder / "joined_chains.tsv"))), spares - 1)]),
        "loose": (1, ["FAIL scan: the chains hold", "missing 1 such as %s" % joined["flop"]]),
        "tied": (1, ["FAIL scan: chain %s holds 1 spare flops with a tied clock" % joined["chain"]]),
    }
    for variant, (code, lines) in expected.items():
        log = (folder / ("check_floorplan_%s.log" % variant)).read_text()
        found = status(folder / ("check_floorplan_%s.status" % variant))
        judge.expect(found == code, "floorplan check on %s exits %s, expected %d" % (variant, found, code))
        for line in lines:
            judge.expect(line in log, "floorplan check on %s reports '%s'" % (variant, line))
    print("Spare checks: %d spare flops in the layout, %s joined to %s (group %s) and stitched into chain %s"
          % (spares, joined["flop"], joined["leaf"], joined["group"], joined["chain"]))


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def judge_stagger(folder, judge):
    # The design's clock pin lists by group, and the arrivals of the joined flop
    joined = read_joined(folder)
    pin = joined["flop"] + "/CLK"
    counts = {}
    for variant in ("spare", "loose", "joined"):
        out = folder / ("clocks_" + variant)
        for corner in CORNERS:
            pins = read_rows(out / ("shift_stagger_%s_pins.tsv" % corner))
            counts[variant, corner] = collections.Counter(row["group"] for row in pins)
            groups = {row["pin"]: row["group"] for row in pins}
            arrivals = {row["pin"]: row["group"] for row in read_rows(out / ("shift_stagger_%s.tsv" % corner))}
            log = (out / ("shift_stagger_%s.log" % corner)).read_text()
            left_out = counts[variant, corner]["spare"]
            judge.expect(("Clocks: %d spare flops with a tied clock pin left out" % left_out) in log,
                         "stagger on %s at %s reports %d spare flops left out" % (variant, corner, left_out))
            if variant == "spare":
                judge.expect(groups.get(pin) == "spare" and pin not in arrivals,
                             "stagger on spare at %s lists %s as tied off and measures it in no group" % (corner, pin))
                continue
            judge.expect(groups.get(pin) == joined["group"] and arrivals.get(pin) == joined["group"],
                         "stagger on %s at %s counts %s in group %s and measures it there"
                         % (variant, corner, pin, joined["group"]))
            difference = counts[variant, corner] - counts["spare", corner]
            judge.expect(dict(difference) == {joined["group"]: 1} and left_out == counts["spare", corner]["spare"] - 1,
                         "stagger on %s at %s has one clock pin more in group %s and one spare fewer than spare"
                         % (variant, corner, joined["group"]))
        judge.expect(status(out / "status") == 0, "stagger evaluation on %s passes" % variant)


def judge_clocks(folder, judge):
    # Functional skew and capture skew arrivals, the joined flop in the core tree and its group
    joined = read_joined(folder)
    pin = joined["flop"] + "/CLK"
    for script, group in (("clock_skew", "tree"), ("capture_skew", joined["group"])):
        for corner in CORNERS:
            rows = {}
            for variant in ("spare", "joined"):
                rows[variant] = read_rows(folder / ("clocks_" + variant) / ("%s_%s.tsv" % (script, corner)))
            spare_pins = [row["pin"] for row in rows["spare"] if row["pin"].startswith("spare_")]
            judge.expect(not spare_pins, "%s on spare at %s measures no spare flop" % (script, corner))
            measured = [row["group"] for row in rows["joined"] if row["pin"] == pin]
            judge.expect(measured == [group] and len(rows["joined"]) == len(rows["spare"]) + 1,
                         "%s on joined at %s measures %s in %s, %d pins against %d"
                         % (script, corner, pin, group, len(rows["joined"]), len(rows["spare"])))
        for variant in ("spare", "joined"):
            judge.expect(status(folder / ("clocks_" + variant) / ("%s.status" % script)) == 0,
                         "%s evaluation on %s passes" % (script, variant))


def judge_scan(folder, judge):
    # Trace and simulation of every variant
    joined = read_joined(folder)
    spares = len(spare_flops(folder / "spare.def"))
    lengths = {variant: chain_lengths(folder / ("%s_chains.tsv" % variant)) for variant in ("spare", "joined")}
    expected = {
        "spare": (0, ["Scan: %d scan flops counted, %d spare flops with a tied clock left out"
                      % (sum(lengths["spare"]), spares)]
                  + ["Scan: chain %d length %d" % item for item in enumerate(lengths["spare"])] + ["SCAN PASS"]),
        "joined": (0, ["Scan: %d scan flops counted, %d spare flops with a tied clock left out"
                       % (sum(lengths["joined"]), spares - 1)]
                   + ["Scan: chain %d length %d" % item for item in enumerate(lengths["joined"])] + ["SCAN PASS"]),
        "loose": (1, ["1 outside them such as %s" % joined["flop"]]),
        "tied": (1, ["spare flops with a tied clock sit in chains", "SCAN FAIL"]),
    }
    for variant, (code, lines) in expected.items():
        run = folder / ("dft_" + variant) / "scan_shift"
        text = (run / "trace.log").read_text() + (run / "sim.log").read_text()
        found = status(folder / ("dft_" + variant) / "status")
        judge.expect((found == 0) == (code == 0), "scan shift on %s exits %s, expected %s"
                     % (variant, found, "0" if code == 0 else "a failure"))
        for line in lines:
            judge.expect(line in text, "scan shift on %s reports '%s'" % (variant, line))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["floorplan", "stagger", "clocks", "scan"])
    parser.add_argument("folder", help="the variants' folder that add_spares.tcl wrote")
    args = parser.parse_args()
    judge = Judge()
    try:
        globals()["judge_" + args.check](pathlib.Path(args.folder), judge)
    except (OSError, KeyError, ValueError) as error:
        print("Spare checks: WRONG %s check can't be judged: %s" % (args.check, error))
        return 1
    print("Spare checks: %s, %d of %d expectations held" % (args.check, judge.count - judge.failures, judge.count))
    return 1 if judge.failures else 0


if __name__ == "__main__":
    sys.exit(main())
