#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
AREA_LIMIT = 8.0

root = Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef-dir", required=True)
parser.add_argument("--sram-lib", required=True)
parser.add_argument("--out", required=True, help="folder for the session logs")
parser.add_argument("--rst", required=True, help="the excerpt to write")
parser.add_argument("--run", required=True, help="name of the run the figures come from")
parser.add_argument("--threads", default="2")
parser.add_argument("--command", default="make hold-report")
parser.add_argument("--reuse-logs", action="store_true", help="read the sessions' logs of an earlier run in --out")
args = parser.parse_args()

cell_libs = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
failures = []


def session(corner, mode):
    log = out / f"{mode}_{corner}.log"
    spef = Path(args.spef_dir) / f"{corner}.spef"
    for path in (Path(args.odb), spef, Path(args.sram_lib)):
        if not path.is_file():
            failures.append(f"{mode} {corner}: cannot read {path}")
            return None
    env = dict(os.environ, REPORT_ODB=args.odb, REPORT_CORNER=corner, REPORT_MODE=mode,
               REPORT_SPEF=str(spef),
               REPORT_LIB_FILES=f"{cell_libs}/sky130_fd_sc_hd__{corner}.lib {args.sram_lib}")
    status = 0
    if not (args.reuse_logs and log.is_file()):
        try:
            with open(log, "w") as handle:
                status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", args.threads,
                                         "scripts/hold_report.tcl"], cwd=root, env=env, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=3600).returncode
        except subprocess.TimeoutExpired:
            failures.append(f"{mode} {corner}: timed out, see {log}")
            return None
    figures = {"paths": [], "cells": {}}
    done = False
    for line in log.read_text().splitlines():
        if not line.startswith("report: "):
            continue
        words = line.split()[1:]
        key = words[0]
        if key in ("worst", "cell_area") and len(words) == 2:
            figures[key] = float(words[1])
        elif key in ("violating", "unannotated", "delay_cells_not_named") and len(words) == 2:
            figures[key] = int(words[1])
        elif key == "path" and len(words) == 4:
            figures["paths"].append((float(words[1]), words[2], words[3]))
        elif key == "cell" and len(words) == 4:
            figures["cells"][words[1]] = (int(words[2]), float(words[3]))
        elif key == "done" and len(words) == 1:
            done = True
        else:
            failures.append(f"{mode} {corner}: line not understood: {line}")
    if status != 0 or not done:
        failures.append(f"{mode} {corner}: the session ended with status {status} before its last line, see {log}")
        return None
    for key in ("worst", "violating", "unannotated", "cell_area", "delay_cells_not_named"):
        if key not in figures:
            failures.append(f"{mode} {corner}: no {key} line")
            return None
    if figures["unannotated"]:
        failures.append(f"{mode} {corner}: {figures['unannotated']} drivers without parasitics")
    return figures


results = {}
for corner in CORNERS:
    for mode in MODES:
        figures = session(corner, mode)
        if figures is not None:
            results[(corner, mode)] = figures
            print(f"{mode} {corner}: worst {figures['worst']:.3f} ns, {figures['violating']} endpoints below 0")

if len(results) != len(CORNERS) * len(MODES):
    for failure in failures:
        print("FAIL", failure)
    print("hold report: not written")
    sys.exit(1)

# the cells are the database's and the same in every session
first = next(iter(results.values()))
for key, figures in results.items():
    if figures["cells"] != first["cells"] or figures["cell_area"] != first["cell_area"]:
        failures.append(f"{key[1]} {key[0]}: hold cells differ from the first session's")
cells = first["cells"]
hold_count = sum(count for count, _ in cells.values())
hold_area = sum(count * area for count, area in cells.values())
share = 100 * hold_area / first["cell_area"]
if share >= AREA_LIMIT:
    failures.append(f"hold cells take {share:.2f}% of the standard-cell area, not under {AREA_LIMIT:g}%")
if hold_count == 0:
    failures.append("no cell named hold<N>, a renamed repair would read as no repair")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines


text = ["Hold report", "===========", "",
        f"Generated by ``{args.command}`` (``scripts/hold_report.py``) from the {args.run} layout,",
        "with the sign-off's extracted parasitics of each corner and the constraints",
        "of each mode, one OpenSTA session a corner and mode. Do not edit by hand.", "",
        "Slack", "-----", ""]
rows = []
for corner in CORNERS:
    for mode in MODES:
        figures = results[(corner, mode)]
        rows.append([mode, corner, f"{figures['worst']:.3f}", str(figures["violating"])])
text += table(["Mode", "Corner", "Worst hold slack (ns)", "Endpoints below 0"], rows)
text += ["", "Worst paths", "-----------", "",
         "The ten worst hold endpoints of each corner and mode. A path starts at the",
         "launching register's output or at an input port.", ""]
for corner in CORNERS:
    for mode in MODES:
        figures = results[(corner, mode)]
        text += [f"{mode}, {corner}:", "", ".. code-block:: text", ""]
        for slack, start, end in figures["paths"]:
            text.append(f"   {slack:8.3f}  {start} -> {end}")
        text.append("")
others = first["delay_cells_not_named"]
text += ["Hold cells", "----------", "",
         "Hold cells are the instances named ``hold<N>``, the name that the",
         "resizer's hold repair gives every buffer it inserts. Taps and fill are",
         "left out of the standard-cell area. "
         + ("No other instance is a delay cell (``dlygate``, ``dlymetal``)." if others == 0 else
            f"{others} other instances are delay cells (``dlygate``, ``dlymetal``) and are not counted."), ""]
rows = [[master.replace("sky130_fd_sc_hd__", ""), str(count), f"{count * area:.0f}"]
        for master, (count, area) in sorted(cells.items())]
rows.append(["all", str(hold_count), f"{hold_area:.0f}"])
text += table(["Cell", "Count", "Area (um2)"], rows)
text += ["", f"The hold cells take {hold_area:,.0f} um2 of {first['cell_area']:,.0f} um2 of",
         f"standard cells, {share:.2f}% (limit under {AREA_LIMIT:g}%).", ""]
Path(args.rst).write_text("\n".join(text))
print(f"hold cells {hold_count}, {hold_area:.0f} um2, {share:.2f}% of {first['cell_area']:.0f} um2")
for failure in failures:
    print("FAIL", failure)
print(f"hold report: written to {args.rst}" + (f", {len(failures)} failures" if failures else ""))
sys.exit(1 if failures else 0)
