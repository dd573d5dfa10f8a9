#!/usr/bin/env python3
"""Pictures of the final layout for the readme.

They are drawn from the dump of scripts/layout_picture.tcl. make picture
writes doc/layout.png, and make pictures also doc/clock_core.png,
doc/clock_port.png and doc/congestion.png (from the global route's reports).
"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

WIDTH = 1200
MARGIN = 12
FONT = "DejaVu-Sans"
FONT_SIZE = 13
BACKGROUND = (255, 255, 255)
INK = "#303030"
NEUTRAL = (170, 170, 170)
SRAM_FILL = "#e4e9f0"
SRAM_EDGE = "#5a6270"

UNITS = [
    ("g_port[0]", (31, 119, 180)),
    ("g_port[1]", (255, 127, 14)),
    ("g_port[2]", (44, 160, 44)),
    ("g_port[3]", (148, 103, 189)),
    ("g_port[4]", (23, 190, 207)),
    ("g_port[5]", (188, 189, 34)),
    ("g_port[6]", (227, 119, 194)),
    ("g_port[7]", (140, 86, 75)),
    ("u_frame_buffer", (214, 39, 40)),
    ("u_policer", (0, 110, 90)),
    ("u_flow_tables", (150, 0, 150)),
    ("u_registers", (0, 50, 120)),
    ("u_host_port", (255, 195, 0)),
    ("u_apb_bridge", (90, 90, 90)),
    ("u_schedule_walker", (0, 0, 0)),
    ("u_guardian", (255, 0, 150)),
    ("u_time_base", (0, 160, 255)),
    ("u_*_sync", (140, 230, 0)),
]

LEVEL_COLOURS = [
    (0, 0, 0),
    (200, 0, 0),
    (240, 120, 0),
    (200, 170, 0),
    (40, 150, 40),
    (30, 100, 220),
    (150, 60, 190),
    (120, 120, 120),
    (0, 170, 170),
    (190, 90, 120),
]


class Layout:
    def __init__(self, path):
        self.srams = []
        self.cells = {}
        self.ports = {}
        self.nodes = {}
        self.sinks = {}
        self.die = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            if kind == "cell":
                self.cells.setdefault(fields[1], []).append([float(v) for v in fields[2:6]])
            elif kind == "node":
                level = int(fields[2])
                values = [float(v) for v in fields[4:8]]
                self.nodes.setdefault(fields[1], []).append((level, fields[3], *values))
            elif kind == "sram":
                self.srams.append((fields[1], *[float(v) for v in fields[2:6]]))
            elif kind == "die":
                self.die = [float(v) for v in fields[1:5]]
            elif kind == "port":
                self.ports[fields[1]] = (float(fields[2]), float(fields[3]))
            elif kind == "sinks":
                self.sinks[fields[1]] = int(fields[2])
            elif kind in ("design", "core"):
                continue
            else:
                sys.exit(f"{path}:{number}: unknown line: {line}")
        if self.die is None or not self.cells or len(self.srams) != 10:
            sys.exit(f"{path}: no die, no cells or not ten srams")
        self.scale = (WIDTH - 2 * MARGIN) / (self.die[2] - self.die[0])
        self.height = round((self.die[3] - self.die[1]) * self.scale)

    def x(self, um):
        return MARGIN + (um - self.die[0]) * self.scale

    def y(self, um, top):
        return top + (self.die[3] - um) * self.scale


def colour(rgb):
    return "#%02x%02x%02x" % tuple(rgb)


def lighter(rgb, amount):
    return tuple(round(c + (255 - c) * amount) for c in rgb)


def text(x, y, string, size=FONT_SIZE, fill=INK):
    string = string.replace("\\", "\\\\").replace("'", "\\'")
    return [f"font-size {size}", f"fill '{fill}'", "stroke none",
            f"text {x:.1f},{y:.1f} '{string}'"]


def rectangle(x0, y0, x1, y1, fill="none", stroke="none", width=1.0):
    return [f"fill '{fill}'", f"stroke '{stroke}'", f"stroke-width {width}",
            f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]


def outline(layout, top, sram_fill, sram_edge, die_edge):
    draw = rectangle(layout.x(layout.die[0]), layout.y(layout.die[3], top),
                     layout.x(layout.die[2]), layout.y(layout.die[1], top),
                     stroke=die_edge, width=1.5)
    for _, x0, y0, x1, y1 in layout.srams:
        draw += rectangle(layout.x(x0), layout.y(y1, top), layout.x(x1), layout.y(y0, top),
                          fill=sram_fill, stroke=sram_edge)
    return draw


def legend(entries, top, columns):
    """Swatches in rows under the picture, each entry a swatch function and its label."""
    draw = []
    pitch = (WIDTH - 2 * MARGIN) / columns
    for index, (swatch, label) in enumerate(entries):
        x = MARGIN + (index % columns) * pitch
        y = top + (index // columns) * 20
        draw += swatch(x, y)
        draw += text(x + 18, y + 11, label)
    rows = (len(entries) + columns - 1) // columns
    return draw, top + rows * 20


def square(rgb):
    return lambda x, y: rectangle(x, y + 1, x + 12, y + 13, fill=colour(rgb), stroke=INK, width=0.5)


def dot(rgb, radius):
    return lambda x, y: [f"fill '{colour(rgb)}'", "stroke none",
                         f"circle {x + 6:.1f},{y + 7:.1f} {x + 6 + radius:.1f},{y + 7:.1f}"]


def render(base, draw, height, out, generator):
    """Draws the vector list over the raster and writes a palette png."""
    with tempfile.TemporaryDirectory() as folder:
        raster = Path(folder) / "base.ppm"
        canvas = np.full((height, WIDTH, 3), BACKGROUND, dtype=np.uint8)
        if base is not None:
            canvas[:base.shape[0], :, :] = base
        raster.write_bytes(b"P6 %d %d 255\n" % (WIDTH, height) + canvas.tobytes())
        vectors = Path(folder) / "overlay.mvg"
        vectors.write_text("\n".join([f"viewbox 0 0 {WIDTH} {height}", f"font '{FONT}'"] + draw) + "\n")
        subprocess.run(["convert", str(raster), "(", "-background", "none", f"mvg:{vectors}", ")",
                        "-composite", "-dither", "None", "-colors", "255", "-set", "comment", generator,
                        "-define", "png:exclude-chunk=date,time", f"PNG8:{out}"],
                       check=True)
    size = Path(out).stat().st_size
    print(f"{out}: {WIDTH} x {height} px, {size // 1024} KB")


def unit_of(name):
    # the reset synchronizers and the link_up synchronizer at the top
    if re.fullmatch(r"u_\w+_sync", name):
        return "u_*_sync"
    return name


def draw_layout(layout, run, out):
    top = 28
    names = [name for name, _ in UNITS]
    palette = np.array([NEUTRAL] + [rgb for _, rgb in UNITS], dtype=float)
    found = {unit_of(name) for name in layout.cells if name != "-"}
    unknown = sorted(name for name in found if name not in names)
    if unknown:
        sys.exit(f"units without a colour: {' '.join(unknown)}")

    # cell area per unit and pixel, each cell spread over the pixels it covers
    area = np.zeros((len(names) + 1, layout.height + 1, WIDTH), dtype=np.float32)
    counts = {}
    for name, boxes in layout.cells.items():
        index = 0 if name == "-" else names.index(unit_of(name)) + 1
        counts[index] = counts.get(index, 0) + len(boxes)
        boxes = np.array(boxes)
        x0 = (boxes[:, 0] - layout.die[0]) * layout.scale + MARGIN
        x1 = (boxes[:, 2] - layout.die[0]) * layout.scale + MARGIN
        y0 = (layout.die[3] - boxes[:, 3]) * layout.scale
        y1 = (layout.die[3] - boxes[:, 1]) * layout.scale
        for column in range(int(np.floor(x0.min())), int(np.ceil(x1.max()))):
            overlap_x = np.clip(np.minimum(x1, column + 1) - np.maximum(x0, column), 0, None)
            hit = overlap_x > 0
            if not hit.any():
                continue
            for row in (0, 1):
                top_row = np.floor(y0[hit]).astype(int) + row
                overlap_y = np.clip(np.minimum(y1[hit], top_row + 1) - np.maximum(y0[hit], top_row), 0, None)
                np.add.at(area[index], (np.clip(top_row, 0, layout.height), column),
                          overlap_x[hit] * overlap_y)

    # a pixel takes the colour of the unit with most area, lighter where sparse
    area = area[:, :layout.height, :]
    total = area.sum(axis=0)
    winner = area.argmax(axis=0)
    strength = np.clip(0.25 + total, 0, 1)
    strength[winner == 0] *= 0.6
    strength = strength[..., None]
    pixels = palette[winner] * strength + np.array(BACKGROUND) * (1 - strength)
    pixels[total < 0.05] = BACKGROUND
    base = np.full((top + layout.height, WIDTH, 3), BACKGROUND, dtype=np.uint8)
    base[top:, :, :] = pixels.round().astype(np.uint8)

    draw = text(MARGIN, 18, f"washboard_tts, run {run}: standard cells by unit (count), "
                "SRAMs by instance", 13)
    draw += outline(layout, top, SRAM_FILL, SRAM_EDGE, INK)
    for name, x0, y0, x1, y1 in layout.srams:
        head, _, tail = name.rpartition("/u_sram")
        left = layout.x(x0) + 6
        draw += text(left, layout.y(y1, top) + 16, head.split("/")[0] + "/", 11)
        draw += text(left, layout.y(y1, top) + 30, head.split("/", 1)[1] + "/u_sram" + tail, 11)

    entries = [(square(rgb), f"{name} ({counts.get(index + 1, 0)})")
               for index, (name, rgb) in enumerate(UNITS)]
    entries.append((square(NEUTRAL), f"no hierarchical name ({counts.get(0, 0)})"))
    legend_draw, bottom = legend(entries, top + layout.height + 10, 5)
    draw += legend_draw
    render(base, draw, bottom + 6, out, f"drawn by scripts/layout_picture.py (make picture), run {run}")


def draw_clock(layout, tree, run, out):
    if tree not in layout.nodes:
        sys.exit(f"no clock buffers of {tree} in the dump")
    top = 28
    nodes = layout.nodes[tree]
    levels = sorted({node[0] for node in nodes})
    if levels[-1] > len(LEVEL_COLOURS):
        sys.exit(f"{tree}: {levels[-1]} levels, colours for {len(LEVEL_COLOURS)}")

    draw = outline(layout, top, "#f4f4f4", "#c8c8c8", "#b0b0b0")

    # edges to the driver, then dots with the root on top
    draw.append("fill none")
    for level in levels:
        rgb = lighter(LEVEL_COLOURS[level - 1], 0.45)
        draw += [f"stroke '{colour(rgb)}'", "stroke-width 0.7"]
        for node in nodes:
            if node[0] == level:
                _, _, x, y, driver_x, driver_y = node
                draw.append(f"line {layout.x(driver_x):.1f},{layout.y(driver_y, top):.1f} "
                            f"{layout.x(x):.1f},{layout.y(y, top):.1f}")
    draw.append("stroke none")
    for level in reversed(levels):
        for kind, tint, radius in (("gate", 0.3, 1.2), ("buffer", 0.0, 2.2 + 0.4 * (len(levels) - level))):
            draw.append(f"fill '{colour(lighter(LEVEL_COLOURS[level - 1], tint))}'")
            for node in nodes:
                if node[0] == level and node[1] == kind:
                    cx, cy = layout.x(node[2]), layout.y(node[3], top)
                    draw.append(f"circle {cx:.1f},{cy:.1f} {cx + radius:.1f},{cy:.1f}")

    port_x, port_y = layout.ports[tree]
    px, py = layout.x(port_x), layout.y(port_y, top)
    draw += [f"fill '{INK}'", "stroke none",
             f"polygon {px - 6:.1f},{py - 9 if py < top + 5 else py + 9:.1f} {px + 6:.1f},"
             f"{py - 9 if py < top + 5 else py + 9:.1f} {px:.1f},{py:.1f}"]

    buffers = sum(1 for node in nodes if node[1] == "buffer")
    gates = len(nodes) - buffers
    draw += text(MARGIN, 18, f"{tree} tree, run {run}: {buffers} buffers (large dots) and {gates} clock "
                 f"gates (small) over {layout.sinks[tree]} sinks, by level from the port (triangle)", 13)
    entries = []
    for level in levels:
        at_level = [node for node in nodes if node[0] == level]
        level_gates = sum(1 for node in at_level if node[1] == "gate")
        label = f"level {level}: {len(at_level) - level_gates} buffers"
        if level_gates:
            label += f", {level_gates} gates"
        entries.append((dot(LEVEL_COLOURS[level - 1], 4), label))
    legend_draw, bottom = legend(entries, top + layout.height + 10, 4)
    draw += legend_draw
    render(None, draw, bottom + 6, out, f"drawn by scripts/layout_picture.py (make pictures), run {run}")


REPORT_LINES = [
    re.compile(r"violation type: (Horizontal|Vertical) congestion"),
    re.compile(r"\s+srcs:.*"),
    re.compile(r"\s+comment: capacity:(\d+) usage:(\d+) overflow:(\d+)"),
    re.compile(r"\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer .*"),
]


def read_congestion(path):
    """Boxes of a congestion report as (direction, overflow, x0, y0, x1, y1)."""
    boxes = []
    direction = overflow = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        matches = [pattern.fullmatch(line) for pattern in REPORT_LINES]
        if matches[0]:
            direction = matches[0].group(1)
        elif matches[2]:
            overflow = int(matches[2].group(3))
        elif matches[3]:
            if direction is None or overflow is None:
                sys.exit(f"{path}:{number}: box without a violation type or overflow")
            boxes.append((direction, overflow, *[float(v) for v in matches[3].groups()]))
            direction = overflow = None
        elif not matches[1]:
            sys.exit(f"{path}:{number}: unknown line: {line}")
    return boxes


def draw_congestion(layout, reports, run, out):
    directions = {"Horizontal": (220, 30, 30), "Vertical": (30, 80, 220)}
    draw = []
    top = 8
    for report in reports:
        boxes = read_congestion(report)
        overflow = sum(box[1] for box in boxes)
        match = re.fullmatch(r"congestion-(\d+)\.rpt", Path(report).name)
        stage = f"after extra iteration {match.group(1)}" if match else "at the end of global routing"
        draw += text(MARGIN, top + 14, f"run {run}, {Path(report).name} {stage}: {len(boxes)} gcells "
                     f"over capacity, total overflow {overflow}", 13)
        top += 22
        draw += outline(layout, top, "#eef0f3", "#a0a6b0", "#909090")

        # a gcell is a few pixels wide, so each is drawn at least four wide
        for direction in ("Vertical", "Horizontal"):
            draw += ["stroke none", f"fill '{colour(directions[direction])}'"]
            for box in boxes:
                if box[0] != direction:
                    continue
                x0, x1 = layout.x(box[2]), layout.x(box[4])
                y0, y1 = layout.y(box[5], top), layout.y(box[3], top)
                grow_x = max(0.0, 4 - (x1 - x0)) / 2
                grow_y = max(0.0, 4 - (y1 - y0)) / 2
                draw.append(f"rectangle {x0 - grow_x:.1f},{y0 - grow_y:.1f} "
                            f"{x1 + grow_x:.1f},{y1 + grow_y:.1f}")
        for name, x0, y0, x1, y1 in layout.srams:
            draw += text(layout.x(x0) + 5, layout.y(y1, top) + 14, name.split("/")[1], 11, "#707880")
        top += layout.height + 10

    entries = [(square(rgb), f"{direction} overflow") for direction, rgb in directions.items()]
    entries.append((square((238, 240, 243)), "SRAM"))
    legend_draw, bottom = legend(entries, top, 5)
    draw += legend_draw
    render(None, draw, bottom + 6, out, f"drawn by scripts/layout_picture.py (make pictures), run {run}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("picture", choices=["layout", "clock", "congestion"])
    parser.add_argument("--dump", required=True, help="file of scripts/layout_picture.tcl")
    parser.add_argument("--run", required=True, help="run named in the titles")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tree", help="clock port of the clock picture")
    parser.add_argument("--report", action="append", default=[], help="congestion report, once a panel")
    arguments = parser.parse_args()

    layout = Layout(arguments.dump)
    if arguments.picture == "layout":
        draw_layout(layout, arguments.run, arguments.out)
    elif arguments.picture == "clock":
        if not arguments.tree:
            parser.error("the clock picture needs --tree")
        draw_clock(layout, arguments.tree, arguments.run, arguments.out)
    else:
        if not arguments.report:
            parser.error("the congestion picture needs --report")
        draw_congestion(layout, arguments.report, arguments.run, arguments.out)


if __name__ == "__main__":
    main()
