import argparse
import re
import sys

import klayout.db as db

KEEPOUT_FRACTION = 0.2
# Metal fill belongs on the kit's fill layers: each metal's mask layer with datatype 28 (sign-off's
# gds/wires item names them).
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}
FILL_DATATYPE = 28


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its name and size")
    parser.add_argument("--figures", required=True, help="the database's instance and fill counts")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    args = parser.parse_args()

    lef = open(args.lef).read()
    macro = re.search(r"^MACRO (\S+)", lef, re.MULTILINE)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", lef, re.MULTILINE)
    figures = dict(line.split() for line in open(args.figures) if line.strip())
    kit_layers = {(int(layer), int(datatype)) for layer, datatype in
                  re.findall(r"'[\w.]+ : (\d+)/(\d+)'", open(args.layer_map).read())}
    if not macro or not size or "fill_shapes" not in figures or not kit_layers:
        print("FAIL  cannot read the block's name and size, the database's fill count or the layer map")
        sys.exit(1)
    top_name = macro.group(1)
    database_fills = int(figures["fill_shapes"])

    layout = db.Layout()
    layout.read(args.gds)
    failures = []

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        failures.append(f"top cells {tops}, expected only {top_name}")
    top = layout.cell(top_name)
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    if ghosts:
        failures.append(f"{len(ghosts)} cells are referenced but not defined, first {ghosts[0]}")
    if top is None:
        print("\n".join(f"FAIL  {failure}" for failure in failures))
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))
    box = top.dbbox()
    if (box.left, box.bottom, box.right, box.top) != (0.0, 0.0, width, height):
        failures.append(f"top cell spans {box}, not the {width:g} x {height:g} um die")

    # METAL FILL
    fills = {}
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is not None:
            fills[name] = sum(1 for _ in top.begin_shapes_rec(index).each())
    total = sum(fills.values())
    summary = ", ".join(f"{name} {count}" for name, count in fills.items()) or "none"
    if total != database_fills:
        failures.append(f"the database holds {database_fills} fill shapes and the GDS {total} on the kit's fill layers")

    # KEEP-OUT
    # The die boundary (235/4) spans the keep-out by definition. Shapes on layers outside the kit's
    # map are markers, not mask data, and are only reported.
    side = width * KEEPOUT_FRACTION
    keepout = db.DBox(width - side, height - side, width, height)
    inside = {}
    markers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == 235:
            continue
        count = sum(1 for _ in top.begin_shapes_rec_overlapping(index, keepout).each())
        if count:
            target = inside if (info.layer, info.datatype) in kit_layers else markers
            target[f"{info.layer}/{info.datatype}"] = count
    if inside:
        failures.append(f"{sum(inside.values())} shapes overlap the keep-out {keepout}: "
                        + ", ".join(f"{count} on {layer}" for layer, count in inside.items()))
    for layer, count in markers.items():
        print(f"note: layer {layer}, outside the kit's map, has shapes over the keep-out ({count})")

    print(f"GDS {args.gds}: top cell {top_name}, {layout.cells()} cells, {box.width():g} x {box.height():g} um, "
          f"fill shapes {summary} (database {database_fills}), {sum(inside.values())} shapes in the keep-out")
    for failure in failures:
        print(f"FAIL  {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
