#!/usr/bin/env python3
"""Proves the RTL of one source tree equivalent to another's, with registers paired by name."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import traceback

PASS, MISMATCH, NO_ANSWER = 0, 1, 2

parser = argparse.ArgumentParser(description=__doc__,
                                 epilog='Exit 0 when equivalent, 1 when not, 2 when the proof gives no answer.')
parser.add_argument('--release', required=True, help='source tree of the released RTL')
parser.add_argument('--grade', required=True, help='source tree of the RTL to prove')
parser.add_argument('--work', required=True)
parser.add_argument('--top', required=True)
parser.add_argument('--parameter', action='append', default=[], help='NAME=VALUE of the top')
parser.add_argument('--files', required=True, help='sources, relative to each tree')
parser.add_argument('--lib', action='append', default=[], help='Liberty of cells and macros')
parser.add_argument('--clock', action='append', default=[])
parser.add_argument('--threads', type=int, default=4)
parser.add_argument('--budget', type=int, default=300, help='seconds for each job of the checker')
args = parser.parse_args()

tools = os.path.dirname(os.path.abspath(__file__))
work = os.path.realpath(args.work)
inputs = os.path.join(work, 'in')


def no_answer(reason):
    print(f'rtl proof: FAIL, no answer ({reason})')
    sys.exit(NO_ANSWER)


def run(command, log, cwd, env=None, timeout=900):
    try:
        with open(log, 'w') as out:
            return subprocess.run(command, cwd=cwd, env=env, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None
    except OSError as error:
        no_answer(f'{command[0]}: {error.strerror}')


def tail(log, lines=5):
    with open(log) as text:
        return ''.join(text.readlines()[-lines:]).rstrip()


# word-level reference of each tree, undefined values kept free
def reference(side, tree):
    output = os.path.join(inputs, f'{side}.v')
    log = os.path.join(work, f'{side}_ref.log')
    command = ['gatesyn', 'ref', '--top', args.top, '-o', output, '--findings', os.path.join(work, f'{side}.findings')]
    command += [word for setting in args.parameter for word in ('-G', setting)]
    command += [word for lib in args.lib for word in ('--lib', lib)]
    command += args.files.split()
    if run(command, log, tree) != 0 or not os.path.isfile(output):
        print(tail(log))
        no_answer(f'no reference of {tree}')
    return output


# Each register bit is a cell named after the bit with its kind behind it
# (q[3]$_DFFE_PP_). In the copy for the job that pairs by name the kind is
# replaced by one tag, so that a bit pairs by its name alone where the two
# texts spell an enable or a reset differently. The jobs against gatesyn's
# reference read the gates as written, since they take ten times as long
# when the tag is not gatesyn's own.
INSTANCE = re.compile(r'^(\s+)(\S+)(\s+)\\(\S+)(\s+\(\s*)$')
SEQUENTIAL = re.compile(r'DFF|DLATCH|^\$_SR_')


def gates(side, tree):
    dump = os.path.join(inputs, f'{side}.gates.v')
    log = os.path.join(work, f'{side}_gates.log')
    env = dict(os.environ, PROOF_THREADS=str(args.threads), PROOF_LIBS=' '.join(args.lib), PROOF_TOP=args.top,
               PROOF_PARAMETERS=' '.join(args.parameter), PROOF_FILES=args.files, PROOF_GATES=dump)
    if run(['gatesyn', os.path.join(tools, 'rtl_proof.tcl')], log, tree, env) != 0 or not os.path.isfile(dump):
        print(tail(log))
        no_answer(f'no gates of {tree}')

    registers, cells = set(), set()
    output = os.path.join(inputs, f'{side}.named.v')
    with open(dump) as text, open(output, 'w') as out:
        for line in text:
            match = INSTANCE.match(line)
            if match:
                cell, name = match.group(2), match.group(4)
                kind = cell.lstrip('\\')
                if kind.startswith('$_') and SEQUENTIAL.search(kind):
                    if name.endswith(kind):
                        name = name[:-len(kind)]
                    registers.add(name)
                    line = f'{match.group(1)}{cell}{match.group(3)}\\{name}$reg{match.group(5)}'
                elif not kind.startswith('$_'):
                    cells.add(f'{name} ({kind})')
            out.write(line)
    if not registers:
        no_answer(f'no registers read from {dump}')
    return dump, output, registers, cells


def compare(title, release, grade):
    missing, extra = sorted(release - grade), sorted(grade - release)
    for label, names in (('missing in the grade', missing), ('only in the grade', extra)):
        if names:
            print(f'  {title} {label}: {len(names)}')
            for name in names[:10]:
                print(f'    {name}')
    return not missing and not extra


def job(name, golden, candidate, settings):
    folder = os.path.relpath(inputs, work)
    lines = ['input_paths:']
    for path in (golden, candidate):
        files = [os.path.join(folder, os.path.basename(path))]
        if os.path.isfile(golden + '.boxes'):
            files.append(os.path.join(folder, os.path.basename(golden) + '.boxes'))
        lines.append(f'  - {files}')
    lines += [
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        'liberty_files: [' + ', '.join(f"'{lib}'" for lib in args.lib) + ']',
        'mode: strict',
        'golden_x: free',
        *settings,
        'clock: [' + ', '.join(f"'{clock}'" for clock in args.clock) + ']',
        'control_rule: off',
        f'threads: {args.threads}',
        f'budget_wall_s: {args.budget}',
        f'report_json: {name}.json',
        f'log_file: {name}.log',
    ]
    with open(os.path.join(work, f'{name}.yaml'), 'w') as out:
        out.write('\n'.join(lines) + '\n')

    status = run(['eqcheck', '--config', f'{name}.yaml'], os.path.join(work, f'{name}_run.log'), work,
                 timeout=args.budget + 120)
    report = os.path.join(work, f'{name}.json')
    verdict = json.load(open(report)) if os.path.isfile(report) else {}
    wall = verdict.get('resources', {}).get('wall_s', 0)
    print(f'  {name}: exit {status}, {verdict.get("verdict", "no report")} in {wall:.0f} s')
    if status == 0:
        print(f'    {verdict.get("claim", "")}')
        return PASS
    if status == 1:
        differences = verdict.get('comparison', {}).get('differences', [])
        for difference in differences[:8]:
            print(f'    differs: {difference.get("golden")}')
        return MISMATCH
    print(f'    {verdict.get("why") or tail(os.path.join(work, f"{name}_run.log"), 2)}')
    return NO_ANSWER


def main():
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    release_reference = reference('release', args.release)
    grade_reference = reference('grade', args.grade)
    release_gates, release_named, release_registers, release_cells = gates('release', args.release)
    grade_gates, grade_named, grade_registers, grade_cells = gates('grade', args.grade)

    print(f'register bits: {len(release_registers)} in the release, {len(grade_registers)} in the grade')
    print(f'cells and macros: {len(release_cells)} in the release, {len(grade_cells)} in the grade')
    same_registers = compare('register bits', release_registers, grade_registers)
    same_cells = compare('cells', release_cells, grade_cells)
    if not (same_registers and same_cells):
        print('rtl proof: FAIL, not equivalent (registers or cells differ by name)')
        sys.exit(MISMATCH)

    # The gates of both trees are compared with every register paired by name,
    # and a pairing that rests on a guess stops the proof.
    named = job('names', release_named, grade_named, ['fine_cells: both', 'no_guess: true'])
    if named == MISMATCH:
        print('rtl proof: FAIL, not equivalent')
        sys.exit(MISMATCH)
    if named == NO_ANSWER:
        no_answer('the job that pairs registers by name ended undecided')

    # gatesyn's reference names a register only by the wire at its output, so
    # these two jobs pair registers by guess. They leave each undefined value of
    # either text free, where the gates hold the value that gatesyn chose, and
    # they read one side of each job from the text rather than the gates.
    crossed = [
        job('release_reference', release_reference, grade_gates, ['coarse_cells: true', 'fine_cells: both']),
        job('grade_reference', grade_reference, release_gates, ['coarse_cells: true', 'fine_cells: both']),
    ]
    if MISMATCH in crossed:
        print('rtl proof: FAIL, not equivalent')
        sys.exit(MISMATCH)
    if NO_ANSWER in crossed:
        no_answer('a job against the reference ended undecided')
    print(f'rtl proof: PASS, {len(release_registers)} register bits paired by name')


# A crash is no answer, never a mismatch, whose exit code it would share.
try:
    main()
except Exception:
    traceback.print_exc()
    no_answer('the proof script failed')
