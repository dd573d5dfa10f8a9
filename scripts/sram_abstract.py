"""Run-time abstract of the SRAM with its data edge drawn from its layout.

Usage: sram_abstract.py KIT_LEF KIT_GDS OUT_LEF [DEPTH_UM]

The kit's abstract obstructs met3 and met4 from 0.62 um inside both long
edges (y = 0, port 0 data; the top, port 1), 0.6 um beside each pin there,
while the layout has no met4 there but the pin columns and, on met3, only
the supply rings, which are pins. Turned a quarter in the one-row floorplan,
those obstructions sit 0.25 um from the router's way onto the pins (review
row F-12). This copy replaces the obstructions of met3 and met4 within
DEPTH_UM of either long edge by the layout's own shapes there, less the
abstract's pins: an obstruction drawn from the metal itself, so every shape
still lies under an obstruction or a pin. Everything else is copied as it
stands. The copy is
written at build time outside the repository and never committed.

The script stops with an error if the layout has no cell of the macro's
name, if an obstruction or pin line can't be read, or if, after the change,
any layout shape of met3 or met4 inside the window lies outside the copy's
obstructions and pins.
"""
import re
import sys

import klayout.db as db

LAYERS = {"met3": (70, 20), "met4": (71, 20)}
RECT = re.compile(r"^\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def fail(message):
    sys.stderr.write(f"sram_abstract: {message}\n")
    sys.exit(1)


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: sram_abstract.py KIT_LEF KIT_GDS OUT_LEF [DEPTH_UM]")
    lef_path, gds_path, out_path = sys.argv[1:4]
    depth = float(sys.argv[4]) if len(sys.argv) == 5 else 5.0
    lines = open(lef_path).read().split("\n")

    macro = None
    size = None
    obs_start = obs_end = None
    pins = {name: [] for name in LAYERS}
    section = None
    layer = None
    obs = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
            obs_start = index
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            obs_end = index
            section = None
        elif words[0] == "LAYER":
            match = LAYER.match(line)
            if not match:
                fail(f"line {index + 1} unread: {line}")
            layer = match.group(1)
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                fail(f"line {index + 1} unread: {line}")
            box = tuple(float(value) for value in match.groups())
            if section == "pin" and layer in pins:
                pins[layer].append(box)
            elif section == "obs":
                obs.append((layer, box))
    if macro is None or size is None or obs_start is None or obs_end is None:
        fail("no macro, size or obstruction section in " + lef_path)

    layout = db.Layout()
    layout.read(gds_path)
    cell = layout.cell(macro)
    if cell is None:
        fail(f"no cell {macro} in {gds_path}")
    dbu = layout.dbu

    def region_of(boxes):
        region = db.Region()
        for box in boxes:
            region.insert(db.DBox(*box).to_itype(dbu))
        region.merge()
        return region

    top = size[1] - depth
    window = db.Region(db.DBox(0, 0, size[0], depth).to_itype(dbu))
    window.insert(db.DBox(0, top, size[0], size[1]).to_itype(dbu))
    new_obs = []
    added = {}
    for layer_name, box in obs:
        if layer_name in LAYERS and (box[1] < depth or box[3] > top):
            low, high = max(box[1], depth), min(box[3], top)
            if high > low:
                new_obs.append((layer_name, (box[0], low, box[2], high)))
        else:
            new_obs.append((layer_name, box))
    for layer_name, (number, datatype) in LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            fail(f"no layer {number}/{datatype} ({layer_name}) in {gds_path}")
        metal = db.Region(cell.begin_shapes_rec(index)) & window
        metal.merge()
        free = metal - region_of(pins[layer_name])
        rects = []
        for piece in free.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            box = piece.bbox()
            if piece.area() != box.area():
                fail(f"{layer_name}: a shape inside the window is not rectangular: {piece}")
            rects.append(tuple(round(value * dbu, 3) for value in (box.left, box.bottom, box.right, box.top)))
        added[layer_name] = len(rects)
        new_obs.extend((layer_name, rect) for rect in rects)
        # every layout shape inside the window under an obstruction or a pin
        cover = region_of([rect for name, rect in new_obs if name == layer_name] + pins[layer_name])
        left = (metal - cover).merged()
        if not left.is_empty():
            fail(f"{layer_name}: layout shapes inside the window not covered: {left}")

    body = ["   OBS"]
    current = None
    for layer_name, box in new_obs:
        if layer_name != current:
            body.append(f"   LAYER  {layer_name} ;")
            current = layer_name
        body.append("      RECT  " + " ".join(f"{value:g}" for value in box) + " ;")
    out = lines[:obs_start] + body + lines[obs_end:]
    with open(out_path, "w") as handle:
        handle.write("\n".join(out))
    removed = sum(1 for name, box in obs if name in LAYERS and (box[1] < depth or box[3] > top))
    print(f"sram_abstract: {macro}, windows {depth} um deep on both long edges: "
          f"{removed} obstruction rectangles removed or cut, "
          + ", ".join(f"{count} {name} rectangles from the layout" for name, count in added.items()))


if __name__ == "__main__":
    main()
