"""A copy of a SPEF in which one net's driver loses every resistor that touches it."""
import sys

source, target, net_name = sys.argv[1:4]
names = {}
net_id = None
pin = None
cut = 0
with open(source) as channel, open(target, 'w') as out:
    in_net = False
    section = None
    for line in channel:
        words = line.split()
        if len(words) == 2 and words[0].startswith('*') and words[0][1:].isdigit() and words[1] == net_name:
            net_id = words[0]
        if words[:1] == ['*D_NET']:
            in_net = words[1] == net_id
            section = None
        elif in_net and words[:1] in (['*CONN'], ['*CAP'], ['*RES']):
            section = words[0]
        elif in_net and section == '*CONN' and words[:1] == ['*I'] and words[2] == 'O':
            pin = words[1]
        elif in_net and section == '*RES' and pin in words[1:3]:
            cut += 1
            continue
        out.write(line)
if cut == 0:
    sys.exit(f'spef_cut: no resistor of {net_name} touches its driver')
print(f'spef_cut: {cut} resistors of {net_name} at {pin} left out')
