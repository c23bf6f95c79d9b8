#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

TOKEN = re.compile(r'''
    (?P<open>[A-Za-z_][\w]*)\s*\((?P<args>[^)]*)\)\s*\{
  | (?P<complex>[A-Za-z_][\w]*)\s*\([^)]*\)\s*;
  | (?P<key>[A-Za-z_][\w]*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;
  | (?P<close>\})
''', re.VERBOSE | re.DOTALL)

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', re.MULTILINE)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = [a.strip().strip('"') for a in args.split(',')] if args.strip() else []
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_group(text, kind, args):
    root = Group(kind, args)
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group('open'):
            group = Group(match.group('open'), match.group('args'))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group('key'):
            stack[-1].attributes[match.group('key')] = match.group('value').strip().strip('"')
        elif match.group('close'):
            stack.pop()
            if not stack:
                break
    return root


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as file:
        return file.read()


def cells_in_libraries(paths, wanted):
    found = {}
    for path in paths:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for index, match in enumerate(starts):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            found[name] = parse_group(text[match.end():end], 'cell', name)
    return found


# Liberty's operators in Verilog form
def expression(text, names):
    text = text.strip()
    if text in ('1', '0'):
        return "1'b" + text
    for word in re.findall(r'[A-Za-z_]\w*', text):
        if word not in names:
            raise ValueError(f'unknown name {word} in "{text}"')
    if re.search(r"[A-Za-z_0-9)]\s+[A-Za-z_(!]", text) or "'" in text:
        raise ValueError(f'implicit AND or postfix NOT in "{text}"')
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([01])\b', r"1'b\1", text)


def cell_module(name, cell):
    pins = [pin for pin in cell.find('pin') if pin.args]
    directions = {pin.args[0]: pin.attributes.get('direction', '') for pin in pins}
    ports = [p for p, d in directions.items() if d in ('input', 'output', 'inout')]
    lines = [f"module {name} ({', '.join(ports)});"]
    for port in ports:
        lines.append(f'  {directions[port]} {port};')

    names = set(ports)
    storage = cell.find('ff') + cell.find('latch')
    for group in storage:
        names.update(group.args)
    gate_kind = cell.attributes.get('clock_gating_integrated_cell')
    if gate_kind:
        names.add('IQ')

    for group in storage:
        state, complement = group.args
        lines.append(f'  reg {state};')
        lines.append(f'  wire {complement} = ~{state};')
        attributes = group.attributes
        clear = attributes.get('clear')
        preset = attributes.get('preset')
        both = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': f'~{state}', 'X': "1'bx"}.get(
            attributes.get('clear_preset_var1', 'X'), "1'bx")
        if group.kind == 'ff':
            clock = attributes['clocked_on'].strip()
            edge = 'negedge' if clock.startswith('!') else 'posedge'
            clock = clock.lstrip('!').strip()
            if clock not in names:
                raise ValueError(f'{name}: clock {clock} is no pin')
            sensitivity = [f'{edge} {clock}']
            if clear:
                lines.append(f'  wire clear_active = {expression(clear, names)};')
                sensitivity.append('posedge clear_active')
            if preset:
                lines.append(f'  wire preset_active = {expression(preset, names)};')
                sensitivity.append('posedge preset_active')
            lines.append(f"  always @({' or '.join(sensitivity)})")
            if clear and preset:
                lines.append(f'    if (clear_active && preset_active) {state} <= {both};')
                lines.append(f"    else if (clear_active) {state} <= 1'b0;")
                lines.append(f"    else if (preset_active) {state} <= 1'b1;")
                lines.append(f"    else {state} <= {expression(attributes['next_state'], names)};")
            elif clear or preset:
                active, value = ('clear_active', "1'b0") if clear else ('preset_active', "1'b1")
                lines.append(f'    if ({active}) {state} <= {value};')
                lines.append(f"    else {state} <= {expression(attributes['next_state'], names)};")
            else:
                lines.append(f"    {state} <= {expression(attributes['next_state'], names)};")
        else:
            if clear or preset:
                raise ValueError(f'{name}: latch with clear or preset')
            lines.append('  always @*')
            lines.append(f"    if ({expression(attributes['enable'], names)}) "
                         f"{state} = {expression(attributes['data_in'], names)};")

    # integrated clock gates by their Liberty class, in place of the statetable
    if gate_kind:
        role = {}
        for pin in pins:
            for attribute in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                              'clock_gate_out_pin'):
                if pin.attributes.get(attribute) == 'true':
                    role[attribute] = pin.args[0]
        clock = role['clock_gate_clock_pin']
        enable = role['clock_gate_enable_pin']
        test = role.get('clock_gate_test_pin')
        out = role['clock_gate_out_pin']
        lines.append('  reg IQ;')
        if gate_kind == 'latch_posedge_precontrol' and test:
            lines.append(f'  always @*')
            lines.append(f'    if (!{clock}) IQ = {enable} | {test};')
            lines.append(f'  assign {out} = {clock} & IQ;')
        elif gate_kind == 'latch_posedge':
            lines.append(f'  always @*')
            lines.append(f'    if (!{clock}) IQ = {enable};')
            lines.append(f'  assign {out} = {clock} & IQ;')
        elif gate_kind == 'latch_posedge_postcontrol' and test:
            lines.append(f'  always @*')
            lines.append(f'    if (!{clock}) IQ = {enable};')
            lines.append(f'  assign {out} = {clock} & (IQ | {test});')
        else:
            raise ValueError(f'{name}: clock gate class {gate_kind} is not modelled')
    elif cell.find('statetable'):
        raise ValueError(f'{name}: statetable without a clock gate class')

    for pin in pins:
        port = pin.args[0]
        if directions[port] != 'output':
            continue
        function = pin.attributes.get('function')
        if function is not None:
            lines.append(f'  assign {port} = {expression(function, names)};')
        elif not gate_kind:
            raise ValueError(f'{name}: output {port} has no function')
    lines.append('endmodule')
    return '\n'.join(lines)


