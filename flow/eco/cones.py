#!/usr/bin/env python3
# Functional patch of the changed fan-in cones

import argparse
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
ASSIGN = re.compile(r'^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;', re.M)
CONSTANTS = {"1'h0": 0, "1'b0": 0, "1'h1": 1, "1'b1": 1}


def say(text):
    print(f'cones: {text}', flush=True)


# Read pin directions, clock pins, output functions and state cells from Liberty, and its fanout limit
def read_liberty(path):
    text = Path(path).read_text()
    fanout = re.search(r'default_max_fanout\s*:\s*(\d+)', text)
    cells = {'': int(fanout[1]) if fanout else 1 << 30}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        depth = 1
        for brace in re.finditer(r'[{}]', text[match.end():]):
            depth += 1 if brace[0] == '{' else -1
            if not depth:
                break
        body = text[match.end():match.end() + brace.start()]
        pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body)
        functions = {}
        for pin, head in pins:
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
            if function:
                expression = function[1].translate(str.maketrans({'!': '~', '*': '&', '+': '|'}))
                functions[pin] = compile(re.sub(r'\b1\b', 'ONES', expression), f'{match[1]}.{pin}', 'eval')
        cells[match[1]] = {
            'outputs': {pin for pin, head in pins if re.search(r'direction\s*:\s*"?output', head)},
            'clocks': {pin for pin, head in pins if re.search(r'\bclock\s*:\s*"?true', head)},
            'register': bool(re.search(r'\b(ff|latch)\s*\(', body)),
            'state': bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)) or 'clock_gating_integrated_cell' in body,
            'functions': functions,
        }
    return cells


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        name, _, bit = text[1:].partition(' ')
        return name + bit.strip()
    return text


def register_name(instance):
    return instance.split('$', 1)[0]


def is_buffer(master):
    return master.startswith('sg13g2_buf_')


def logic(cells, netlist):
    return sum(1 for name in cells if not netlist.cells[name][0].startswith(('sg13g2_buf_', 'sg13g2_tie')))


class Netlist:
    def __init__(self, path, library):
        text = Path(path).read_text()
        self.path = Path(path)
        self.library = library
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            bits = [f'{net_name(name)}[{bit}]' for bit in range(int(low), int(high) + 1)] if high else [net_name(name)]
            (self.inputs if direction == 'input' else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        for master, instance, pins in CELL.findall(text):
            if master not in library:
                raise SystemExit(f'cones: {path}: {master} is not in the library')
            name = net_name(instance)
            connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net.strip()}
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if pin in library[master]['outputs']:
                    self.driver[net] = (name, pin)
        self.assigned = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
        self.registers = {register_name(name): name for name, (master, _) in self.cells.items() if library[master]['register']}
        self.alias = {}
        self.values = {}
        self.bound = {}

    def state_name(self, instance):
        return self.alias.get(register_name(instance), register_name(instance))

    def is_state(self, name):
        return self.library[self.cells[name][0]]['state']

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return {pin: net for pin, net in connections.items() if pin not in self.library[master]['outputs']}

    # Simulate a net on random words, with each register output and input port a random source of its own
    def value(self, net, sources, ones):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in CONSTANTS:
                self.values[top] = CONSTANTS[top] * ones
            elif top in self.assigned:
                if self.assigned[top] not in self.values:
                    stack.append(self.assigned[top])
                    continue
                self.values[top] = self.values[self.assigned[top]]
            elif top not in self.driver:
                self.values[top] = sources(self.bound.get(top, ('port', top)) if top in self.inputs else ('open', top))
            else:
                instance, pin = self.driver[top]
                master = self.cells[instance][0]
                if self.is_state(instance):
                    self.values[top] = sources(('state', self.state_name(instance), pin))
                else:
                    inputs = self.inputs_of(instance)
                    waiting = [other for other in inputs.values() if other not in self.values]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    scope = {pin: self.values[other] for pin, other in inputs.items()} | {'ONES': ones}
                    self.values[top] = eval(self.library[master]['functions'][pin], {}, scope) & ones
            stack.pop()
        return self.values[net]

    # Values of a register's data pins, those of the given list if any
    def fan_in(self, register, sources, ones, pins=None):
        name = self.registers[register]
        master = self.cells[name][0]
        return {pin: self.value(net, sources, ones) for pin, net in self.inputs_of(name).items()
                if pin not in self.library[master]['clocks'] and (pins is None or pin in pins)}

    # Gates between the given nets and the registers or ports before them
    def cone(self, nets):
        found, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in self.assigned:
                stack.append(self.assigned[net])
                continue
            if net not in self.driver:
                continue
            instance = self.driver[net][0]
            if instance in found or self.is_state(instance):
                continue
            found.add(instance)
            stack.extend(self.inputs_of(instance).values())
        return found

    # Registers whose outputs reach the given nets through gates
    def registers_before(self, nets):
        found, seen, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.assigned:
                stack.append(self.assigned[net])
            elif net in self.driver:
                instance = self.driver[net][0]
                if self.is_state(instance):
                    found.add(self.state_name(instance))
                else:
                    stack.extend(self.inputs_of(instance).values())
        return found

    # Cells of a cone that feed nothing but the given pins and the cone itself
    def dead(self, cone, pins, kept=()):
        loads = set(self.outputs) | set(kept)
        for name in self.cells:
            for pin, net in self.inputs_of(name).items():
                if name not in cone and (name, pin) not in pins:
                    loads.add(net)
        return cone - self.cone(loads)


