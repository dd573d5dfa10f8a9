#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]
# derived in doc/integration.rst, Checking the views: a model's input arcs
# are taken with an ideal edge, and a cell's delay moves by less than half of
# its input transition
TOLERANCE_NS = 0.02
TRANSITION_SHARE = 0.5

SIDES = [
    (r"^(rmii_|clk_port$|rst_port_n$)", "south"),
    (r"^(host_|apb_|clk_core$|rst_core_n$|clk_apb$|rst_apb_n$)", "north"),
    (r"^(test_mode$|scan_en$|scan_in|scan_out)", "west"),
]
SIDE_LAYERS = {"north": "met2", "south": "met2", "west": "met3"}
GDS_LAYERS = {68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}
LABEL, PIN = 5, 16
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_COUNT = 10

root = Path(__file__).resolve().parent.parent
failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


# lef

def parse_lef(path):
    lef = {"pins": {}, "obs": {}, "size": None}
    pin = None
    layer = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "gate": None, "diff": None, "rects": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "ANTENNAGATEAREA" and section == "pin":
            pin["gate"] = float(words[1])
        elif key == "ANTENNADIFFAREA" and section == "pin":
            pin["diff"] = float(words[1])
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["rects"].append((layer, box))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(box)
            else:
                fail(f"{path}:{number}: a RECT outside a pin or the obstructions")
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] in lef["pins"]:
            section = None
        elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO",
                         "FOREIGN", "CLASS", "PORT", "SHAPE"):
            fail(f"{path}:{number}: LEF line not understood: {line.strip()}")
    if lef["size"] is None:
        fail(f"{path}: no SIZE")
    return lef


def expected_side(name):
    for pattern, side in SIDES:
        if re.search(pattern, name):
            return side
    return None


def found_side(box, width, height):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    if y <= 1:
        return "south"
    if y >= height - 1:
        return "north"
    if x <= 1:
        return "west"
    if x >= width - 1:
        return "east"
    return "inside"


def inside(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def check_lef(lef, unread, constant):
    width, height = lef["size"]
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] != "POWER" and pin["use"] != "GROUND"}
    print(f"lef: {len(signals)} signal pins, outline {width} x {height} um")
    for name, pin in sorted(signals.items()):
        if not pin["rects"]:
            fail(f"lef pin {name} has no shape")
            continue
        layer, box = pin["rects"][0]
        side = found_side(box, width, height)
        wanted = expected_side(name)
        if wanted is None:
            fail(f"lef pin {name} belongs to no interface")
        elif side != wanted:
            fail(f"lef pin {name} is on the {side} edge, not {wanted}")
        elif layer != SIDE_LAYERS[wanted]:
            fail(f"lef pin {name} on the {side} edge is on {layer}, not {SIDE_LAYERS[wanted]}")
        if pin["direction"] == "INPUT" and pin["gate"] is None and name not in unread:
            fail(f"lef input {name} has no ANTENNAGATEAREA")
        if pin["direction"] == "OUTPUT" and pin["diff"] is None and name not in constant:
            fail(f"lef output {name} has no ANTENNADIFFAREA")
    for net in ("VDD", "VSS"):
        if net not in lef["pins"]:
            fail(f"lef has no supply pin {net}")
            continue
        layers = {layer for layer, _ in lef["pins"][net]["rects"]}
        if layers != {"met5"}:
            fail(f"lef supply pin {net} is on {sorted(layers)}, not met5 alone")
        straps = [box for _, box in lef["pins"][net]["rects"] if box[0] <= 0 and box[2] >= width]
        if not straps:
            fail(f"lef supply pin {net} has no strap across the whole width")
        print(f"lef: {net} on met5, {len(straps)} straps across the block")
    outline = (0.0, 0.0, width, height)
    for layer in ("met1", "met2", "met3", "met4"):
        if not any(inside(box, outline) for box in lef["obs"].get(layer, [])):
            fail(f"lef obstruction on {layer} does not cover the outline")
    supply = kdb.Region()
    for net in ("VDD", "VSS"):
        for _, box in lef["pins"].get(net, {"rects": []})["rects"]:
            supply.insert(kdb.DBox(*box).to_itype(0.001))
    met5 = kdb.Region()
    for box in lef["obs"].get("met5", []):
        met5.insert(kdb.DBox(*box).to_itype(0.001))
    if not (met5 & supply).is_empty():
        fail("lef obstruction on met5 overlaps a supply strap")
    print(f"lef: obstructions on {', '.join(sorted(lef['obs']))}")
    return signals


