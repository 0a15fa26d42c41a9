#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import subprocess
import sys
import time
from pathlib import Path

HARNESS = Path(__file__).resolve().parent
TAIL = 32
PARTITION_CHAINS = 8


class ShiftError(Exception):
    pass


def say(text):
    print(f'[scan] {text}', flush=True)


def need(path):
    path = Path(path)
    if not path.is_file():
        raise ShiftError(f'{path} is missing')
    return path


def run(command, log, cwd=None):
    with open(log, 'w') as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ShiftError(f'{command[0]} failed, see {log}:\n' + '\n'.join(tail))


def read_chains(path):
    chains = {}
    for line in need(path).read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith('#'):
            chains[int(fields[0])] = (fields[1], int(fields[2]))
    if sorted(chains) != list(range(9)):
        raise ShiftError(f'{path} lists chains {sorted(chains)}, not 0 to 8')
    return chains


def memory_models(netlists, sram_dir, work):
    # Memories as their Liberty ports with every output at 0, since no shift path passes through them
    names = sorted({name for netlist in netlists
                    for name in re.findall(r'^\s*(RM_IHPSG13_\w+)\s', netlist.read_text(), re.M)})
    libraries = [need(Path(sram_dir) / f'{name}_typ_1p20V_25C.lib') for name in names]
    stubs = work / 'memory_ports.v'
    reads = '; '.join(f'read_liberty -lib {library}' for library in libraries)
    run(['yosys', '-q', '-p', f'{reads}; write_verilog -blackboxes -noattr {stubs}'], work / 'memories.log')
    text = re.sub(r'^(\s*)output (\[[^\]]*\] )?(\w+);$', r"\g<0>\n\1assign \3 = '0;", stubs.read_text(), flags=re.M)
    models = work / 'memories.v'
    models.write_text(text)
    say(f'memory models: {", ".join(names)}')
    return models


def build(args, work):
    # Cells from Liberty, without the clock gates, which have no function there
    netlists = [need(args.partition), need(args.top)]
    cells = work / 'cells.v'
    run(['yosys', '-q', '-p', f'read_liberty -ignore_miss_func {need(args.cell_lib)}; write_verilog -noattr {cells}'],
        work / 'cells.log')
    say(f'cell models from {Path(args.cell_lib).name}')
    memories = memory_models(netlists, args.sram_dir, work)

    # Compile the harness with both netlists
    say('compiling with Verilator')
    sources = [HARNESS / 'shift_tb.sv', HARNESS / 'clock_gates.sv', cells, memories] + netlists
    command = ['verilator', '--binary', '--timing', '--timescale', '1ns/100ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'shift_tb', '--build-jobs', str(args.jobs), '-Mdir', str(work / 'obj'), '-o', 'shift_tb']
    run(command + [str(source) for source in sources], work / 'verilator.log')
    return work / 'obj' / 'shift_tb'


def patterns(chains):
    # Random bits, seeded by chain, long enough to fill the longest chain of each clock and show TAIL more bits
    cycles = {clock: max(length for name, length in chains.values() if name == clock) + TAIL
              for clock in ('clk', 'reg_clk')}
    bits = {}
    for chain, (clock, _) in chains.items():
        generator = random.Random(chain)
        bits[chain] = [generator.randrange(2) for _ in range(cycles[clock])]
    return cycles, bits


def measured_delays(pattern, response):
    # Every delay at which the response repeats the pattern over at least TAIL bits
    count = len(pattern)
    return [delay for delay in range(count - TAIL + 1)
            if all(response[cycle] == pattern[cycle - delay] for cycle in range(delay, count))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--partition', required=True, help='stitched netlist of trellis_core')
    parser.add_argument('--top', required=True, help='stitched netlist of edge_eq')
    parser.add_argument('--chains', required=True, help='chain lengths that the top\'s stitching wrote')
    parser.add_argument('--cell-lib', required=True)
    parser.add_argument('--sram-dir', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        chains = read_chains(args.chains)
        binary = build(args, work)
        built = time.monotonic()
        say(f'built in {built - start:.0f} s')

        # Write the stimulus: chains 0 to 7 first on clk, then chain 8 on reg_clk
        cycles, bits = patterns(chains)
        lines = []
        for cycle in range(cycles['clk']):
            lines.append(''.join(str(bits[chain][cycle]) if chain < PARTITION_CHAINS else '0' for chain in range(8, -1, -1)))
        for cycle in range(cycles['reg_clk']):
            lines.append(''.join(str(bits[chain][cycle]) if chain == 8 else '0' for chain in range(8, -1, -1)))
        stimulus = work / 'stimulus.mem'
        stimulus.write_text('\n'.join(lines) + '\n')
        response = work / 'response.txt'
        response.unlink(missing_ok=True)

        # Shift at 20 MHz
        say(f'shifting {cycles["clk"]} cycles on clk, then {cycles["reg_clk"]} on reg_clk')
        run([str(binary), f'+stimulus={stimulus}', f'+response={response}', f'+clk_cycles={cycles["clk"]}',
             f'+reg_cycles={cycles["reg_clk"]}'], work / 'run.log')
        rows = need(response).read_text().split()
        if len(rows) != len(lines) or any(not re.fullmatch(r'[01]{9}', row) for row in rows):
            raise ShiftError(f'{response} holds {len(rows)} rows, not {len(lines)} rows of nine bits')
        say(f'simulated in {time.monotonic() - built:.0f} s')

        # Check each scan_out against its pattern, delayed by its chain length
        failures = 0
        for chain, (clock, length) in sorted(chains.items()):
            window = rows[:cycles['clk']] if clock == 'clk' else rows[cycles['clk']:]
            observed = [int(row[8 - chain]) for row in window]
            delays = measured_delays(bits[chain], observed)
            passed = delays == [length]
            failures += not passed
            found = ', '.join(str(delay) for delay in delays[:4]) + (' and more' if len(delays) > 4 else '') or 'no delay'
            say(f'chain {chain} on {clock}: {length} flops, scan_out shows the pattern after {found}: '
                + ('ok' if passed else 'FAIL'))
    except ShiftError as error:
        say(f'FAIL: {error}')
        return 1

    if failures:
        say(f'FAIL: {failures} of {len(chains)} chains')
        return 1
    say(f'passed, every chain shifts its length in {time.monotonic() - start:.0f} s')
    return 0


if __name__ == '__main__':
    sys.exit(main())