# Inverted forms of gates, for folding an inverter on an output or on one input
OUTPUT_INVERSE = {'nand2': 'and2', 'and2': 'nand2', 'nor2': 'or2', 'or2': 'nor2', 'nand3': 'and3', 'and3': 'nand3',
                  'nand4': 'and4', 'and4': 'nand4', 'nor3': 'or3', 'or3': 'nor3', 'nor4': 'or4', 'or4': 'nor4',
                  'xnor2': 'xor2', 'xor2': 'xnor2', 'a21oi': 'a21o', 'a21o': 'a21oi'}


def kind(master):
    return master.removeprefix('sg13g2_').rsplit('_', 1)[0]


def output_pin(master, library):
    return next(iter(library[master]['outputs']))


# A gate with an inverted input pin in place of an inverter before it, or None
def with_inverted_input(master, pins, pin, source, library):
    others = {name: reference for name, reference in pins.items() if name != pin and name not in library[master]['outputs']}
    output = pins[output_pin(master, library)]
    if kind(master) == 'nand2':
        return 'sg13g2_nand2b_1', {'A_N': source, 'B': next(iter(others.values())), 'Y': output}
    if kind(master) == 'nor2':
        return 'sg13g2_nor2b_1', {'A': next(iter(others.values())), 'B_N': source, 'Y': output}
    if kind(master) == 'nand3':
        rest = list(others.values())
        return 'sg13g2_nand3b_1', {'A_N': source, 'B': rest[0], 'C': rest[1], 'Y': output}
    if kind(master) == 'xor2':
        return 'sg13g2_xnor2_1', {'A': source, 'B': next(iter(others.values())), 'Y': output}
    if kind(master) == 'xnor2':
        return 'sg13g2_xor2_1', {'A': source, 'B': next(iter(others.values())), 'X': output}
    if kind(master) == 'mux2' and pin == 'S':
        return 'sg13g2_mux2_1', {'A0': pins['A1'], 'A1': pins['A0'], 'S': source, 'X': output}
    return None


# Fold inverters into the gates that drive them or that they drive
# An inverter that alone reads a gate's output becomes that gate's inverted form, and one whose every load has a form
# with that input inverted gives way to those forms.
def fold_inverters(patch, targets, library):
    patch = list(patch)
    folding = True
    while folding:
        folding = False
        targeted = {reference for _, _, reference in targets}
        loads = {}
        for index, (master, pins) in enumerate(patch):
            for pin, reference in pins.items():
                if pin not in library[master]['outputs']:
                    loads.setdefault(reference, []).append((index, pin))
        drivers = {pins[output_pin(master, library)]: index for index, (master, pins) in enumerate(patch)}
        for index, (master, pins) in enumerate(patch):
            if kind(master) != 'inv' or pins['Y'] in targeted:
                continue
            source, output = pins['A'], pins['Y']
            if source in drivers and len(loads.get(source, [])) == 1 and source not in targeted:
                driver, (driver_master, driver_pins) = drivers[source], patch[drivers[source]]
                if kind(driver_master) in OUTPUT_INVERSE:
                    inverse = f'sg13g2_{OUTPUT_INVERSE[kind(driver_master)]}_1'
                    folded = {pin: reference for pin, reference in driver_pins.items() if pin not in library[driver_master]['outputs']}
                    patch[driver] = (inverse, folded | {output_pin(inverse, library): output})
                    del patch[index]
                    folding = True
                    break
            forms = [(load, with_inverted_input(*patch[load], pin, source, library)) for load, pin in loads.get(output, [])]
            if forms and all(form for _, form in forms) and len({load for load, _ in forms}) == len(forms):
                for load, form in forms:
                    patch[load] = form
                del patch[index]
                folding = True
                break
    return patch, targets


