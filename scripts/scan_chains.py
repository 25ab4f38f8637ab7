#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = 4
CHAINS = 8
SHARE_SPREAD = 0.10        # largest group over smallest, less one
CHAIN_BALANCE = 1          # flops
SCAN_FLOP = re.compile(r'sg13g2_sdfrbpq_\d+$')
SPARE_PREFIX = 'spare_'
LOCKUP_LATCH = re.compile(r'sg13g2_dllrq_\d+$')
BUFFER = re.compile(r'sg13g2_(buf|dlygate)')
INVERTER = re.compile(r'sg13g2_inv_')
STAGGER_ROOT = re.compile(r'u_stagger\.g_root\[(\d+)\]\.')
FIRST_SYNC_STAGE = 'sync_stage1'


def unescape(name):
    return name.replace('\\', '')


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif len(words) >= 2 and words[0] == 'PIN':
                    pin = words[1]
                elif len(words) >= 2 and words[0] == 'DIRECTION' and words[1] == 'OUTPUT' and macro:
                    outputs[macro].add(pin)
    return outputs


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*- (\S+) (\S+)', entry)
        if not match:
            continue
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)', entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[unescape(match.group(1))] = (match.group(2), location)

    pins = {}
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*- (\S+) \+ NET (\S+)', entry)
        if match:
            pins[unescape(match.group(1))] = unescape(match.group(2))

    nets = {}
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M).group(1)
    for entry in section.split(';'):
        match = re.match(r'\s*- (\S+)', entry)
        if not match:
            continue
        head = entry.split('+', 1)[0]
        nets[unescape(match.group(1))] = [(unescape(instance), pin)
                                          for instance, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
    return components, pins, nets


class Design:
    def __init__(self, def_path, lef_paths):
        self.outputs = read_lef_outputs(lef_paths)
        self.components, self.pins, nets = read_def(def_path)
        self.driver = {}
        self.sinks = {}
        self.net_of = {}
        for net, terminals in nets.items():
            for instance, pin in terminals:
                self.net_of[(instance, pin)] = net
                if instance == 'PIN':
                    self.sinks.setdefault(net, []).append((instance, pin))
                elif pin in self.outputs.get(self.components[instance][0], ()):
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks.setdefault(net, []).append((instance, pin))
        self.groups = {}

    def master(self, instance):
        return self.components[instance][0]

    def clock_group(self, net):
        """Traces a clock back through gates, muxes and buffers to a stagger root."""
        seen = []
        while net not in self.groups:
            seen.append(net)
            if net not in self.driver:
                raise SystemExit('scan_chains: clock net %s has no driving cell' % net)
            instance, _ = self.driver[net]
            root = STAGGER_ROOT.match(instance)
            if root:
                self.groups[net] = int(root.group(1))
                break
            master = self.master(instance)
            if master.startswith('sg13g2_slgcp'):
                pin = 'CLK'
            elif master.startswith('sg13g2_mux2'):
                pin = 'A1'                  # the test-mode input of the sample clock mux
            elif BUFFER.match(master) or INVERTER.match(master):
                pin = 'A'
            else:
                raise SystemExit('scan_chains: cannot trace clock net %s through %s (%s)' % (net, instance, master))
            net = self.net_of[(instance, pin)]
        for name in seen:
            self.groups[name] = self.groups[net]
        return self.groups[net]

    def next_scan_element(self, net):
        """Follows a net through buffers and inverters to the next scan input,
        lockup latch or scan output, counting the inversions."""
        found = []
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            for instance, pin in self.sinks.get(net, []):
                if instance == 'PIN':
                    if pin.startswith('scan_out'):
                        found.append(('port', pin, inverted))
                    continue
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == 'SCD':
                    found.append(('flop', instance, inverted))
                elif LOCKUP_LATCH.match(master) and pin == 'D':
                    found.append(('lockup', instance, inverted))
                elif BUFFER.match(master) and pin == 'A':
                    pending.append((self.net_of[(instance, 'X')], inverted))
                elif INVERTER.match(master) and pin == 'A':
                    pending.append((self.net_of[(instance, 'Y')], 1 - inverted))
        return found


# CHAINS

def trace_chains(design):
    chains = []
    errors = []
    for chain in range(CHAINS):
        port = 'scan_in[%d]' % chain
        if port not in design.pins:
            errors.append('%s is missing' % port)
            chains.append([])
            continue
        net = design.pins[port]
        elements = []
        inversions = 0
        while True:
            found = design.next_scan_element(net)
            if len(found) != 1:
                errors.append('chain %d breaks after %d elements at net %s (%d successors)'
                              % (chain, len(elements), net, len(found)))
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == 'port':
                if name != 'scan_out[%d]' % chain:
                    errors.append('chain %d ends at %s' % (chain, name))
                if inversions % 2:
                    errors.append('chain %d inverts its data' % chain)
                break
            clock = design.net_of.get((name, 'CLK' if kind == 'flop' else 'GATE_N'))
            if clock is None:
                errors.append('%s %s has no clock' % (kind, name))
                break
            elements.append((kind, name, design.clock_group(clock)))
            net = design.net_of.get((name, 'Q'))
            if net is None or any(element[1] == name for element in elements[:-1]):
                errors.append('chain %d loops or stops at %s' % (chain, name))
                break
        chains.append(elements)
    return chains, errors


def check_chain(chain, elements):
    errors = []
    flops = [element for element in elements if element[0] == 'flop']
    if not flops:
        return ['chain %d holds no flop' % chain]
    if flops[0][2] != 0:
        errors.append('chain %d starts in group %d' % (chain, flops[0][2]))
    if flops[-1][2] != GROUPS - 1:
        errors.append('chain %d ends in group %d' % (chain, flops[-1][2]))
    if FIRST_SYNC_STAGE in flops[-1][1]:
        errors.append('chain %d ends on the synchronizer stage %s' % (chain, flops[-1][1]))

    # Between two flops of different groups there must be exactly one
    # lockup latch, clocked by the launching group, and the group must rise
    # by one.
    previous = None
    latches = []
    for kind, name, group in elements:
        if kind == 'lockup':
            latches.append((name, group))
            continue
        if previous is not None:
            _, previous_name, previous_group = previous
            if group == previous_group:
                if latches:
                    errors.append('chain %d: lockup latch %s inside group %d' % (chain, latches[0][0], group))
            elif group != previous_group + 1:
                errors.append('chain %d passes from group %d to group %d at %s'
                              % (chain, previous_group, group, name))
            elif len(latches) != 1:
                errors.append('chain %d crosses from group %d to %d at %s with %d lockup latches'
                              % (chain, previous_group, group, name, len(latches)))
            elif latches[0][1] != previous_group:
                errors.append('chain %d: lockup latch %s is clocked by group %d, not the launching group %d'
                              % (chain, latches[0][0], latches[0][1], previous_group))
        previous = (kind, name, group)
        latches = []
    return errors


# REPORT

def summary(design, chains):
    lines = []
    members = {group: [] for group in range(GROUPS)}
    for elements in chains:
        for kind, name, group in elements:
            if kind == 'flop':
                members[group].append(name)
    total = sum(len(names) for names in members.values())
    lines.append('group  flops  share  bounding box (um)       central 90% (um)')
    for group in range(GROUPS):
        places = [design.components[name][1] for name in members[group] if design.components[name][1]]
        if places:
            xs = sorted(p[0] for p in places)
            ys = sorted(p[1] for p in places)
            low, high = len(places) // 20, len(places) - 1 - len(places) // 20
            box = '%4.0f %4.0f %4.0f %4.0f    %4.0f %4.0f %4.0f %4.0f' % (
                xs[0], ys[0], xs[-1], ys[-1], xs[low], ys[low], xs[high], ys[high])
        else:
            box = 'unplaced'
        share = len(members[group]) / total if total else 0.0
        lines.append('%5d  %5d  %4.1f%%  %s' % (group, len(members[group]), 100 * share, box))
    lines.append('')
    lines.append('chain  flops  lockups  flops per group')
    for chain, elements in enumerate(chains):
        flops = [group for kind, _, group in elements if kind == 'flop']
        counts = ' '.join('%4d' % flops.count(group) for group in range(GROUPS))
        lines.append('%5d  %5d  %7d  %s' % (chain, len(flops), len(elements) - len(flops), counts))
    return members, lines


def main():
    parser = argparse.ArgumentParser(description='Writes the scan chains of a placed or routed amur_acq and checks them.')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', default=[], help='cell LEF, for pin directions')
    parser.add_argument('--output', help='chain file to write')
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'),
                                     'ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef')]
    design = Design(args.def_file, lefs)
    chains, errors = trace_chains(design)
    for chain, elements in enumerate(chains):
        errors += check_chain(chain, elements)

    members, lines = summary(design, chains)
    counts = [len(members[group]) for group in range(GROUPS)]
    if min(counts) == 0 or max(counts) / min(counts) - 1 > SHARE_SPREAD:
        errors.append('group sizes %s differ by more than %.0f%%' % ('/'.join(map(str, counts)), 100 * SHARE_SPREAD))
    lengths = [sum(1 for element in elements if element[0] == 'flop') for elements in chains]
    if max(lengths) - min(lengths) > CHAIN_BALANCE:
        errors.append('chain lengths %d to %d differ by more than %d' % (min(lengths), max(lengths), CHAIN_BALANCE))
    # Spare flops stay off the chains, with their scan inputs on ties.
    spares = sorted(name for name, (master, _) in design.components.items()
                    if SCAN_FLOP.match(master) and name.startswith(SPARE_PREFIX))
    scan_flops = sum(1 for name, (master, _) in design.components.items()
                     if SCAN_FLOP.match(master) and not name.startswith(SPARE_PREFIX))
    stitched = [name for elements in chains for kind, name, _ in elements if kind == 'flop' and name.startswith(SPARE_PREFIX)]
    if stitched:
        errors.append('%d spare flops on the chains, the first %s' % (len(stitched), stitched[0]))
    if sum(lengths) - len(stitched) != scan_flops:
        errors.append('%d of %d scan flops on the chains' % (sum(lengths) - len(stitched), scan_flops))
    lines.append('spare scan flops off the chains: %d' % (len(spares) - len(set(stitched))))

    if args.output:
        with open(args.output, 'w') as handle:
            handle.write('# Generated by scripts/scan_chains.py from %s; do not edit.\n' % args.def_file)
            handle.write('#\n')
            for line in lines:
                handle.write(('# ' + line).rstrip() + '\n')
            handle.write('#\n# chain position group kind instance\n')
            for chain, elements in enumerate(chains):
                position = 0
                for kind, name, group in elements:
                    if kind == 'flop':
                        position += 1
                    handle.write('%d %d %d %s %s\n' % (chain, position, group, kind, name))
    print('\n'.join(lines))
    for error in errors:
        print('FAIL ' + error)
    print('%s: %d chains, %d flops, %d problems' % ('FAIL' if errors else 'PASS', len(chains), sum(lengths), len(errors)))
    sys.exit(1 if errors else 0)


if __name__ == '__main__':
    main()
