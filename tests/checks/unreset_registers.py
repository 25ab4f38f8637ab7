#!/usr/bin/env python3
import argparse
import re

# A copy of a netlist in which no flop of the register unit is reset, so
# reg_ack starts unknown and the four-state run must fail on it.
FLOP = re.compile(r"(sg13g2_s?dfrbp\w*\s+\\u_regs\.[^;]*?\.RESET_B\()([^)]*)(\))")


def main():
    parser = argparse.ArgumentParser(description='Copy of a netlist with the register unit out of reset.')
    parser.add_argument('netlist')
    parser.add_argument('output')
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    text, count = FLOP.subn(lambda match: match.group(1) + "1'b1" + match.group(3), text)
    if not count:
        raise SystemExit('no flop of u_regs found in %s' % args.netlist)
    with open(args.output, 'w') as handle:
        handle.write(text)
    print('%d flops of u_regs left without reset' % count)


if __name__ == '__main__':
    main()
