#!/usr/bin/env python3
# Scan shift check

import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

from cell_models import (MODEL_DIR, OWN_MODELS, ROOT, STANDARD_CELL, SEQUENTIAL, CheckError, fail, kit_model_files,
                         map_cells, model_name, read_model_ports, write_wrappers)

CHAIN_COUNT = 16
PERIOD_NS = 10

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;:{}=]")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path):
    chains = []
    lines = path.read_text().splitlines()
    number = 0
    while number < len(lines):
        line = lines[number].strip()
        number += 1
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"chain (\d+) (\d+)", line)
        if not match:
            fail(f"{path}:{number}: expected 'chain INDEX LENGTH', read '{line}'")
        index, length = int(match.group(1)), int(match.group(2))
        if index != len(chains):
            fail(f"{path}:{number}: chain {index} out of order")
        names = [name.strip().replace("\\", "") for name in lines[number:number + length]]
        if len(names) != length or any(not name or " " in name or name.startswith("chain ") for name in names):
            fail(f"{path}:{number}: chain {index} does not list {length} flops")
        number += length
        chains.append(names)
    if len(chains) != CHAIN_COUNT:
        fail(f"{path}: {len(chains)} chains, expected {CHAIN_COUNT}")
    seen = set()
    for names in chains:
        for name in names:
            if name in seen:
                fail(f"{path}: {name} is on two chains")
            seen.add(name)
    return chains


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    tokens = TOKEN.findall(text)
    top = None
    ports = {}
    instances = {}
    aliases = []
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: unexpected end of netlist")
        position += 1
        return tokens[position - 1]

    def expression():
        parts = []
        depth = 0
        while True:
            token = tokens[position]
            if depth == 0 and token in (")", ",", ";"):
                return "".join(parts)
            if token in ("(", "{"):
                depth += 1
            elif token in (")", "}"):
                depth -= 1
            parts.append(plain(token))
            take()

    while position < len(tokens):
        token = take()
        if token == "module":
            if top is not None:
                fail(f"{path}: more than one module, expected the flat netlist of write_verilog")
            top = take()
            while take() != ";":
                pass
        elif token in ("input", "output", "inout"):
            width = 1
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                width = abs(high - low) + 1
            while True:
                ports[plain(take())] = (token, width)
                if take() == ";":
                    break
        elif token in ("wire", "reg", "supply0", "supply1"):
            while take() != ";":
                pass
        elif token == "assign":
            left = expression()
            if take() != "=":
                fail(f"{path}: unparsed assign to {left}")
            right = expression()
            take()
            aliases.append((left, right))
        elif token == "endmodule":
            continue
        elif token == ";":
            continue
        else:
            cell = token
            name = plain(take())
            if take() != "(":
                fail(f"{path}: unparsed statement at {cell} {name}")
            pins = {}
            while tokens[position] != ")":
                if take() != ".":
                    fail(f"{path}: {name} has a connection by position")
                pin = take()
                take()
                net = expression()
                take()
                pins[pin] = net
                if tokens[position] == ",":
                    take()
            take()
            if take() != ";":
                fail(f"{path}: unparsed instance {name}")
            instances[name] = (cell, pins)
    if top is None:
        fail(f"{path}: no module found")
    return top, ports, instances, aliases


