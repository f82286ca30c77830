#!/usr/bin/env python3
import re
import sys

LAYER = re.compile(r'(?:ROUTED|NEW|FIXED|COVER)\s+M(\d+)')


def main(def_path, out_path):
    highest = {}
    in_nets = False
    name = None
    with open(def_path) as source:
        for line in source:
            if line.startswith('NETS '):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith('END NETS'):
                break
            start = re.match(r'\s*- (\S+)', line)
            if start:
                name = start.group(1).replace('\\', '')
                highest[name] = 0
            for layer in LAYER.findall(line):
                highest[name] = max(highest[name], int(layer))
    if not in_nets or not highest:
        sys.exit(f'net_layers: no NETS section in {def_path}')
    with open(out_path, 'w') as out:
        for net, layer in highest.items():
            out.write(f'{net}\t{layer}\n')
    print(f'net_layers: {len(highest)} nets from {def_path}')


if __name__ == '__main__':
    main(*sys.argv[1:])
