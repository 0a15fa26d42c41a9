#!/usr/bin/env python3
# Power estimate of a candidate top

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

import power_split

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
THREADS = 8
PARTITION = power_split.PARTITION
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
         "RM_IHPSG13_1P_256x16_c2_bm_bist"]
CORNER = "typ_1p20V_25C"
BENCH = ["tb/tb_pkg.sv", "tb/reset_control.sv", "tb/burst_driver.sv", "tb/estimate_driver.sv", "tb/soft_monitor.sv",
         "tb/reg_host.sv", "tb/edge_eq_tb.sv"]
PERIOD_NS = 7.3

# At most this share of the top's own cell pins may be left without simulated activity
UNANNOTATED_LIMIT = 0.01

# Kinds of power_split.py, merged into the groups that the estimate is calibrated by
GROUPS = collections.OrderedDict([
    ("clock tree", ["clock tree"]),
    ("registers", ["registers", "spare flops"]),
    ("logic", ["logic", "other spares", "tie cells", "antenna diodes"]),
    ("buffers", ["timing buffers", "hold buffers"]),
    ("SRAMs", ["SRAMs"]),
])

# Sign-off over estimate for each group, from the 1.2 top's global-route database (5_1_grt.odb of the 1.2 top's
# build) against the 1.2 top's sign-off run (64.56 mW, split as in runs/power_12.rst). The same workload on the
# routed 1.2 database with the flow's extracted SPEF lands within 0.2% in every group, but with global-route
# parasitics on that same database the groups keep these ratios. The global route's wire model overstates the short
# nets of the logic and the clock tree and understates the long nets that the timing buffers drive, so each group has
# its own factor.
CALIBRATION = {"clock tree": 0.9664, "registers": 0.9983, "logic": 0.9251, "buffers": 1.1203, "SRAMs": 0.9981}


class EstimateError(Exception):
    pass


def say(text):
    print("estimate: " + text, flush=True)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise EstimateError("no %s (%s)" % (what, path))
    return os.path.abspath(path)


