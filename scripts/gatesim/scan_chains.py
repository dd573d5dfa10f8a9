import argparse
import json
import os
import sys

import netlist

CHAIN_COUNT = 8
SPREAD_LIMIT = 0.10


class ChainError(Exception):
    pass


def is_flop(ports):
    return ("CLK" in ports or "CLK_N" in ports) and "GCLK" not in ports


def is_scan_flop(ports):
    return is_flop(ports) and {"D", "SCD", "SCE", "Q"} <= set(ports)


def is_latch(ports):
    return {"D", "Q"} <= set(ports) and ("GATE" in ports or "GATE_N" in ports) and not is_flop(ports)


def load(path, model_paths, stub_path):
    modules = netlist.parse(path)
    if len(modules) != 1:
        raise ChainError(f"{path} holds {len(modules)} modules, a flat netlist was expected")
    module = next(iter(modules.values()))
    ports, kinds = netlist.read_models(model_paths)

    # physical cells without pins get empty modules, any other missing model is an error
    missing = {}
    for cell, name, connections in module.instances:
        if cell not in ports:
            missing.setdefault(cell, []).append(connections)
    stubs = []
    for cell, uses in sorted(missing.items()):
        if any(uses_connections for uses_connections in uses):
            raise ChainError(f"no model for cell {cell}, used {len(uses)} times")
        ports[cell] = {}
        stubs.append(f"module {cell};\nendmodule\n")
    with open(stub_path, "w") as handle:
        handle.writelines(stubs)
    return module, netlist.Net(module, ports), ports, kinds, sorted(missing)


def single_bit(instance, pin):
    cell, name, connections = instance
    bits = connections.get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"pin {pin} of {name} ({cell}) is open")
    if bits[0].startswith("1'b"):
        raise ChainError(f"pin {pin} of {name} ({cell}) is tied to {bits[0]}")
    return bits[0]


# one chain, walked back from scan_out to scan_in
def trace(chain, net, instances, ports, kinds):
    flops, latches, buffers, inverters = [], [], 0, 0
    root = net.find(f"scan_out[{chain}]")
    seen = set()
    while True:
        if root in seen:
            raise ChainError(f"chain {chain} loops at net {root}")
        seen.add(root)
        driver = net.drivers.get(root)
        if driver is None:
            raise ChainError(f"chain {chain} is broken, net {root} has no driver")
        cell, name, pin = driver
        if cell == "port":
            if name != f"scan_in[{chain}]":
                raise ChainError(f"scan_out[{chain}] traces back to {name}")
            break
        instance = instances[name]
        kind = kinds.get(cell)
        if kind is not None:
            if kind[0] == "inverter":
                inverters += 1
            else:
                buffers += 1
            root = net.find(single_bit(instance, kind[1]))
        elif is_scan_flop(ports[cell]):
            if pin != "Q":
                raise ChainError(f"chain {chain} leaves {name} from pin {pin}")
            flops.append(name)
            root = net.find(single_bit(instance, "SCD"))
        elif is_latch(ports[cell]):
            if pin != "Q":
                raise ChainError(f"chain {chain} leaves latch {name} from pin {pin}")
            latches.append(name)
            root = net.find(single_bit(instance, "D"))
        else:
            raise ChainError(f"chain {chain} passes through {name} ({cell}, pin {pin})")
    if inverters % 2:
        raise ChainError(f"chain {chain} is inverted by {inverters} inverters")
    flops.reverse()
    latches.reverse()
    summary = {"chain": chain, "length": len(flops), "latches": len(latches), "buffers": buffers,
               "inverters": inverters, "first": flops[0] if flops else "", "last": flops[-1] if flops else "",
               "latch_names": latches}
    return summary, flops


# prbs31, x^31 + x^28 + 1
def lfsr_bits(seed, count):
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


# per chain a pattern as long as the longest chain, its inverse and a fill
def streams(lengths):
    longest = max(lengths)
    cycles = 3 * longest + 8
    result = []
    for chain in range(CHAIN_COUNT):
        pattern = lfsr_bits(0x2545F491 + 7919 * chain, longest)
        fill = lfsr_bits(0x6C078965 + 104729 * chain, cycles - 2 * longest)
        result.append(pattern + [1 - bit for bit in pattern] + fill)
    return cycles, result


