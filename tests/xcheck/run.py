#!/usr/bin/env python3
# Four-state simulation of edge_eq

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, "tests", "xcheck", "xcheck_tb.sv")
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]

# Icarus reports these for every cell model and RTL always block, and they do not change what is simulated
KNOWN_NOTICES = ["sorry: ifnone with an edge-sensitive path is not supported",
                 "sorry: constant selects in always_* processes are not fully supported"]


def fail(message):
    print("xcheck: FAIL " + message)
    sys.exit(1)


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def require(path):
    if not os.path.isfile(path):
        fail("missing file " + path)
    return path


# Options
parser = argparse.ArgumentParser(description="Four-state simulation of edge_eq after reset")
parser.add_argument("--netlist", action="append", default=[],
                    help="gate-level netlist instead of the RTL; repeat it for the partition's netlist")
parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder (default: rtl/)")
parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "n2", "noisefree"),
                    help="test case folder, of which the first burst is sent")
parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "xcheck"), help="folder for the build and log")
parser.add_argument("--timeout", type=float, default=600.0, help="seconds allowed for the simulation")
parser.add_argument("--revision", choices=("base", "eco", "base13", "eco13"), default="base",
                    help="revision: truncation (base, base13) or rounding (eco, eco13), release 1.2 or 1.3")
parser.add_argument("--soft-shift", type=int, choices=(0, 1, 3, 10), default=0,
                    help="SOFT_SHIFT written before the burst, one of the values that the cases give words for")
args = parser.parse_args()
started = time.time()

# Design version in ID bits 15:8, and whether STATUS has SOFT_STALL
VERSIONS = {"base": 0x01, "eco": 0x01, "base13": 0x02, "eco13": 0x03}
rounding = args.revision in ("eco", "eco13")
release13 = args.revision in ("base13", "eco13")

# Kit models
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
models = [require(os.path.join(cells, "sg13g2_udp.v")), require(os.path.join(cells, "sg13g2_stdcell.v"))]
os.makedirs(args.work, exist_ok=True)


# Give each flip-flop, latch and SRAM model 50 ps from its clock to its outputs, in run-time copies of the kit's models
# The models switch their outputs with no delay, so behind a clock tree of zero-delay buffers a register could take
# its neighbour's or an SRAM's new output at the same clock edge.
def delayed_copy(source, target, pattern, replacement, in_part=lambda part: True):
    with open(source) as handle:
        text = handle.read()
    parts = re.split(r"(?m)^(?=module )", text)
    changed = 0
    for index, part in enumerate(parts):
        if in_part(part):
            parts[index], count = re.subn(pattern, replacement, part)
            changed += count
    if not changed:
        fail("no outputs to delay found in " + source)
    with open(target, "w") as handle:
        handle.write("".join(parts))
    print("xcheck: %d outputs given 50 ps in %s" % (changed, shown(target)))
    return target


sram_core = require(os.path.join(srams, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
if args.netlist:
    models[1] = delayed_copy(models[1], os.path.join(args.work, "sg13g2_stdcell_delayed.v"),
                             r"\bbuf \((Q|Q_N), ", r"buf #0.05 (\1, ",
                             lambda part: "ihp_dff" in part or "ihp_latch" in part)
    sram_core = delayed_copy(sram_core, os.path.join(args.work, "sram_core_delayed.v"),
                             r"\bassign A_DOUT\s*=", "assign #0.05 A_DOUT =")
models += [require(os.path.join(srams, name + ".v")) for name in MACROS]
models.append(sram_core)

# Design sources, package first
if args.netlist:
    design = [require(os.path.abspath(path)) for path in args.netlist]
    kind = "netlist " + ", ".join(shown(path) for path in design)
else:
    package = require(os.path.join(args.rtl, "eq_pkg.sv"))
    others = sorted(os.path.join(args.rtl, name) for name in os.listdir(args.rtl)
                    if name.endswith(".sv") and name != "eq_pkg.sv")
    design = [package] + others
    kind = "RTL of %d files in %s" % (len(design), shown(os.path.abspath(args.rtl)))
case = os.path.abspath(args.case)
expected = "%s_s%d.hex" % ("round" if rounding else "soft", args.soft_shift)
for name in ("bursts.hex", "estimates.hex", expected):
    require(os.path.join(case, name))

# Bursts in the case, for the size of the bench's tables
with open(require(os.path.join(case, "info.txt"))) as handle:
    fields = handle.read().split()
if len(fields) != 2 or fields[0] != "bursts" or not fields[1].isdigit():
    fail("cannot read %s" % os.path.join(case, "info.txt"))
bursts = int(fields[1])
print("xcheck: %s, case %s" % (kind, shown(case)))

# Revision and SOFT_SHIFT, which only a run that names them passes to the bench
options = []
if args.revision != "base" or args.soft_shift != 0:
    options = ["+expected=" + expected]
    if args.soft_shift != 0:
        options.append("+soft_shift=%d" % args.soft_shift)
    print("xcheck: %s revision at SOFT_SHIFT %d, soft words from %s" % (args.revision, args.soft_shift, expected))
options.append("+version=%02x" % VERSIONS[args.revision])
if release13:
    options.append("+soft_stall")
    print("xcheck: design version %02x, STATUS with SOFT_STALL read after reset and after the burst"
          % VERSIONS[args.revision])

# Build
# The bench goes first, so that its timescale holds for the design files, which set none.
image = os.path.join(args.work, "xcheck.vvp")
build_log = os.path.join(args.work, "build.log")
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", image, require(BENCH)] + design + models
print("xcheck: building with iverilog")
result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(build_log, "w") as handle:
    handle.write(" ".join(command) + "\n" + result.stdout)
lines = result.stdout.splitlines()
notices = [line for line in lines if any(known in line for known in KNOWN_NOTICES)]
others = [line for line in lines if line not in notices]
for line in others[:20]:
    print("  " + line)
if result.returncode != 0 or not os.path.isfile(image):
    fail("iverilog stopped (exit %d), see %s" % (result.returncode, build_log))
print("xcheck: built in %.0f s, %d known notices of Icarus left out" % (time.time() - started, len(notices)))

# Simulate
sim_log = os.path.join(args.work, "sim.log")
print("xcheck: simulating")
try:
    result = subprocess.run(["vvp", "-n", image, "+case=" + case, "+bursts=%d" % bursts] + options,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail("simulation ran past %.0f s" % args.timeout)
with open(sim_log, "w") as handle:
    handle.write(result.stdout)
verdict = None
for line in result.stdout.splitlines():
    if line.startswith("XCHECK "):
        verdict = line
    elif line.startswith("xcheck: "):
        print(line)
    elif line.strip() and "$finish called" not in line:
        print("  " + line)

# Verdict
elapsed = time.time() - started
if result.returncode != 0 or verdict is None:
    fail("simulation gave no verdict (exit %d), see %s" % (result.returncode, sim_log))
if verdict != "XCHECK PASS":
    print(verdict)
    fail("after %.0f s, see %s" % (elapsed, sim_log))
print("xcheck: PASS in %.0f s" % elapsed)
