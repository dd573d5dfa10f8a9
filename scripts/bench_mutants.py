#!/usr/bin/env python3
"""Bench runs against mutants made by hand: each run passes on the RTL and fails on its mutant.

Each case of tests/cases/bench_mutants.json names a text edit of one RTL file and the bench run that must
catch it. The RTL is copied to the work folder and edited there, never in rtl/. The bench is built as
scripts/unit.sh builds the unit benches (Verilator, the kit's SRAM model, tests/models), once on the RTL and
once for each mutant, and the run gets the first clock's period as signoff adds it. A case passes when the
run ends with BENCH PASS on the RTL and with BENCH FAIL on the mutant; a build that fails, a run that ends
otherwise or an edit that does not apply exactly once fails the case.
"""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests/cases/bench_mutants.json"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def build(design, rtl, work, name, log):
    """The bench on the RTL files in folder rtl; the binary, or None."""
    files = [str(rtl / pathlib.Path(path).name) for path in design["files"]]
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-j", "3", "--top-module", design["bench"]["top"], *files, str(work / f"{SRAM}.v"),
               str(ROOT / "tests/models/sky130_fd_sc_hd__sdlclkp_1.v"), *bench, "--Mdir", str(work / name),
               "-o", "bench"]
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    binary = work / name / "bench"
    return binary if done.returncode == 0 and binary.exists() else None


def last_line(binary, plusargs, period, log):
    with open(log, "w") as out:
        try:
            subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"], stdout=out,
                           stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
        except subprocess.TimeoutExpired:
            return "time-out"
    lines = [line for line in pathlib.Path(log).read_text(errors="replace").splitlines()
             if line.startswith("BENCH ")]
    return lines[-1] if lines else "no BENCH line"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default=str(ROOT / "build/bench_mutants"), help="folder for copies and logs")
    parser.add_argument("names", nargs="*", help="cases to run (default: all)")
    arguments = parser.parse_args()
    work = pathlib.Path(arguments.work).resolve()
    if ROOT / "rtl" in [work, *work.parents]:
        sys.exit("the work folder may not lie in rtl/")
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    cases = json.loads(CASES.read_text())
    if arguments.names:
        cases = [case for case in cases if case["name"] in arguments.names]
        if len(cases) != len(arguments.names):
            sys.exit(f"unknown case among {arguments.names}")

    model = (pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
             / f"{SRAM}.v").read_text()
    quiet = model.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
    if quiet == model:
        sys.exit("the SRAM model has no VERBOSE parameter to turn off")
    (work / f"{SRAM}.v").write_text(quiet)

    original = work / "rtl"
    original.mkdir()
    for path in design["files"]:
        shutil.copy(ROOT / path, original)
    reference = build(design, original, work, "obj_rtl", work / "rtl.build.log")
    failed = 0
    for case in cases:
        folder = work / f"rtl_{case['name']}"
        shutil.copytree(original, folder)
        target = folder / pathlib.Path(case["file"]).name
        text = target.read_text()
        if text.count(case["find"]) != 1:
            verdict = f"FAIL  {case['name']}: the edit applies {text.count(case['find'])} times to {case['file']}"
        else:
            target.write_text(text.replace(case["find"], case["replace"]))
            binary = build(design, folder, work, f"obj_{case['name']}", work / f"{case['name']}.build.log")
            if reference is None or binary is None:
                verdict = f"FAIL  {case['name']}: a build failed; see {work}/*.build.log"
            else:
                on_rtl = last_line(reference, case["run"], period, work / f"{case['name']}.rtl.log")
                on_mutant = last_line(binary, case["run"], period, work / f"{case['name']}.mutant.log")
                ok = on_rtl == "BENCH PASS" and on_mutant == "BENCH FAIL"
                verdict = (f"{'PASS' if ok else 'FAIL'}  {case['name']}: '{case['run']}' ends with {on_rtl} on the "
                           f"RTL and {on_mutant} on the mutant")
        failed += verdict.startswith("FAIL")
        print(verdict)
    print(f"{len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