# gds

def check_gds(path, lef, signals):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top.name != "washboard_tts":
        fail(f"gds top cell is {top.name}")
    box = top.dbbox()
    width, height = lef["size"]
    if abs(box.width() - width) > 0.005 or abs(box.height() - height) > 0.005:
        fail(f"gds extent {box.width()} x {box.height()} differs from the lef's {width} x {height}")
    srams = [inst for inst in top.each_inst() if inst.cell.name == SRAM]
    if len(srams) != SRAM_COUNT:
        fail(f"gds has {len(srams)} instances of {SRAM}, not {SRAM_COUNT}")
    elif srams[0].cell.is_empty() or srams[0].cell.child_cells() == 0:
        fail(f"gds cell {SRAM} is empty, its layout was not merged")
    labels = {}
    pins = {}
    for number, name in GDS_LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is not None:
            for shape in top.shapes(index).each(kdb.Shapes.STexts):
                text = shape.dtext
                labels.setdefault(text.string, []).append((name, text.x, text.y))
        index = layout.find_layer(number, PIN)
        pins[name] = kdb.Region(top.shapes(index)) if index is not None else kdb.Region()
    print(f"gds: {sum(len(found) for found in labels.values())} pin labels, {len(srams)} SRAMs merged")
    for name, pin in lef["pins"].items():
        wanted = {layer for layer, _ in pin["rects"]}
        found = [label for label in labels.get(name, []) if label[0] in wanted]
        if not found:
            fail(f"lef pin {name} has no gds label on {sorted(wanted)}")
            continue
        if not any(any(layer == label[0] and box[0] <= label[1] <= box[2] and box[1] <= label[2] <= box[3]
                       for layer, box in pin["rects"]) for label in found):
            fail(f"gds label {name} lies outside the lef pin's shapes")
        if name in signals:
            layer, box = pin["rects"][0]
            shape = kdb.Region(kdb.DBox(*box).to_itype(layout.dbu))
            if not (shape - pins[layer]).is_empty():
                fail(f"lef pin {name} is not covered by a {layer} pin shape in the gds")
    for name in labels:
        if name not in lef["pins"]:
            fail(f"gds label {name} is no lef pin")


# netlists and liberty

def expand(declarations, text):
    ports = {}
    for direction, high, low, names in declarations.findall(text):
        for name in names.replace(" ", "").replace("\n", "").split(","):
            if not name:
                continue
            if high:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def netlist_ports(path):
    text = Path(path).read_text()
    match = re.search(r"module\s+washboard_tts\s*\(.*?\);(.*?)\n\s*(wire|sky130|endmodule)", text, re.DOTALL)
    if match is None:
        fail(f"{path}: no module washboard_tts header")
        return {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    return expand(declaration, match.group(1))


def liberty_ports(path):
    ports = {}
    stack = []
    for token in re.finditer(r'\b(bus|pin)\("([^"]+)"\)\s*\{|direction\s*:\s*(\w+)\s*;|\{|\}', Path(path).read_text()):
        if token.group(1):
            stack.append([token.group(1), token.group(2), None])
            if token.group(1) == "pin":
                ports[token.group(2)] = stack[-2][2] if len(stack) > 1 and stack[-2][0] == "bus" else None
        elif token.group(3):
            if stack:
                stack[-1][2] = token.group(3)
                if stack[-1][0] == "pin":
                    ports[stack[-1][1]] = token.group(3)
        elif token.group(0) == "{":
            stack.append(["group", None, None])
        elif stack:
            stack.pop()
    supplies = re.findall(r'\bpg_pin\("([^"]+)"\)', Path(path).read_text())
    if sorted(supplies) != ["VDD", "VSS"]:
        fail(f"{Path(path).name} has the supply pins {sorted(supplies)}, not VDD and VSS")
    return ports


def compare_ports(label, ports, lef):
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    wanted = {name: directions.get(pin["direction"], pin["direction"]) for name, pin in lef["pins"].items()}
    if label == "washboard_tts.v" or label.endswith(".lib"):
        wanted = {name: direction for name, direction in wanted.items() if name not in ("VDD", "VSS")}
    missing = sorted(set(wanted) - set(ports))
    extra = sorted(set(ports) - set(wanted))
    turned = sorted(name for name in set(wanted) & set(ports) if wanted[name] != ports[name])
    if missing:
        fail(f"{label} lacks {len(missing)} lef pins: {missing[:5]}")
    if extra:
        fail(f"{label} has {len(extra)} ports that the lef lacks: {extra[:5]}")
    if turned:
        fail(f"{label} gives {len(turned)} ports another direction than the lef: {turned[:5]}")
    print(f"{label}: {len(ports)} ports, {len(wanted)} in the lef")


# timing

def session(log, env, timeout=3600):
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", args.threads,
                                     "scripts/check_views.tcl"], cwd=root, env=dict(os.environ, **env),
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{log.name}: timed out")
        return None
    return read_session(log, status)


