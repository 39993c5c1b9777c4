#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_in')
    parser.add_argument('def_out')
    parser.add_argument('pairs', nargs='+', help='components whose places are traded, two at a time')
    args = parser.parse_args()
    if len(args.pairs) % 2:
        sys.exit('components come in pairs')

    text = open(args.def_in).read()
    start = text.index('\nCOMPONENTS')
    end = text.index('\nEND COMPONENTS')
    placement = re.compile(r'^(\s*-\s+)(\S+)(\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+)(\(\s*-?\d+\s+-?\d+\s*\)\s+\S+)', re.M)
    places = {match.group(2).replace('\\', ''): match.group(4) for match in placement.finditer(text, start, end)}
    partner = {}
    for first, second in zip(args.pairs[::2], args.pairs[1::2]):
        for name in (first, second):
            if name not in places:
                sys.exit(f'no placed component {name}')
        partner[first] = second
        partner[second] = first

    def trade(match):
        name = match.group(2).replace('\\', '')
        if name not in partner:
            return match.group(0)
        return match.group(1) + match.group(2) + match.group(3) + places[partner[name]]

    body = placement.sub(trade, text[start:end])
    open(args.def_out, 'w').write(text[:start] + body + text[end:])
    for first, second in zip(args.pairs[::2], args.pairs[1::2]):
        print(f'{first} at {places[second]}, {second} at {places[first]}')


if __name__ == '__main__':
    main()
