#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import subprocess
import sys
import threading
from collections import defaultdict
from itertools import product

# LIBERTY
# Pin directions, clock pins and output functions of the standard cells.
# Pads and SRAMs are leaves of the logic and need only their directions,
# which the netlist dumps carry.


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = Cell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None and pin is None and depth == cell_depth + 1:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank|clock_gating_integrated_cell)\b', stripped):
                    cell.sequential = True
            if cell is not None and pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match:
                    cell.pins[pin] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                if match:
                    cell.functions[pin] = match.group(1)
                if re.match(r'clock\s*:\s*true', stripped):
                    cell.clocks.add(pin)
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


# Liberty function strings: ! and ' negate, * & and a space join by AND,
# + | by OR, ^ is XOR.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'*&+|^()01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_not())
        return node

    def parse_not():
        if peek() == '!':
            take()
            return ('not', parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def parse_atom():
        token = take()
        if token == '(':
            node = parse_or()
            if take() != ')':
                raise ValueError('unbalanced function ' + text)
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('var', token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError('unparsed function ' + text)
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == 'var':
        return values[tree[1]]
    if kind == 'const':
        return tree[1]
    if kind == 'not':
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


class Kind:
    # What a master is to the logic: a gate, a buffer, an inverter, a
    # constant, or a leaf whose outputs start cones and whose inputs end them
    def __init__(self, cell):
        self.role = 'leaf'
        self.inputs = []
        self.groups = []
        self.function = None
        self.value = None
        if cell is None or cell.sequential:
            return
        outputs = [pin for pin, direction in cell.pins.items() if direction == 'output']
        self.inputs = sorted(pin for pin, direction in cell.pins.items() if direction == 'input')
        if not outputs:
            self.role = 'sink_only'
            return
        if len(outputs) != 1 or outputs[0] not in cell.functions:
            return
        self.output = outputs[0]
        text = cell.functions[self.output].strip()
        tree = parse_function(text)
        if tree == ('const', 0) or tree == ('const', 1):
            self.role = 'const'
            self.value = tree[1]
            return
        if not self.inputs:
            return
        if tree == ('var', self.inputs[0]) and len(self.inputs) == 1:
            self.role = 'buffer'
            return
        if tree == ('not', ('var', self.inputs[0])) and len(self.inputs) == 1:
            self.role = 'inverter'
            return
        self.role = 'gate'
        self.function = text
        # Inputs that can be swapped without changing the function form
        # groups, compared as sets
        table = {}
        for bits in product((0, 1), repeat=len(self.inputs)):
            table[bits] = evaluate(tree, dict(zip(self.inputs, bits)))
        parent = list(range(len(self.inputs)))

        def find(index):
            while parent[index] != index:
                index = parent[index]
            return index

        for first in range(len(self.inputs)):
            for second in range(first + 1, len(self.inputs)):
                symmetric = True
                for bits, value in table.items():
                    swapped = list(bits)
                    swapped[first], swapped[second] = swapped[second], swapped[first]
                    if table[tuple(swapped)] != value:
                        symmetric = False
                        break
                if symmetric:
                    parent[find(second)] = find(first)
        groups = defaultdict(list)
        for index, pin in enumerate(self.inputs):
            groups[find(index)].append(pin)
        self.groups = sorted(groups.values())


LEAF = Kind(None)


# NETLISTS
class Netlist:
    def __init__(self, path, kinds, liberty):
        self.masters = {}
        self.location = {}
        self.pins = defaultdict(dict)
        self.directions = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        current = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'I':
                    current = fields[1]
                    self.masters[current] = fields[2]
                    self.location[current] = (int(fields[3]), int(fields[4]), fields[5])
                elif fields[0] == 'P':
                    pin, net, direction = fields[1], fields[2], fields[3]
                    self.pins[current][pin] = net
                    self.directions[(self.masters[current], pin)] = direction
                    if direction == 'OUTPUT':
                        self.driver[net] = (current, pin)
                    else:
                        self.loads[net].append((current, pin))
                elif fields[0] == 'T':
                    name, direction, net = fields[1], fields[2], fields[3]
                    self.ports[name] = (direction, net)
                    if direction == 'INPUT':
                        self.driver[net] = ('', name)
                    else:
                        self.loads[net].append(('', name))
                else:
                    raise ValueError(f'{path}: unparsed line {line!r}')
        for master in set(self.masters.values()):
            if master not in kinds:
                kinds[master] = Kind(liberty.get(master))
        self.kinds = kinds
        self.liberty = liberty
        self.kept = set()

    def kind(self, inst):
        if inst in self.kept:
            return LEAF
        return self.kinds[self.masters[inst]]

    def is_clock_pin(self, inst, pin):
        cell = self.liberty.get(self.masters[inst])
        return cell is not None and pin in cell.clocks


# STRUCTURAL KEYS
# Both netlists share one table of keys, so that a number stands for the
# same function of the same leaves on either side. A leaf is an output of a
# register, macro, pad or other non-gate by instance and pin, or a port.
# Buffers and delay cells pass their input's number on, and two inverters
# cancel.
class Keys:
    def __init__(self):
        self.table = {}
        self.entries = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.entries)
            self.table[key] = number
            self.entries.append(key)
        return number


def net_numbers(netlist, keys):
    memo = {}

    def number(net):
        if net in memo:
            return memo[net]
        source = netlist.driver.get(net)
        if source is None:
            result = keys.intern(('undriven', net))
        elif source[0] == '':
            result = keys.intern(('port', source[1]))
        else:
            inst, pin = source
            kind = netlist.kind(inst)
            connections = netlist.pins[inst]
            if kind.role == 'const':
                result = keys.intern(('const', kind.value))
            elif kind.role == 'buffer':
                result = number(connections[kind.inputs[0]]) if kind.inputs[0] in connections \
                    else keys.intern(('open', inst))
            elif kind.role == 'inverter':
                inner = number(connections[kind.inputs[0]]) if kind.inputs[0] in connections \
                    else keys.intern(('open', inst))
                entry = keys.entries[inner]
                result = entry[1] if entry[0] == 'inv' else keys.intern(('inv', inner))
            elif kind.role == 'gate' and all(p in connections for p in kind.inputs):
                parts = tuple(tuple(sorted(number(connections[p]) for p in group)) for group in kind.groups)
                result = keys.intern(('gate', kind.function, tuple(map(tuple, kind.groups)), parts))
            else:
                result = keys.intern(('leaf', inst, pin))
        memo[net] = result
        return result

    for net in list(netlist.driver) + list(netlist.loads):
        number(net)
    return memo


# SIGNATURES
# Every leaf gets the same random words on both sides, and each net the
# value of its function over them, one bit a pattern. Equal words only name
# candidates: a pair is used once Z3 proves it (PROOF OF REUSE). A
# quarter of the patterns favour ones and a quarter zeros, so that wide
# conditions are reached too.
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def leaf_word(key):
    source = random.Random(repr(key))
    quarter = PATTERNS // 4
    uniform = source.getrandbits(2 * quarter)
    ones = source.getrandbits(quarter) | source.getrandbits(quarter)
    zeros = source.getrandbits(quarter) & source.getrandbits(quarter)
    return uniform | (ones << (2 * quarter)) | (zeros << (3 * quarter))


def compile_function(tree):
    kind = tree[0]
    if kind == 'var':
        name = tree[1]
        return lambda values: values[name]
    if kind == 'const':
        word = MASK if tree[1] else 0
        return lambda values: word
    if kind == 'not':
        inner = compile_function(tree[1])
        return lambda values: MASK ^ inner(values)
    left = compile_function(tree[1])
    right = compile_function(tree[2])
    if kind == 'and':
        return lambda values: left(values) & right(values)
    if kind == 'or':
        return lambda values: left(values) | right(values)
    return lambda values: left(values) ^ right(values)


def net_words(netlist, numbers, keys):
    words = {}
    compiled = {}

    def word(net):
        if net in words:
            return words[net]
        source = netlist.driver.get(net)
        key = keys.entries[numbers[net]]
        if key[0] == 'const':
            result = MASK if key[1] else 0
        elif source is None or source[0] == '' or netlist.kind(source[0]).role not in ('gate', 'buffer', 'inverter'):
            result = leaf_word(key)
        else:
            inst, pin = source
            kind = netlist.kind(inst)
            connections = netlist.pins[inst]
            if any(p not in connections for p in kind.inputs):
                result = leaf_word(key)
            elif kind.role == 'buffer':
                result = word(connections[kind.inputs[0]])
            elif kind.role == 'inverter':
                result = MASK ^ word(connections[kind.inputs[0]])
            else:
                if kind.function not in compiled:
                    compiled[kind.function] = compile_function(parse_function(kind.function))
                result = compiled[kind.function]({p: word(connections[p]) for p in kind.inputs})
        words[net] = result
        return result

    for net in numbers:
        word(net)
    return words


# PROOF OF REUSE
# A net of the new netlist may be served by a layout net of another
# structure when their words agree. Each such pair is proved by Z3 over the
# shared table of keys: leaves (register, macro and pad outputs, ports) are
# free variables, so a proved pair is equal for every state and input. A
# pair that Z3 refutes, or does not decide in time, is not reused.
class Prover:
    def __init__(self, keys, timeout_ms=20000):
        self.keys = keys
        self.timeout_ms = timeout_ms
        self.functions = {}
        self.undecided = 0

    def expression(self, number):
        entry = self.keys.entries[number]
        kind = entry[0]
        if kind == 'const':
            return 'true' if entry[1] else 'false'
        if kind == 'inv':
            return f'(not n{entry[1]})'
        if kind == 'gate':
            _, function, groups, parts = entry
            names = {}
            for group, numbers in zip(groups, parts):
                for pin, inner in zip(group, numbers):
                    names[pin] = f'n{inner}'
            if function not in self.functions:
                self.functions[function] = parse_function(function)
            return self.smt(self.functions[function], names)
        return None

    def smt(self, tree, names):
        kind = tree[0]
        if kind == 'var':
            return names[tree[1]]
        if kind == 'const':
            return 'true' if tree[1] else 'false'
        if kind == 'not':
            return f'(not {self.smt(tree[1], names)})'
        operator = {'and': 'and', 'or': 'or', 'xor': 'xor'}[kind]
        return f'({operator} {self.smt(tree[1], names)} {self.smt(tree[2], names)})'

    def inputs(self, number):
        entry = self.keys.entries[number]
        if entry[0] == 'inv':
            return [entry[1]]
        if entry[0] == 'gate':
            return [inner for numbers in entry[3] for inner in numbers]
        return []

    def prove(self, pairs):
        # pairs: (first number, second number, inverted); the answer is one
        # boolean a pair, True where first == second (or == not second)
        if not pairs:
            return []
        order = []
        seen = set()
        for first, second, _ in pairs:
            for root in (first, second):
                stack = [(root, False)]
                while stack:
                    number, expanded = stack.pop()
                    if expanded:
                        order.append(number)
                        continue
                    if number in seen:
                        continue
                    seen.add(number)
                    stack.append((number, True))
                    stack.extend((inner, False) for inner in self.inputs(number) if inner not in seen)
        lines = ['(set-logic QF_UF)', f'(set-option :timeout {self.timeout_ms})']
        for number in order:
            text = self.expression(number)
            if text is None:
                lines.append(f'(declare-const n{number} Bool)')
            else:
                lines.append(f'(define-fun n{number} () Bool {text})')
        for first, second, inverted in pairs:
            relation = f'(= n{first} n{second})' if inverted else f'(not (= n{first} n{second}))'
            lines.append(f'(push 1)(assert {relation})(check-sat)(pop 1)')
        try:
            result = subprocess.run(['z3', '-in'], input='\n'.join(lines) + '\n', capture_output=True,
                                    text=True, check=False)
        except FileNotFoundError:
            sys.exit('eco_patch: z3 is not installed, so no reuse can be proved')
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(a not in ('sat', 'unsat', 'unknown') for a in answers):
            sys.exit(f'eco_patch: z3 gave {len(answers)} answers for {len(pairs)} pairs: '
                     f'{result.stdout[:200]!r} {result.stderr[:200]!r}')
        self.undecided += answers.count('unknown')
        return [answer == 'unsat' for answer in answers]


def self_test():
    # The prover must refute a pair that differs and prove one that is
    # equal before its answers are used
    probe = Keys()
    a = probe.intern(('port', 'a'))
    b = probe.intern(('port', 'b'))
    nand = probe.intern(('gate', '!(A*B)', (('A', 'B'),), ((a, b),)))
    nor = probe.intern(('gate', '!(A+B)', (('A', 'B'),), ((a, b),)))
    inv_a = probe.intern(('inv', a))
    inv_b = probe.intern(('inv', b))
    either = probe.intern(('gate', '(A+B)', (('A', 'B'),), ((inv_a, inv_b),)))
    ored = probe.intern(('gate', '(A+B)', (('A', 'B'),), ((a, b),)))
    answers = Prover(probe).prove([(nand, nor, False), (nand, either, False), (nor, ored, True)])
    if answers != [False, True, True]:
        sys.exit(f'eco_patch: the prover failed its self-test ({answers})')


# SINKS
# Every input of a leaf instance but its clock, and every output port
def sinks(netlist):
    result = {}
    for inst, connections in netlist.pins.items():
        kind = netlist.kind(inst)
        if kind.role not in ('leaf',):
            continue
        for pin, net in connections.items():
            if netlist.directions[(netlist.masters[inst], pin)] == 'OUTPUT':
                continue
            if netlist.is_clock_pin(inst, pin):
                continue
            result[(inst, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction != 'INPUT':
            result[('', name)] = net
    return result


def is_register(netlist, inst):
    cell = netlist.liberty.get(netlist.masters.get(inst, ''))
    return cell is not None and cell.sequential and 'CLK' in cell.pins and 'D' in cell.pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='dump of the start database')
    parser.add_argument('--base', required=True, help='dump of the start netlist')
    parser.add_argument('--new', required=True, help='dump of the new netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--scan-master', default='sg13g2_sdfrbpq_1')
    parser.add_argument('--prefix', default='eco11_')
    parser.add_argument('--inserted', action='append', default=[],
                        help='INSTANCE/PIN pattern of a pin that the scan stages connect')
    parser.add_argument('--proof', required=True,
                        help="Yosys equiv_status of release 1.0's netlist against the new one")
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    kinds = {}
    layout = Netlist(args.layout, kinds, liberty)
    base = Netlist(args.base, kinds, liberty)
    new = Netlist(args.new, kinds, liberty)
    # Kit cells that the RTL instantiates keep their names through the
    # flow, so they are leaves on both sides like registers.
    for inst in new.masters:
        if not re.fullmatch(r'_\d+_', inst) and inst in layout.masters and new.kinds[new.masters[inst]].role != 'leaf':
            new.kept.add(inst)
            layout.kept.add(inst)
            base.kept.add(inst)
    keys = Keys()
    layout_numbers = net_numbers(layout, keys)
    new_numbers = net_numbers(new, keys)

    # A net of the layout for each number. The net at a gate's own output
    # is taken ahead of a buffered copy.
    layout_net = {}
    layout_by_word = {}
    layout_words = net_words(layout, layout_numbers, keys)
    new_words = net_words(new, new_numbers, keys)
    for net, number in sorted(layout_numbers.items()):
        source = layout.driver.get(net)
        buffered = source is not None and source[0] != '' and layout.kind(source[0]).role == 'buffer'
        if number not in layout_net or (not buffered and layout_net[number][1]):
            layout_net[number] = (net, buffered)
        # Every word but a constant one may name a candidate, since each
        # candidate is proved before it is used
        word = layout_words[net]
        if word not in (0, MASK) and (word not in layout_by_word or (not buffered and layout_by_word[word][1])):
            layout_by_word[word] = (net, buffered)

    # REGISTERS
    registers_new = {inst for inst in new.masters if is_register(new, inst)}
    registers_base = {inst for inst in base.masters if is_register(base, inst)}
    added_registers = sorted(inst for inst in registers_new - registers_base if inst not in layout.masters)
    removed_registers = sorted(inst for inst in (registers_base - registers_new) if inst in layout.masters)
    missing = [inst for inst in new.masters if new.kind(inst).role == 'leaf'
               and inst not in layout.masters and inst not in added_registers]
    if missing:
        sys.exit(f'eco_patch: {len(missing)} leaf instances of the new netlist are neither in the layout nor new '
                 f'registers, such as {missing[:5]}')

    # CHANGED SINKS
    new_sinks = sinks(new)
    changed = []
    # Register inputs that the proof leaves unproven are changed, however
    # their cones compare on the random patterns, which can miss a difference
    # behind a wide condition (run eco-1: 72 queue manager registers).
    unproven = set()
    with open(args.proof) as handle:
        text = handle.read()
    if 'Found a total of' not in text and 'Equivalence successfully proven' not in text:
        sys.exit(f'eco_patch: {args.proof} holds no equiv_status result')
    for match in re.finditer(r'Unproven \$equiv \S+: \\(\S+)_gold \\\S+_gate', text):
        name = match.group(1)
        if '.' not in name:
            continue
        inst, pin = name.rsplit('.', 1)
        unproven.add((inst.replace('[', '\\[').replace(']', '\\]'), pin))
    # Unproven named wires inside the logic show up at the registers they
    # feed, so only cell pins are kept
    unproven_wires = sorted(f'{inst}.{pin}' for inst, pin in unproven if inst not in new.masters)
    unproven = {(inst, pin) for inst, pin in unproven if inst in new.masters}

    self_test()
    prover = Prover(keys)
    inserted = []
    sink_pairs = []
    for (inst, pin), net in sorted(new_sinks.items()):
        if any(fnmatch.fnmatchcase(f'{inst}/{pin}', pattern) for pattern in args.inserted):
            inserted.append((inst, pin))
            continue
        if inst in added_registers:
            changed.append((inst, pin, net))
            continue
        if inst == '':
            layout_sink_net = layout.ports[pin][1] if pin in layout.ports else None
        else:
            layout_sink_net = layout.pins[inst].get(pin)
        if (inst, pin) in unproven or layout_sink_net is None or (
                layout_numbers.get(layout_sink_net) != new_numbers[net]
                and layout_words.get(layout_sink_net) != new_words[net]):
            changed.append((inst, pin, net))
        elif layout_numbers.get(layout_sink_net) != new_numbers[net]:
            # Equal words but another structure: kept only if proved
            sink_pairs.append((inst, pin, net, layout_sink_net))
    answers = prover.prove([(new_numbers[net], layout_numbers[layout_sink_net], False)
                            for _, _, net, layout_sink_net in sink_pairs])
    sinks_proved = sum(answers)
    for (inst, pin, net, _), equal in zip(sink_pairs, answers):
        if not equal:
            changed.append((inst, pin, net))
    changed.sort(key=lambda item: (item[0], item[1]))

    # REUSE BY PROOF
    # Inside the cones that the changed sinks read, a net of the new netlist
    # with no structural counterpart is matched by its word, or its
    # complement's, to a layout net; the pairs are proved in one batch.
    candidates = {}
    visited = set()
    pending = [net for _, _, net in changed]
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        number = new_numbers[net]
        if keys.entries[number][0] == 'const' or number in layout_net:
            continue
        word = new_words[net]
        if word in layout_by_word:
            candidates[net] = (layout_by_word[word][0], False)
        elif MASK ^ word in layout_by_word:
            candidates[net] = (layout_by_word[MASK ^ word][0], True)
        source = new.driver.get(net)
        if source is None or source[0] == '':
            continue
        kind = new.kind(source[0])
        if kind.role in ('gate', 'buffer', 'inverter'):
            pending.extend(new.pins[source[0]][p] for p in kind.inputs if p in new.pins[source[0]])
    candidate_list = sorted(candidates.items())
    answers = prover.prove([(new_numbers[net], layout_numbers[other], inverted)
                            for net, (other, inverted) in candidate_list])
    proved = {net: pair for (net, pair), equal in zip(candidate_list, answers) if equal}
    refuted = len(candidate_list) - len(proved)

    # PATCH
    commands = []
    counter = [0]
    created = {}
    added_cells = []

    def fresh(kind):
        counter[0] += 1
        return f'{args.prefix}{kind}{counter[0]}'

    register_q = {}

    def register_output(inst, pin):
        key = (inst, pin)
        if key not in register_q:
            register_q[key] = fresh('net')
            commands.append(f'eco_net {register_q[key]}')
        return register_q[key]

    # Layout nets that the patch's cells and rewired sinks read, which keep
    # their drivers however few of their old loads remain
    reused = set()

    def realize(net, load_hint):
        number = new_numbers[net]
        entry = keys.entries[number]
        if entry[0] == 'const':
            tie = fresh('tie')
            tie_net = fresh('net')
            master = 'sg13g2_tiehi' if entry[1] else 'sg13g2_tielo'
            pin = 'L_HI' if entry[1] else 'L_LO'
            commands.append(f'eco_net {tie_net}')
            commands.append(f'eco_cell {tie} {master} {{{load_hint}}}')
            commands.append(f'eco_connect {tie} {pin} {{{tie_net}}}')
            added_cells.append((tie, master))
            return tie_net
        if number in layout_net:
            reused.add(layout_net[number][0])
            return layout_net[number][0]
        if net in created:
            return created[net]
        if net in proved:
            other, inverted = proved[net]
            reused.add(other)
            if not inverted:
                created[net] = other
                return other
            cell = fresh('cell')
            target = fresh('net')
            created[net] = target
            commands.append(f'eco_net {target}')
            commands.append(f'eco_cell {cell} sg13g2_inv_1 {{{load_hint}}}')
            commands.append(f'eco_connect {cell} Y {{{target}}}')
            commands.append(f'eco_connect {cell} A {{{other}}}')
            added_cells.append((cell, 'sg13g2_inv_1'))
            return target
        source = new.driver.get(net)
        if source is None or source[0] == '':
            sys.exit(f'eco_patch: net {net} of the new netlist has no counterpart and no gate to copy')
        inst, pin = source
        kind = new.kind(inst)
        if kind.role == 'leaf':
            if inst not in added_registers:
                # An output of a kept leaf that the layout leaves open
                target = fresh('net')
                commands.append(f'eco_net {target}')
                commands.append(f'eco_connect {{{inst}}} {pin} {{{target}}}')
                created[net] = target
                return target
            created[net] = register_output(inst, pin)
            return created[net]
        if kind.role == 'buffer':
            created[net] = realize(new.pins[inst][kind.inputs[0]], load_hint)
            return created[net]
        cell = fresh('cell')
        target = fresh('net')
        created[net] = target
        commands.append(f'eco_net {target}')
        commands.append(f'eco_cell {cell} {new.masters[inst]} {{{load_hint}}}')
        commands.append(f'eco_connect {cell} {kind.output} {{{target}}}')
        added_cells.append((cell, new.masters[inst]))
        for input_pin in kind.inputs:
            commands.append(f'eco_connect {cell} {input_pin} {{{realize(new.pins[inst][input_pin], cell)}}}')
        return target

    for inst in added_registers:
        commands.append(f'eco_cell {{{inst}}} {args.scan_master} {{}}')
        added_cells.append((inst, args.scan_master))
    reconnected = []
    for inst, pin, net in changed:
        hint = inst if inst else pin
        target = realize(net, hint)
        if inst == '':
            commands.append(f'eco_port {{{pin}}} {{{target}}}')
        else:
            commands.append(f'eco_connect {{{inst}}} {pin} {{{target}}}')
        reconnected.append((inst, pin, target))
    for inst in added_registers:
        for pin, net in new.pins[inst].items():
            if new.directions[(new.masters[inst], pin)] == 'OUTPUT':
                commands.append(f'eco_connect {{{inst}}} {pin} {{{register_output(inst, pin)}}}')
        clock_net = new.pins[inst].get('CLK')
        siblings = sorted(load for load, _ in new.loads.get(clock_net, [])
                          if load in layout.masters and is_register(layout, load))
        if not siblings:
            sys.exit(f'eco_patch: new register {inst} shares its clock with no register of the layout')
        commands.append(f'eco_register {{{inst}}} {{{" ".join("{" + s + "}" for s in siblings)}}}')

    # DEAD LOGIC
    # The removed registers leave their scan chains, and every gate that
    # then drives nothing goes, with the buffers and diodes on its nets.
    def dead_cells(connections, removed):
        def live_loads(net):
            result = [('', 'patch')] if net in reused else []
            for inst, pin in layout.loads.get(net, []):
                if inst == '' or (inst not in removed and connections[inst].get(pin) == net
                                  and layout.kind(inst).role != 'sink_only'):
                    result.append((inst, pin))
            return result

        removed = set(removed)
        changed = True
        while changed:
            changed = False
            for inst, pins in connections.items():
                if inst in removed or layout.kind(inst).role not in ('gate', 'buffer', 'inverter', 'const'):
                    continue
                outputs = [net for pin, net in pins.items()
                           if layout.directions[(layout.masters[inst], pin)] == 'OUTPUT']
                if all(not live_loads(net) for net in outputs):
                    removed.add(inst)
                    changed = True
        for inst, pins in connections.items():
            if layout.kind(inst).role == 'sink_only' and inst not in removed:
                nets = list(pins.values())
                if nets and all(not live_loads(net) and layout.driver.get(net, ('x',))[0] in removed
                                for net in nets):
                    removed.add(inst)
        return removed

    # Cells that drive nothing in the start layout already stay as they are
    connections = {inst: dict(pins) for inst, pins in layout.pins.items()}
    dead_before = dead_cells(connections, set())
    for inst, pin, target in reconnected:
        if inst in connections:
            connections[inst][pin] = target
    removed = dead_cells(connections, set(removed_registers)) - dead_before
    orphans = sorted(net for net in reused if layout.driver.get(net, ('', ''))[0] in removed)
    if orphans:
        sys.exit(f'eco_patch: the patch reads {len(orphans)} nets whose drivers it removes, such as {orphans[:5]}')

    # Scan bypass: whatever still loads a removed register's output, through
    # buffers that stay, is moved to the scan input of that register.
    def chain_input(inst):
        net = connections[inst].get('SCD')
        while True:
            source = layout.driver.get(net)
            if source is None or source[0] == '' or source[0] not in removed:
                return net
            predecessor = source[0]
            if layout.kind(predecessor).role == 'buffer':
                net = connections[predecessor][layout.kind(predecessor).inputs[0]]
            elif predecessor in removed_registers:
                net = connections[predecessor].get('SCD')
            else:
                return net

    bypass = []
    for inst in removed_registers:
        scan_in = chain_input(inst)
        pending = [net for pin, net in connections[inst].items()
                   if layout.directions[(layout.masters[inst], pin)] == 'OUTPUT']
        while pending:
            net = pending.pop()
            for load, pin in layout.loads.get(net, []):
                if load == '' or connections[load].get(pin) != net:
                    continue
                if load in removed:
                    if layout.kind(load).role == 'buffer' and load not in removed_registers:
                        pending.extend(n for p, n in connections[load].items()
                                       if layout.directions[(layout.masters[load], p)] == 'OUTPUT')
                    continue
                if layout.kind(load).role == 'sink_only':
                    continue
                bypass.append((load, pin, scan_in))
    for load, pin, net in bypass:
        commands.append(f'eco_connect {{{load}}} {pin} {{{net}}}')
    for inst in sorted(removed):
        commands.append(f'eco_remove {{{inst}}}')

    with open(args.tcl, 'w') as handle:
        handle.write('\n'.join(commands) + '\n')

    # REPORT
    masters = defaultdict(int)
    for _, master in added_cells:
        masters[master] += 1
    removed_masters = defaultdict(int)
    for inst in removed:
        removed_masters[layout.masters[inst]] += 1
    with open(args.report, 'w') as handle:
        handle.write(f'registers added      {len(added_registers)}\n')
        handle.write(f'registers removed    {len(removed_registers)}\n')
        handle.write(f'sinks changed        {len(reconnected)}\n')
        handle.write(f'cells added          {len(added_cells)}\n')
        handle.write(f'cells removed        {len(removed)}\n')
        handle.write(f'scan pins bypassed   {len(bypass)}\n')
        handle.write(f'inserted pins kept   {len(inserted)}\n')
        handle.write(f'unproven inputs      {len(unproven)}\n')
        handle.write(f'unproven wires       {len(unproven_wires)}\n')
        handle.write(f'sinks proved equal   {sinks_proved} of {len(sink_pairs)}\n')
        handle.write(f'reuse pairs proved   {len(proved)} of {len(candidate_list)} ({refuted} refuted or undecided, of which {prover.undecided} undecided)\n')
        handle.write(f'reused layout nets   {len(reused)}\n\n')
        handle.write('added by master\n')
        for master, count in sorted(masters.items()):
            handle.write(f'  {master:28s} {count}\n')
        handle.write('removed by master\n')
        for master, count in sorted(removed_masters.items()):
            handle.write(f'  {master:28s} {count}\n')
        handle.write('\nregisters added\n')
        for inst in added_registers:
            handle.write(f'  {inst}\n')
        handle.write('registers removed\n')
        for inst in removed_registers:
            handle.write(f'  {inst}\n')
        handle.write('\nsinks reconnected (instance, pin, net)\n')
        for inst, pin, target in reconnected:
            handle.write(f'  {inst or "port"} {pin} {target}\n')
        handle.write('\ncells removed\n')
        for inst in sorted(removed):
            handle.write(f'  {inst} {layout.masters[inst]}\n')
    print(f'eco_patch: {len(added_registers)} registers added, {len(removed_registers)} removed, '
          f'{len(reconnected)} sinks changed, {len(added_cells)} cells added, {len(removed)} removed')


if __name__ == '__main__':
    sys.setrecursionlimit(1000000)
    threading.stack_size(1 << 29)
    outcome = []

    def run():
        try:
            main()
        except SystemExit as stop:
            outcome.append(stop.code)
        except BaseException:
            import traceback
            traceback.print_exc()
            outcome.append(1)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    if outcome and outcome[0] not in (0, None):
        if isinstance(outcome[0], str):
            print(outcome[0], file=sys.stderr)
        sys.exit(1)