def read_session(log, status=0):
    clocks = {}
    ports = {}
    done = False
    for line in log.read_text().splitlines():
        if not line.startswith("views: "):
            continue
        words = line.split()[1:]
        if words[0] == "clock" and len(words) >= 3:
            clocks[words[1]] = {"period": float(words[2]), "sources": words[3:]}
        elif words[0] == "port" and len(words) == 5 and words[4] == "none":
            ports[(words[1], words[3])] = None
        elif words[0] == "port" and len(words) == 9:
            ports[(words[1], words[3])] = {"direction": words[2], "kind": words[4], "clock": words[5],
                                          "slack": float(words[6]), "external": float(words[7]),
                                          "transition": float(words[8])}
        elif words == ["done"]:
            done = True
        else:
            fail(f"{log.name}: line not understood: {line}")
    if status != 0 or not done:
        fail(f"{log.name}: the session ended with status {status} before its last line")
        return None
    return {"clocks": clocks, "ports": ports}


def uncertainty(limits, clock, mode):
    for entry in limits["timing"]["clock"]:
        if mode in entry["modes"] and (entry["name"] == clock or entry["name"] == "*"):
            return entry["uncertainty_ns"]
    fail(f"no uncertainty for {clock} in {mode} in the limits")
    return [0.0, 0.0]


