#!/usr/bin/env python3
"""Sequential equivalence of rtl/dispatcher.sv and mutated copies of it, by temporal induction on a miter.

Each case of tests/cases/dispatcher_mutants.json names a text edit of the dispatcher, the verdict it must get
and the hints for the induction. The original and the edited copy are written to the work folder, never to
rtl/, and instantiated side by side with the same inputs, which are free in every cycle, the reset included,
so they cover whatever the rest of the core can drive. Every register starts at 0, as in the mutants check of
signoff, and memories are taken as registers. The miter flags, in every cycle:

- an output that differs, txf_wr_data only while txf_wr_en is high, since the transmit FIFO stores nothing
  else (rtl/cdc_fifo.sv: its entries load on wr_en and not full, with scan_en low);
- a register or memory word that differs, except those the case exempts;
- an invariant of the case that does not hold.

Yosys's sat proves the flag low by temporal induction: a base case from the zero state and an induction step
from any state where the flag was low. What the miter flags is proved with the rest, so the hints cannot make
a wrong verdict: a wrong invariant fails the base case or leaves the proof open. The verdicts:

- equivalent: the induction closed, so no input sequence tells the two apart at the outputs;
- different: the base case found an input sequence from the zero state after which an output differs;
- undecided: anything else (a failed induction step, an invariant broken with the outputs equal, a time-out,
  a tool that did not run). An undecided case is never a pass.

The script exits 1 unless every case gets the verdict the file expects.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCE = ROOT / "rtl/dispatcher.sv"
PACKAGE = ROOT / "rtl/wtts_pkg.sv"
CASES = ROOT / "tests/cases/dispatcher_mutants.json"
READ = "read_slang --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions"


def run(command, log, seconds):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def ports(text):
    head = text[:text.index(");")]
    found = re.findall(r"^\s*(input|output)\s+(\w+)\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$", head, re.M)
    if not found:
        sys.exit(f"no ports found in {SOURCE}")
    return found


def registers(work, seconds):
    """Names of the dispatcher's registers and memory words, from Yosys's reading of the original."""
    log = work / "registers.log"
    script = f"{READ} --top dispatcher {PACKAGE} {SOURCE}; proc; opt_clean; write_json {work / 'registers.json'}"
    if run(["yosys", "-q", "-p", script], log, seconds) != 0:
        sys.exit(f"Yosys cannot read the dispatcher; see {log}")
    module = json.loads((work / "registers.json").read_text())["modules"]["dispatcher"]
    nets = [(name, net["bits"]) for name, net in module["netnames"].items() if not name.startswith("$")]
    names = set()
    for cell in module["cells"].values():
        q = cell["connections"].get("Q")
        if not q or not cell["type"].startswith("$"):
            continue
        holders = [(len(bits) != len(q), len(bits), name) for name, bits in nets if set(q) <= set(bits)]
        if not holders:
            sys.exit(f"a register of the dispatcher has no name: {cell['type']} {cell.get('attributes', {})}")
        names.add(min(holders)[2])
    words = [f"{name}[{index}]" for name, memory in module.get("memories", {}).items()
             for index in range(memory["start_offset"], memory["start_offset"] + memory["size"])]
    return sorted(names), sorted(words)


def hierarchical(expression):
    return re.sub(r"\b(gold|mutant)\.", r"u_\1.", expression)


def miter(case, found, names, words):
    inputs = [port for port in found if port[0] == "input"]
    outputs = [port for port in found if port[0] == "output"]
    checks = []
    for _, _, _, name in outputs:
        if name == "txf_wr_data":
            checks.append((f"output {name} while txf_wr_en",
                           "gold_txf_wr_en && gold_txf_wr_data != mutant_txf_wr_data"))
        else:
            checks.append((f"output {name}", f"gold_{name} != mutant_{name}"))
    exempt = set(case.get("exempt", []))
    unknown = exempt - set(names) - set(words)
    if unknown:
        sys.exit(f"{case['name']}: exempt names that are not registers: {sorted(unknown)}")
    for name in names + words:
        if name not in exempt:
            checks.append((f"register {name}", f"u_gold.{name} != u_mutant.{name}"))
    for invariant in case.get("invariants", []):
        checks.append((f"invariant {invariant}", f"!({hierarchical(invariant)})"))
    lines = ["module dispatcher_miter", "  import wtts_pkg::*;", "("]
    lines.append(",\n".join([f"  input {kind} {width} {name}" for _, kind, width, name in inputs]
                            + [f"  output logic [{len(checks) - 1}:0] broken", "  output logic differ",
                               "  output logic outputs_differ"]))
    lines.append(");")
    for _, kind, width, name in outputs:
        lines.append(f"  {kind} {width} gold_{name}, mutant_{name};")
    for side in ("gold", "mutant"):
        connections = [f".{name}({name})" for _, _, _, name in inputs]
        connections += [f".{name}({side}_{name})" for _, _, _, name in outputs]
        lines.append(f"  dispatcher_{side} #(.PORT({case['port']})) u_{side} (\n    "
                     + ",\n    ".join(connections) + "\n  );")
    for index, (what, expression) in enumerate(checks):
        lines.append(f"  // {what}")
        lines.append(f"  assign broken[{index}] = {expression};")
    lines.append("  assign differ = |broken;")
    outputs_count = sum(what.startswith("output ") for what, _ in checks)
    lines.append(f"  assign outputs_differ = |broken[{outputs_count - 1}:0];")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", [what for what, _ in checks]


def last_broken(log_text, width):
    """The bits of broken at the last step of a counterexample, or None."""
    values = re.findall(r"^\s*\d+\s+\\broken\s+\S+\s+\S+\s+([01]+)\s*$", log_text, re.M)
    if not values or len(values[-1]) != width:
        return None
    return int(values[-1], 2)


def prove(case, work, found, names, words, steps, depth, seconds):
    folder = work / re.sub(r"\W+", "_", case["name"]).strip("_")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    text = SOURCE.read_text()
    if text.count(case["find"]) != 1:
        return "undecided", f"the edit applies {text.count(case['find'])} times to {SOURCE.name}, not once"
    gold = re.sub(r"\bmodule dispatcher\b", "module dispatcher_gold", text)
    mutant = re.sub(r"\bmodule dispatcher\b", "module dispatcher_mutant", text.replace(case["find"], case["replace"]))
    (folder / "gold.sv").write_text(gold)
    (folder / "mutant.sv").write_text(mutant)
    code, checks = miter(case, found, names, words)
    (folder / "miter.sv").write_text(code)
    log = folder / "prove.log"
    code, text = solve(folder, "prove", f"sat -tempinduct -prove differ 0 -set-init-zero -maxsteps {steps} "
                       f"-show broken -dump_vcd {folder / 'prove.vcd'}", seconds)
    if code is None:
        return "undecided", f"no verdict within {seconds} s; see {log}"
    if "Induction step proven: SUCCESS!" in text and code == 0:
        return "equivalent", f"induction closed; see {log}"
    if "model found for base case" not in text:
        if "Reached maximum number of time steps" in text:
            return "undecided", f"the induction step did not close within {steps} steps; see {log}"
        return "undecided", f"Yosys ended with {code} and no verdict; see {log}"
    bits = last_broken(text, len(checks))
    if bits is None:
        return "undecided", f"a base case failed, but its flags could not be read; see {log}"
    broken = [checks[index] for index in range(len(checks)) if bits >> index & 1]
    if not any(what.startswith("output ") for what in broken):
        # a hint fails before any output does: look for an output that differs later, by bounded model checking
        log = folder / "outputs.log"
        code, text = solve(folder, "outputs", f"sat -tempinduct-baseonly -prove outputs_differ 0 -set-init-zero "
                           f"-maxsteps {depth} -show broken -dump_vcd {folder / 'outputs.vcd'}", seconds)
        bits = last_broken(text, len(checks)) if code is not None and "model found for base case" in text else None
        if bits is None:
            return "undecided", (f"a hint was broken with the outputs equal ({', '.join(broken)}), and no output "
                                 f"differs within {depth} steps; see {log}")
        broken = [checks[index] for index in range(len(checks)) if bits >> index & 1]
    outputs = [what for what in broken if what.startswith("output ")]
    return "different", f"from the zero state, {', '.join(outputs)}; see {log} and its .vcd"


def solve(folder, name, command, seconds):
    """Yosys on the miter with one sat command; its exit code (None at the time limit) and log."""
    script = folder / f"{name}.ys"
    script.write_text("\n".join([
        f"{READ} --top dispatcher_miter {PACKAGE} {folder / 'gold.sv'} {folder / 'mutant.sv'} {folder / 'miter.sv'}",
        "hierarchy -top dispatcher_miter",
        "proc", "flatten", "memory", "opt_clean", "async2sync", "setundef -undriven -zero",
        command, ""]))
    log = folder / f"{name}.log"
    code = run(["yosys", "-s", str(script)], log, seconds)
    return code, log.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build/formal"), help="folder for copies, scripts and logs")
    parser.add_argument("--steps", type=int, default=8, help="longest induction and base case tried")
    parser.add_argument("--depth", type=int, default=20, help="cycles searched for an output that differs")
    parser.add_argument("--seconds", type=int, default=1200, help="time limit of each Yosys run")
    parser.add_argument("names", nargs="*", help="cases to run (default: all)")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    if ROOT / "rtl" in [work, *work.parents]:
        sys.exit("the work folder may not lie in rtl/")
    work.mkdir(parents=True, exist_ok=True)
    cases = json.loads(CASES.read_text())
    if arguments.names:
        cases = [case for case in cases if case["name"] in arguments.names]
        if len(cases) != len(arguments.names):
            sys.exit(f"unknown case among {arguments.names}")
    found = ports(SOURCE.read_text())
    names, words = registers(work, arguments.seconds)
    failed = 0
    for case in cases:
        verdict, detail = prove(case, work, found, names, words, arguments.steps, arguments.depth,
                                arguments.seconds)
        ok = verdict == case["expect"]
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {case['name']}: {verdict} (expected {case['expect']}); {detail}")
    print(f"{len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