def run(command, log, cwd=None, environment=None, timeout=None):
    started = time.time()
    with open(log, "w") as stream:
        try:
            code = subprocess.call(command, cwd=cwd, env=dict(os.environ, **(environment or {})), stdout=stream,
                                   stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise EstimateError("%s ran past %d s, see %s" % (command[0], timeout, log))
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    failed = [line for line in lines if "FAIL" in line or line.startswith("Error") or "[ERROR" in line
              or line.startswith("%Error")]
    if code != 0 or failed:
        for line in lines[-12:]:
            print("    " + line)
        raise EstimateError("%s stopped (exit %d)%s, see %s"
                            % (command[0], code, ": " + failed[0] if failed else "", log))
    return lines, time.time() - started


def platform():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(home, "platforms", "ihp-sg13g2")


def kit(*parts):
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", *parts)


# Copy each macro's typical Liberty with its clock-to-output arcs made combinational
# OpenSTA's activity search stops at a rising_edge arc of a cell with no sequential group, so the simulated activity
# of the SRAM and partition outputs, and of the cells that they drive, would go unused (1,048 pins of the 1.2 top).
def combinational_copy(source, work):
    with open(source) as stream:
        text = stream.read()
    text, count = re.subn(r"(timing_type\s*:\s*)rising_edge(\s*;)", r"\1combinational\2", text)
    target = os.path.join(work, os.path.basename(source))
    with open(target, "w") as stream:
        stream.write(text)
    say("%s: %d clock-to-output arcs made combinational" % (os.path.basename(source), count))
    return target


def liberty_files(work, partition_liberty):
    files = [need(os.path.join(platform(), "lib", "sg13g2_stdcell_%s.lib" % CORNER), "standard cell Liberty")]
    for name in SRAMS:
        source = os.path.join(platform(), "lib", "%s_%s.lib" % (name, CORNER))
        if not os.path.isfile(source):
            source = need(kit("sg13g2_sram", "lib", "%s_%s.lib" % (name, CORNER)), "SRAM Liberty")
        files.append(combinational_copy(source, work))
    files.append(combinational_copy(need(partition_liberty, "partition Liberty"), work))
    return files


def openroad(stage, arguments, work, liberty):
    environment = {"ESTIMATE_STAGE": stage, "ESTIMATE_OUT": work, "ESTIMATE_DB": arguments.db,
                   "ESTIMATE_LIBERTY": " ".join(liberty), "ESTIMATE_SPEF": arguments.spef or "",
                   "ESTIMATE_SDC": arguments.sdc, "ESTIMATE_ACTIVITY": os.path.join(work, "activity.tsv"),
                   "ESTIMATE_RC": os.path.join(platform(), "setRC.tcl"), "ESTIMATE_PARTITION": PARTITION}
    command = ["openroad", "-no_splash", "-threads", str(THREADS), "-exit", os.path.join(HERE, "estimate.tcl")]
    lines, seconds = run(command, os.path.join(work, stage + ".log"), environment=environment, timeout=1200)
    for line in lines:
        if line.startswith("estimate: ") and "UNANNOTATED" not in line:
            print("    " + line[10:], flush=True)
    return lines, seconds


# Build the cell models: the kit's Liberty functions, the clock gate model of the trace harness
def cell_models(work, liberty, netlist):
    cells = os.path.join(work, "cells.v")
    run(["yosys", "-q", "-p", "read_liberty -ignore_miss_func %s; write_verilog -noattr %s" % (liberty, cells)],
        os.path.join(work, "cells.log"))
    with open(cells) as stream:
        modeled = set(re.findall(r"^module (\w+)\(", stream.read(), re.M))
    gate_model = need(os.path.join(ROOT, "tests", "trace", "sg13g2_slgcp_1.sv"), "clock gate model")
    with open(gate_model) as stream:
        modeled |= set(re.findall(r"^module (\w+)", stream.read(), re.M))
    with open(netlist) as stream:
        used = set(re.findall(r"^ (sg13g2_\w+) ", stream.read(), re.M))
    unmodeled = sorted(used - modeled)
    if unmodeled:
        raise EstimateError("no simulation model for %s" % ", ".join(unmodeled))
    return [cells, gate_model]


# Rename the netlist's top and wrap it
# Verilator 5.046 stops with an internal error in V3Localize when a traced net is the bench's clock, which the bench
# toggles in a forked loop. The wrapper therefore passes both clocks on through a nonblocking copy (the bench drives
# every input on the falling edge, so the copy's delta delay moves nothing), and only the netlist below it is traced.
# Verilator traces a module's nets by the line that instantiates it, so the wrapper's instance line stays traced.
def wrap(netlist, work):
    with open(netlist) as stream:
        text = stream.read()
    header = text[:text.index(";") + 1]
    if not header.startswith("module edge_eq ("):
        raise EstimateError("%s does not begin with module edge_eq" % netlist)
    ports = re.findall(r"^ (input|output)( \[\d+:\d+\])? (\w+);$", text[:text.index("\n wire ")], re.M)
    renamed = os.path.join(work, "netlist_renamed.v")
    with open(renamed, "w") as stream:
        stream.write(text.replace("module edge_eq (", "module edge_eq_netlist (", 1))
    wrapper = os.path.join(work, "wrapper.sv")
    lines = [header] + [" %s%s %s;" % port for port in ports] + [
        " logic clock_copy;", " logic register_clock_copy;", "",
        " always @(clk) clock_copy <= clk;", " always @(reg_clk) register_clock_copy <= reg_clk;"]
    traced_from = len("\n".join(lines).splitlines()) + 1
    lines += [" edge_eq_netlist u_netlist (.clk(clock_copy), .reg_clk(register_clock_copy), .*);", "endmodule", ""]
    with open(wrapper, "w") as stream:
        stream.write("\n".join(lines))
    control = os.path.join(work, "trace.vlt")
    with open(control, "w") as stream:
        stream.write('`verilator_config\ntracing_off -file "tb/*"\ntracing_off -file "%s" -lines 1-%d\n'
                     'no_inline -module "edge_eq_netlist"\n' % (wrapper, traced_from - 1))
    dump = os.path.join(work, "dump.sv")
    with open(dump, "w") as stream:
        stream.write("module activity_dump;\n  string path;\n\n  initial begin\n"
                     "    if ($value$plusargs(\"saif=%s\", path)) begin\n      $dumpfile(path);\n"
                     "      $dumpvars(0, edge_eq_tb.dut);\n    end\n  end\nendmodule\n\n"
                     "bind edge_eq_tb activity_dump activity_dump();\n")
    return [control, dump, wrapper, renamed]


# Copy the partition's RTL, with the rounding patch for the rounding top
def partition_rtl(work, revision):
    folder = os.path.join(work, "partition", "rtl")
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    names = ["eq_pkg.sv", "clock_gate.sv"] + sorted(name for name in os.listdir(os.path.join(ROOT, "rtl"))
                                                      if name.startswith("trellis_") and name.endswith(".sv"))
    for name in names:
        shutil.copy(need(os.path.join(ROOT, "rtl", name), "partition RTL"), folder)
    if revision == "eco13":
        run(["patch", "--no-backup-if-mismatch", "-d", os.path.dirname(folder), "-p1", "-i",
             need(os.path.join(ROOT, "eco", "soft_rounding.patch"), "rounding patch")],
            os.path.join(work, "patch.log"))
        say("partition RTL with eco/soft_rounding.patch")
    return [os.path.join(folder, name) for name in names]


def build(arguments, work, liberty, netlist, obj):
    sources = [os.path.join(ROOT, path) for path in BENCH]
    for path in sources:
        need(path, "bench file")
    sources += wrap(netlist, work) + partition_rtl(work, arguments.rev)
    sources += cell_models(work, liberty[0], netlist)
    sources += [need(kit("sg13g2_sram", "verilog", name + ".v"), "SRAM model") for name in SRAMS]
    sources.append(need(kit("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"), "SRAM model"))
    # The control file names the bench by its path from the root, so the bench is given that way
    sources = [os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path for path in sources]
    # Compile without optimization and in small functions. At -O1 the traced netlist took 11 min to build and
    # 10 s to run; at -O0 it takes about 1 min for each.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-DFUNCTIONAL", "--x-assign", "0", "--x-initial", "0", "--trace-saif",
               "--trace-underscore", "--output-split-cfuncs", "1000", "--output-split-ctrace", "1000",
               "--top-module", "edge_eq_tb", "-o", "bench", "--Mdir", obj, "-j", str(THREADS),
               "--build-jobs", str(THREADS), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-Itb", "-Irtl"]
    say("building the bench on the netlist with Verilator (%d files)" % len(sources))
    _, seconds = run(command + sources, os.path.join(work, "build.log"), cwd=ROOT, timeout=1500)
    say("built in %.0f s" % seconds)


def run_bench(arguments, work, obj):
    saif = os.path.join(work, "activity.saif")
    plusargs = ["+test=workload", "+seed=1"] + (["+rev=" + arguments.rev] if arguments.rev else [])
    plusargs += ["+period_ns=%g" % PERIOD_NS]
    say("running the workload: %s" % " ".join(plusargs))
    lines, seconds = run([os.path.join(obj, "bench"), "+verilator+seed+1"] + plusargs + ["+saif=" + saif],
                         os.path.join(work, "bench.log"), cwd=ROOT, timeout=600)
    for line in lines:
        if line.startswith("[") or line.startswith("FIGURE"):
            print("    " + line, flush=True)
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        raise EstimateError("the bench did not pass on the netlist (%s), see %s"
                            % (", ".join(verdicts) or "no verdict", os.path.join(work, "bench.log")))
    ends = [float(match.group(1)) for match in (re.match(r"^\[\s*([\d.]+) ns\]", line) for line in lines) if match]
    say("bench passed in %.0f s, last note at %.1f ns" % (seconds, ends[-1]))
    return saif, ends[-1]


def read_saif(path, scope):
    entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)$")
    stack, names, nets = [], [], {}
    duration = unit = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(True)
                names.append(text.split(" ", 1)[1])
            elif text == "(NET":
                stack.append(False)
            elif text == ")":
                if stack and stack.pop():
                    names.pop()
            elif text.startswith("(DURATION "):
                duration = int(text[10:-1])
            elif text.startswith("(TIMESCALE "):
                unit = {"ps": 1e-12, "ns": 1e-9, "fs": 1e-15}[re.match(r"\(TIMESCALE 1(\w+)\)", text).group(1)]
            elif "/".join(names) == scope:
                match = entry.match(text)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    nets[name] = tuple(int(value) for value in match.group(2, 3, 4, 5))
    if not duration or not unit:
        raise EstimateError("%s has no duration or time scale" % path)
    return nets, duration, unit


