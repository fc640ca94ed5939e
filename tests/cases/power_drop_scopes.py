#!/usr/bin/env python3
# A copy of a dump without the named instance scopes and their value changes, as a dump
# taken at the wrong depth would come out.
import sys

source, target, *dropped = sys.argv[1:]
if not dropped:
    sys.exit('usage: power_drop_scopes.py SOURCE TARGET SCOPE...')

kept_codes = set()
dropped_codes = set()
depth_dropped = 0
removed = 0
with open(source) as channel, open(target, 'w') as out:
    for line in channel:
        if line.startswith('$scope'):
            if depth_dropped or line.split()[2] in dropped:
                depth_dropped += 1
                removed += depth_dropped == 1
                continue
        elif line.startswith('$upscope') and depth_dropped:
            depth_dropped -= 1
            continue
        elif line.startswith('$var'):
            (dropped_codes if depth_dropped else kept_codes).add(line.split()[3])
            if depth_dropped:
                continue
        elif line.startswith('$enddefinitions'):
            dropped_codes -= kept_codes
        elif line[0] in '01xXzZ' and line[1:].strip() in dropped_codes:
            continue
        elif line[0] == 'b' and line.split()[1] in dropped_codes:
            continue
        out.write(line)
if removed != len(dropped):
    sys.exit(f'{removed} of {len(dropped)} scopes found in {source}')
print(f'{removed} scopes and {len(dropped_codes)} signals left out of {target}')
