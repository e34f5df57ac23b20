#!/usr/bin/env python3
# ==============================================================================
#  rerouted.py                 Nets and layers that an ECO changed
# ==============================================================================

import argparse
import re
import sys


def sections(path):
    """Components, special nets and the wiring of every net, as text."""
    found = {'COMPONENTS': {}, 'SPECIALNETS': {}, 'NETS': {}}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                word = stripped.split(' ', 1)[0]
                if word in found:
                    section = word
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            name = text.split()[1]
            found[section][name] = text
    return found


def wiring(text):
    """The routing of a net statement, without its pin list."""
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*', text)
    return match.group(0) if match else ''


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def layers(text):
    return set(re.findall(r'(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)', text))


def main():
    parser = argparse.ArgumentParser(description='Nets and layers that an ECO changed')
    parser.add_argument('--before', required=True, help='DEF of the base layout')
    parser.add_argument('--after', required=True, help='DEF after the ECO')
    parser.add_argument('--frozen-layers', nargs='*', default=[], help='layers whose wiring must not change')
    parser.add_argument('--touched', help='nets that the ECO rewired, one a line')
    parser.add_argument('--output', required=True, help='list of changed nets')
    arguments = parser.parse_args()

    before = sections(arguments.before)
    after = sections(arguments.after)
    problems = []

    components = [name for name in set(before['COMPONENTS']) | set(after['COMPONENTS'])
                  if before['COMPONENTS'].get(name) != after['COMPONENTS'].get(name)]
    if components:
        problems.append(f'{len(components)} components differ, first {sorted(components)[0]}')
    special = [name for name in set(before['SPECIALNETS']) | set(after['SPECIALNETS'])
               if before['SPECIALNETS'].get(name) != after['SPECIALNETS'].get(name)]
    if special:
        problems.append(f'{len(special)} special nets differ: {" ".join(sorted(special))}')

    changed = []
    frozen = set(arguments.frozen_layers)
    on_frozen = []
    for name in sorted(set(before['NETS']) | set(after['NETS'])):
        old = wiring(before['NETS'].get(name, ''))
        new = wiring(after['NETS'].get(name, ''))
        if old == new:
            continue
        changed.append(name)
        if frozen & (layers(old) ^ layers(new)) or (frozen & layers(old) and old != new):
            on_frozen.append(name)
    if on_frozen:
        problems.append(f'{len(on_frozen)} nets changed on {" ".join(sorted(frozen))}, first {on_frozen[0]}')

    # Nets that the router moved beside the rewired ones
    others = []
    if arguments.touched:
        with open(arguments.touched) as source:
            touched = {unescape(line.strip()) for line in source if line.strip()}
        others = [name for name in changed if unescape(name) not in touched]

    with open(arguments.output, 'w') as output:
        output.write('\n'.join(changed) + '\n')
    print(f'rerouted: {len(changed)} nets rerouted, {len(components)} components and {len(special)} special nets '
          f'changed')
    if arguments.touched:
        print(f'rerouted: {len(others)} of them not rewired by the ECO: {" ".join(others)}')
    for problem in problems:
        print(f'rerouted: FAIL {problem}')
    sys.exit(1 if problems else 0)


if __name__ == '__main__':
    main()
