#!/usr/bin/env python3
"""The registers whose next state differs between two syntheses, as the
equivalence checker's register-by-register report names them."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('report', help="the equivalence checker's report")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        diagnosis = json.load(handle).get('diagnosis') or {}
    if 'failing' not in diagnosis:
        sys.exit(f'{args.report}: the report holds no diagnosis of differing points')
    if diagnosis.get('undecided'):
        sys.exit(f"{args.report}: {diagnosis['undecided']} points are undecided, so the differing registers are not known")
    names = set()
    for point in diagnosis['failing']:
        name, _, kind = point['golden'].rpartition(':')
        if kind != 'data':
            sys.exit(f"{args.report}: a differing point that is no register's data input: {point['golden']}")
        names.add(name)
    with open(args.out, 'w') as handle:
        handle.write('# registers whose next state differs between the released synthesis and the ECO\'s,\n')
        handle.write('# written by scripts/eco_differing.py (make eco1-differing); do not edit\n')
        handle.write(''.join(f'{name}\n' for name in sorted(names)))
    print(f'{len(names)} registers differ')
    return 0


if __name__ == '__main__':
    sys.exit(main())
