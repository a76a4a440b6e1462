#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib
import netlist

NAME = "scan_shift"
EXTRA_CYCLES = 64

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True,
                    help="final netlist of a level, once per level")
parser.add_argument("--top", required=True)
parser.add_argument("--design", default="design.json",
                    help="for the models of the macros")
parser.add_argument("--work", default="build/checks/scan_shift")
parser.add_argument("--platform", default=os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
args = parser.parse_args()

checklib.need_tools(NAME, "yosys", "iverilog", "vvp")
checklib.need_files(NAME, *args.netlist, args.design)
os.makedirs(args.work, exist_ok=True)

try:
    modules = netlist.read(args.netlist)
    flat = netlist.Flat(modules, args.top)
except (netlist.NetlistError, ValueError, IndexError) as error:
    checklib.fail(NAME, f"can't read the netlist: {error}")

# ============================================================================
# Chains
# ============================================================================

# Cells by their kit name without the flavour
def kind(cell):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", cell)


OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
drivers = {}
cell_pins = {}
for instance, cell, pins in flat.cells:
    cell_pins[instance] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            drivers[flat.find(net)] = (instance, pin)

top = flat.top
for port in top.ports:
    if top.directions.get(port) == "input":
        for bit in top.bits(port):
            drivers[flat.find(bit)] = ("port", bit)


# Back from a net through buffers and inverters, to a port or a cell output
def source(net, parity=0):
    seen = set()
    while True:
        root = flat.find(net)
        if root in seen:
            return ("loop", root), parity
        seen.add(root)
        driver = drivers.get(root)
        if driver is None:
            return ("open", root), parity
        instance, pin = driver
        if instance == "port":
            return driver, parity
        cell, pins = cell_pins[instance]
        base = kind(cell)
        if re.match(r"(BUF|HB|INV|CKINV)", base) and "A" in pins:
            parity ^= base.startswith(("INV", "CKINV"))
            net = pins["A"]
            continue
        return driver, parity


scan_in_bits = [bit for port in top.ports if port.startswith("scan_in") for bit in top.bits(port)]
scan_out_bits = [bit for port in top.ports if port.startswith("scan_out") for bit in top.bits(port)]
scan_flops = {instance for instance, cell, pins in flat.cells if re.match(r"SDF[HL]x", kind(cell))}
if not scan_out_bits:
    checklib.fail(NAME, f"{args.top} has no scan_out port")

chains = []
problems = []
on_chain = set()
for out_bit in scan_out_bits:
    stages = []
    latches = []
    parity = 0
    (instance, pin), parity = source(out_bit)
    while True:
        if instance == "port":
            break
        if instance in ("open", "loop"):
            problems.append(f"{out_bit}: chain is {instance} at net {pin}")
            break
        cell, pins = cell_pins[instance]
        base = kind(cell)
        if re.match(r"SDFHx", base) and pin == "QN" and "SI" in pins:
            stages.append(instance)
            (instance, pin), parity = source(pins["SI"], parity ^ 1)
        elif re.match(r"D[LH]Lx", base) and pin == "Q":
            latches.append(instance)
            (instance, pin), parity = source(pins["D"], parity)
        else:
            problems.append(f"{out_bit}: driven by {instance}/{pin} ({cell}), not by a chain")
            break
    if instance != "port":
        continue
    if pin not in scan_in_bits:
        problems.append(f"{out_bit}: starts at input {pin}, not at scan_in")
        continue
    if not stages:
        problems.append(f"{out_bit}: no scan flop between {pin} and it")
        continue
    stages.reverse()
    on_chain.update(stages)
    chains.append({"in": pin, "out": out_bit, "stages": stages, "latches": latches, "parity": parity})

# Scan enable of every stage
enables = set()
for chain in chains:
    for stage in chain["stages"]:
        cell, pins = cell_pins[stage]
        (driver, bit), parity = source(pins.get("SE", "1'b0"))
        if driver != "port" or bit != "scan_en" or parity:
            chain.setdefault("enable_faults", []).append(stage)

print(f"{NAME}: netlists {' '.join(args.netlist)}")
print(f"{NAME}: scan flops {len(scan_flops)}, on chains {len(on_chain)}, chains {len(chains)}")
for chain in chains:
    print(f"{NAME}: chain {chain['in']} -> {chain['out']}: {len(chain['stages'])} flops, "
          f"{len(chain['latches'])} lockup latches, {'inverting' if chain['parity'] else 'not inverting'}")
for problem in problems:
    print(f"{NAME}: broken {problem}")
print(f"FIGURE scan_chains {len(chains)}")
if not chains:
    checklib.fail(NAME, "no scan chain from scan_in to scan_out")

# ============================================================================
# Models
# ============================================================================

flavours = sorted({re.search(r"_ASAP7_75t_([A-Z]+)$", cell).group(1)
                   for instance, cell, pins in flat.cells if "_ASAP7_75t_" in cell})
lib_dir = os.path.join(args.platform, "lib/NLDM")
combinational = os.path.join(args.work, "cells_combinational.v")
lib_names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
libs = []
for flavour in flavours:
    for group, date in (("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122")):
        libs.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{lib_names[flavour]}_TT_nldm_{date}.lib.gz"))
checklib.need_files(NAME, *libs)
script = "".join(f"read_liberty {lib}\n" for lib in libs) + f"write_verilog -noattr {combinational}\n"
with open(os.path.join(args.work, "models.ys"), "w") as handle:
    handle.write(script)
checklib.run(NAME, ["yosys", os.path.join(args.work, "models.ys")],
             os.path.join(args.work, "yosys.log"), 600)

# Sequential cells get a 10 ps clock-to-output delay, so that a flop behind
# a deeper branch of the tree never sees its neighbour's new value in a
# zero-delay run. The clock gate's latch is left without delay because it
# is in the clock path.
SEQUENTIAL = {
    "SDFH": ("QN", "D, SE, SI, CLK", "always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    "SDFL": ("QN", "D, SE, SI, CLK", "always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);"),
    "DFFHQN": ("QN", "D, CLK", "always @(posedge CLK) QN <= #0.01 ~D;"),
    "DFFLQN": ("QN", "D, CLK", "always @(negedge CLK) QN <= #0.01 ~D;"),
    "DFFHQ": ("Q", "D, CLK", "always @(posedge CLK) Q <= #0.01 D;"),
    "DFFLQ": ("Q", "D, CLK", "always @(negedge CLK) Q <= #0.01 D;"),
    "DHL": ("Q", "D, CLK", "always @* if (CLK) Q <= #0.01 D;"),
    "DLL": ("Q", "D, CLK", "always @* if (!CLK) Q <= #0.01 D;"),
    "DFFASRHQN": ("QN", "D, RESETN, SETN, CLK",
                  "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= #0.01 1'b1;\n"
                  "    else if (!SETN) QN <= #0.01 1'b0;\n"
                  "    else QN <= #0.01 ~D;"),
}
sequential = os.path.join(args.work, "cells_sequential.v")
defined = set(modules)
with open(sequential, "w") as handle:
    for cell in sorted({cell for instance, cell, pins in flat.cells}):
        base = kind(cell)
        family = re.sub(r"x\d.*$", "", base)
        if family == "ICG":
            handle.write(f"module {cell} (output GCLK, input ENA, SE, CLK);\n"
                         "  reg enable;\n"
                         "  always @* if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n\n")
        elif family in SEQUENTIAL:
            output, inputs, body = SEQUENTIAL[family]
            handle.write(f"module {cell} (output reg {output}, input {inputs});\n"
                         f"  {body}\nendmodule\n\n")
        else:
            continue
        defined.add(cell)

with open(combinational) as handle:
    defined.update(re.findall(r"^module (\S+)\(", handle.read(), re.M))
with open(args.design) as handle:
    design = json.load(handle)
root = os.path.dirname(os.path.abspath(args.design))
macro_models = [os.path.join(root, macro["model"]) for macro in design.get("macros") or [] if "model" in macro]
for model in macro_models:
    with open(model) as handle:
        defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
missing = sorted({cell for instance, cell, pins in flat.cells} - defined)
if missing:
    checklib.fail(NAME, f"no model of {', '.join(missing[:5])}")

# ============================================================================
# Testbench
# ============================================================================

# Every clock pin runs from one 100 MHz source, as in shift mode. Resets are
# held inactive, scan_en high, and every other input low.
generator = random.Random(1)
period = 10.0
lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", "", "  reg shift_clk = 1'b0;",
         f"  always #{period / 2} shift_clk = ~shift_clk;", ""]
