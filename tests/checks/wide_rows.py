#!/usr/bin/env python3
import argparse
import re

# A copy of a placed DEF whose rows run a fifth longer, so the core grows by
# that much and the utilization check must fail on it.
STRETCH = 1.2


def main():
    parser = argparse.ArgumentParser(description='Copy of a DEF with longer rows.')
    parser.add_argument('def_file')
    parser.add_argument('output')
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    text = re.sub(r'^(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)', lambda match: match.group(1) + str(int(int(match.group(2)) * STRETCH)),
                  text, flags=re.M)
    with open(args.output, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
