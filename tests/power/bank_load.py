#!/usr/bin/env python3
# Register bank load measurement

import argparse
import csv
import io
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
HARNESS = REPOSITORY / 'tests' / 'power' / 'bank_load.sv'
GATES_CSV = REPOSITORY / 'tests' / 'power' / 'bank_gates.csv'
GENERATOR = 'tests/power/bank_load.py --write'

# Release 1.3 is the frozen RTL of its release commit with the patches that its truncating revision applied there
RELEASE13_COMMIT = '11d69ee'
RELEASE13_PATCHES = ('eco/soft_stall.patch', 'eco/design_version_02.patch')

BENCH_FILES = ('tb_pkg.sv', 'reset_control.sv', 'burst_driver.sv', 'estimate_driver.sv', 'soft_monitor.sv',
               'reg_host.sv', 'edge_eq_tb.sv')
BENCH_ARGUMENTS = ('+verilator+seed+1', '+test=workload', '+seed=1', '+rev=base13', '+period_ns=7.3')
SRAMS = ('RM_IHPSG13_1P_256x48_c2_bm_bist', 'RM_IHPSG13_1P_256x32_c2_bm_bist', 'RM_IHPSG13_1P_64x64_c2_bm_bist',
         'RM_IHPSG13_1P_256x16_c2_bm_bist')
CELL_MODELS = ('sg13g2_slgcp_1.sv', 'sg13g2_tiehi.sv', 'sg13g2_tielo.sv')
PARTITION = 'trellis_core'
INSTANCE = 'edge_eq_tb.dut.'

# Suggest a gate for a clk bank of at least this many flops that loads in under half the cycles
GATE_FLOPS = 5
GATE_FRACTION = 0.5

THREADS = 4


class Failure(Exception):
    pass


def say(text):
    print(f'[banks] {text}', flush=True)


def shown(path):
    path = Path(path).absolute()
    return path.relative_to(REPOSITORY) if path.is_relative_to(REPOSITORY) else path


def run_logged(command, log, cwd, what):
    with open(log, 'w') as output:
        output.write(' '.join(str(part) for part in command) + '\n')
        output.flush()
        result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:], file=sys.stderr)
        raise Failure(f'{what} failed with exit code {result.returncode}, see {log}')


def kit_path(*parts):
    pdk = os.environ.get('PDK_ROOT')
    if not pdk:
        raise Failure('PDK_ROOT is not set')
    path = Path(pdk, 'ihp-sg13g2', 'libs.ref', *parts)
    if not path.is_file():
        raise Failure(f'{path} is missing')
    return path


def rtl_files(rtl):
    package = rtl / 'eq_pkg.sv'
    if not package.is_file():
        raise Failure(f'{package} is missing')
    return [package] + sorted(path for path in rtl.glob('*.sv') if path != package)


def committed(name):
    result = subprocess.run(['git', '-C', str(REPOSITORY), 'show', f'{RELEASE13_COMMIT}:{name}'], capture_output=True)
    if result.returncode != 0:
        raise Failure(f'cannot read {name} at commit {RELEASE13_COMMIT}: {result.stderr.decode().strip()}')
    return result.stdout


# Copy the frozen RTL from its commit and patch it as release 1.3 did
def release13_rtl(build):
    folder = build / 'release13'
    rtl = folder / 'rtl'
    if folder.exists():
        subprocess.run(['rm', '-rf', str(folder)], check=True)
    rtl.mkdir(parents=True)
    listing = subprocess.run(['git', '-C', str(REPOSITORY), 'ls-tree', '--name-only', RELEASE13_COMMIT, 'rtl/'],
                             capture_output=True, text=True)
    names = [name for name in listing.stdout.split() if name.endswith('.sv')]
    if listing.returncode != 0 or not names:
        raise Failure(f'cannot list rtl/ at commit {RELEASE13_COMMIT}: {listing.stderr.strip()}')
    for name in names:
        (folder / name).write_bytes(committed(name))
    for patch in RELEASE13_PATCHES:
        result = subprocess.run(['patch', '--no-backup-if-mismatch', '-d', str(folder), '-p1'],
                                input=committed(patch), capture_output=True)
        if result.returncode != 0:
            raise Failure(f'{patch} does not apply to rtl/ of {RELEASE13_COMMIT}: {result.stdout.decode().strip()}')
    say(f'release 1.3 RTL: rtl/ of {RELEASE13_COMMIT} with {", ".join(RELEASE13_PATCHES)} in {shown(rtl)}')
    return rtl