connections = []
for port in top.ports:
    direction = top.directions.get(port)
    width = len(top.bits(port))
    declaration = f"[{width - 1}:0] " if port in top.ranges else ""
    if direction == "input":
        if "clk" in port:
            lines.append(f"  wire {declaration}{port} = {{{width}{{shift_clk}}}};")
        elif re.search(r"rst_n|resetn", port):
            lines.append(f"  wire {declaration}{port} = {{{width}{{1'b1}}}};")
        elif port == "scan_en":
            lines.append(f"  wire {port} = 1'b1;")
        elif port.startswith("scan_in"):
            lines.append(f"  reg {declaration}{port} = {width}'b0;")
        else:
            lines.append(f"  wire {declaration}{port} = {width}'b0;")
    else:
        lines.append(f"  wire {declaration}{port};")
    connections.append(f".{port}({port})")
lines += ["", f"  {args.top} dut ({', '.join(connections)});", ""]

cycles = max(len(chain["stages"]) for chain in chains) + EXTRA_CYCLES
for index, chain in enumerate(chains):
    pattern = "".join(generator.choice("01") for _ in range(cycles))
    chain["pattern"] = pattern
    lines.append(f"  reg [0:{cycles - 1}] pattern_{index} = {cycles}'b{pattern};")
lines += ["  integer cycle;", "  integer errors [0:%d];" % (len(chains) - 1), "",
          "  initial begin"]
