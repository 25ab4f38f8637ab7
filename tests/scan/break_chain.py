#!/usr/bin/env python3
import argparse
import re


def chain_elements(path, chain, kind):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith('#') and int(words[0]) == chain and words[3] == kind:
                names.append(words[4])
    if not names:
        raise SystemExit('break_chain: chain %d has no %s in %s' % (chain, kind, path))
    return names


def instance_block(name):
    return re.compile(r'(\n\s*)(\S+)(\s+\\?%s\s+)\(([^;]*)\);' % re.escape(name), re.S)


# FAULTS

def cut(text, chain_file, chain):
    """Ties the SCD pin of the chain's middle flop low."""
    flops = chain_elements(chain_file, chain, 'flop')
    victim = flops[len(flops) // 2]

    def tie(match):
        pins, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", match.group(4))
        if count != 1:
            raise SystemExit('break_chain: no SCD pin on %s' % victim)
        return match.group(1) + match.group(2) + match.group(3) + '(' + pins + ');'

    text, count = instance_block(victim).subn(tie, text, count=1)
    return text, count, '%s/SCD tied low' % victim


def bypass(text, chain_file, chain):
    """Replaces the chain's first lockup latch by a buffer."""
    victim = chain_elements(chain_file, chain, 'lockup')[0]

    def buffer(match):
        data = re.search(r'\.D\(([^)]*)\)', match.group(4)).group(1)
        output = re.search(r'\.Q\(([^)]*)\)', match.group(4)).group(1)
        return '%ssg13g2_buf_1%s(.A(%s), .X(%s));' % (match.group(1), match.group(3), data, output)

    text, count = instance_block(victim).subn(buffer, text, count=1)
    return text, count, '%s replaced by a buffer' % victim


def main():
    parser = argparse.ArgumentParser(description='Copies a netlist with one scan chain broken.')
    parser.add_argument('netlist')
    parser.add_argument('chain_file')
    parser.add_argument('--chain', type=int, default=0)
    parser.add_argument('--fault', choices=['cut', 'bypass'], default='cut')
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text, count, what = {'cut': cut, 'bypass': bypass}[args.fault](text, args.chain_file, args.chain)
    if count != 1:
        raise SystemExit('break_chain: instance not found for fault %s' % args.fault)
    with open(args.output, 'w') as handle:
        handle.write(text)
    print('break_chain: chain %d, %s' % (args.chain, what))


if __name__ == '__main__':
    main()