# cell types of the netlists, each with whether any instance connects a pin
def netlist_cells(paths):
    cells = {}
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\))?', re.MULTILINE)
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}
    modules = set()
    for path in paths:
        text = read_text(path)
        modules.update(re.findall(r'^\s*module\s+([A-Za-z_]\w*)', text, re.MULTILINE))
        for match in instance.finditer(text):
            if match.group(1) not in keywords:
                cells[match.group(1)] = cells.get(match.group(1), False) or match.group(3) is None
    return {name: connected for name, connected in cells.items() if name not in modules}


def main():
    parser = argparse.ArgumentParser(description='Writes zero-delay Verilog models of the cells that a netlist uses, '
                                     'from the function attributes of their Liberty files.')
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--modelled', action='append', default=[],
                        help='cell or macro that another model file provides')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    used = netlist_cells(arguments.netlist)
    wanted = set(used) - set(arguments.modelled)
    cells = cells_in_libraries(arguments.lib, wanted)
    missing = sorted(wanted - set(cells))
    # taps, fill and decap have no Liberty view and no pins
    physical = [name for name in missing if not used[name]]
    missing = [name for name in missing if used[name]]
    if missing:
        print(f"cell models: no Liberty cell for {', '.join(missing)}")
        return 1
    modules = []
    for name in sorted(cells):
        try:
            modules.append(cell_module(name, cells[name]))
        except (KeyError, ValueError) as error:
            print(f'cell models: {name} cannot be modelled ({error})')
            return 1
    modules += [f'module {name} ();\nendmodule' for name in physical]
    with open(arguments.output, 'w') as file:
        file.write('`timescale 1ns/1ps\n\n' + '\n\n'.join(modules) + '\n')
    print(f'cell models: {len(modules) - len(physical)} cells and {len(physical)} without pins written to '
          f'{arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