def command_trace(arguments):
    module, net, ports, kinds, stubbed = load(arguments.netlist, arguments.models, arguments.stubs)
    for port in ("scan_in", "scan_out"):
        if module.widths.get(port) != (CHAIN_COUNT - 1, 0):
            raise ChainError(f"port {port} is not [{CHAIN_COUNT - 1}:0]")
    instances = {name: (cell, name, connections) for cell, name, connections in module.instances}
    traced = [trace(chain, net, instances, ports, kinds) for chain in range(CHAIN_COUNT)]
    chains = [summary for summary, _ in traced]
    chained = [flop for _, flops in traced for flop in flops]

    scan_flops = {name for cell, name, _ in module.instances if is_scan_flop(ports[cell])}
    plain_flops = [name for cell, name, _ in module.instances
                   if is_flop(ports[cell]) and not is_scan_flop(ports[cell])]
    for chain in chains:
        print(f"scan: chain {chain['chain']} {chain['length']} flops, {chain['latches']} lockup latches, "
              f"{chain['buffers']} buffers, {chain['inverters']} inverters, {chain['first']} .. {chain['last']}")
    print(f"scan: {len(module.instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} flops without scan, pin-less cells {', '.join(stubbed) or 'none'}")

    if len(chained) != len(set(chained)):
        raise ChainError("a flop is in two chains")
    outside = scan_flops - set(chained)
    if outside:
        raise ChainError(f"{len(outside)} scan flops are in no chain, for example {sorted(outside)[0]}")
    if plain_flops:
        raise ChainError(f"{len(plain_flops)} flops have no scan input, for example {plain_flops[0]}")
    lengths = [chain["length"] for chain in chains]
    if min(lengths) == 0:
        raise ChainError("a chain holds no flops")
    if max(lengths) > (1 + SPREAD_LIMIT) * min(lengths):
        raise ChainError(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than "
                         f"{SPREAD_LIMIT:.0%}")

    cycles, stimulus = streams(lengths)
    with open(arguments.stimulus, "w") as handle:
        for cycle in range(cycles):
            value = sum(stimulus[chain][cycle] << chain for chain in range(CHAIN_COUNT))
            handle.write(f"{value:02x}\n")
    with open(arguments.json, "w") as handle:
        json.dump({"netlist": arguments.netlist, "cycles": cycles, "chains": chains}, handle, indent=1)


def command_compare(arguments):
    with open(arguments.json) as handle:
        record = json.load(handle)
    cycles = record["cycles"]
    lengths = [chain["length"] for chain in record["chains"]]
    _, stimulus = streams(lengths)

    failures = []
    for path in arguments.responses:
        # responses are named after the order in which the clock pins rose
        run = os.path.splitext(os.path.basename(path))[0]
        with open(path) as handle:
            response = [int(line, 16) for line in handle if line.strip()]
        if len(response) != cycles:
            raise ChainError(f"{path} holds {len(response)} cycles, {cycles} were shifted")
        for chain in record["chains"]:
            index, length = chain["chain"], chain["length"]
            sent = stimulus[index]
            seen = [(value >> index) & 1 for value in response]
            checked = range(length, cycles)
            errors = [cycle for cycle in checked if seen[cycle] != sent[cycle - length]]
            if not errors:
                print(f"scan: {run}: chain {index} length {length} shifted, {len(checked)} bits compared")
                continue
            failures.append(f"{index} (clocks rising {run})")
            print(f"scan: {run}: chain {index} FAIL, {len(errors)} of {len(checked)} bits wrong, first at "
                  f"cycle {errors[0]}: {diagnose(seen, sent, length, cycles)}")
    if failures:
        raise ChainError(f"chains {', '.join(failures)} do not shift as traced")

    latches = sum(chain["latches"] for chain in record["chains"])
    spread = (max(lengths) - min(lengths)) / min(lengths)
    print(f"PASS scan shift: chain lengths {' '.join(map(str, lengths))} ({sum(lengths)} flops, {latches} "
          f"lockup latches, spread {spread:.2%}), {len(arguments.responses)} runs of {cycles} cycles of a "
          f"PRBS31 pattern and its inverse, every scan_out matched at its traced length")


def diagnose(seen, sent, length, cycles):
    if len(set(seen[length:])) == 1:
        return f"stuck at {seen[length]}"
    for delay in range(0, cycles - 64):
        window = range(delay, cycles)
        if all(seen[cycle] == sent[cycle - delay] for cycle in window):
            return f"shifts as a chain of {delay} flops, {length} were traced"
        if all(seen[cycle] != sent[cycle - delay] for cycle in window):
            return f"inverted, {delay} flops"
    return "no delay matches the pattern"


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracer = commands.add_parser("trace")
    tracer.add_argument("netlist")
    tracer.add_argument("--models", nargs="+", required=True)
    tracer.add_argument("--stubs", required=True)
    tracer.add_argument("--json", required=True)
    tracer.add_argument("--stimulus", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("json")
    comparer.add_argument("responses", nargs="+")
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            command_trace(arguments)
        else:
            command_compare(arguments)
    except (ChainError, netlist.ParseError, OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
