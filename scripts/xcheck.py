#!/usr/bin/env python3
# Four-state control check on a gate-level netlist

import argparse
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

from cell_models import (MODEL_DIR, OWN_MODELS, ROOT, CheckError, fail, instantiated_cells, kit_model_files,
                         map_cells, model_name, read_model_ports, write_wrappers)

TOP = "gldpc_engine"
BENCH = ROOT / "tb" / "xcheck_tb.sv"
BENCH_TOP = "xcheck_tb"
ICARUS_MAJOR = 13
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\([^;]*\))?\s*;", re.M)


def check_icarus(tool):
    path = shutil.which(tool)
    if path is None:
        fail(f"{tool} not found")
    result = subprocess.run([path, "-V"], capture_output=True, text=True)
    match = re.search(r"version (\d+)\.", result.stdout + result.stderr)
    if not match:
        fail(f"cannot read the version of {path}")
    if int(match.group(1)) < ICARUS_MAJOR:
        fail(f"{path} is Icarus {match.group(1)}, which leaves the timing-check signals of the flop models "
             f"undriven; put Icarus {ICARUS_MAJOR} or later first on PATH")
    return path, int(match.group(1))


def read_modules(text):
    modules = {}
    for match in MODULE.finditer(text):
        header = match.group(2) or ""
        modules[match.group(1)] = re.findall(r"\\?[A-Za-z_][\w$]*", header)
    return modules


def bench_ports(bench):
    match = re.search(rf"\b{TOP}\s+\w+\s*\((.*?)\);", bench.read_text(), re.S)
    if not match:
        fail(f"{bench} instantiates no {TOP}")
    return re.findall(r"\.(\w+)\s*\(", match.group(1))


def run_streamed(command, log, timeout):
    print("running: " + " ".join(Path(part).name if "/" in part else part for part in command), flush=True)
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    with log.open("w") as handle:
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            print(line, end="", flush=True)
    process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        fail(f"{Path(command[0]).name} stopped after {timeout} s, log in {log}")
    return process.returncode, lines


def main():
    parser = argparse.ArgumentParser(description="Check the control outputs of a gate-level netlist for X and Z "
                                                 "after reset, with a four-state bench under Icarus.")
    parser.add_argument("netlist", type=Path, help="netlist of gldpc_engine from synthesis or from the final stage")
    parser.add_argument("--bench", type=Path, default=BENCH, help="bench to run, tb/xcheck_tb.sv by default")
    parser.add_argument("--work", type=Path, help="work folder, build/xcheck/<netlist name> by default")
    parser.add_argument("--cycles", type=int, help="bound on the cycles until the status word (bench default 6000)")
    parser.add_argument("--timeout", type=int, default=1200, help="bound on compilation and simulation, in seconds")
    args = parser.parse_args()
    work = args.work or ROOT / "build" / "xcheck" / args.netlist.stem
    started = time.monotonic()

    # Check tools and inputs
    iverilog, version = check_icarus("iverilog")
    vvp, _ = check_icarus("vvp")
    if not MODEL_DIR.is_dir():
        fail(f"no cell models in {MODEL_DIR}, set FLOW_HOME")
    model_files = kit_model_files()
    for path in [args.netlist, args.bench] + model_files + OWN_MODELS:
        if not path.is_file():
            fail(f"missing file {path}")
    if len(model_files) < 6:
        fail(f"RVT models incomplete in {MODEL_DIR}")
    print(f"tools: {iverilog} and {vvp}, Icarus {version}", flush=True)
    print(f"bench: {args.bench}", flush=True)

    # Read models and netlist
    models = read_model_ports(model_files + OWN_MODELS)
    text = args.netlist.read_text()
    modules = read_modules(text)
    if TOP not in modules:
        fail(f"{args.netlist} has no module {TOP}")
    expected = bench_ports(args.bench)
    found = modules[TOP]
    if sorted(found) != sorted(expected):
        fail(f"{TOP} ports differ from the bench: netlist only {sorted(set(found) - set(expected))}, "
             f"bench only {sorted(set(expected) - set(found))}")
    cells = instantiated_cells(text)
    mapping = {cell: cell if cell in modules else model_name(cell, models) for cell in cells}
    library = cells - set(modules)
    print(f"netlist: {args.netlist}, {len(modules)} modules, {len(library)} cell types", flush=True)

    # Map the cells to the simulation models
    work.mkdir(parents=True, exist_ok=True)
    mapped = work / "netlist_mapped.v"
    mapped.write_text(map_cells(text, mapping))
    wrappers = work / "cell_wrappers.v"
    write_wrappers(wrappers, {model for model in mapping.values() if model.endswith("_delayed")}, models)
    renamed = sum(1 for cell, model in mapping.items() if model != cell)
    print(f"models: {renamed} cell types renamed, netlist copy in {mapped}", flush=True)

    # Compile
    compiled = work / "xcheck.vvp"
    command = [iverilog, "-g2012", "-s", BENCH_TOP, "-o", str(compiled), str(args.bench), str(wrappers),
               str(mapped)]
    command += [str(path) for path in model_files + OWN_MODELS]
    print("compiling: iverilog -g2012 -s " + BENCH_TOP, flush=True)
    step = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"iverilog stopped after {args.timeout} s")
    compile_log = work / "compile.log"
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
        print("\n".join(errors[:20]))
        fail(f"iverilog failed, log in {compile_log}")
    if "will not be driven" in result.stdout + result.stderr:
        fail(f"iverilog leaves timing-check signals undriven, log in {compile_log}")
    print(f"compiled in {time.monotonic() - step:.0f} s", flush=True)

    # Simulate
    command = [vvp, "-n", str(compiled)] + ([f"+cycles={args.cycles}"] if args.cycles else [])
    step = time.monotonic()
    status, lines = run_streamed(command, work / "simulation.log", args.timeout)
    print(f"simulated in {time.monotonic() - step:.0f} s", flush=True)
    failures = [line for line in lines if "XCHECK FAIL" in line]
    if failures:
        fail(failures[0].strip())
    if status != 0:
        fail(f"vvp exited with {status}, log in {work / 'simulation.log'}")
    if not any(line.startswith("XCHECK PASS") for line in lines):
        fail(f"simulation ended without XCHECK PASS, log in {work / 'simulation.log'}")
    print(f"xcheck passed on {args.netlist} in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