def check_structure(chains, instances, aliases, models):
    # Index the driver of each net
    drivers = {}
    for name, (cell, pins) in instances.items():
        directions = models.get(STANDARD_CELL.sub(r"\1_ASAP7_75t_R", cell), models.get(cell, {}))
        for pin, net in pins.items():
            if net and directions.get(pin) == "output":
                drivers[net] = (name, pin)
    equal = {}
    for left, right in aliases:
        equal[left] = right

    # Trace a net back through buffers and inverters to its source
    def source(net):
        inversions = 0
        while True:
            net = equal.get(net, net)
            if net not in drivers:
                return net, inversions
            name, pin = drivers[net]
            cell = instances[name][0]
            if not PASS_THROUGH.match(cell):
                return f"{name}/{pin}", inversions
            if cell.startswith("INV"):
                inversions += 1
            net = instances[name][1].get("A", "")

    # Compare the listed flops with the netlist's scan flops
    # Spare flops have D, SI, SE and CLK tied low and must stay off the chains
    spare = re.compile(r"spare_g[0-9]+_dff[01]$")
    spare_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH") and spare.match(name)}
    scan_flops = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")} - spare_flops
    listed = {name for names in chains for name in names}
    print(f"structure: {len(spare_flops)} spare flops left off the chains by name", flush=True)
    for name in sorted(listed & spare_flops):
        fail(f"chain file lists the spare flop {name}")
    for name in sorted(listed - scan_flops):
        fail(f"chain file lists {name}, which is no scan flop in the netlist")

    # Accept a clone off the chains when it shares D, SI and SE with a chain flop, since it then
    # holds the same value in shift and capture.
    def inputs(name):
        pins = instances[name][1]
        return tuple(source(pins.get(pin, ""))[0] for pin in ("D", "SI", "SE"))

    on_chain = {inputs(name): name for name in listed}
    mirrors = {}
    for name in sorted(scan_flops - listed):
        twin = on_chain.get(inputs(name))
        if twin is None:
            fail(f"scan flop {name} is on no chain and mirrors no chain flop")
        mirrors[name] = twin

    # Follow each chain from scan_in to scan_out
    polarity = []
    for index, names in enumerate(chains):
        expected = f"scan_in[{index}]"
        inversions = 0
        for name in names:
            pins = instances[name][1]
            found, count = source(pins.get("SI", ""))
            if found != expected:
                fail(f"chain {index}: SI of {name} comes from {found or 'nothing'}, the chain file says {expected}")
            enable, _ = source(pins.get("SE", ""))
            if enable != "scan_en":
                fail(f"chain {index}: SE of {name} comes from {enable or 'nothing'}, not scan_en")
            inversions += count
            expected = f"{name}/QN"
        found, count = source(f"scan_out[{index}]")
        if found != expected:
            fail(f"chain {index}: scan_out[{index}] comes from {found or 'nothing'}, the chain file says {expected}")
        inversions += count
        polarity.append(inversions)
    return polarity, mirrors


def write_testbench(path, top, ports, lengths, cycles):
    declarations = []
    connections = []
    drives = []
    for port, (direction, width) in ports.items():
        range_text = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} {range_text}{port};")
        connections.append(f"    .{port}({port})")
        if direction == "input" and port not in ("clk", "scan_in"):
            value = "'1" if port in ("rst_n", "test_mode", "scan_en") else "'0"
            drives.append(f"    {port} = {value};")
    settings = [f"    length[{index}] = {length};" for index, length in enumerate(lengths)]
    text = f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = {cycles};
  localparam int CHAINS = {CHAIN_COUNT};

{chr(10).join(declarations)}

  logic [CHAINS-1:0] pattern [CYCLES];
  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed;

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemh("pattern.hex", pattern);
{chr(10).join(settings)}
    clk = 1'b0;
    scan_in = '0;
{chr(10).join(drives)}
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    $display("scan shift: %0d cycles into %0d chains", CYCLES, CHAINS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1 scan_in = pattern[cycle];
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ length[chain][0])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("mismatch: chain %0d cycle %0d scan_out %b expected %b", chain, cycle, scan_out[chain],
                       pattern[cycle - length[chain]][chain] ^ length[chain][0]);
          end
        end
      end
      #1 clk = 1'b1;
      #{PERIOD_NS // 2} clk = 1'b0;
      if (cycle % 100 == 99)
        $display("progress: %0d of %0d cycles", cycle + 1, CYCLES);
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain],
               mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
