#!/usr/bin/env python3
"""Spare clusters of a layout by region, as an RST table."""

import argparse
import collections
import os
import re
import sys

REGION_NAMES = {
    "grid": "Grid over the standard-cell rows",
    "fill": "Rows beyond the reach of the grid",
    "wsg": "Write path, table channel",
    "spi_regs": "SPI registers",
    "edge_monitor": "Edge monitor",
}


def read_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_spares(def_path):
    spares = []
    pattern = re.compile(r"^\s*-\s+(spare_\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    in_components = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- spare_"):
                match = pattern.match(line)
                if not match:
                    sys.exit(f"spare_table: unparsed component line: {line.strip()}")
                name, master, _, x, y = match.groups()
                spares.append((name, master, int(x) / units, int(y) / units))
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout_def")
    parser.add_argument("clusters_tsv", help="the cluster list that the placement step wrote")
    parser.add_argument("--max-shift", type=float, default=60.0,
                        help="largest distance in um of a cell from its cluster's spot")
    args = parser.parse_args()

    lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    sizes = read_sizes(lef)

    clusters = {}
    with open(args.clusters_tsv) as tsv:
        for line in tsv:
            if line.startswith("#") or line.startswith("cluster\t"):
                continue
            name, region, x, y, cells, area = line.rstrip("\n").split("\t")
            clusters[name] = (region, float(x), float(y), int(cells))
    if not clusters:
        sys.exit("spare_table: no cluster in the list")

    spares = read_spares(args.layout_def)
    print(f"Spare table: {len(spares)} spare cells in {args.layout_def}")
    by_cluster = collections.defaultdict(list)
    for name, master, x, y in spares:
        cluster = name.split("_")[1]
        for known in clusters:
            if name.startswith(f"spare_{known}_"):
                cluster = known
        by_cluster[cluster].append((master, x, y))

    failures = []
    rows = collections.OrderedDict((region, [0, 0, 0.0]) for region in REGION_NAMES)
    worst_shift = 0.0
    for name, (region, spot_x, spot_y, planned) in clusters.items():
        cells = by_cluster.pop(name, [])
        if len(cells) != planned:
            failures.append(f"cluster {name} has {len(cells)} cells in the layout, {planned} placed")
        for master, x, y in cells:
            if master not in sizes:
                failures.append(f"cluster {name}: no size for {master}")
                continue
            shift = abs(x - spot_x) + abs(y - spot_y)
            worst_shift = max(worst_shift, shift)
        if region not in rows:
            failures.append(f"cluster {name} has an unknown region {region}")
            continue
        rows[region][0] += 1
        rows[region][1] += len(cells)
        rows[region][2] += sum(sizes.get(master, 0.0) for master, _, _ in cells)
    for name in by_cluster:
        failures.append(f"spare cells of an unlisted cluster {name}")
    if worst_shift > args.max_shift:
        failures.append(f"a spare cell lies {worst_shift:.1f} um from its cluster's spot (limit {args.max_shift} um)")

    print()
    print("=================================  ========  =====  ============")
    print("Region                             Clusters  Cells  Area (um2)")
    print("=================================  ========  =====  ============")
    total = [0, 0, 0.0]
    for region, (count, cells, area) in rows.items():
        if count == 0:
            continue
        print(f"{REGION_NAMES[region]:<33}  {count:>8}  {cells:>5}  {area:>12,.1f}")
        total = [total[0] + count, total[1] + cells, total[2] + area]
    print("=================================  ========  =====  ============")
    print(f"{'Total':<33}  {total[0]:>8}  {total[1]:>5}  {total[2]:>12,.1f}")
    print("=================================  ========  =====  ============")
    print()
    print(f"Spare table: farthest cell {worst_shift:.1f} um (Manhattan) from its cluster's spot")

    for failure in failures:
        print(f"Spare table: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