lines += [f"    errors[{index}] = 0;" for index in range(len(chains))]
lines += [f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
          "      @(negedge shift_clk);"]
for index, chain in enumerate(chains):
    length = len(chain["stages"])
    expected = "~" if chain["parity"] else ""
    lines += [f"      if (cycle >= {length} && {chain['out']} !== ({expected}pattern_{index}[cycle - {length}]))",
              f"        errors[{index}] = errors[{index}] + 1;",
              f"      {chain['in']} = pattern_{index}[cycle];"]
lines += ["    end"]
lines += [f"    $display(\"SCAN chain {index} errors %0d\", errors[{index}]);" for index in range(len(chains))]
lines += ["    $display(\"SCAN done\");", "    $finish;", "  end", "", "endmodule", ""]
bench = os.path.join(args.work, "scan_shift_tb.v")
with open(bench, "w") as handle:
    handle.write("\n".join(lines))

# ============================================================================
# Simulation
# ============================================================================

compiled = os.path.join(args.work, "scan_shift.vvp")
checklib.run(NAME, ["iverilog", "-g2012", "-o", compiled, "-s", "scan_shift_tb",
                    bench, combinational, sequential, *macro_models, *args.netlist],
             os.path.join(args.work, "iverilog.log"), 1200)
output = checklib.run(NAME, ["vvp", "-n", compiled], os.path.join(args.work, "vvp.log"), 3600)
if not re.search(r"^SCAN done$", output, re.M):
    checklib.fail(NAME, "the simulation did not finish")

failing = len(problems)
for index, chain in enumerate(chains):
    found = re.search(rf"^SCAN chain {index} errors (\d+)$", output, re.M)
    if not found:
        checklib.fail(NAME, f"no result for chain {index}")
    errors = int(found.group(1))
    checked = cycles - len(chain["stages"])
    faults = chain.get("enable_faults", [])
    if errors or faults:
        failing += 1
        print(f"{NAME}: failing {chain['in']} -> {chain['out']}: {errors} of {checked} bits wrong"
              + (f", SE of {faults[0]} and {len(faults) - 1} more not on scan_en" if faults else ""))
off_chain = len(scan_flops - on_chain)
if off_chain:
    failing += 1
    print(f"{NAME}: {off_chain} scan flops on no chain")

passed = checklib.verdict(NAME, "scan_chains_failing", failing, 0)
sys.exit(0 if passed else 1)
