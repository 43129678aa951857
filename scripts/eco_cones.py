#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import random
import re
import sys


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {'pins': {}, 'sequential': False, 'macro': False}
            if re.search(r'\b(ff|latch|statetable)\s*\(', body) or 'clock_gating_integrated_cell' in body:
                cell['sequential'] = True
            if re.search(r'\bis_macro_cell\s*:\s*true', body) or re.search(r'\bbus\s*\(', body):
                cell['macro'] = True
            for bus in re.finditer(r'\bbus\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                bus_body = group_body(body, bus.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', bus_body)
                cell['pins'][bus.group(1)] = {'direction': direction.group(1) if direction else 'input', 'function': None}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body):
                if pin.group(1) in cell['pins'] or '[' in pin.group(1):
                    continue
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell['pins'][pin.group(1)] = {
                    'direction': direction.group(1) if direction else 'input',
                    'function': function.group(1) if function else None,
                }
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError('unbalanced group in Liberty')


# FUNCTION EXPRESSIONS
def parse_function(expression):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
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
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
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
                raise ValueError(f'unbalanced function {expression!r}')
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('pin', token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError(f'unparsed function {expression!r}')
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == 'pin':
        return values[tree[1]]
    if kind == 'const':
        return mask if tree[1] else 0
    if kind == 'not':
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == 'and':
        return left & right
    if kind == 'or':
        return left | right
    return left ^ right


# NETLIST
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'


def clean(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, module):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    start = re.search(r'\bmodule\s+' + re.escape(module) + r'\b', text)
    if not start:
        raise ValueError(f'{path}: no module {module}')
    body = text[start.end():text.index('endmodule', start.end())]
    body = body[body.index(';') + 1:]
    ports = {'input': [], 'output': [], 'inout': []}
    instances = {}
    for statement in split_statements(body):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ('input', 'output', 'inout', 'wire'):
            match = re.match(r'(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$', statement, re.S)
            names = [clean(n.strip()) for n in match.group(5).split(',') if n.strip()]
            if head == 'wire':
                continue
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    step = 1 if high >= low else -1
                    for bit in range(low, high + step, step):
                        ports[head].append(f'{name}[{bit}]')
                else:
                    ports[head].append(name)
            continue
        if head == 'assign':
            raise ValueError(f'{path}: assign statements are not handled: {statement[:80]}')
        match = re.match(r'(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError(f'{path}: unparsed statement: {statement[:80]}')
        cell, name, connections = clean(match.group(1)), clean(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r'\.(' + IDENTIFIER + r')\s*\(([^()]*)\)', connections):
            pin_name, expression = clean(pin.group(1)), pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith('{'):
                parts = [p.strip() for p in expression.strip('{}').split(',')]
                for index, part in enumerate(parts):
                    pins[f'{pin_name}[{len(parts) - 1 - index}]'] = net_name(part)
            else:
                pins[pin_name] = net_name(expression)
        instances[name] = {'cell': cell, 'pins': pins}
    return ports, instances


def split_statements(body):
    statements, current, escaped = [], [], False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
        if character == ';':
            statements.append(''.join(current))
            current = []
        else:
            current.append(character)
    statements.append(''.join(current))
    return statements


def net_name(expression):
    expression = expression.strip()
    if re.fullmatch(r"1'b[01]", expression):
        return expression
    if expression.startswith('\\'):
        return expression[1:].rstrip()
    match = re.fullmatch(r'([A-Za-z_][A-Za-z0-9_$]*)\s*(\[\s*\d+\s*\])?', expression)
    if not match:
        raise ValueError(f'unparsed net {expression!r}')
    return match.group(1) + (match.group(2).replace(' ', '') if match.group(2) else '')


# DESIGN GRAPH
class Design:
    def __init__(self, ports, instances, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.driver = {}          # net -> (instance, pin) or ('port', name)
        self.loads = collections.defaultdict(list)
        for name in ports['input']:
            self.driver[name] = ('port', name)
        for name, instance in instances.items():
            cell = library.get(instance['cell'])
            if cell is None:
                raise ValueError(f'cell {instance["cell"]} of {name} is not in the libraries')
            for pin, net in instance['pins'].items():
                direction = pin_direction(cell, pin)
                if direction == 'output':
                    if net in self.driver:
                        raise ValueError(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        cell = self.library[self.instances[name]['cell']]
        if cell['sequential'] or cell['macro']:
            return 'boundary'
        return 'logic'

    def source_key(self, net):
        """Key of the boundary point that drives a net, or None for a logic gate."""
        if net in ("1'b0", "1'b1"):
            return ('const', net[-1])
        driver = self.driver.get(net)
        if driver is None:
            return ('undriven', net)
        if driver[0] == 'port':
            return ('port', driver[1])
        if self.kind(driver[0]) == 'boundary':
            return ('out', driver[0], driver[1])
        cell = self.library[self.instances[driver[0]]['cell']]
        if not any(p['direction'] == 'input' for p in cell['pins'].values()):
            return ('const', tie_value(cell, driver[1]))
        return None

    def endpoints(self):
        points = {}
        for name, instance in self.instances.items():
            if self.kind(name) != 'boundary':
                continue
            cell = self.library[instance['cell']]
            for pin, net in instance['pins'].items():
                if pin_direction(cell, pin) == 'input':
                    points[('in', name, pin)] = net
        for name in self.ports['output']:
            points[('port', name)] = name
        return points

    def cone(self, nets, stop=()):
        gates, stack, seen = set(), list(nets), set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.source_key(net) is not None or net in stop:
                continue
            gate = self.driver[net][0]
            gates.add(gate)
            cell = self.library[self.instances[gate]['cell']]
            for pin, input_net in self.instances[gate]['pins'].items():
                if pin_direction(cell, pin) == 'input':
                    stack.append(input_net)
        return gates


def pin_direction(cell, pin):
    base = pin.split('[')[0]
    if pin in cell['pins']:
        return cell['pins'][pin]['direction']
    if base in cell['pins']:
        return cell['pins'][base]['direction']
    if cell['macro']:
        return 'macro-bus'
    raise ValueError(f'pin {pin} not in cell')


def tie_value(cell, pin):
    function = cell['pins'][pin]['function']
    if function not in ('0', '1'):
        raise ValueError(f'source cell without inputs and function {function!r}')
    return function


# SIMULATION
def simulate(design, functions, source_values, width, endpoints, values=None):
    mask = (1 << width) - 1
    values = {} if values is None else values

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = design.source_key(current)
            if key is not None:
                if key[0] == 'const':
                    values[current] = mask if key[1] == '1' else 0
                else:
                    values[current] = source_values(key)
                stack.pop()
                continue
            gate, out_pin = design.driver[current]
            instance = design.instances[gate]
            cell = design.library[instance['cell']]
            pending = [n for p, n in instance['pins'].items()
                       if pin_direction(cell, p) == 'input' and n not in values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: values[n] for p, n in instance['pins'].items() if pin_direction(cell, p) == 'input'}
            values[current] = evaluate(functions[(instance['cell'], out_pin)], inputs, mask) & mask
            stack.pop()
        return values[net]

    return {key: value(net) for key, net in endpoints.items()}


# EXACT COMPARISON
class Supports:
    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of(self, net):
        design, memo = self.design, self.memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            key = design.source_key(current)
            if key is not None:
                memo[current] = frozenset() if key[0] == 'const' else frozenset([key])
                stack.pop()
                continue
            inputs = gate_inputs(design, design.driver[current][0])
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*[memo[n] for n in inputs])
            stack.pop()
        return memo[net]


def gate_inputs(design, gate):
    instance = design.instances[gate]
    cell = design.library[instance['cell']]
    return [n for p, n in instance['pins'].items() if pin_direction(cell, p) == 'input']


def exhaustive_equal(old, new, functions, old_net, new_net, sources):
    width = 1 << len(sources)
    patterns = {}
    for index, key in enumerate(sources):
        period = 1 << index
        block = ((1 << period) - 1) << period
        pattern = 0
        for start in range(0, width, 2 * period):
            pattern |= block << start
        patterns[key] = pattern & ((1 << width) - 1)

    def values(key):
        return patterns.get(key, 0)

    old_value = simulate(old, functions, values, width, {'point': old_net})['point']
    new_value = simulate(new, functions, values, width, {'point': new_net})['point']
    return old_value == new_value


def smt_term(tree, pins):
    kind = tree[0]
    if kind == 'pin':
        return pins[tree[1]]
    if kind == 'const':
        return 'true' if tree[1] else 'false'
    if kind == 'not':
        return f'(not {smt_term(tree[1], pins)})'
    operator = {'and': 'and', 'or': 'or', 'xor': 'xor'}[kind]
    return f'({operator} {smt_term(tree[1], pins)} {smt_term(tree[2], pins)})'


def solve(old, new, functions, old_points, new_points, solver, timeout):
    """Each point pair is asked of the solver in one incremental session: 'unsat' proves it equal."""
    import subprocess
    import tempfile
    if not old_points:
        return {}
    lines = ['(set-logic QF_UF)', f'(set-option :timeout {timeout})']
    sources = {}
    defined = set()

    def source_symbol(key):
        if key not in sources:
            sources[key] = f's{len(sources)}'
            lines.append(f'(declare-const {sources[key]} Bool)')
        return sources[key]

    def define(design, prefix, net):
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = prefix + str(id_of(design, current))
            if symbol in defined:
                stack.pop()
                continue
            key = design.source_key(current)
            if key is not None:
                if key[0] == 'const':
                    lines.append(f'(define-fun {symbol} () Bool {"true" if key[1] == "1" else "false"})')
                else:
                    lines.append(f'(define-fun {symbol} () Bool {source_symbol(key)})')
                defined.add(symbol)
                stack.pop()
                continue
            gate, out_pin = design.driver[current]
            instance = design.instances[gate]
            cell = design.library[instance['cell']]
            inputs = {p: n for p, n in instance['pins'].items() if pin_direction(cell, p) == 'input'}
            pending = [n for n in inputs.values() if prefix + str(id_of(design, n)) not in defined]
            if pending:
                stack.extend(pending)
                continue
            pins = {p: prefix + str(id_of(design, n)) for p, n in inputs.items()}
            lines.append(f'(define-fun {symbol} () Bool {smt_term(functions[(instance["cell"], out_pin)], pins)})')
            defined.add(symbol)
            stack.pop()
        return prefix + str(id_of(design, net))

    order = sorted(old_points)
    queries = []
    for key in order:
        left = define(old, 'o', old_points[key])
        right = define(new, 'n', new_points[key])
        queries.append(f'(push 1)(assert (distinct {left} {right}))(check-sat)(pop 1)')
    with tempfile.NamedTemporaryFile('w', suffix='.smt2', delete=False) as stream:
        stream.write('\n'.join(lines + queries) + '\n')
        path = stream.name
    result = subprocess.run([solver, '-smt2', path], capture_output=True, text=True)
    verdicts = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if len(verdicts) != len(order) or any(v not in ('sat', 'unsat', 'unknown') for v in verdicts):
        sys.exit(f'eco_cones: the solver gave {len(verdicts)} verdicts for {len(order)} queries: {result.stdout[:300]}{result.stderr[:300]}')
    return dict(zip(order, verdicts))


NET_IDS = {}


def id_of(design, net):
    return NET_IDS.setdefault((id(design), net), len(NET_IDS))


def functions_of(library):
    functions = {}
    for name, cell in library.items():
        for pin, data in cell['pins'].items():
            if data['direction'] == 'output' and data['function'] and not cell['sequential']:
                functions[(name, pin)] = parse_function(data['function'])
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True, help='file listing the Liberty files, one a line')
    parser.add_argument('--old', required=True, help='synthesized netlist of the frozen design')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed design')
    parser.add_argument('--top', default='nmb')
    parser.add_argument('--plan', required=True, help='Tcl plan for the database')
    parser.add_argument('--report', required=True)
    parser.add_argument('--width', type=int, default=4096, help='random patterns')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--exhaustive', type=int, default=18, help='largest source count simulated exhaustively')
    parser.add_argument('--solver', default='z3')
    parser.add_argument('--timeout', type=int, default=20000, help='solver time-out a query, ms')
    args = parser.parse_args()

    library = read_liberty([line.strip() for line in open(args.liberty) if line.strip()])
    functions = functions_of(library)
    old = Design(*read_netlist(args.old, args.top), library)
    new = Design(*read_netlist(args.new, args.top), library)

    # COMPARE ENDPOINTS
    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(set(old_points) - set(new_points))
    if removed:
        sys.exit(f'eco_cones: endpoints removed by the change are not handled: {removed[:5]}')
    generator = random.Random(args.seed)
    source_bits = {}

    def source_values(key):
        if key[0] == 'undriven':
            return 0
        if key not in source_bits:
            source_bits[key] = generator.getrandbits(args.width)
        return source_bits[key]

    common = {key: net for key, net in new_points.items() if key in old_points}
    old_nets, new_nets = {}, {}
    old_values = simulate(old, functions, source_values, args.width, {k: old_points[k] for k in common}, old_nets)
    new_values = simulate(new, functions, source_values, args.width, common, new_nets)
    changed = {key for key in common if old_values[key] != new_values[key]}

    # Random patterns rarely open a wide decoder, so every endpoint that they leave equal is decided
    # exactly: by all patterns of its sources where they are few, and by the solver where not.
    old_support, new_support = Supports(old), Supports(new)
    to_solve = []
    small = 0
    for key in sorted(set(common) - changed):
        sources = old_support.of(old_points[key]) | new_support.of(common[key])
        if len(sources) <= args.exhaustive:
            small += 1
            if not exhaustive_equal(old, new, functions, old_points[key], common[key], sorted(sources)):
                changed.add(key)
        else:
            to_solve.append(key)
    solved = solve(old, new, functions, {k: old_points[k] for k in to_solve}, {k: common[k] for k in to_solve},
                   args.solver, args.timeout)
    different = sorted(key for key, verdict in solved.items() if verdict == 'sat')
    undecided = sorted(key for key, verdict in solved.items() if verdict == 'unknown')
    changed.update(different + undecided)
    changed = sorted(changed)
    added = sorted(set(new_points) - set(old_points))
    clock_pins = {'CLK'}
    patch_points = [key for key in changed + added if not (key[0] == 'in' and key[2] in clock_pins)]

    new_registers = sorted({key[1] for key in added if key[0] == 'in'} - set(old.instances))
    for name in new_registers:
        if new.instances[name]['cell'] not in ('DFFHQNx1_ASAP7_75t_L',):
            sys.exit(f'eco_cones: new register {name} is a {new.instances[name]["cell"]}, only plain flops are handled')

    # REUSE
    # A cone net whose function an old gate already computes is taken from that gate's net, which
    # keeps the patch small. Candidates come from the random patterns and are decided exactly.
    full_cone = new.cone([new_points[key] for key in patch_points])
    old_by_value = {}
    for net in sorted(old_nets):
        if old.source_key(net) is None:
            old_by_value.setdefault(old_nets[net], net)
    candidates = {}
    for gate in sorted(full_cone):
        for pin, net in new.instances[gate]['pins'].items():
            if new.driver.get(net, (None,))[0] == gate:
                simulate(new, functions, source_values, args.width, {'net': net}, new_nets)
                if new_nets[net] in old_by_value:
                    candidates[net] = old_by_value[new_nets[net]]
    reuse = {}
    pending = {}
    for net, old_net in sorted(candidates.items()):
        sources = old_support.of(old_net) | new_support.of(net)
        if len(sources) <= args.exhaustive:
            if exhaustive_equal(old, new, functions, old_net, net, sorted(sources)):
                reuse[net] = old_net
        else:
            pending[net] = old_net
    verdicts = solve(old, new, functions, {n: o for n, o in pending.items()}, {n: n for n in pending},
                     args.solver, args.timeout)
    reuse.update({net: pending[net] for net, verdict in verdicts.items() if verdict == 'unsat'})

    # CONES
    gates = new.cone([new_points[key] for key in patch_points], stop=reuse)
    nets = set()
    for gate in gates:
        nets.update(new.instances[gate]['pins'].values())
    for key in patch_points:
        nets.add(new_points[key])

    def reference(net):
        if net in reuse:
            return ['old', reuse[net]]
        key = new.source_key(net)
        if key is None:
            return ['net', net]
        if key[0] == 'out' and key[1] in new_registers:
            return ['register', key[1], key[2]]
        return list(key)

    # PLAN
    order = sorted(gates, key=lambda g: (new.instances[g]['cell'], g))
    plan = {
        'registers': [{'name': r, 'cell': new.instances[r]['cell'],
                       'clock': reference(new.instances[r]['pins']['CLK'])} for r in new_registers],
        'gates': [{'name': g, 'cell': new.instances[g]['cell'],
                   'pins': {p: reference(n) for p, n in sorted(new.instances[g]['pins'].items())}} for g in order],
        'endpoints': [{'point': list(key), 'source': reference(new_points[key])} for key in patch_points],
    }
    with open(args.plan, 'w') as stream:
        stream.write('# Generated by scripts/eco_cones.py from the two synthesized netlists. Do not edit.\n')
        stream.write('set eco_plan {' + tcl_list(plan) + '}\n')
    with open(args.report, 'w') as stream:
        stream.write(f'old netlist {args.old}: {len(old.instances)} instances, {len(old_points)} endpoints\n')
        stream.write(f'new netlist {args.new}: {len(new.instances)} instances, {len(new_points)} endpoints\n')
        stream.write(f'random patterns {args.width}, seed {args.seed}\n')
        stream.write(f'endpoints decided by all patterns {small}, by the solver {len(to_solve)} '
                     f'({len(different)} different, {len(undecided)} undecided and taken as changed)\n')
        stream.write(f'changed endpoints {len(changed)}, new endpoints {len(added)}, new registers {len(new_registers)}\n')
        stream.write(f'cone gates {len(full_cone)}, of whose outputs {len(reuse)} are taken from old gates; '
                     f'gates to add {len(gates)}\n')
        for key in changed:
            stream.write('changed ' + ' '.join(key) + '\n')
        for key in added:
            stream.write('added ' + ' '.join(key) + '\n')
    print(f'eco_cones: {len(changed)} changed and {len(added)} new endpoints, {len(new_registers)} new registers, '
          f'{len(gates)} cone gates')


def tcl_list(value):
    if isinstance(value, dict):
        return ' '.join(f'{{{k}}} {{{tcl_list(v)}}}' for k, v in value.items())
    if isinstance(value, list):
        return ' '.join('{' + tcl_list(v) + '}' for v in value)
    return str(value)


if __name__ == '__main__':
    main()
