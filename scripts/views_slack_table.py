#!/usr/bin/env python3
"""Slack of the hand-off views against a sign-off run"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECK_LINE = re.compile(r"^Check slack (\w+) (\w+): pass, setup ([-+]?\d+\.\d+) ns, hold ([-+]?\d+\.\d+) ns")
ITEM_SLACK = re.compile(r"^([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?) ns")


def fail(message):
    print(f"Views table: FAIL, {message}")
    sys.exit(1)


def views_slack(checks):
    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            log = checks / f"slack_{mode}_{corner}.log"
            if not log.is_file():
                fail(f"no slack check log {log.name}")
            found = [CHECK_LINE.match(line) for line in log.read_text().splitlines()]
            found = [match for match in found if match]
            if len(found) != 1 or found[0].group(1, 2) != (mode, corner):
                fail(f"{log.name} holds no single passed slack line of {mode} at {corner}")
            slack[mode, corner] = (float(found[0].group(3)), float(found[0].group(4)))
    return slack


# Least slack of the sign-off's register and output items of one kind, mode and corner
def signoff_slack(report):
    items = json.loads(report.read_text())["checks"]["slack"]["items"]
    least = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        side = {"setup": "setup", "output_setup": "setup", "hold": "hold", "output_hold": "hold"}.get(kind)
        if side is None:
            continue
        match = ITEM_SLACK.match(item["text"])
        if not match:
            fail(f"unread sign-off item {item['name']}: {item['text'][:60]}")
        value = float(match.group(1))
        key = (mode, corner, side)
        least[key] = min(value, least.get(key, value))
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                if (mode, corner, side) not in least:
                    fail(f"the sign-off report has no {side} item of {mode} at {corner}")
    return least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", type=Path, help="folder of the views' check logs")
    parser.add_argument("report", type=Path, help="report.json of the sign-off run")
    args = parser.parse_args()

    views = views_slack(args.checks)
    signoff = signoff_slack(args.report)

    # Print the table rows in the hand-off document's form
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Mode\n     - Corner\n     - Setup, views\n     - Setup, sign-off\n     - Hold, views\n     - Hold, sign-off")
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = views[mode, corner]
            print(f"   * - ``{mode}``\n     - ``{corner}``")
            print(f"     - {setup:+.4f}\n     - {signoff[mode, corner, 'setup']:+.4f}")
            print(f"     - {hold:+.4f}\n     - {signoff[mode, corner, 'hold']:+.4f}")
    worst_setup = min(value[0] for value in views.values())
    worst_hold = min(value[1] for value in views.values())
    print(f"\nViews table: worst setup {worst_setup:+.4f} ns, worst hold {worst_hold:+.4f} ns over 9 sessions",
          file=sys.stderr)


if __name__ == "__main__":
    main()