# Synthesize the top with the partition as a black box and list its flops
# Each flop carries every name of its output bit and of its clock bit, so that a register is found under any alias.
def flops_of(rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    libraries = [kit_path('sg13g2_stdcell', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')]
    libraries += [kit_path('sg13g2_sram', 'lib', f'{name}_typ_1p20V_25C.lib') for name in SRAMS]
    netlist = work / 'flops.json'
    script = work / 'flops.ys'
    lines = [f'read_liberty -lib {library}' for library in libraries]
    lines.append(f'read_slang --blackboxed-module {PARTITION} ' + ' '.join(str(path) for path in rtl_files(rtl)))
    lines += ['hierarchy -top edge_eq', 'synth -top edge_eq -flatten', f'write_json {netlist}']
    script.write_text('\n'.join(lines) + '\n')
    say(f'synthesizing {shown(rtl)} for its flops')
    start = time.monotonic()
    run_logged(['yosys', '-q', '-l', work / 'yosys.log', '-s', script], work / 'yosys.out', REPOSITORY, 'Yosys')
    module = json.loads(netlist.read_text())['modules']['edge_eq']

    aliases = {}
    for name, net in module['netnames'].items():
        if net.get('hide_name'):
            continue
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append(f'{name}[{index}]')
    flops = []
    for name, cell in module['cells'].items():
        if not cell['type'].startswith('$_') or 'DFF' not in cell['type']:
            continue
        output = cell['connections']['Q'][0]
        clock = cell['connections']['C'][0]
        flops.append({'bit': output, 'names': sorted(aliases.get(output, [name])),
                      'clocks': [alias.rsplit('[', 1)[0] for alias in aliases.get(clock, [])]})
    say(f'{len(flops)} flops outside the partition ({time.monotonic() - start:.1f} s)')
    return module['netnames'], flops


# Build the locked testbench with the RTL and the harness, with the sign-off bench's options
# Every path is absolute, because Verilator looks for a relative source file in the include folders first.
def build_bench(rtl, work, defines, harness):
    work.mkdir(parents=True, exist_ok=True)
    objects = work / 'obj'
    sources = [kit_path('sg13g2_sram', 'verilog', f'{name}.v') for name in SRAMS]
    sources.append(kit_path('sg13g2_sram', 'verilog', 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'))
    sources += [REPOSITORY / 'tests' / 'trace' / name for name in CELL_MODELS]
    sources += rtl_files(rtl.resolve())
    sources += [REPOSITORY / 'tb' / name for name in BENCH_FILES]
    sources.append(harness)
    command = ['verilator', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-Wno-ZERODLY', '-DFUNCTIONAL', '-DUNIT_DELAY=']
    command += [f'-D{define}' for define in defines]
    command += ['--Mdir', objects, '--cc', '--main', '--exe', '--prefix', 'Vbench', '--top-module', 'edge_eq_tb',
                '-o', 'bench', '--x-initial', 'unique', '--x-assign', 'unique', '--output-groups', str(THREADS),
                '--output-split-cfuncs', '1000', f'-I{REPOSITORY / "tb"}', f'-I{rtl.resolve()}']
    command += sources
    say(f'building the testbench on {shown(rtl)} into {shown(work)}')
    start = time.monotonic()
    run_logged(command, work / 'verilate.log', REPOSITORY, 'Verilator')
    run_logged(['make', '-s', '-C', objects, '-f', 'Vbench.mk', f'-j{THREADS}', 'OPT_FAST=-O1', 'OPT_GLOBAL=-O1',
                'OBJCACHE='], work / 'compile.log', REPOSITORY, 'the C++ build')
    say(f'built in {time.monotonic() - start:.1f} s')
    return objects / 'bench'


def run_bench(binary, work):
    say('running ' + ' '.join(BENCH_ARGUMENTS[1:4]))
    log = work / 'run.log'
    run_logged([binary] + list(BENCH_ARGUMENTS), log, REPOSITORY, 'the workload run')
    text = log.read_text()
    if 'BENCH PASS' not in text:
        raise Failure(f'the workload run did not pass, see {log}')
    for line in text.splitlines():
        if line.startswith('FIGURE'):
            say(line)
    return text.splitlines()


def register_bits(netnames, prefix, register, width):
    full = f'{prefix}{register}'
    if full in netnames:
        return [bit for bit in netnames[full]['bits'] if isinstance(bit, int)]

    # An element of a packed array, which the netlist keeps as one vector
    element = re.fullmatch(r'(.+)\[(\d+)\]', full)
    if element and element.group(1) in netnames:
        index = int(element.group(2))
        bits = netnames[element.group(1)]['bits'][index * width:(index + 1) * width]
        return [bit for bit in bits if isinstance(bit, int)]
    raise Failure(f'register {full} is not in the synthesized netlist')


def read_banks(lines, netnames, flops):
    banks = []
    seen = set()
    for line in lines:
        if not line.startswith('BANK\t'):
            continue
        _, path, module, bank, clock, bits, registers, condition, cycles, loads, changes = line.split('\t')
        instance = path.removeprefix(INSTANCE).rsplit('.', 1)[0] if path.count('.') > 2 else ''
        prefix = f'{instance}.' if instance else ''
        key = (instance, bank)
        if key in seen:
            raise Failure(f'bank {bank} of {instance or "edge_eq"} is counted twice')
        seen.add(key)
        names = [name.strip() for name in registers.strip('{}').split(',')]
        entry = {'module': module, 'instance': instance, 'bank': bank, 'clock': clock, 'bits': int(bits),
                 'registers': ' '.join(names), 'condition': condition, 'cycles': int(cycles), 'loads': int(loads),
                 'changes': int(changes), 'every_cycle': condition == "1'b1", 'flops': 0, 'shared': 0}
        if entry['cycles'] == 0:
            raise Failure(f'the counter of bank {bank} in {instance or "edge_eq"} read no {clock} cycles')
        if entry['changes'] > entry['loads']:
            raise Failure(f'bank {bank} in {instance or "edge_eq"} changed in {entry["changes"]} cycles but its '
                          f'condition "{condition}" held in only {entry["loads"]}')
        entry['bit_ids'] = set()
        for name in names:
            entry['bit_ids'].update(register_bits(netnames, prefix, name, entry['bits']))
        banks.append(entry)
    if not banks:
        raise Failure('the run printed no bank counts, is the harness bound?')

    # Give each flop to the first bank that holds it
    unassigned = []
    for flop in flops:
        owners = [entry for entry in banks if flop['bit'] in entry['bit_ids']]
        if not owners:
            unassigned.append(flop['names'][0])
            continue
        owners[0]['flops'] += 1
        for entry in owners[1:]:
            entry['shared'] += 1
    if unassigned:
        raise Failure(f'{len(unassigned)} flops belong to no bank, for example {", ".join(unassigned[:8])}')
    for entry in banks:
        if entry['flops'] == 0 and entry['shared'] == 0:
            say(f'note: bank {entry["bank"]} of {entry["instance"] or "edge_eq"} has no flop left after synthesis')
    return banks


def fraction(entry):
    return entry['loads'] / entry['cycles']


def print_table(banks, gates):
    header = f'{"module":<10} {"bank":<18} {"flops":>5} {"clock":<7} {"load":>7} {"change":>7}  gate'
    print(header)
    print('-' * len(header))
    for entry in banks:
        load = 'every' if entry['every_cycle'] else f'{fraction(entry):7.4f}'
        change = entry['changes'] / entry['cycles']
        gate = gates.get((entry['instance'], entry['bank']), '')
        print(f'{entry["module"]:<10} {entry["bank"]:<18} {entry["flops"]:>5} {entry["clock"]:<7} {load:>7} '
              f'{change:7.4f}  {gate}')


def write_bank_table(banks, gates, path):
    with open(path, 'w', newline='') as output:
        writer = csv.writer(output)
        writer.writerow(['module', 'instance', 'bank', 'registers', 'clock', 'bits', 'flops', 'condition', 'cycles',
                         'loads', 'load_fraction', 'change_fraction', 'every_cycle', 'gate'])
        for entry in banks:
            writer.writerow([entry['module'], entry['instance'] or '.', entry['bank'], entry['registers'],
                             entry['clock'], entry['bits'], entry['flops'], entry['condition'], entry['cycles'],
                             entry['loads'], f'{fraction(entry):.4f}', f'{entry["changes"] / entry["cycles"]:.4f}',
                             'yes' if entry['every_cycle'] else 'no',
                             gates.get((entry['instance'], entry['bank']), '')])
    say(f'bank table in {shown(path)}')


# Name the bank that a gate clocks: u_gate_<bank>, with the index of a generate loop around it
def gate_bank(path):
    parts = path.split('.')
    name = parts[-1].removeprefix('u_gate_')
    if name == parts[-1]:
        raise Failure(f'clock gate {path} is not named u_gate_<bank>')
    loop = re.fullmatch(r'g_\w+\[(\d+)\]', parts[-2]) if len(parts) > 1 else None
    if loop:
        return '.'.join(parts[:-2]), f'{name}_{loop.group(1)}'
    return '.'.join(parts[:-1]), name


def read_gates(lines, flops):
    gates = []
    for line in lines:
        if not line.startswith('GATE\t'):
            continue
        _, path, cycles, loads = line.split('\t')
        path = path.removeprefix(INSTANCE).removesuffix('.u_gate_load')
        if path.startswith('u_trellis.'):
            continue
        instance, bank = gate_bank(path)
        count = sum(1 for flop in flops if f'{path}.gated_clk' in flop['clocks'])
        if int(cycles) == 0:
            raise Failure(f'the counter of clock gate {path} read no clk cycles')
        if count == 0:
            raise Failure(f'clock gate {path} clocks no flop')
        gates.append({'path': path, 'instance': instance, 'bank': bank, 'cycles': int(cycles), 'loads': int(loads),
                      'flops': count})
    if not gates:
        raise Failure('the gated run printed no gate counts, is the harness bound?')
    return gates


def check_gates(gates, banks):
    by_key = {(entry['instance'], entry['bank']): entry for entry in banks}
    for gate in gates:
        entry = by_key.get((gate['instance'], gate['bank']))
        if entry is None:
            raise Failure(f'clock gate {gate["path"]} names bank {gate["bank"]}, which release 1.3 does not have in '
                          f'{gate["instance"]}')
        if entry['every_cycle']:
            raise Failure(f'clock gate {gate["path"]} clocks bank {gate["bank"]}, which loads in every cycle')
        if (gate['cycles'], gate['loads']) != (entry['cycles'], entry['loads']):
            raise Failure(f'clock gate {gate["path"]} is enabled in {gate["loads"]} of {gate["cycles"]} cycles, '
                          f'release 1.3 loads bank {gate["bank"]} in {entry["loads"]} of {entry["cycles"]}')
        if gate['flops'] != entry['flops'] + entry['shared']:
            raise Failure(f'clock gate {gate["path"]} clocks {gate["flops"]} flops, release 1.3 bank '
                          f'{gate["bank"]} has {entry["flops"]}')
    say(f'each of the {len(gates)} gates is enabled in exactly the cycles in which release 1.3 loads its bank')


def gates_text(gates, banks):
    by_key = {(entry['instance'], entry['bank']): entry for entry in banks}
    output = io.StringIO()
    output.write(f'# Generated by {GENERATOR} from the gated RTL on the workload run, do not edit\n')
    writer = csv.writer(output, lineterminator='\n')
    writer.writerow(['gate', 'bank', 'flops', 'load_fraction'])
    for gate in sorted(gates, key=lambda gate: gate['path']):
        entry = by_key[(gate['instance'], gate['bank'])]
        writer.writerow([gate['path'], f'{entry["module"]}.{entry["registers"].replace(" ", "+")}', gate['flops'],
                         f'{gate["loads"] / gate["cycles"]:.4f}'])
    return output.getvalue()


def summary(banks, gates):
    clk_flops = sum(entry['flops'] for entry in banks if entry['clock'] == 'clk')
    gated = {(gate['instance'], gate['bank']) for gate in gates}
    gated_flops = sum(entry['flops'] for entry in banks if (entry['instance'], entry['bank']) in gated)
    every = sum(entry['flops'] for entry in banks if entry['every_cycle'])
    say(f'{sum(entry["flops"] for entry in banks)} flops in {len(banks)} banks, {clk_flops} on clk, '
        f'{every} loading in every cycle')
    if gates:
        say(f'{len(gates)} gates clock {gated_flops} flops')
    for entry in banks:
        if (entry['clock'] == 'clk' and not entry['every_cycle'] and entry['flops'] >= GATE_FLOPS
                and fraction(entry) < GATE_FRACTION and (entry['instance'], entry['bank']) not in gated):
            say(f'note: {entry["instance"]} bank {entry["bank"]} ({entry["flops"]} flops, load {fraction(entry):.4f}) '
                f'has no gate')


def main():
    parser = argparse.ArgumentParser(description='Measure how often each register bank of the top loads on the '
                                                 'sustained workload, for release 1.3 and for the gated RTL.')
    parser.add_argument('--build', default=str(REPOSITORY / 'build' / 'power' / 'banks'), help='build folder')
    parser.add_argument('--rtl', default=str(REPOSITORY / 'rtl'), help='gated RTL folder (default: rtl/)')
    parser.add_argument('--release13-only', action='store_true', help='measure release 1.3 alone')
    parser.add_argument('--harness', default=str(HARNESS), help='bind file (default: tests/power/bank_load.sv)')
    parser.add_argument('--write', action='store_true', help=f'write {shown(GATES_CSV)} instead of comparing with it')
    arguments = parser.parse_args()
    build = Path(arguments.build).resolve()
    harness = Path(arguments.harness).resolve()
    start = time.monotonic()

    try:
        # Measure the banks of release 1.3
        rtl13 = release13_rtl(build)
        netnames, flops13 = flops_of(rtl13, build / 'release13' / 'synth')
        lines = run_bench(build_bench(rtl13, build / 'release13' / 'bench', [], harness),
                          build / 'release13' / 'bench')
        banks = read_banks(lines, netnames, flops13)

        # Measure the gates of the new RTL
        gates = []
        if not arguments.release13_only:
            rtl = Path(arguments.rtl)
            _, flops = flops_of(rtl, build / 'gated' / 'synth')
            lines = run_bench(build_bench(rtl, build / 'gated' / 'bench', ['BANK_LOAD_GATES'], harness),
                              build / 'gated' / 'bench')
            gates = read_gates(lines, flops)
            check_gates(gates, banks)

        names = {(gate['instance'], gate['bank']): gate['path'] for gate in gates}
        print_table(banks, names)
        write_bank_table(banks, names, build / 'banks13.csv')
        summary(banks, gates)

        # Keep the gate list with the RTL
        if gates:
            text = gates_text(gates, banks)
            (build / 'bank_gates.csv').write_text(text)
            if arguments.write:
                GATES_CSV.write_text(text)
                say(f'wrote {shown(GATES_CSV)}')
            elif not GATES_CSV.is_file() or GATES_CSV.read_text() != text:
                raise Failure(f'{shown(GATES_CSV)} differs from the gates measured now in {build / "bank_gates.csv"}')
            else:
                say(f'{shown(GATES_CSV)} matches the gated RTL')
    except Failure as failure:
        print(f'BANKS FAIL: {failure}', file=sys.stderr)
        return 1
    print(f'BANKS PASS ({time.monotonic() - start:.1f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
