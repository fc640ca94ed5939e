#!/usr/bin/env python3

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'eco_mutants'))
from eco_mutants import UNMUTATED, mutate  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mutants', required=True, help='mutant list with the survivors marked')
    parser.add_argument('--sources', help='applied sources of the build, with rtl/ below')
    parser.add_argument('--name', help=f'survivor to apply, or {UNMUTATED} for a plain copy')
    parser.add_argument('--out', help='folder that takes rtl/')
    parser.add_argument('--list', action='store_true', help='print the survivors listed, one a line')
    arguments = parser.parse_args()

    with open(arguments.mutants) as channel:
        survivors = {mutant['name']: mutant for mutant in json.load(channel) if 'survives' in mutant}
    if arguments.list:
        print('\n'.join(survivors))
        return 0
    if not (arguments.sources and arguments.name and arguments.out):
        parser.error('--sources, --name and --out are needed unless --list is given')

    # The find and replace are those of the mutant run, applied by its own code.
    if arguments.name == UNMUTATED:
        mutant = None
    elif arguments.name in survivors:
        mutant = survivors[arguments.name]
    else:
        sys.exit(f'{arguments.name}: no survivor of that name in {arguments.mutants}')
    os.makedirs(arguments.out, exist_ok=True)
    mutate(arguments.sources, arguments.out, mutant)
    if mutant is not None:
        print(f'{mutant["name"]}: {mutant["file"]}, {mutant["change"]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
