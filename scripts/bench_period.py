#!/usr/bin/env python3
"""Design description at another core clock period"""

import argparse
import json
import pathlib
import re
import sys

# Clocks that the testbench derives from the core clock, keeping their ratio to it
FOLLOWERS = ["adc_clk"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design description to copy")
    parser.add_argument("period", type=float, help="core clock period in ns")
    parser.add_argument("output", help="copy of the design description")
    parser.add_argument("--config", nargs=2, metavar=("SOURCE", "COPY"),
                        help="sign-off configuration to copy with its design line pointing at the output")
    args = parser.parse_args()
    if args.period <= 0.0:
        sys.exit(f"Period: {args.period} ns is not a clock period")
    design = json.loads(pathlib.Path(args.design).read_text())

    # Set the core clock, the first one, and the clocks that follow it
    # The sign-off bench check passes the first clock's period as +period_ns and checks that the runs
    # apply every clock's period, so each must change with the core period.
    clocks = design["clocks"]
    scale = args.period / clocks[0]["period_ns"]
    for index, clock in enumerate(clocks):
        if index == 0 or clock["port"] in FOLLOWERS:
            clock["period_ns"] = round(clock["period_ns"] * scale, 6)
            clock["target_ns"] = clock["period_ns"]
        print(f"Period: {clock['port']} {clock['period_ns']} ns")

    # Give every run the period
    plusargs = design["bench"]["plusargs"]
    design["bench"]["plusargs"] = [f"{entry} +period_ns={args.period:g}" for entry in plusargs]
    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(json.dumps(design, indent=2) + "\n")
    print(f"Period: {len(plusargs)} runs at {args.period:g} ns written to {output}")

    # Copy the configuration, whose design line names the description directly
    if args.config:
        source, copy = (pathlib.Path(name) for name in args.config)
        text, count = re.subn(r'^design = ".*"$', f'design = "{output}"', source.read_text(), flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"Period: {source} holds {count} design lines, 1 expected")
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        print(f"Period: {source} copied to {copy} with the design {output}")


if __name__ == "__main__":
    main()
