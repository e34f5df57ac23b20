#!/usr/bin/env python3
# ==============================================================================
#  rerouted.py                 Nets whose wiring an ECO changed
# ==============================================================================

import argparse
import re
import sys


def nets(path):
    """The wiring of every net of a DEF, without its pin list."""
    found = {}
    section = False
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not section:
                section = stripped.startswith('NETS ')
                continue
            if stripped.startswith('END NETS'):
                break
            statement.append(stripped)
            if not stripped.endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*', text)
            found[text.split()[1]] = match.group(0) if match else ''
    if not found:
        print(f'rerouted: FAIL {path} has no routed nets')
        sys.exit(1)
    return found


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def main():
    parser = argparse.ArgumentParser(description='Nets whose wiring an ECO changed')
    parser.add_argument('--before', required=True, help='DEF of the base layout')
    parser.add_argument('--after', required=True, help='DEF after the ECO')
    parser.add_argument('--touched', help='nets that the ECO rewired, one a line')
    parser.add_argument('--output', required=True, help='list of changed nets')
    arguments = parser.parse_args()

    before = nets(arguments.before)
    after = nets(arguments.after)
    changed = [name for name in sorted(set(before) | set(after)) if before.get(name, '') != after.get(name, '')]

    # Nets that the router moved beside the rewired ones
    others = []
    if arguments.touched:
        with open(arguments.touched) as source:
            touched = {unescape(line.strip()) for line in source if line.strip()}
        others = [name for name in changed if unescape(name) not in touched]

    with open(arguments.output, 'w') as output:
        output.write('\n'.join(changed) + '\n')
    print(f'rerouted: {len(changed)} nets rerouted')
    if arguments.touched:
        print(f'rerouted: {len(others)} of them not rewired by the ECO: {" ".join(others)}')


if __name__ == '__main__':
    main()
