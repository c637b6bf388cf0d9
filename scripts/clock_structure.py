"""Clock tree structure of a routed level from its DEF: stages, buffers by master, wire length.

usage: clock_structure.py DEF PORT [PORT ...]
"""
import collections
import re
import sys

STAGE = re.compile(r'^(BUF|INV|HB|ICG|CKINV|DLY)')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def read_def(path):
    masters = {}
    nets = {}
    section = None
    units = 1000
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] in ('COMPONENTS', 'NETS'):
                section = words[0]
                continue
            elif words[0] == 'END' and len(words) > 1 and words[1] in ('COMPONENTS', 'NETS'):
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ' '.join(statement)
            statement = []
            if section == 'COMPONENTS':
                parts = text.split()
                masters[parts[1]] = parts[2]
            else:
                head, _, rest = text.partition('+')
                parts = head.replace('(', ' ( ').replace(')', ' ) ').split()
                name = parts[1]
                pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
                nets[name] = (pins, wire_length(rest) / units)
    return masters, nets


def wire_length(text):
    total = 0.0
    for segment in re.split(r'\b(?:ROUTED|NEW)\b', text)[1:]:
        last = None
        for x, y in POINT.findall(segment):
            if last is None:
                last = (float(x), float(y))
                continue
            point = (last[0] if x == '*' else float(x), last[1] if y == '*' else float(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
    return total


def main():
    masters, nets = read_def(sys.argv[1])
    driven = collections.defaultdict(list)
    for name, (pins, _) in nets.items():
        for instance, pin in pins:
            driven[instance].append(name)
    net_of_port = {name: name for name in nets}
    for port in sys.argv[2:]:
        start = [name for name, (pins, _) in nets.items() if ('PIN', port) in pins]
        if len(start) != 1:
            sys.exit(f'clock_structure: no single net on port {port}')
        depth = {start[0]: 0}
        behind = {start[0]: None}
        queue = [start[0]]
        sinks = collections.Counter()
        stages = collections.Counter()
        blocks = []
        for net in queue:
            for instance, pin in nets[net][0]:
                if instance == 'PIN':
                    continue
                master = masters.get(instance, '?')
                if STAGE.match(master) and pin in ('A', 'CLK'):
                    stages[master] += 1
                    for out in driven[instance]:
                        if out != net and out not in depth:
                            depth[out] = depth[net] + 1
                            behind[out] = (instance, net)
                            queue.append(out)
                elif pin in ('CLK', 'clk'):
                    if master.startswith('mme_part'):
                        blocks.append((instance, depth[net]))
                    else:
                        sinks[depth[net]] += 1
        length = sum(nets[net][1] for net in depth)
        print(f'{port}: {len(depth)} nets, {sum(stages.values())} stages, clock wire {length:,.0f} um')
        print(f'{port}: registers by stages in front: ' + ', '.join(f'{d}: {n}' for d, n in sorted(sinks.items())))
        for instance, level in sorted(blocks):
            chain = []
            net = [name for name, (pins, _) in nets.items() if (instance, 'clk') in pins][0]
            while behind[net] is not None:
                chain.append(behind[net][0])
                net = behind[net][1]
            delays = [masters[name] for name in chain if name.startswith('partition_clock_delay')]
            sizes = ', '.join(f'{count} {master}' for master, count in sorted(collections.Counter(delays).items()))
            print(f'{port}: {instance}/clk behind {level} stages, {len(delays)} of them delay cells ({sizes})')
        for master, count in sorted(stages.items()):
            print(f'{port}:   {master:24s} {count}')


if __name__ == '__main__':
    main()
