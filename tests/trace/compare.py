#!/usr/bin/env python3
# Port trace comparison

import argparse
import sys
import time
from pathlib import Path

import record
from record import REPOSITORY, TraceError, say, shown

SOFT_VALUES = 0x7fff
ROUNDING = ('eco', 'eco13')

# Register reads whose data revision 1.3 changes: the design version in ID and SOFT_STALL in STATUS
ADDR_ID = 0x00
ADDR_STATUS = 0x02
VERSION = {'base13': 0x02, 'eco13': 0x03}
RECORDED_VERSION = 0x01
VERSION_BITS = 0xff00
SOFT_STALL = 0x8


# Give the address of the read whose data reg_rdata holds in each cycle
# reg_rdata loads with the rise of reg_ack after a read and holds until the next read's, so a cycle's data belong to
# the last read acknowledged at or before it.
def read_owners(columns, rows):
    ack = columns.index('reg_ack')
    write = columns.index('reg_we')
    address = columns.index('reg_addr')
    owners = []
    owner = None
    previous = '0'
    for row in rows:
        if row[ack] == '1' and previous == '0' and row[write] == '0':
            owner = int(row[address], 16)
        previous = row[ack]
        owners.append(owner)
    return owners


# Check a reg_rdata difference against what revision 1.3 defines for the read that it belongs to
def allowed_read_data(revision, owner, want, got):
    if revision not in VERSION:
        return False
    recorded = int(want, 16)
    current = int(got, 16)
    changed = recorded ^ current
    if owner == ADDR_ID:
        return (not changed & ~VERSION_BITS and (recorded & VERSION_BITS) >> 8 == RECORDED_VERSION
                and (current & VERSION_BITS) >> 8 == VERSION[revision])
    if owner == ADDR_STATUS:
        return not changed & ~SOFT_STALL and not recorded & SOFT_STALL
    return False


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
    read_data = columns.index('reg_rdata')
    ignored = SOFT_VALUES if revision in ROUNDING else 0
    owners = read_owners(columns, recorded_rows)
    for cycle, (want, got) in enumerate(zip(recorded_rows, current_rows)):
        if want == got:
            continue
        differences = []
        for index, name in enumerate(columns):
            if want[index] == got[index]:
                continue
            if index == data and not (int(want[index], 16) ^ int(got[index], 16)) & ~ignored:
                continue
            if index == read_data and allowed_read_data(revision, owners[cycle], want[index], got[index]):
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

    if revision in ROUNDING:
        eco_path, eco_words = record.soft_words(states, 'round')
    if revision in VERSION:
        owners = read_owners(columns, rows)
        changed = sum(1 for owner in owners if owner in (ADDR_ID, ADDR_STATUS))
        say(f'revision 1.3: {changed} cycles of the recorded trace hold ID or STATUS read data, where reg_rdata may '
            f'differ in the design version and SOFT_STALL alone')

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
    if revision in ROUNDING:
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
    parser.add_argument('--revision', choices=('base', 'eco', 'base13', 'eco13'), default='base',
                        help='eco and eco13 compare soft_data[14:0] with the rounding model instead of the trace; '
                             'base13 and eco13 allow the design version and SOFT_STALL in ID and STATUS reads')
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
