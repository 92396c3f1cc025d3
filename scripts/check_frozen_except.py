#!/usr/bin/env python3
"""The gates that a functional change removes against those that the
[frozen] section of its sign-off configuration excepts by name."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('config')
    parser.add_argument('removed', help="the stage's list of removed cells, a name and a cell a line")
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    with open(args.config, 'rb') as handle:
        frozen = tomllib.load(handle).get('frozen')
    if frozen is None:
        sys.exit(f'{args.config} has no [frozen] section')
    excepted = {name for name in frozen.get('except', []) if not any(mark in name for mark in '*?[')}
    with open(args.removed) as handle:
        removed = {line.split()[0] for line in handle if line.strip()}
    lines = [f'removed by the stage: {len(removed)}; excepted by name: {len(excepted)}']
    lines += [f'FAIL removed and not excepted: {name}' for name in sorted(removed - excepted)]
    lines += [f'FAIL excepted and not removed: {name}' for name in sorted(excepted - removed)]
    failed = any(line.startswith('FAIL') for line in lines)
    lines.append('FAIL the except list differs from the removed cells' if failed else 'pass: the except list names exactly the removed cells')
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
