#!/usr/bin/env python3
# Port trace comparison

import argparse
import sys
import time
from pathlib import Path

import record
from record import REPOSITORY, TraceError, say, shown

SOFT_VALUES = 0x7fff


# Find the first differing cycle
def compare(recorded, current, revision):
    recorded_notes, columns, recorded_rows = recorded
    current_notes, current_columns, current_rows = current
    if current_columns != columns:
        return f'the harness writes the ports {current_columns}, the recorded trace has {columns}'
    if current_notes[-2:] != recorded_notes[-2:]:
        return f'the harness settings "{current_notes[-2]}" differ from the recorded "{recorded_notes[-2]}"'

    # An ECO run keeps only bit 15 of soft_data here, its values are checked against its own model
    data = columns.index('soft_data')
    ignored = SOFT_VALUES if revision == 'eco' else 0
    for cycle, (want, got) in enumerate(zip(recorded_rows, current_rows)):
        if want == got:
            continue
        differences = []
        for index, name in enumerate(columns):
            if want[index] == got[index]:
                continue
            if index == data and not (int(want[index], 16) ^ int(got[index], 16)) & ~ignored:
                continue
            differences.append(f'{name} is {got[index]}, recorded {want[index]}')
        if differences:
            return f'cycle {cycle}: ' + ', '.join(differences)
    if len(current_rows) != len(recorded_rows):
        return f'the run lasts {len(current_rows)} cycles, the recorded trace {len(recorded_rows)}'
    return None


def check(rtl, revision, build_dir):
    states = record.read_states(rtl)
    path = record.find_recorded(states)
    say(f'reading {shown(path)}')
    recorded = record.read_trace(path)
    _, columns, rows = recorded

    # Hold the recorded trace to the model
    base_path, base_words = record.soft_words(states, 'soft')
    problem = record.check_words(columns, rows, base_words, 0xffff)
    if problem:
        raise TraceError(f'the recorded trace does not match {shown(base_path)}: {problem}')
    say(f'recorded trace: {len(rows)} cycles, its soft words match {base_path.name}')

    if revision == 'eco':
        eco_path, eco_words = record.soft_words(states, 'round')

    # Run the current RTL
    binary = record.build(rtl, build_dir)
    trace = build_dir / 'current.trace'
    if trace.exists():
        trace.unlink()
    failure = record.run(binary, trace)
    if failure and not trace.exists():
        return failure
    current = record.read_trace(trace)

    # Compare the ports, up to the end of a run that stopped early
    problem = compare(recorded, current, revision)
    if problem:
        return problem + (f' ({failure})' if failure else '')
    if failure:
        return failure
    if revision == 'eco':
        say(f'every port bit but soft_data[14:0] matches in all {len(rows)} cycles')
        problem = record.check_words(current[1], current[2], eco_words, SOFT_VALUES)
        if problem:
            return f'soft_data[14:0] against {shown(eco_path)}: {problem}'
        say(f'soft_data[14:0] of every offered word matches {eco_path.name}')
    else:
        say(f'every port bit matches in all {len(rows)} cycles')
    return None


def main():
    parser = argparse.ArgumentParser(description='Compare the port trace of the current RTL with the recorded one.')
    parser.add_argument('--revision', choices=('base', 'eco'), default='base',
                        help='eco compares soft_data[14:0] with the rounding model instead of the trace')
    parser.add_argument('--rtl', default=str(REPOSITORY / 'rtl'), help='folder of the RTL to check')
    parser.add_argument('--build', help='build folder, build/trace/<revision> by default')
    arguments = parser.parse_args()
    build_dir = REPOSITORY / 'build' / 'trace' / arguments.revision
    if arguments.build:
        build_dir = Path(arguments.build).resolve()

    start = time.monotonic()
    try:
        problem = check(Path(arguments.rtl), arguments.revision, build_dir)
    except TraceError as error:
        print(f'TRACE FAIL: {error}', file=sys.stderr)
        return 2
    elapsed = time.monotonic() - start
    if problem:
        print(f'TRACE FAIL ({arguments.revision} revision, {elapsed:.1f} s): {problem}')
        return 1
    print(f'TRACE PASS ({arguments.revision} revision, {elapsed:.1f} s)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
