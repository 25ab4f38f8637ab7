#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

COLUMNS = ['instance', 'cell', 'x_um', 'y_um', 'orientation', 'group', 'net', 'clock_gate', 'gate_phases']
SPARE = re.compile(r'spare_(g\d+)_')
FLOP = re.compile(r'sg13g2_sdf')
NET_PINS = [(FLOP, 'CLK'), (re.compile(r'sg13g2_tielo$'), 'L_LO')]   # the net a row names
ALL = 'idle capture transform search bist shift'

# GATE PHASES
# The phases of the search engine in which each clock gate of the RTL can be
# open, from its enable. Each gate but the SRAM gates has scan_en on its test
# enable, so it is open in shift. Every gate is also open through the reset
# hold (gate_hold), which is no phase and is left out. The path is that of the
# gate's instance in the RTL, without the kit cell inside it.
GATE_PHASES = [
    (r'u_(capture|control|mbist|port)_gate', ALL, 'enable tied high'),
    (r'u_fft(_east)?_gate', 'transform search bist shift', 'fft_enable: a transform, a search state or engine_abort'),
    (r'u_specmul_gate', 'idle search bist shift', 'search_enable, or a code write, which is refused while running'),
    (r'u_(ifft|ifft_middle|ifft_late|peak)_gate', 'search bist shift',
     'search_enable: a search state, the flush, engine_abort and the abort hold'),
    (r'u_capture\.u_stamp_gate', 'capture shift', 'word 0 or 1,023 of a capture'),
    (r'u_capture\.buffer[01]\.u_read_gate', 'transform bist shift', 'a buffer read: stage 0 of a transform or BIST'),
    (r'u_ctrl\.u_frame_gate', 'capture transform search bist shift',
     'the end of a capture, the start and end of a transform, a frame load, engine_abort and the abort hold'),
    (r'u_ctrl\.u_next_hyp\.u_search_gate', 'transform search shift',
     'the list load as the transform ends, then each take and its settling'),
    (r'u_fft\.u_(east_)?datapath_gate', 'transform shift', 'the butterflies, CORDICs and write pipeline of a transform'),
    (r'u_specmul\.u_tag_gate', 'search shift', 'frame_start'),
    (r'u_ifft\.u_tag_gate', 'search shift', 'a frame enters, or the last input position of a frame'),
    (r'u_ifft\.g_stage\[\d\]\.g_flops\.u_delay\.u_clock_gate', 'search shift', 'a frame in flight in the inverse pipeline'),
    (r'u_ifft\.g_stage\[\d\]\.g_(ram|pair)\.u_delay\.u_collar_read_gate', 'bist shift', 'a BIST read in the last cycle'),
    (r'\S+\.u_collar_gate', 'bist shift', 'a bus, check, compare or fail register of the collar changes'),
    (r'u_regs\.u_(list|read)_gate', ALL, 'a host transfer, taken in any phase'),
    (r'u_regs\.u_report_gate', 'search shift', 'report_valid'),
    (r'u_mbist\.u_sequencer_gate', 'bist shift', 'a sequencer state other than IDLE, or a start'),
    (r'u_peak\.u_(tag|pipeline|report)_gate', 'search shift', 'a valid or the last output of a frame, or a report load'),
    (r'u_peak\.u_list_gate', 'search bist shift', 'an insert into the list, or its clear on peak_abort'),
    # SRAM clocks stop in shift, so that scan never writes a macro.
    (r'\S+\.(\w*memory|u_sram)\.u_clock_gate', 'idle capture transform search bist', '!scan_en'),
]


def gate_phases(gate):
    """Phases of the gate whose kit cell is the instance given, or None."""
    path = re.sub(r'\.u_cell$', '', gate.replace('\\', ''))
    return next((phases for pattern, phases, reason in GATE_PHASES if re.fullmatch(pattern, path)), None)


def read_clocks(path):
    """The clock gate of each spare group: {group: gate instance}."""
    if not os.path.exists(path):
        sys.exit('handoff_spares: no spare clock list at %s' % path)
    gates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            match = re.match(r'spare_(g\d+)$', words[0])
            if len(words) != 5 or not match or match.group(1) in gates:
                sys.exit('handoff_spares: %s line %d does not parse: %s' % (path, number, line.strip()))
            gates[match.group(1)] = words[1].replace('\\', '')
    if not gates:
        sys.exit('handoff_spares: %s lists no groups' % path)
    return gates


def read_spares(path):
    """Masters and places of the spare components, and the nets on their pins."""
    units = None
    spares = {}
    pins = {}
    section = None
    net = None
    connecting = False
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith(('COMPONENTS ', 'NETS ')):
                    section = line.split()[0]
                continue
            if line.startswith('END ' + section):
                section = None
                continue
            words = line.split()
            if section == 'COMPONENTS':
                if len(words) > 2 and words[0] == '-' and SPARE.match(words[1]):
                    place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', line)
                    if not place:
                        sys.exit('handoff_spares: no place for %s in %s' % (words[1], path))
                    spares[words[1]] = (words[2], int(place.group(1)), int(place.group(2)), place.group(3))
                continue

            # Connections stand ahead of the first plus sign of a net.
            if words[:1] == ['-']:
                net = words[1].replace('\\', '')
                words = words[2:]
                connecting = True
            if connecting:
                ends = [index for index, word in enumerate(words) if word in ('+', ';')]
                head = words[:ends[0]] if ends else words
                for instance, pin in re.findall(r'\( (\S+) (\S+) \)', ' '.join(head)):
                    if SPARE.match(instance):
                        pins[(instance, pin)] = net
                connecting = not ends
    if units is None or not spares:
        sys.exit('handoff_spares: no units or no spare components in %s' % path)
    return units, spares, pins


def main():
    parser = argparse.ArgumentParser(description='Spare-cell map of the hand-off, from the final DEF.')
    parser.add_argument('def_file')
    parser.add_argument('--clocks', required=True, help='spare_clocks.txt of the placement')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    gates = read_clocks(args.clocks)
    units, spares, pins = read_spares(args.def_file)
    rows = []
    for instance, (master, x, y, orientation) in spares.items():
        group = SPARE.match(instance).group(1)
        pin = next((pin for pattern, pin in NET_PINS if pattern.match(master)), None)
        gate = phases = ''
        if FLOP.match(master):
            if group not in gates:
                sys.exit('handoff_spares: no clock gate for group %s in %s' % (group, args.clocks))
            gate = gates[group]
            phases = gate_phases(gate)
            if phases is None:
                sys.exit('handoff_spares: gate %s of %s has no phase entry' % (gate, instance))
        rows.append([instance, master, '%.3f' % (x / units), '%.3f' % (y / units), orientation, group,
                     pins.get((instance, pin), '') if pin else '', gate, phases])
    rows.sort(key=lambda row: (int(row[5][1:]), row[0]))
    with open(args.output, 'w', newline='') as handle:
        handle.write('# Generated by flow/handoff_spares.py from %s; do not edit.\n' % args.def_file)
        writer = csv.writer(handle, lineterminator='\n')
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    groups = len({row[5] for row in rows})
    flops = sum(1 for row in rows if row[7])
    print('handoff_spares: %d spares in %d groups, %d flops on %d clock gates, written to %s'
          % (len(rows), groups, flops, len({row[7] for row in rows if row[7]}), args.output))


if __name__ == '__main__':
    main()
