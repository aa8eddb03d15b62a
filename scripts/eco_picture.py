# Picture of an ECO's change on the die

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Layers of the picture and their colours
LAYERS = [
    ("die", "#e8e8e8", True),
    ("macros", "#9a9a9a", True),
    ("removed", "#2060d0", True),
    ("added", "#f08000", True),
    ("flops", "#d00000", True),
]


def read_components(path):
    """Instances of a DEF as name -> (master, x, y), in database units."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = COMPONENT.match(line) if inside else None
            if found:
                name, master, x, y, _ = found.groups()
                components[name] = (master, int(x), int(y))
    return components


def macro_sizes():
    """Sizes of the kit's SRAMs from their LEF views, in database units."""
    sizes = {}
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    for name in os.listdir(folder):
        macro = None
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
    raise SystemExit(f"Picture: no DIEAREA in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def", help="DEF of the frozen layout")
    parser.add_argument("final_def", help="DEF of the ECO's layout")
    parser.add_argument("image")
    parser.add_argument("--size", type=int, default=900)
    args = parser.parse_args()

    # Compare the two layouts' cells
    start = read_components(args.start_def)
    final = read_components(args.final_def)
    die = read_die(args.final_def)
    added = [name for name in final if name not in start and not final[name][0].startswith("sg13g2_fill")]
    removed = [name for name in start if name not in final and not start[name][0].startswith("sg13g2_fill")]
    print(f"Picture: {len(added)} cells added, {len(removed)} removed")

    # Draw each cell as a square large enough to see at this scale
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(LAYERS)}
    top.shapes(layers["die"]).insert(die)
    mark = die.width() // 300
    sizes = macro_sizes()
    for name, (master, x, y) in final.items():
        if master in sizes:
            width, height = sizes[master]
            top.shapes(layers["macros"]).insert(db.Box(x, y, x + width, y + height))
    for name in removed:
        _, x, y = start[name]
        top.shapes(layers["removed"]).insert(db.Box(x, y, x + mark, y + mark))
    for name in added:
        master, x, y = final[name]
        layer = "flops" if master.startswith("sg13g2_sdf") else "added"
        size = 2 * mark if layer == "flops" else mark
        top.shapes(layers[layer]).insert(db.Box(x, y, x + size, y + size))

    # Render in the picture's colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for position, (name, colour, _) in enumerate(LAYERS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{position + 1}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.image, args.size, args.size)
    print(f"Picture: wrote {args.image}")


if __name__ == "__main__":
    main()