def write_activity(saif, end_ns, work):
    nets, duration, unit = read_saif(saif, "edge_eq_tb/dut/u_netlist")
    seconds = duration * unit
    say("activity of %d nets over %.1f ns, from the start of the run to its end%s"
        % (len(nets), seconds * 1e9, "" if end_ns is None else " (the bench's last note at %.1f ns)" % end_ns))
    if end_ns is not None and abs(seconds * 1e9 - end_ns) > PERIOD_NS:
        raise EstimateError("the activity covers %.1f ns, the run %.1f ns" % (seconds * 1e9, end_ns))
    with open(need(os.path.join(work, "clock_nets.txt"), "list of clock nets")) as stream:
        clocks = stream.read().split()
    missing = [name for name in clocks if name not in nets]
    if not clocks or missing or "clk" not in nets or nets["clk"][3] == 0:
        raise EstimateError("the activity has no entries for the clock nets: %d of %d missing (%s)"
                            % (len(missing), len(clocks), ", ".join(missing[:5]) or "clk idle"))
    unknown = sum(1 for values in nets.values() if values[2])
    say("%d clock nets all present, clk toggles %d times (%.4g per second), %d nets unknown for some time"
        % (len(clocks), nets["clk"][3], nets["clk"][3] / seconds, unknown))
    path = os.path.join(work, "activity.tsv")
    with open(path, "w") as stream:
        stream.write("net\tdensity_per_ns\tduty\n")
        for name, (low, high, unknown_time, toggles) in sorted(nets.items()):
            stream.write("%s\t%.6g\t%.6g\n" % (name, toggles / (seconds * 1e9), high / duration))
    return path


