"""Draws the global router's congestion report over the outline and the SRAMs.

Usage: congestion_map.py DEF REPORT PNG
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 1600


def read_def(path):
    """Die box and macro boxes in microns; macro sizes come from the LEFs beside the platform."""
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", content).groups()]
    macros = []
    for master, x, y, orient in re.findall(
            r"^\s*-\s+\S+\s+(fakeram\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            content, re.M):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return die, macros


def read_lef_sizes(masters):
    import glob
    import os
    sizes = {}
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    for master in masters:
        with open(os.path.join(platform, master + ".lef")) as lef:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        sizes[master] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_report(path):
    """Each overflowing gcell as (x0, y0, x1, y1, tracks over capacity)."""
    cells = []
    with open(path) as text:
        content = text.read()
    for over, box in re.findall(r"congestion:(\d+).*?bbox = (\([^)]*\) - \([^)]*\))", content, re.S):
        x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?[\d.]+", box))
        cells.append((x0, y0, x1, y1, int(over)))
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    die, macros = read_def(sys.argv[1])
    cells = read_report(sys.argv[2])
    sizes = read_lef_sizes({master for master, *_ in macros})

    view = lay.LayoutView()
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("salu")

    # Outline, SRAMs and the overflowing gcells, one layer for each level of overflow
    outline = layout.layer(1, 0)
    sram = layout.layer(2, 0)
    levels = [(1, 0xffd000), (2, 0xff8000), (3, 0xff0000)]
    congestion = [layout.layer(10 + level, 0) for level, _ in levels]
    top.shapes(outline).insert(db.DBox(*die))
    for master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(sram).insert(db.DBox(x, y, x + width, y + height))
    for x0, y0, x1, y1, over in cells:
        level = min(over, len(levels)) - 1
        top.shapes(congestion[level]).insert(db.DBox(x0, y0, x1, y1))

    for layer, fill, frame, pattern in [(outline, 0x202020, 0xffffff, 0), (sram, 0x606060, 0xa0a0a0, 0)] + \
            [(congestion[i], colour, colour, 0) for i, (_, colour) in enumerate(levels)]:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)

    view.select_cell(top.cell_index(), index)
    view.max_hier()
    view.zoom_fit()
    height = int(WIDTH * (die[3] - die[1]) / (die[2] - die[0])) + 20
    view.save_image(sys.argv[3], WIDTH, height)
    print(f"{len(cells)} overflowing gcells, {sum(cell[4] for cell in cells)} tracks over capacity")


if __name__ == "__main__":
    main()