def main():
    parser = argparse.ArgumentParser(description='Find the registers whose fan-in differs and write the gates that patch them.')
    parser.add_argument('--base', required=True, help='synthesized netlist of the frozen design')
    parser.add_argument('--final', required=True, help='netlist of the frozen final database')
    parser.add_argument('--eco', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True, help='patch file that the layout ECO reads')
    parser.add_argument('--patch', help='synthesized netlist of the patch logic, copied in place of the new cones')
    parser.add_argument('--bind', nargs='*', default=[], metavar='PORT=REGISTER',
                        help='a port of the patch logic and the registers whose outputs (input port) or data pins '
                             '(output port) it stands for, bit by bit')
    parser.add_argument('--resize', nargs='*', default=[], metavar='NET=MASTER',
                        help='a frozen cell to size up, by a net of the patch logic whose equal net it drives, '
                             'NET>BUS[HIGH:LOW] for the repeater of NET whose gates read those bits of a bound bus, or '
                             'NET>*=DRIVE for every repeater of drive 1 in the tree of NET, to that drive')
    parser.add_argument('--words', type=int, default=4096, help='random patterns for each register and port')
    arguments = parser.parse_args()

    library = read_liberty(arguments.liberty)
    library_fanout = library.pop('')
    say(f'{len(library)} cells in {Path(arguments.liberty).name}, at most {library_fanout} loads on a net')
    base, final, eco = (Netlist(path, library) for path in (arguments.base, arguments.final, arguments.eco))
    for netlist in (base, final, eco):
        say(f'{netlist.path.name}: {len(netlist.cells)} cells, {len(netlist.registers)} registers')

    # Give every register output and port the same random patterns in every netlist
    # Synthesis restructures logic far from the change, so the fan-in of each register is compared by its function
    # over the registers and ports before it, and not gate by gate.
    generator = random.Random(1)
    ones = (1 << arguments.words) - 1
    patterns = {}

    def sources(key):
        if key not in patterns:
            patterns[key] = generator.getrandbits(arguments.words)
        return patterns[key]

    # Registers match by name, but of two equal registers synthesis may keep either
    # A register of the patched netlist alone takes the name of the base's register with the same fan-in. The spare
    # flops stand in the final netlist alone and hold no function, so they are left out.
    for other in (base, final):
        other_only = sorted(register for register in other.registers.keys() - eco.registers.keys()
                            if not register.startswith('spare_'))
        eco_only = sorted(eco.registers.keys() - other.registers.keys() - eco.alias.keys())
        by_fan_in = {tuple(sorted(other.fan_in(register, sources, ones, ['D']).items())): register for register in other_only}
        for register in eco_only:
            partner = by_fan_in.pop(tuple(sorted(eco.fan_in(register, sources, ones, ['D']).items())), None)
            if partner is None:
                say(f'{register} of the patched netlist has no partner in {other.path.name}')
                return 1
            say(f'{register} of the patched netlist is {partner} of {other.path.name}, an equal register that synthesis kept')
            eco.alias[register] = partner
            eco.registers[partner] = eco.registers.pop(register)
        if by_fan_in:
            say(f'registers of {other.path.name} alone: {" ".join(sorted(by_fan_in.values()))}')
            return 1
        eco.values.clear()

    # Compare each register's data pins with the base, and the final database with the base elsewhere
    changed = {}
    for register in sorted(eco.registers):
        after = eco.fan_in(register, sources, ones)
        before = base.fan_in(register, sources, ones, after)
        pins = sorted(pin for pin in after if before.get(pin) != after[pin])
        if pins:
            changed[register] = pins
        elif final.fan_in(register, sources, ones, after) != after:
            say(f'{register} differs between {final.path.name} and {eco.path.name}, but not from {base.path.name}')
            return 1
    ports = sorted(port for port in eco.outputs if base.value(port, sources, ones) != eco.value(port, sources, ones))
    if ports:
        say(f'output ports whose logic differs, which a register patch cannot carry: {" ".join(ports)}')
        return 1
    say(f'{len(changed)} registers with a changed fan-in over {arguments.words} random patterns: {" ".join(changed)}')
    if not changed:
        return 1

    def changed_pins(netlist):
        return {(netlist.registers[register], pin) for register, pins in changed.items() for pin in pins}

    def changed_nets(netlist):
        return {netlist.cells[name][1][pin] for name, pin in changed_pins(netlist)}

    # Gates that the change costs after synthesis
    base_cone = base.cone(changed_nets(base))
    base_dead = base.dead(base_cone, changed_pins(base))
    eco_cone = eco.cone(changed_nets(eco))
    say(f'synthesized old cones: {len(base_cone)} cells, {len(base_dead)} of them only for the changed pins '
        f'({logic(base_dead, base)} without buffers)')
    say(f'synthesized new cones: {len(eco_cone)} cells ({logic(eco_cone, eco)} without buffers)')
    say(f'gates that the change costs after synthesis, buffers aside: {logic(eco_cone, eco) - logic(base_dead, base):+d} '
        f'in the cones, {logic(eco.cells, eco) - logic(base.cells, base):+d} over the whole netlist '
        f'({logic(base.cells, base)} and {logic(eco.cells, eco)} without buffers and ties)')

    # Take the new cones from the patch logic where there is one
    # Its ports stand for registers of the partition, an input bit for a register's output and an output bit for a
    # changed register pin, so it is simulated on the same patterns. The patch logic is written to read the values
    # that the frozen cones already form, so that far fewer gates are copied.
    new_nets = {(register, pin): eco.cells[eco.registers[register]][1][pin] for register, pins in changed.items()
                for pin in pins}
    logic_source = eco
    bindings = dict(binding.split('=', 1) for binding in arguments.bind)
    if arguments.patch:
        logic_source = Netlist(arguments.patch, library)
        say(f'{logic_source.path.name}: {len(logic_source.cells)} cells of patch logic')
        bound_pins = {}
        for port in sorted(logic_source.inputs | logic_source.outputs):
            name, bit = re.fullmatch(r'(.+?)((?:\[\d+\])?)', port).groups()
            if name not in bindings:
                say(f'the port {name} of {logic_source.path.name} is not bound to a register')
                return 1
            register = bindings[name] + bit
            if register not in eco.registers or register not in final.registers:
                say(f'{port} of {logic_source.path.name} is bound to {register}, which is not a register of both netlists')
                return 1
            if port in logic_source.inputs:
                logic_source.bound[port] = ('state', register, 'Q')
            else:
                bound_pins[(register, 'D')] = port
        if bound_pins.keys() != new_nets.keys():
            say(f'the outputs of {logic_source.path.name} stand for {" ".join(sorted(map("/".join, bound_pins)))}, '
                f'but the changed pins are {" ".join(sorted(map("/".join, new_nets)))}')
            return 1
        new_nets = bound_pins

    # Index the final database's nets by their function, and count their loads
    # A net of the new cones whose function the database already has reuses one of its nets, and only the other gates
    # are copied. The changed register pins give up their loads.
    loads = Counter(final.outputs)
    for name in final.cells:
        for net in final.inputs_of(name).values():
            loads[net] += 1
    for name, pin in changed_pins(final):
        loads[final.cells[name][1][pin]] -= 1

    # Tie nets and the nets of spare cells stay out of the table, so that no patch pin joins a tie net elsewhere in the
    # core or takes a spare. A constant of the patch keeps a tie cell of its own.
    functions = defaultdict(list)
    for net, (instance, pin) in final.driver.items():
        if final.cells[instance][0].startswith('sg13g2_tie') or instance.startswith('spare_'):
            continue
        functions[final.value(net, sources, ones)].append((f'pin:{instance}:{pin}', net))
    for port in final.inputs:
        functions[final.value(port, sources, ones)].append((f'port:{port}', port))
    kept = set()

    # Find the frozen cells that the patch sizes up by what they drive
    # A plain net of the patch logic stands for the gate that drives its equal net. With >BUS[HIGH:LOW] it stands for
    # the buffer or inverter on a net of that function, in either polarity, whose gates read exactly those bits of the
    # registers bound to the bus. The repeaters of one select tree all carry the same function, so only the shifter
    # gates that each drives tell them apart.
    readers = defaultdict(list)
    for name in final.cells:
        for net in final.inputs_of(name).values():
            readers[net].append(name)

    def repeater(master):
        return master.startswith(('sg13g2_buf_', 'sg13g2_inv_'))

    resized = []
    for entry in arguments.resize:
        description, master = entry.rsplit('=', 1)
        net, _, reach = description.partition('>')
        if net not in logic_source.driver and net not in logic_source.inputs:
            say(f'{net} of --resize is no net of {logic_source.path.name}')
            return 1
        value = logic_source.value(net, sources, ones)
        if reach == '*':
            # Every repeater of drive 1 in the net's tree, in either polarity, to the drive that the entry gives
            found = sorted({final.driver[candidate][0] for _, candidate in functions[value] + functions[value ^ ones]
                            if candidate in final.driver
                            and repeater(final.cells[final.driver[candidate][0]][0])
                            and final.cells[final.driver[candidate][0]][0].endswith('_1')})
            if not found:
                say(f'{description} of --resize finds no repeater of drive 1 in {final.path.name}')
                return 1
            for instance in found:
                size = re.sub(r'_1$', '_' + master, final.cells[instance][0])
                say(f'{description} takes {instance} ({final.cells[instance][0]}), sized up to {size}')
                resized.append((instance, size))
            continue
        if reach:
            bus, high, low = re.fullmatch(r'(\w+)\[(\d+):(\d+)\]', reach).groups()
            found = []
            for _, candidate in functions[value] + functions[value ^ ones]:
                if candidate not in final.driver or not repeater(final.cells[final.driver[candidate][0]][0]):
                    continue
                gates = [name for name in readers[candidate] if not repeater(final.cells[name][0])]
                bits = sorted(int(register[len(bindings[bus]) + 1:-1]) for register in
                              final.registers_before(other for name in gates for other in final.inputs_of(name).values())
                              if register.startswith(f'{bindings[bus]}['))
                if bits and (bits[-1], bits[0]) == (int(high), int(low)):
                    found.append(final.driver[candidate][0])
        else:
            found = [final.driver[candidate][0] for _, candidate in functions[value] if candidate in final.driver]
        if len(found) != 1:
            say(f'{description} of --resize finds {len(found)} cells in {final.path.name}: {" ".join(sorted(found))}')
            return 1
        say(f'{description} is {found[0]} ({final.cells[found[0]][0]}), sized up to {master}')
        resized.append((found[0], master))

    # A new load goes to the equal net nearest its root driver, counted in buffers, that has room for it. A function
    # whose nets are all at the limit takes a new inverter from its complement, which then serves its further loads.
    depths = {}

    def depth(net):
        chain = []
        while net not in depths and net in final.driver and is_buffer(final.cells[final.driver[net][0]][0]):
            chain.append(net)
            net = final.inputs_of(final.driver[net][0])['A']
        level = depths.setdefault(net, 0)
        for other in reversed(chain):
            level += 1
            depths[other] = level
        return depths[chain[0]] if chain else level

    # A load on a net of the database names its function, and the layout patch picks one of that function's nets with
    # room, the one with the most setup slack, so that no new wire loads a critical frozen path. The count here only
    # proves that the loads fit.
    tokens = {}
    choices = {}

    def resolve(reference, inverting=True):
        if not isinstance(reference, int):
            return reference
        if reference not in tokens:
            tokens[reference] = f'fn:{len(tokens)}'
            choices[tokens[reference]] = [(candidate, library_fanout - loads[net]) for candidate, net in functions[reference]
                                          if not candidate.startswith('net:') and loads[net] < library_fanout]
        room = [candidate for candidate in functions[reference] if loads[candidate[1]] < library_fanout]
        if room:
            source, net = min(room, key=lambda candidate: (depth(candidate[1]), loads[candidate[1]]))
            if not source.startswith('net:'):
                source = tokens[reference]
        else:
            complement = None
            if inverting and reference ^ ones in functions:
                complement = resolve(reference ^ ones, False)
            if complement is not None:
                source = net = f'net:{next(numbers)}'
                patch.append(('sg13g2_inv_1', {'A': complement, 'Y': source}))
            elif not inverting:
                return None
            else:
                raise SystemExit(f'cones: every net of the database with the function of {functions[reference][0][0]} '
                                 f'or its complement has {library_fanout} loads')
            functions[reference].append((source, net))
        loads[net] += 1
        kept.add(net)
        return source

    # Map each net of the new cones to an equal net of the database, its complement through a new inverter, or a
    # copy of its gate. Nets of one function share one gate, since synthesis duplicates logic for speed.
    references = {}
    created = {}
    patch = []
    numbers = iter(range(1 << 30))

    def known(net):
        return net in references or logic_source.value(net, sources, ones) in functions

    def mapped(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in references:
                stack.pop()
                continue
            value = logic_source.value(top, sources, ones)
            if value in functions:
                references[top] = value
                stack.pop()
                continue
            if value in created:
                references[top] = created[value]
                stack.pop()
                continue
            if top in logic_source.assigned:
                if logic_source.assigned[top] in references:
                    references[top] = references[logic_source.assigned[top]]
                    stack.pop()
                else:
                    stack.append(logic_source.assigned[top])
                continue
            if top not in logic_source.driver or logic_source.is_state(logic_source.driver[top][0]):
                raise SystemExit(f'cones: {top} of {logic_source.path.name} has no equal net in {final.path.name}')
            instance, pin = logic_source.driver[top]
            master = logic_source.cells[instance][0]
            inputs = logic_source.inputs_of(instance)
            if is_buffer(master):
                if inputs['A'] in references:
                    references[top] = references[inputs['A']]
                    stack.pop()
                else:
                    stack.append(inputs['A'])
                continue
            complement = value ^ ones
            if complement in functions and not all(known(other) for other in inputs.values()):
                references[top] = created[value] = f'net:{next(numbers)}'
                patch.append(('sg13g2_inv_1', {'A': complement, 'Y': references[top]}))
                stack.pop()
                continue
            waiting = [other for other in inputs.values() if other not in references]
            if waiting:
                stack.extend(waiting)
                continue
            references[top] = created[value] = f'net:{next(numbers)}'
            patch.append((master, {other: references[net] for other, net in inputs.items()} | {pin: references[top]}))
            stack.pop()

    for net in sorted(new_nets.values()):
        mapped(net)

    # Fold the inverters into the gates beside them
    targets = [(register, pin, references[net]) for (register, pin), net in sorted(new_nets.items())]
    copied = len(patch)
    patch, targets = fold_inverters(patch, targets, eco.library)
    say(f'{copied - len(patch)} inverters folded into the gates beside them')

    # Give up the loads of the old gates that are swept
    # An old gate goes when nothing but the changed pins reads it, with every net of a reused function or of its
    # complement counted as read.
    read = {reference for _, pins in patch for reference in pins.values()} | {reference for _, _, reference in targets}
    reused = {net for value in read if isinstance(value, int) for _, net in functions[value] + functions.get(value ^ ones, [])}
    final_cone = final.cone(changed_nets(final))
    swept = final.dead(final_cone, changed_pins(final), reused)
    for name in swept:
        for net in final.inputs_of(name).values():
            loads[net] -= 1

    # Give each new load a net of the database
    for index, (master, pins) in enumerate(list(patch)):
        patch[index] = (master, {pin: resolve(reference) for pin, reference in sorted(pins.items())})
    targets = [(register, pin, resolve(reference)) for register, pin, reference in targets]

    # Buffer the new nets over the fanout limit
    # Buffers of the patched netlist were left out, so a new gate may have more loads than the library allows. A buffer
    # then takes the loads beyond the limit.
    uses = defaultdict(list)
    for index, (master, pins) in enumerate(patch):
        for pin, reference in pins.items():
            if pin not in eco.library[master]['outputs'] and reference.startswith('net:'):
                uses[reference].append((index, pin))
    for index, (register, pin, reference) in enumerate(targets):
        if reference.startswith('net:'):
            uses[reference].append((None, index))
    buffered = 0
    for reference, loads_of_net in uses.items():
        while len(loads_of_net) > library_fanout:
            buffer_net = f'net:{next(numbers)}'
            kept_loads = loads_of_net[:library_fanout - 1]
            moved = loads_of_net[library_fanout - 1:2 * library_fanout - 1]
            rest = loads_of_net[2 * library_fanout - 1:]
            for index, pin in moved:
                if index is None:
                    register, register_pin, _ = targets[pin]
                    targets[pin] = (register, register_pin, buffer_net)
                else:
                    patch[index][1][pin] = buffer_net
            patch.append(('sg13g2_buf_2', {'A': reference, 'X': buffer_net}))
            loads_of_net = kept_loads + rest + [(len(patch) - 1, 'A')]
            buffered += 1
    say(f'{buffered} buffers for new nets over {library_fanout} loads')

    # Check the patch against the patched netlist
    # The patch is simulated on the same patterns, from the database nets that it reads, and each changed register
    # pin must take the value that the patched netlist gives it.
    known_values = {source: final.value(net, sources, ones) for candidates in functions.values()
                    for source, net in candidates if not source.startswith('net:')}
    known_values |= {token: value for value, token in tokens.items()}
    drivers = {pins[pin]: (master, pins) for master, pins in patch for pin in pins if pin in eco.library[master]['outputs']}

    def patch_value(reference):
        stack = [reference]
        while stack:
            top = stack[-1]
            if top in known_values:
                stack.pop()
                continue
            master, pins = drivers[top]
            inputs = {pin: other for pin, other in pins.items() if pin not in eco.library[master]['outputs']}
            waiting = [other for other in inputs.values() if other not in known_values]
            if waiting:
                stack.extend(waiting)
                continue
            output = next(pin for pin in pins if pins[pin] == top)
            scope = {pin: known_values[other] for pin, other in inputs.items()} | {'ONES': ones}
            known_values[top] = eval(eco.library[master]['functions'][output], {}, scope) & ones
            stack.pop()
        return known_values[reference]

    wrong = [f'{register}/{pin}' for register, pin, reference in targets
             if patch_value(reference) != eco.fan_in(register, sources, ones, [pin])[pin]]
    if wrong:
        say(f'the patch gives other values than {eco.path.name} at {" ".join(wrong)}')
        return 1
    say(f'the patch gives every changed register pin the value of {eco.path.name} over {arguments.words} patterns')

    # Cells of the database that the patch frees
    # A reused net keeps its driver, whose loads then count again.
    final_dead = final.dead(final_cone, changed_pins(final), kept)
    for name in swept - final_dead:
        for net in final.inputs_of(name).values():
            loads[net] += 1
    over = sorted(net for net in kept if loads[net] > library_fanout)
    if over:
        say(f'nets of the database over {library_fanout} loads after the patch: {" ".join(over)}')
        return 1
    say(f'database: {len(final_cone)} cells in the old cones, {len(final_dead)} of them freed '
        f'({logic(final_dead, final)} without buffers)')
    say(f'patch: {len(patch)} new cells, {sum(1 for master, _ in patch if master == "sg13g2_inv_1")} of them inverters, '
        f'{len(kept)} nets of the database reused')

    # Write the patch
    # A new net takes a number, and an existing one names its driving instance and pin, or its port.
    lines = [f'# gates of {logic_source.path} that patch the changed registers of {final.path}']
    for master, pins in patch:
        lines.append(' '.join(['cell', master] + [f'{pin}={reference}' for pin, reference in pins.items()]))
    for register, pin, reference in targets:
        lines.append(f'register {register} {pin} {reference}')
    for token, candidates in choices.items():
        if candidates:
            lines.append(' '.join(['choice', token] + [f'{candidate}={room}' for candidate, room in candidates]))
    for instance, master in resized:
        lines.append(f'resize {instance} {master}')
    Path(arguments.out).write_text('\n'.join(lines) + '\n')
    say(f'wrote {arguments.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