def by_group(table):
    power = collections.Counter()
    counts = collections.Counter()
    for row in table.values():
        cell_kind = power_split.kind(row)
        if cell_kind == "partition":
            continue
        for group, kinds in GROUPS.items():
            if cell_kind in kinds:
                power[group] += power_split.milliwatts(row)
                counts[group] += 1
                break
        else:
            raise EstimateError("no group for %s (%s)" % (row["instance"], cell_kind))
    return power, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="the candidate's database after global route")
    parser.add_argument("--sdc", help="its constraints, for port loads and drivers (default: beside the database)")
    parser.add_argument("--spef", help="routed parasitics in place of the global route's")
    parser.add_argument("--rev", choices=["base13", "eco13"], help="the bench's revision (default: the bench's own)")
    parser.add_argument("--partition-mw", type=float, required=True,
                        help="the partition's sign-off figure (25.07 truncating, 25.14 rounding)")
    parser.add_argument("--partition-liberty",
                        default=os.path.join(ROOT, "build", "flow", PARTITION, "views", PARTITION + "_typ.lib"))
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--signoff-split", help="power_split.tcl's session folders of the same top's sign-off run, "
                                                "to print sign-off over estimate by group")
    parser.add_argument("--reuse", action="store_true", help="take the bench that an earlier run in --work built")
    parser.add_argument("--saif", help="activity of the netlist from another simulation of the workload")
    arguments = parser.parse_args()
    started = time.time()

    try:
        arguments.db = need(arguments.db, "database")
        arguments.sdc = need(arguments.sdc or os.path.splitext(arguments.db)[0] + ".sdc", "constraints")
        if arguments.spef:
            arguments.spef = need(arguments.spef, "SPEF")
        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        say("%s, revision %s, partition %.2f mW" % (arguments.db, arguments.rev or "of the bench",
                                                    arguments.partition_mw))
        liberty = liberty_files(work, arguments.partition_liberty)

        # Write the netlist and simulate the workload on it
        netlist = os.path.join(work, "netlist.v")
        obj = os.path.join(work, "obj")
        _, seconds = openroad("netlist", arguments, work, liberty)
        say("netlist written in %.0f s" % seconds)
        if arguments.saif:
            saif, end_ns = need(arguments.saif, "activity file"), None
        else:
            if arguments.reuse:
                need(os.path.join(obj, "bench"), "bench of an earlier run")
            else:
                build(arguments, work, liberty, netlist, obj)
            saif, end_ns = run_bench(arguments, work, obj)
        write_activity(saif, end_ns, work)

        # Compute the power of the top's own cells
        say("computing power in OpenROAD")
        lines, seconds = openroad("power", arguments, work, liberty)
        left, pins = [int(value) for value in re.search(r"UNANNOTATED (\d+) of (\d+)", "\n".join(lines)).groups()]
        say("%d of %d pins of the top's own cells without simulated activity (%.3f%%, at most %.1f%%), %.0f s"
            % (left, pins, 100.0 * left / pins, 100 * UNANNOTATED_LIMIT, seconds))
        if left > UNANNOTATED_LIMIT * pins:
            raise EstimateError("%d of %d pins left unannotated, see %s"
                                % (left, pins, os.path.join(work, "unannotated.txt")))
        table = power_split.read_table(os.path.join(work, "instances.tsv"))
        power, counts = by_group(table)
    except EstimateError as error:
        say("FAIL, %s" % error)
        return 1

    # Compare with a sign-off run
    reference = None
    if arguments.signoff_split:
        signoff = power_split.read_table(os.path.join(arguments.signoff_split, "signoff", "instances.tsv"))
        clocked = power_split.read_table(os.path.join(arguments.signoff_split, "clocked", "instances.tsv"))
        reference, reference_counts = by_group({name: dict(row, group=clocked[name]["group"])
                                                for name, row in signoff.items()})

    # Apply the calibration only to global-route parasitics, which it was measured on
    factors = {group: 1.0 if arguments.spef else CALIBRATION[group] for group in GROUPS}

    # Print the estimate
    print("\n%-12s %7s %12s %10s %12s" % ("group", "cells", "raw mW", "factor", "estimate mW")
          + ("  %7s %12s %8s" % ("cells", "sign-off mW", "ratio") if reference else ""))
    total = 0.0
    for group in GROUPS:
        estimate = power[group] * factors[group]
        total += estimate
        line = "%-12s %7d %12.4f %10.4f %12.4f" % (group, counts[group], power[group], factors[group], estimate)
        if reference:
            line += "  %7d %12.4f %8.4f" % (reference_counts[group], reference[group],
                                           reference[group] / power[group] if power[group] else float("nan"))
        print(line)
    raw = sum(power.values())
    line = "%-12s %7d %12.4f %10s %12.4f" % ("own cells", sum(counts.values()), raw, "", total)
    if reference:
        line += "  %7d %12.4f %8.4f" % (sum(reference_counts.values()), sum(reference.values()),
                                       sum(reference.values()) / raw)
    print(line)
    print("%-12s %7s %12s %10s %12.4f" % ("partition", "", "", "", arguments.partition_mw))
    print("%-12s %7s %12s %10s %12.4f\n" % ("total", "", "", "", total + arguments.partition_mw))
    with open(os.path.join(work, "estimate.tsv"), "w") as stream:
        stream.write("group\tcells\traw_mw\tfactor\testimate_mw\n")
        for group in GROUPS:
            stream.write("%s\t%d\t%.6f\t%.6f\t%.6f\n" % (group, counts[group], power[group], factors[group],
                                                         power[group] * factors[group]))
        stream.write("partition\t1\t%.6f\t1\t%.6f\n" % (arguments.partition_mw, arguments.partition_mw))
    say("ESTIMATE %.2f mW (own cells %.2f mW, partition %.2f mW) in %.0f s"
        % (total + arguments.partition_mw, total, arguments.partition_mw, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
