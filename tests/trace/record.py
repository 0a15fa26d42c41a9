#!/usr/bin/env python3
# Port trace recorder

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent.parent
HARNESS = REPOSITORY / 'tests' / 'trace'
RECORDED = REPOSITORY / 'tests' / 'cases' / 'trace'
BUILD = REPOSITORY / 'build' / 'trace'
SRAM_MODELS = ('RM_IHPSG13_1P_256x48_c2_bm_bist.v', 'RM_IHPSG13_1P_256x32_c2_bm_bist.v',
               'RM_IHPSG13_1P_64x64_c2_bm_bist.v', 'RM_IHPSG13_1P_256x16_c2_bm_bist.v',
               'RM_IHPSG13_1P_core_behavioral_bm_bist.v')
SOFT_SHIFT = 10
SOFT_WORDS = 116
GZIP_ABOVE = 1 << 20
GENERATOR = 'tests/trace/record.py --record'


class TraceError(Exception):
    pass


def say(text):
    print(f'[trace] {text}', flush=True)


def shown(path):
    path = Path(path).absolute()
    return path.relative_to(REPOSITORY) if path.is_relative_to(REPOSITORY) else path


def read_states(rtl):
    package = Path(rtl) / 'eq_pkg.sv'
    if not package.is_file():
        raise TraceError(f'{package} is missing')
    found = re.search(r'NUM_STATES\s*=\s*(\d+)', package.read_text())
    if not found:
        raise TraceError(f'{package} sets no NUM_STATES')
    return int(found.group(1))


def recorded_path(states):
    return RECORDED / f'base_n{states}.trace'


def find_recorded(states):
    plain = recorded_path(states)
    packed = plain.with_name(plain.name + '.gz')
    present = [path for path in (plain, packed) if path.is_file()]
    if not present:
        raise TraceError(f'no recorded trace: neither {shown(plain)} nor {packed.name} exists')
    if len(present) > 1:
        raise TraceError(f'both {plain.name} and {packed.name} exist, keep one')
    return present[0]


def soft_words(states, prefix):
    path = REPOSITORY / 'tests' / 'cases' / f'n{states}' / 'mixed' / f'{prefix}_s{SOFT_SHIFT}.hex'
    if not path.is_file():
        raise TraceError(f'{shown(path)} is missing')
    lines = path.read_text().splitlines()
    return path, [int(line, 16) for line in lines if line.strip() and not line.startswith('//')]


def build(rtl, build_dir):
    rtl = Path(rtl).resolve()
    package = rtl / 'eq_pkg.sv'
    sources = [package] + sorted(path for path in rtl.glob('*.sv') if path != package)
    sram = Path(os.environ.get('PDK_ROOT', '/nonexistent')) / 'ihp-sg13g2' / 'libs.ref' / 'sg13g2_sram' / 'verilog'
    models = [sram / name for name in SRAM_MODELS]
    for model in models:
        if not model.is_file():
            raise TraceError(f'SRAM model {model} is missing, is PDK_ROOT set?')
    cells = [HARNESS / name for name in ('sg13g2_slgcp_1.sv', 'sg13g2_tiehi.sv', 'sg13g2_tielo.sv')]
    sources += models + cells + [HARNESS / 'trace_tb.sv']

    # Zero every undriven and initial value, so that no run depends on a seed. Compile without optimization,
    # because the build takes far longer than the run.
    command = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-UNOPTFLAT', '-DFUNCTIONAL', '--x-assign', '0', '--x-initial', '0', '--top-module', 'trace_tb',
               '-o', 'trace_tb', '--Mdir', str(build_dir), '-j', '4',
               '-MAKEFLAGS', 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0'] + [str(path) for path in sources]
    build_dir.mkdir(parents=True, exist_ok=True)
    log = build_dir / 'build.log'
    say(f'building the harness on {shown(rtl)} into {shown(build_dir)}')
    start = time.monotonic()
    with open(log, 'w') as output:
        result = subprocess.run(command, cwd=REPOSITORY, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-4000:], file=sys.stderr)
        raise TraceError(f'the build failed, see {log}')
    say(f'built in {time.monotonic() - start:.1f} s')
    return build_dir / 'trace_tb'