"""
    path.write_text(text)


def run(command, cwd, timeout):
    print("running: " + " ".join(str(part) for part in command[:4]) + (" ..." if len(command) > 4 else ""), flush=True)
    try:
        return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path, help="flat netlist from write_verilog")
    parser.add_argument("chains", type=Path, help="chain description from scan_stitch_chains")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "checks" / "scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.work = args.work.resolve()

    # Check tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    model_files = kit_model_files()
    own_models = OWN_MODELS
    for path in [args.netlist, args.chains] + model_files + own_models:
        if not path.is_file():
            fail(f"missing file {path}")
    if len(model_files) < 6:
        fail(f"RVT models incomplete in {MODEL_DIR}")

    # Read chains, models and netlist
    chains = read_chains(args.chains)
    lengths = [len(names) for names in chains]
    print(f"chains: {len(chains)} from {args.chains}, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(lengths)} flops", flush=True)
    models = read_model_ports(model_files + own_models)
    top, ports, instances, aliases = read_netlist(args.netlist)
    print(f"netlist: {top} with {len(instances)} instances from {args.netlist}", flush=True)
    for port, direction, width in (("scan_in", "input", CHAIN_COUNT), ("scan_out", "output", CHAIN_COUNT),
                                   ("scan_en", "input", 1), ("test_mode", "input", 1), ("rst_n", "input", 1),
                                   ("clk", "input", 1)):
        if ports.get(port) != (direction, width):
            fail(f"netlist port {port} is {ports.get(port)}, expected {direction} of {width} bits")

    # Compare the chain file with the netlist
    polarity, mirrors = check_structure(chains, instances, aliases, models)
    off_chain = sorted(name for name, (cell, _) in instances.items()
                       if SEQUENTIAL.match(cell) and not cell.startswith("SDFH"))
    print(f"structure: every chain traced from scan_in to scan_out, {len(off_chain)} flops off the chains", flush=True)
    for name in off_chain:
        print(f"off chain: {name} ({instances[name][0]})")
    if mirrors:
        print(f"structure: {len(mirrors)} clones mirror chain flops, first {min(mirrors)} of {mirrors[min(mirrors)]}")
    for index, count in enumerate(polarity):
        if count % 2:
            print(f"note: chain {index} has {count} inverters between its flops, so its output is inverted once more")

    # Map the cells to the simulation models
    args.work.mkdir(parents=True, exist_ok=True)
    mapping = {cell: model_name(cell, models) for cell in {cell for cell, _ in instances.values()}}
    mapped = args.work / "netlist_mapped.v"
    mapped.write_text(map_cells(args.netlist.read_text(), mapping))
    wrappers = args.work / "cell_wrappers.v"
    write_wrappers(wrappers, {model for model in mapping.values() if model.endswith("_delayed")}, models)
    print(f"models: {len(mapping)} cell types mapped, netlist copy in {mapped}", flush=True)

    # Generate the pattern and the testbench
    cycles = max(lengths) + 64
    generator = random.Random(args.seed)
    (args.work / "pattern.hex").write_text(
        "".join(f"{generator.getrandbits(CHAIN_COUNT):04x}\n" for _ in range(cycles)))
    bench = args.work / "scan_shift_tb.sv"
    write_testbench(bench, top, ports, lengths, cycles)

    # Compile and run
    compiled = run(["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", str(bench), str(wrappers),
                    str(mapped)] + [str(path) for path in model_files + own_models], args.work, args.timeout)
    (args.work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        fail(f"iverilog failed, log in {args.work / 'compile.log'}")
    if "will not be driven" in compiled.stdout + compiled.stderr:
        fail("this iverilog leaves the timing-check signals of the flop models undriven, use Icarus 13 or later")
    simulated = run(["vvp", "-n", "scan_shift.vvp"], args.work, args.timeout)
    (args.work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    if simulated.returncode != 0:
        print(simulated.stdout[-3000:] + simulated.stderr[-3000:])
        fail(f"vvp failed, log in {args.work / 'simulation.log'}")

    # Read the results
    results = {}
    summary = None
    for line in simulated.stdout.splitlines():
        print(line, flush=True)
        match = re.fullmatch(r"chain (\d+): length (\d+), (\d+) bits checked, (\d+) mismatches", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
            continue
        match = re.fullmatch(r"scan: (\d+) passed, (\d+) failed", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)))
            continue
        if not re.match(r"(scan shift|progress|mismatch): |VCD info|\S+:\d+: \$finish called", line):
            fail(f"unparsed simulation line: {line}")
    if sorted(results) != list(range(CHAIN_COUNT)) or summary is None:
        fail("simulation ended without a result for every chain")
    bad = [index for index, (length, checked, errors) in results.items()
           if errors or checked == 0 or length != lengths[index]]
    if bad or summary != (CHAIN_COUNT, 0):
        fail(f"scan shift failed on chains {', '.join(str(index) for index in bad)}")
    print(f"scan shift check passed: {CHAIN_COUNT} chains, {sum(lengths)} flops")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL: {error}", flush=True)
        sys.exit(1)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
