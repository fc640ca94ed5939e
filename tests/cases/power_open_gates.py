#!/usr/bin/env python3
# Idle activity with every cluster's clock gate held open: each cluster's clk takes the
# rate of the top's free-running clk, and every other net keeps its idle activity.
import os
import shutil
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)

with open(os.path.join(source, 'rxe_top.tsv')) as channel:
    rows = dict(line.rstrip('\n').split('\t', 1) for line in channel if not line.startswith('#'))
free_running = rows['clk']

changed = 0
for name in sorted(os.listdir(source)):
    path = os.path.join(source, name)
    if not name.startswith('u_cluster') or not name.endswith('.tsv'):
        if name.endswith('.tsv') or name == 'top.log':
            shutil.copy(path, os.path.join(target, name))
        continue
    with open(path) as channel, open(os.path.join(target, name), 'w') as out:
        for line in channel:
            if line.startswith('clk\t'):
                line = f'clk\t{free_running}\n'
                changed += 1
            out.write(line)
if changed == 0:
    sys.exit('no cluster clock found in ' + source)
print(f'{changed} cluster clocks set to the free-running clock ({free_running.replace(chr(9), " ")})')
