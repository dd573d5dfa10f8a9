#!/usr/bin/env python3
"""Reset domain check of the rtl.

A register must see a reset of another domain only through a synchronizer of
its own clock. The data cone of every register is followed back to registers
and reset nets, and a source that a reset can change asynchronously fails the
check unless the same reset also resets the register. Resets are compared by
the reset pins whose assertion asserts them. A register without a reset is
judged by the resets that all its controls of the same clock share, because it
runs whenever one of them runs.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
GATE_MODEL = "tests/models/sky130_fd_sc_hd__sdlclkp_1.v"

# first stages that sample an asynchronous input by design
EXEMPT = {
    ("sync_2ff", "stage1_reg"): "first stage of a two-flop synchronizer, also the first flop of "
                                "toggle_sync and of the cdc_fifo pointer crossings",
}

# registers that cross clocks without a synchronizer by design
CROSSING_EXEMPT = {
    ("cdc_fifo", "rd_data"): "reads only entries that the synchronized write pointer shows as written",
    ("apb_bridge", "apb_write_hold"): "held through the handshake, read after req_seen",
    ("apb_bridge", "apb_addr_hold"): "held through the handshake, read after req_seen",
    ("apb_bridge", "apb_wdata_hold"): "held through the handshake, read after req_seen",
    ("apb_bridge", "core_err_hold"): "held through the handshake, read after ack_seen",
    ("apb_bridge", "core_rdata_hold"): "held through the handshake, read after ack_seen",
}

# inputs at their functional value
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}

BITWISE = {"$mux", "$pmux", "$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$bwmux"}
COMBINATIONAL = BITWISE | {
    "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$neg", "$shl", "$shr",
    "$sshl", "$sshr", "$shift", "$shiftx", "$bmux", "$demux", "$concat", "$slice", "$lut",
    "$sop", "$macc", "$tribuf", "$pow",
}
FLOPS = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}
SRAM_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
GATE_CELL = "sky130_fd_sc_hd__sdlclkp_1"


class CheckError(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2) if isinstance(value, str) else int(value)


def elaborate(files, top, models, out):
    if shutil.which("yosys") is None:
        raise CheckError("yosys not found")
    for file in files + models:
        if not Path(file).is_file():
            raise CheckError(f"missing {file}")
    netlist = out / "design.json"
    netlist.unlink(missing_ok=True)
    environment = dict(os.environ, RESET_DOMAINS_TOP=top, RESET_DOMAINS_FILES=" ".join(files),
                       RESET_DOMAINS_MODELS=" ".join(models), RESET_DOMAINS_JSON=str(netlist))
    log = out / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-c", str(ROOT / "scripts/reset_domains.tcl")],
                                env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=900)
    except subprocess.TimeoutExpired:
        raise CheckError(f"yosys timed out, see {log}")
    if result.returncode != 0 or not netlist.is_file():
        tail = log.read_text(errors="replace").splitlines()[-5:] if log.is_file() else []
        raise CheckError("elaboration failed, see %s\n%s" % (log, "\n".join(tail)))
    return json.loads(netlist.read_text())


class Design:
    def __init__(self, netlist, top, source_modules, reset_pins):
        if top not in netlist["modules"]:
            raise CheckError(f"no module {top} in the netlist")
        module = netlist["modules"][top]
        self.cells = module["cells"]
        self.reset_pins = reset_pins
        self.source_modules = source_modules
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int) and port["direction"] == "input":
                    self.ports[bit] = name
        for pin in reset_pins:
            if pin not in module["ports"]:
                raise CheckError(f"reset pin {pin} is not a port of {top}")

        # drivers of every bit
        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in FLOPS:
                outputs = ["Q"]
            elif kind in COMBINATIONAL:
                outputs = ["Y"]
            elif kind == SRAM_CELL:
                outputs = ["dout0", "dout1"]
            elif kind == GATE_CELL:
                outputs = ["GCLK"]
            else:
                raise CheckError(f"unknown cell type {kind} ({name})")
            for port in outputs:
                for index, bit in enumerate(cell["connections"].get(port, [])):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port, index)

        self.registers = [name for name, cell in self.cells.items()
                          if cell["type"] in FLOPS or cell["type"] in (SRAM_CELL, GATE_CELL)]
        if not self.registers:
            raise CheckError("no registers found")
        self.reset_tree = {}
        self.assert_memo = {}

    # names

    def register_name(self, name):
        name = re.sub(r"^\$(driver\$|memory\\|\\)", "", name)
        return re.sub(r"\$\d+$", "", name)

    def net_name(self, bit):
        names = [name for name in self.names.get(bit, []) if not name.startswith("$")]
        if not names:
            return f"bit {bit}"
        return min(names, key=lambda name: (name.count("."), len(name)))

    def module_of(self, name):
        source = self.cells[name]["attributes"].get("src", "")
        file = source.split(":")[0]
        return self.source_modules.get(Path(file).name, "")

    def local_name(self, name):
        return self.register_name(name).split(".")[-1]

    # clocks

    def clock_of(self, name):
        cell = self.cells[name]
        if cell["type"] == SRAM_CELL:
            bits = cell["connections"]["clk0"]
        elif cell["type"] == GATE_CELL:
            bits = cell["connections"]["CLK"]
        elif cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr"):
            bits = cell["connections"]["EN"]
        else:
            bits = cell["connections"]["CLK"]
        return self.trace_clock(bits[0], name)

    def trace_clock(self, bit, user):
        for _ in range(100):
            if bit in self.ports:
                return self.ports[bit]
            if bit not in self.driver:
                raise CheckError(f"clock of {self.register_name(user)} has no driver")
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] == GATE_CELL:
                bit = cell["connections"]["CLK"][0]
            elif cell["type"] in ("$buf", "$pos"):
                bit = cell["connections"]["A"][index]
            else:
                raise CheckError(f"clock of {self.register_name(user)} passes a {cell['type']} cell")
        raise CheckError(f"clock of {self.register_name(user)} does not reach a port")

    # asynchronous controls of a register: bits, asserted level, value of each bit

    def controls(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        width = parameter(cell, "WIDTH", 1)
        connections = cell["connections"]
        if kind in ("$adff", "$adffe", "$adlatch"):
            value = parameter(cell, "ARST_VALUE")
            return [(connections["ARST"], parameter(cell, "ARST_POLARITY"),
                     [(value >> i) & 1 for i in range(width)])]
        if kind in ("$aldff", "$aldffe"):
            load = connections["AD"]
            if any(bit not in ("0", "1") for bit in load):
                raise CheckError(f"{self.register_name(name)} loads data asynchronously")
            return [(connections["ALOAD"], parameter(cell, "ALOAD_POLARITY"), [int(bit) for bit in load])]
        if kind in ("$dffsr", "$dffsre", "$dlatchsr"):
            return [(connections["SET"], parameter(cell, "SET_POLARITY"), [1] * width),
                    (connections["CLR"], parameter(cell, "CLR_POLARITY"), [0] * width)]
        return []

    def data_bits(self, name):
        cell = self.cells[name]
        connections = cell["connections"]
        if cell["type"] == SRAM_CELL:
            ports = [port for port in connections if port not in ("clk0", "clk1", "dout0", "dout1")]
        elif cell["type"] == GATE_CELL:
            ports = ["GATE", "SCE"]
        elif cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr"):
            ports = ["D"]
        else:
            ports = [port for port in ("D", "EN", "SRST", "CE") if port in connections]
        return [bit for port in ports for bit in connections[port]]

    # pins whose assertion drives a bit to level

    def asserting_pins(self, bit, level):
        if bit in ("0", "1"):
            if int(bit) == level:
                raise CheckError("a reset is tied asserted")
            return frozenset()
        if bit in ("x", "z"):
            raise CheckError("a reset is undefined")
        key = (bit, level)
        if key in self.assert_memo:
            return self.assert_memo[key]
        self.assert_memo[key] = frozenset()
        pins = self.trace_assert(bit, level)
        self.assert_memo[key] = pins
        self.reset_tree.setdefault(bit, set()).add(level)
        return pins

    def functional_value(self, bit):
        if bit in ("0", "1"):
            return int(bit)
        if bit in self.ports and self.ports[bit] in FUNCTIONAL:
            return FUNCTIONAL[self.ports[bit]]
        return None

    def trace_assert(self, bit, level):
        if bit in self.ports:
            port = self.ports[bit]
            if port in self.reset_pins:
                if level != self.reset_pins[port]:
                    raise CheckError(f"a reset is asserted by the release of {port}")
                return frozenset([port])
            raise CheckError(f"a reset comes from input {port}")
        if bit not in self.driver:
            raise CheckError(f"reset net {self.net_name(bit)} has no driver")
        name, port, index = self.driver[bit]
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        where = f"reset net {self.net_name(bit)}"

        if kind in ("$buf", "$pos"):
            return self.asserting_pins(self.operand(cell, "A", index), level)
        if kind in ("$not", "$logic_not"):
            if kind == "$logic_not" and len(connections["A"]) != 1:
                raise CheckError(f"{where} passes a wide $logic_not")
            return self.asserting_pins(self.operand(cell, "A", index), 1 - level)
        if kind in ("$and", "$or", "$logic_and", "$logic_or", "$reduce_and", "$reduce_or", "$reduce_bool"):
            if kind in ("$and", "$or"):
                inputs = [self.operand(cell, "A", index), self.operand(cell, "B", index)]
            elif kind in ("$logic_and", "$logic_or"):
                if len(connections["A"]) != 1 or len(connections["B"]) != 1:
                    raise CheckError(f"{where} passes a wide {kind}")
                inputs = connections["A"] + connections["B"]
            else:
                inputs = connections["A"]
            conjunction = kind in ("$and", "$logic_and", "$reduce_and")
            # either input asserts an and gate at 0 or an or gate at 1
            if conjunction == (level == 0):
                pins = frozenset()
                for input_bit in inputs:
                    pins |= self.asserting_pins(input_bit, level)
                return pins
            sets = [self.asserting_pins(input_bit, level) for input_bit in inputs]
            return frozenset.intersection(*sets)
        if kind == "$mux":
            select = self.functional_value(connections["S"][0])
            if select is None:
                raise CheckError(f"{where} passes a multiplexer selected in function")
            return self.asserting_pins(connections["B" if select else "A"][index], level)
        if kind in FLOPS:
            pins = frozenset()
            for bits, polarity, values in self.controls(name):
                if values[index] == level:
                    for control in set(bits):
                        pins |= self.asserting_pins(control, polarity)
            data = cell["connections"]["D"][index]
            if data not in ("0", "1") or int(data) == level:
                pins |= self.asserting_pins(data, level)
            return pins
        raise CheckError(f"{where} passes a {kind} cell ({self.register_name(name)})")

    def operand(self, cell, port, index):
        bits = cell["connections"][port]
        if index < len(bits):
            return bits[index]
        signed = parameter(cell, port + "_SIGNED")
        return bits[-1] if signed and bits else "0"

    def reset_set(self, name):
        pins = frozenset()
        for bits, polarity, _ in self.controls(name):
            for bit in set(bits):
                pins |= self.asserting_pins(bit, polarity)
        return pins

    def net_set(self, bit):
        pins = frozenset()
        for level in self.reset_tree[bit]:
            pins |= self.assert_memo[(bit, level)]
        return pins

    # data cones, stopping at registers, reset nets and inputs

    def inputs_of(self, name, index):
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        if kind in BITWISE:
            width = parameter(cell, "WIDTH", len(connections["Y"]))
            if kind == "$mux":
                return [connections["A"][index], connections["B"][index]] + connections["S"]
            if kind == "$pmux":
                groups = len(connections["S"])
                return ([connections["A"][index]] + [connections["B"][k * width + index] for k in range(groups)]
                        + connections["S"])
            if kind == "$bwmux":
                return [connections["A"][index], connections["B"][index], connections["S"][index]]
            ports = ["A", "B"] if "B" in connections else ["A"]
            return [self.operand(cell, port, index) for port in ports]
        return [bit for port, bits in connections.items() if port != "Y" for bit in bits]

    def cones(self):
        sources = []
        source_id = {}

        def source(key):
            if key not in source_id:
                source_id[key] = len(sources)
                sources.append(key)
            return 1 << source_id[key]

        memo = {}

        def cone(start):
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                if bit in ("0", "1", "x", "z"):
                    memo[bit] = 0
                elif bit in self.reset_tree:
                    memo[bit] = source(("net", bit))
                elif bit in self.ports:
                    port = self.ports[bit]
                    memo[bit] = 0 if port in FUNCTIONAL else source(("port", port))
                elif bit not in self.driver:
                    memo[bit] = 0
                else:
                    name, port, index = self.driver[bit]
                    kind = self.cells[name]["type"]
                    if kind in FLOPS or kind == SRAM_CELL:
                        memo[bit] = source(("register", name))
                    elif kind == GATE_CELL:
                        memo[bit] = source(("clock", name))
                    else:
                        inputs = self.inputs_of(name, index)
                        missing = [input_bit for input_bit in inputs if input_bit not in memo]
                        if missing:
                            if len(stack) > 200000:
                                raise CheckError("combinational loop in the data cones")
                            stack.extend(missing)
                            continue
                        value = 0
                        for input_bit in inputs:
                            value |= memo[input_bit]
                        memo[bit] = value
                stack.pop()
            return memo[start]

        result = {}
        for name in self.registers:
            value = 0
            for bit in self.data_bits(name):
                value |= cone(bit)
            result[name] = [sources[i] for i in range(value.bit_length()) if value >> i & 1]
        return result


def source_modules(files):
    modules = {}
    for file in files:
        names = re.findall(r"^\s*module\s+(\w+)", Path(file).read_text(), re.M)
        modules[Path(file).name] = names[0] if len(names) == 1 else ""
    return modules


def check(files, top, reset_pins, out):
    out.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    models = [str(Path(pdk) / SRAM_MODEL), str(ROOT / GATE_MODEL)]
    netlist = elaborate(files, top, models, out)
    design = Design(netlist, top, source_modules(files), reset_pins)

    sets = {name: design.reset_set(name) for name in design.registers}
    clocks = {name: design.clock_of(name) for name in design.registers}
    cones = design.cones()

    def pins(names):
        return "{" + ", ".join(sorted(names)) + "}"

    failures = []
    reset_registers = 0
    for name in sorted(design.registers, key=design.register_name):
        key = (design.module_of(name), design.local_name(name))
        own = sets[name]
        label = f"{design.register_name(name)} {pins(own)}"
        if own:
            reset_registers += 1
        else:
            controls = [sets[item] for kind, item in cones[name]
                        if kind == "register" and sets[item] and clocks[item] == clocks[name]]
            own = frozenset.intersection(*controls) if controls else frozenset()
            label = f"{design.register_name(name)} (no reset) {pins(own)}"
        for kind, item in cones[name]:
            if kind == "clock":
                failures.append(f"{label} <- gated clock of {design.register_name(item)}")
                continue
            if kind == "net":
                other = design.net_set(item)
                if not other <= own and key not in EXEMPT:
                    failures.append(f"{label} <- net {design.net_name(item)} {pins(other)}")
                continue
            if kind != "register":
                continue
            other = sets[item]
            if not other <= own and key not in EXEMPT:
                failures.append(f"{label} <- {design.register_name(item)} {pins(other)}")
            source_key = (design.module_of(item), design.local_name(item))
            if (clocks[item] != clocks[name] and key not in EXEMPT and key not in CROSSING_EXEMPT
                    and source_key not in CROSSING_EXEMPT):
                failures.append(f"{design.register_name(name)} ({clocks[name]}) <- {design.register_name(item)} "
                                f"({clocks[item]}) crosses clocks without a synchronizer")
    if reset_registers == 0:
        raise CheckError("no register with an asynchronous reset found")
    return failures, reset_registers, len(design.registers)


def design_inputs(root):
    description = json.loads((root / "design.json").read_text())
    files = [str(root / file) for file in description["files"]]
    resets = {}
    for reset in [description["reset"]] + description.get("more_resets", []):
        resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    return files, description["top"], resets


def run(files, top, resets, out, name):
    try:
        failures, checked, total = check(files, top, resets, out)
    except CheckError as error:
        print(f"FAIL reset domains of {name}: the check could not run: {error}")
        return None, []
    for line in failures:
        print(f"FAIL {line}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} reset domains of {name}: {len(failures)} violations in {total} registers, "
          f"{checked} of them with a reset")
    return not failures, failures


# the bad case must fail with each of these lines, the good case must pass
SELFTEST_LINES = [
    "seen {rst_a_n} <- link_flag {rst_a_n, rst_b_n}",
    "up {rst_a_n} <- net link_a_rst_n {rst_a_n, rst_b_n}",
    "echo (clk_a) <- far_flag (clk_b) crosses clocks without a synchronizer",
]


def selftest(out):
    resets = {"rst_a_n": 0, "rst_b_n": 0}
    library = [str(ROOT / "rtl/reset_sync.sv"), str(ROOT / "rtl/sync_2ff.sv")]
    status = 0

    case = "reset_domains_bad"
    passed, failures = run(library + [str(ROOT / "tests/cases" / f"{case}.sv")], case, resets, out / case, case)
    missing = [line for line in SELFTEST_LINES if line not in failures]
    if passed is False and not missing:
        print(f"self-test {case}: fails as expected")
    else:
        print(f"self-test {case}: not caught" + "".join(f"\n  missing: {line}" for line in missing))
        status = 1

    case = "reset_domains_good"
    passed, _ = run(library + [str(ROOT / "tests/cases" / f"{case}.sv")], case, resets, out / case, case)
    if passed:
        print(f"self-test {case}: passes as expected")
    else:
        print(f"self-test {case}: does not pass")
        status = 1

    print("PASS reset domains self-test" if status == 0 else "FAIL reset domains self-test")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=str(ROOT), help="checkout whose design.json is checked")
    parser.add_argument("--out", default=str(ROOT / "build/reset_domains"))
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()

    if arguments.selftest:
        return selftest(out)

    root = Path(arguments.root).resolve()
    files, top, resets = design_inputs(root)
    passed, _ = run(files, top, resets, out, str(root))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
