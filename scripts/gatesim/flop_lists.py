import re
import sys

import netlist

IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BIT = re.compile(r"(.*)\[(\d+)\]$")


# a net of the netlist as a hierarchical reference below the instance dut
def reference(module, bit):
    match = BIT.match(bit)
    if match and match.group(1) in module.widths:
        base = match.group(1)
        base = base if IDENTIFIER.match(base) else f"\\{base} "
        return f"dut.{base}[{match.group(2)}]"
    return f"dut.{bit}" if IDENTIFIER.match(bit) else f"dut.\\{bit} "


def main():
    if len(sys.argv) != 3:
        sys.exit(f"usage: {sys.argv[0]} NETLIST OUTPUT")
    try:
        modules = netlist.parse(sys.argv[1])
    except (netlist.ParseError, OSError) as error:
        sys.exit(f"FAIL reset check: {error}")
    if len(modules) != 1:
        sys.exit(f"FAIL reset check: {sys.argv[1]} holds {len(modules)} modules, a flat netlist was expected")
    module = next(iter(modules.values()))

    # flops by their pins, the output in use is the one observed
    lists = {"reset": [], "plain": []}
    for cell, name, connections in module.instances:
        if "CLK" not in connections or "D" not in connections:
            continue
        outputs = [connections[pin][0] for pin in ("Q", "Q_N") if connections.get(pin)]
        if not outputs or outputs[0].startswith("1'b"):
            continue
        kind = "reset" if "RESET_B" in connections or "SET_B" in connections else "plain"
        lists[kind].append((name, reference(module, outputs[0])))
    if not lists["reset"] or not lists["plain"]:
        sys.exit(f"FAIL reset check: no flops found in {sys.argv[1]}")

    # the first flop of a list is its most significant bit
    with open(sys.argv[2], "w") as handle:
        for kind, flops in lists.items():
            handle.write(f"localparam int {kind.upper()}_FLOP_COUNT = {len(flops)};\n")
            handle.write(f"wire [{kind.upper()}_FLOP_COUNT-1:0] {kind}_flops = {{\n  ")
            handle.write(",\n  ".join(reference for _, reference in flops))
            handle.write("\n};\n")
    with open(sys.argv[2] + ".names", "w") as handle:
        handle.writelines(f"{name}\n" for name, _ in lists["reset"])


if __name__ == "__main__":
    main()