def wrapper_netlist(path, lef):
    buses = {}
    singles = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "input", "OUTPUT": "output"}[pin["direction"]]
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), [direction, []])[1].append(int(match.group(2)))
        else:
            singles.append((name, direction))
    lines = ["module washboard_tts_top ("]
    names = sorted(list(buses) + [name for name, _ in singles])
    lines.append("  " + ",\n  ".join(names) + ");")
    for name, (direction, bits) in sorted(buses.items()):
        lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    for name, direction in sorted(singles):
        lines.append(f"  {direction} {name};")
    lines.append("  washboard_tts u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def wrapper_sdc(path, flat, limits, mode):
    lines = []
    for clock, entry in sorted(flat["clocks"].items()):
        hold, setup = uncertainty(limits, clock, mode)
        lines.append(f"create_clock -name {clock} -period {entry['period']} [get_ports {{{' '.join(entry['sources'])}}}]")
        lines.append(f"set_clock_uncertainty -setup {setup} [get_clocks {clock}]")
        lines.append(f"set_clock_uncertainty -hold {hold} [get_clocks {clock}]")
    # the drivers' delay into the clock pins counts only on a propagated clock
    lines.append("set_propagated_clock [all_clocks]")

    # the top's drivers take the block's global derates, the models carry
    # the block's own and take none
    derates = [line for line in (root / f"constraints/{mode}.sdc").read_text().splitlines()
               if re.match(r"^set_timing_derate -(early|late) -(cell|net)_delay [0-9.]+$", line)]
    if len(derates) != 4:
        fail(f"constraints/{mode}.sdc has {len(derates)} global derates, not 4")
    lines += derates
    lines.append("set_timing_derate -early -cell_delay 1.0 [get_lib_cells */washboard_tts]")
    lines.append("set_timing_derate -late -cell_delay 1.0 [get_lib_cells */washboard_tts]")
    clock_ports = {source for entry in flat["clocks"].values() for source in entry["sources"]}
    lines.append("set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X "
                 f"[get_ports -filter \"direction == input\"]")
    lines.append("set_load 0.01 [all_outputs]")
    for (name, delay), entry in sorted(flat["ports"].items()):
        if entry is None or entry["kind"] != "check" or name in clock_ports:
            continue
        command = "set_input_delay" if entry["direction"] == "input" else "set_output_delay"
        lines.append(f"{command} -clock {entry['clock']} -{delay} -add_delay {entry['external']:.4f} "
                     f"[get_ports {{{name}}}]")
    Path(path).write_text("\n".join(lines) + "\n")


def compare_timing(label, flat, model):
    compared = 0
    outside = 0
    worst = 0.0
    skipped = {}
    # the difference of the largest size of each kind, with its sign
    kinds = {}
    for key, entry in sorted(flat["ports"].items()):
        name, delay = key
        other = model["ports"].get(key)
        if entry is None:
            if other is not None:
                fail(f"{label}: {name} has a {delay} arc in the model but no path in the block")
            else:
                skipped.setdefault("not timed in this mode", set()).add(name)
            continue
        if entry["kind"] != "check":
            skipped.setdefault("path delay exception", set()).add(name)
            continue
        if other is None:
            fail(f"{label}: {name} {delay} is timed in the block ({entry['slack']:.3f} ns) but has no arc in the model")
            continue
        difference = other["slack"] - entry["slack"]
        tolerance = TOLERANCE_NS + TRANSITION_SHARE * entry["transition"]
        compared += 1
        worst = max(worst, abs(difference))
        kind = (f"inputs {'setup' if delay == 'max' else 'hold'}" if entry["direction"] == "input"
                else f"outputs {'max' if delay == 'max' else 'min'}")
        if abs(difference) >= abs(kinds.get(kind, 0.0)):
            kinds[kind] = difference
        if abs(difference) > tolerance:
            outside += 1
            fail(f"{label}: {name} {'setup' if delay == 'max' else 'hold'} slack {other['slack']:.3f} ns "
                 f"with the model, {entry['slack']:.3f} ns flat, {difference:+.3f} ns, "
                 f"tolerance {tolerance:.3f} ns")
    print(f"{label}: {compared} port checks compared, {outside} outside their tolerance, "
          f"largest difference {worst:.3f} ns")
    print(f"{label}: largest by kind, the model's slack less the block's: "
          + ", ".join(f"{kind} {value:+.3f} ns" for kind, value in sorted(kinds.items())))
    for reason, names in sorted(skipped.items()):
        print(f"{label}: not compared, {reason}: {', '.join(sorted(names))}")


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="the hand-off folder")
parser.add_argument("--odb", required=True)
parser.add_argument("--spef-dir", required=True)
parser.add_argument("--sram-lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="2")
parser.add_argument("--corners", nargs="*", default=CORNERS)
parser.add_argument("--modes", nargs="*", default=MODES)
parser.add_argument("--reuse-flat", action="store_true",
                    help="take the flat block's timing from an earlier run in --out")
parser.add_argument("--selftest", action="store_true",
                    help="also check the bad views of tests/cases/bad_views.py, which must fail")
args = parser.parse_args()

views = Path(args.views)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
config = tomllib.loads((root / "signoff/washboard_tts.toml").read_text())
limits = tomllib.loads((root / "signoff/washboard_tts.limits.toml").read_text())
# unread inputs reach no gate and the tie cell of a constant output has no
# diffusion area in its view, so neither has an antenna value
allowed = config.get("allow", [])
unread = {name for entry in allowed if entry["what"] == "unread_input" for name in entry["names"]}
constant = {name for entry in allowed if entry["what"] == "constant_output" for name in entry["names"]}
cell_libs = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
tech_lef = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"

for name in ["washboard_tts.lef", "washboard_tts.gds", "washboard_tts.v", "washboard_tts.pwr.v"]:
    if not (views / name).is_file():
        fail(f"no {name} in {views}")
if failures:
    print(f"views check: {len(failures)} failures")
    sys.exit(1)

lef = parse_lef(views / "washboard_tts.lef")
signals = check_lef(lef, unread, constant)
check_gds(views / "washboard_tts.gds", lef, signals)
compare_ports("washboard_tts.v", netlist_ports(views / "washboard_tts.v"), lef)
compare_ports("washboard_tts.pwr.v", netlist_ports(views / "washboard_tts.pwr.v"), lef)

wrapper = out / "washboard_tts_top.v"
wrapper_netlist(wrapper, lef)
for corner in args.corners:
    for mode in args.modes:
        label = f"{mode} {corner}"
        model = views / f"washboard_tts_{mode}_{corner}.lib"
        early = views / f"washboard_tts_{mode}_{corner}_early.lib"
        missing = [path.name for path in (model, early) if not path.is_file()]
        if missing:
            fail(f"no model {' '.join(missing)}")
            continue
        compare_ports(model.name, liberty_ports(model), lef)
        compare_ports(early.name, liberty_ports(early), lef)
        sdc = "constraints/func.sdc constraints/func_scan.sdc" if mode == "func" else "constraints/shift.sdc"
        flat_log = out / f"flat_{mode}_{corner}.log"
        if args.reuse_flat and flat_log.is_file():
            flat = read_session(flat_log)
        else:
            flat = session(flat_log, {
                "VIEWS_SESSION": "flat", "VIEWS_ODB": args.odb, "VIEWS_SPEF": f"{args.spef_dir}/{corner}.spef",
                "VIEWS_SDC": sdc, "VIEWS_LIB_FILES": f"{cell_libs}/sky130_fd_sc_hd__{corner}.lib {args.sram_lib}"})
        if flat is None:
            continue
        top_sdc = out / f"top_{mode}_{corner}.sdc"
        wrapper_sdc(top_sdc, flat, limits, mode)
        result = session(out / f"model_{mode}_{corner}.log", {
            "VIEWS_SESSION": "model", "VIEWS_LEFS": f"{tech_lef} {views / 'washboard_tts.lef'}",
            "VIEWS_NETLIST": str(wrapper), "VIEWS_SDC": str(top_sdc),
            "VIEWS_LIB_FILES": f"{cell_libs}/sky130_fd_sc_hd__{corner}.lib", "VIEWS_MODELS": f"{model} {early}"})
        if result is None:
            continue
        compare_timing(label, flat, result)

# the bad views reuse the flat timing of the slow corner; the setup arc moved
# by 0.5 ns must show as a difference of that size, and the late model read
# for hold as outputs' hold slacks too large
if args.selftest:
    case = out / "cases"
    case_out = case / "check"
    case_out.mkdir(parents=True, exist_ok=True)
    flat_log = out / "flat_func_ss_100C_1v60.log"
    built = subprocess.run([sys.executable, str(root / "tests/cases/bad_views.py"), str(views), str(case)])
    if built.returncode != 0 or not flat_log.is_file():
        fail("selftest: the bad views could not be built")
    else:
        (case_out / flat_log.name).write_text(flat_log.read_text())
        result = subprocess.run([sys.executable, __file__, "--views", str(case), "--odb", args.odb,
                                 "--spef-dir", args.spef_dir, "--sram-lib", args.sram_lib, "--out", str(case_out),
                                 "--threads", args.threads, "--corners", "ss_100C_1v60", "--modes", "func",
                                 "--reuse-flat"], capture_output=True, text=True)
        (case / "check.log").write_text(result.stdout + result.stderr)
        for pattern in [r"lef pin scan_in\[0\] is on the south edge",
                        r"lef input apb_pwrite has no ANTENNAGATEAREA",
                        r"lef pin scan_in\[0\] has no gds label on \['met2'\]",
                        r"func ss_100C_1v60: apb_psel setup slack .* -0\.[45]\d\d ns,",
                        r"func ss_100C_1v60: host_tx_valid hold slack .* \+0\.\d\d\d ns,"]:
            found = re.search(f"^FAIL .*{pattern}.*$", result.stdout, re.MULTILINE)
            if result.returncode == 0 or found is None:
                fail(f"selftest: the bad views passed without a line matching '{pattern}'")
            else:
                print(f"selftest: failed as expected, {found.group(0)}")

if failures:
    print(f"views check: {len(failures)} failures")
    sys.exit(1)
print("views check: passed")