def run(binary, trace):
    say(f'running the workload into {shown(trace)}')
    start = time.monotonic()
    result = subprocess.run([str(binary), f'+trace={trace}'], cwd=REPOSITORY, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    for line in result.stdout.splitlines():
        if line.startswith('['):
            print(f'        {line}', flush=True)
    if result.returncode != 0 or 'TRACE DONE' not in result.stdout:
        print(result.stdout[-4000:], file=sys.stderr)
        return f'the harness did not finish (exit code {result.returncode})'
    say(f'ran in {time.monotonic() - start:.1f} s')
    return None


def read_trace(path):
    opener = gzip.open if path.suffix == '.gz' else open
    with opener(path, 'rt') as source:
        lines = source.read().splitlines()
    notes = [line for line in lines if line.startswith('#')]
    rows = [line.split() for line in lines if line and not line.startswith('#')]
    columns = notes[-1][1:].split() if notes else []
    if 'soft_data' not in columns:
        raise TraceError(f'{path} has no column header')
    for cycle, row in enumerate(rows):
        if len(row) != len(columns):
            raise TraceError(f'{path}: cycle {cycle} has {len(row)} fields for {len(columns)} ports')
    return notes, columns, rows


# Check each offered soft word
def check_words(columns, rows, words, mask):
    valid = columns.index('soft_valid')
    ready = columns.index('soft_ready')
    data = columns.index('soft_data')
    taken = 0
    for cycle, row in enumerate(rows):
        if row[valid] != '1':
            continue
        if taken >= len(words):
            return f'cycle {cycle}: soft word {taken} offered beyond the {len(words)} expected'
        value = int(row[data], 16)
        if (value ^ words[taken]) & mask:
            burst, word = divmod(taken, SOFT_WORDS)
            return (f'cycle {cycle}: soft word {taken} (burst {burst}, word {word}) is {value:04x}, '
                    f'expected {words[taken]:04x} under mask {mask:04x}')
        if row[ready] == '1':
            taken += 1
    if taken != len(words):
        return f'{taken} soft words taken, {len(words)} expected'
    return None


def held_cycles(columns, rows):
    valid = columns.index('soft_valid')
    ready = columns.index('soft_ready')
    return sum(1 for row in rows if row[valid] == '1' and row[ready] == '0')


def git_state():
    commit = subprocess.run(['git', '-C', str(REPOSITORY), 'log', '-1', '--format=%h'], capture_output=True, text=True)
    status = subprocess.run(['git', '-C', str(REPOSITORY), 'status', '--short', 'rtl'], capture_output=True, text=True)
    files = [Path(line[3:]).name for line in status.stdout.splitlines()]
    changed = 'clean' if not files else 'with uncommitted changes to ' + ', '.join(files)
    return f'commit {commit.stdout.strip() or "unknown"}, rtl/ {changed}'


def record():
    states = read_states(REPOSITORY / 'rtl')
    binary = build(REPOSITORY / 'rtl', BUILD / 'base')
    trace = BUILD / 'base' / 'record.trace'
    problem = run(binary, trace)
    if problem:
        raise TraceError(f'{problem}, nothing recorded')
    notes, columns, rows = read_trace(trace)

    # Check the soft words before keeping anything
    path, words = soft_words(states, 'soft')
    problem = check_words(columns, rows, words, 0xffff)
    if problem:
        raise TraceError(f'the run does not match {shown(path)}, nothing recorded: {problem}')
    say(f'{len(words)} soft words match {shown(path)}, '
        f'{held_cycles(columns, rows)} cycles hold a word with soft_ready low')

    # Write the trace, packed when large
    header = [f'# Generated by {GENERATOR} from {git_state()}, do not edit']
    text = '\n'.join(header + notes + [' '.join(row) for row in rows]) + '\n'
    target = recorded_path(states)
    packed = target.with_name(target.name + '.gz')
    target.parent.mkdir(parents=True, exist_ok=True)
    for old in (target, packed):
        if old.exists():
            say(f'replacing {shown(old)}')
            old.unlink()
    if len(text) > GZIP_ABOVE:
        target = packed
        with open(target, 'wb') as output:
            output.write(gzip.compress(text.encode(), mtime=0))
    else:
        target.write_text(text)
    say(f'recorded {len(rows)} cycles in {shown(target)} ({target.stat().st_size} bytes)')


def main():
    parser = argparse.ArgumentParser(description='Record the port trace of edge_eq on the sustained workload.')
    parser.add_argument('--record', action='store_true',
                        help='write tests/cases/trace/base_n<N>.trace from the RTL in rtl/')
    arguments = parser.parse_args()
    if not arguments.record:
        print('The trace is recorded once, on the base revision before the recursion is restructured.\n'
              'Check the current RTL with tests/trace/compare.py, or pass --record to write the trace again.')
        return 2
    try:
        record()
    except TraceError as error:
        print(f'TRACE FAIL: {error}', file=sys.stderr)
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main())
