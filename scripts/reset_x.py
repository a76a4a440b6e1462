#!/usr/bin/env python3
# ============================================================================
# reset_x.py : unknown control outputs after reset
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import checklib

NAME = "reset_x"

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--work", default="build/checks/reset_x")
parser.add_argument("--platform", default=os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
parser.add_argument("--plusarg", action="append", default=[],
                    help="passed to the testbench, e.g. skip_reset=presetn")
args = parser.parse_args()

checklib.need_tools(NAME, "yosys", "iverilog", "vvp")
checklib.need_files(NAME, args.design)
with open(args.design) as handle:
    design = json.load(handle)

root = os.path.dirname(os.path.abspath(args.design))
sources = [os.path.join(root, path) for path in design["files"]]
models = [os.path.join(root, macro["model"]) for macro in design["macros"] if "model" in macro]
bench = os.path.join(root, "scripts", "reset_x_tb.sv")
package = os.path.join(root, "rtl", "einj_pkg.sv")
cell_lib = os.path.join(args.platform, "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
cell_model = os.path.join(args.platform, "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
checklib.need_files(NAME, *sources, *models, bench, package, cell_lib, cell_model)

os.makedirs(args.work, exist_ok=True)
elaborated = os.path.join(args.work, "einj_top_elab.v")
compiled = os.path.join(args.work, "reset_x.vvp")

# Elaboration
# Icarus 13 rejects a variable index into the outer dimension of a packed
# array, which the RTL uses, so the RTL is elaborated by read_slang first and
# Icarus runs the word-level Verilog. Its ?: turns an unknown select into
# unknown data where RTL if/case would pick one arm, so any X that RTL would
# hide is seen here.
script = os.path.join(args.work, "elaborate.ys")
with open(script, "w") as handle:
    handle.write(f"read_liberty -lib {cell_lib}\n")
    handle.write("read_verilog -lib " + " ".join(models) + "\n")
    handle.write(f"read_slang --top {design['top']} " + " ".join(sources) + "\n")
    handle.write(f"hierarchy -top {design['top']}\n")
    handle.write("bwmuxmap\n")
    handle.write(f"write_verilog -noattr {elaborated}\n")
checklib.run(NAME, ["yosys", script], os.path.join(args.work, "yosys.log"), 600)

# Compile and run
checklib.run(NAME, ["iverilog", "-g2012", "-o", compiled, "-s", "reset_x_tb",
                    package, elaborated, *models, cell_model, bench],
             os.path.join(args.work, "iverilog.log"), 600)
plusargs = ["+" + plusarg for plusarg in args.plusarg]
output = checklib.run(NAME, ["vvp", "-n", compiled, *plusargs],
                      os.path.join(args.work, "vvp.log"), 1200)

# Results
unknown = re.findall(r"^XCHECK unknown (\S+) at (\S+) ns", output, re.M)
done = re.search(r"^XCHECK done samples (\d+) unknown (\d+)$", output, re.M)
if not done:
    checklib.fail(NAME, "the simulation did not finish its run")
if int(done.group(1)) == 0:
    checklib.fail(NAME, "no output was sampled")
if int(done.group(2)) != len(unknown):
    checklib.fail(NAME, "the unknown count does not match the listed signals")
for signal, time in unknown:
    print(f"{NAME}: unknown {signal} from {time} ns")

# An X-free run must also have ended every read, so that apb_rdata and the
# handshakes of every domain were exercised.
reads = re.findall(r"^XCHECK read (\S+) data (\S+) error (\S+)$", output, re.M)
if not unknown:
    if len(reads) != 7:
        checklib.fail(NAME, f"{len(reads)} of 7 APB reads ended")
    if reads[0][:2] != ("000", "45494e4a"):
        checklib.fail(NAME, f"ID read {reads[0][1]}, not 45494e4a")

print(f"{NAME}: {done.group(1)} samples, {len(reads)} APB reads ended")
passed = checklib.verdict(NAME, "reset_x_unknown_outputs", len(unknown), 0)
sys.exit(0 if passed else 1)
