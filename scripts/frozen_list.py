# Frozen table of the release 1.1 sign-off

import argparse
import pathlib
import sys

HEADER = """# Frozen parts of the 1.0.1 layout in release 1.1
# Written by scripts/frozen_list.py from the ECO's change list; the sign-off holds it to the one
# that the ECO writes.
[frozen]
start = "build/final/persimmon.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The added flops join leaves of the clock tree, and the cells of the changed registers' old cones drive nothing once those registers read their new cones, so the ECO removes them."
except = ["""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change_list", help="change list of the ECO's patch stage")
    parser.add_argument("output")
    args = parser.parse_args()

    # Read the added flops and the removed cells
    flops = []
    removed = []
    for line in pathlib.Path(args.change_list).read_text().splitlines():
        kind, name, master = line.split("\t")
        name = name.replace("\\", "")
        if kind == "added" and master.startswith("sg13g2_sdf"):
            flops.append(name)
        elif kind == "removed":
            removed.append(name)
    if not flops or not removed:
        sys.exit(f"Frozen: {args.change_list} lists {len(flops)} added flops and {len(removed)} removed cells")

    # Write the table, one name a line under each reason
    lines = [HEADER, f"    # {len(flops)} added flops, new sinks of the clock tree"]
    lines += [f'    "{name}",' for name in sorted(flops)]
    lines.append(f"    # {len(removed)} cells of the old cones, removed")
    lines += [f'    "{name}",' for name in sorted(removed)]
    lines.append("]")
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"Frozen: {len(flops)} added flops and {len(removed)} removed cells written to {args.output}")


if __name__ == "__main__":
    main()
