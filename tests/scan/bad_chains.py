#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

SCRIPTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts')
sys.path.insert(0, SCRIPTS)
import scan_chains  # noqa: E402


def escape(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


def move_pin(text, instance, pin, net):
    """Takes a pin off its net and puts it on another."""
    terminal = '( %s %s )' % (escape(instance), pin)
    start = text.index('\nNETS ')
    position = text.index(terminal, start)
    text = text[:position] + text[position + len(terminal) + 1:]
    match = re.compile(r'^(\s*- %s )' % re.escape(escape(net)), re.M).search(text, start)
    return text[:match.end()] + terminal + ' ' + text[match.end():]


def drop_pin(text, instance, pin):
    terminal = '( %s %s ) ' % (escape(instance), pin)
    position = text.index(terminal, text.index('\nNETS '))
    return text[:position] + text[position + len(terminal):]


# BAD INPUTS
# Each takes the placed DEF, its design and chains, and returns a copy with
# one fault and the message that the check must print for it.

def fft_gate_on_group_0(text, design, chains):
    root = [net for net, driver in design.driver.items() if driver[0] == 'u_stagger.g_root[0].u_mux.u_cell'][0]
    return move_pin(text, 'u_fft_gate.u_cell', 'CLK', root), 'differ by more than 10%'


def flop_moved_to_next_chain(text, design, chains):
    # The last flop of a shortest chain moves to the end of a longest one, so
    # that the two end at least two flops apart whatever the good lengths.
    lengths = [sum(1 for element in chain if element[0] == 'flop') for chain in chains]
    source = min(range(len(chains)), key=lambda index: (lengths[index], index))
    target = max((index for index in range(len(chains)) if index != source), key=lambda index: (lengths[index], -index))
    last = [element[1] for element in chains[source] if element[0] == 'flop'][-1]
    port_buffer_source = design.driver[design.pins['scan_out[%d]' % source]][0]
    port_buffer_target = design.driver[design.pins['scan_out[%d]' % target]][0]
    last_in = design.net_of[(last, 'SCD')]
    end_in_source = design.net_of[(port_buffer_source, 'A')]
    end_in_target = design.net_of[(port_buffer_target, 'A')]
    text = move_pin(text, port_buffer_source, 'A', last_in)
    text = move_pin(text, last, 'SCD', end_in_target)
    text = move_pin(text, port_buffer_target, 'A', end_in_source)
    return text, 'differ by more than 1'


def first_flop_in_group_1(text, design, chains):
    first = chains[2][0][1]
    return move_pin(text, first, 'CLK', design.net_of[('u_fft_gate.u_cell', 'GCLK')]), 'chain 2 starts in group 1'


def last_flop_in_group_2(text, design, chains):
    last = [element[1] for element in chains[3] if element[0] == 'flop'][-1]
    clock = design.net_of[('u_ifft_middle_gate.u_cell', 'GCLK')]
    return move_pin(text, last, 'CLK', clock), 'chain 3 ends in group 2'


def lockup_bypassed(text, design, chains):
    latch = [element[1] for element in chains[4] if element[0] == 'lockup'][1]
    before = design.net_of[(latch, 'D')]
    after = design.net_of[(latch, 'Q')]
    for instance, pin in design.sinks[after]:
        text = move_pin(text, instance, pin, before)
    return drop_pin(text, latch, 'D'), 'with 0 lockup latches'


def ends_on_synchronizer(text, design, chains):
    last = [element[1] for element in chains[6] if element[0] == 'flop'][-1]
    renamed = 'u_peak.pointer_sync.sync_stage1$_DFF_PP0_'
    return text.replace(escape(last) + ' ', escape(renamed) + ' '), 'ends on the synchronizer stage'


def spare_on_chain(text, design, chains):
    flop = [element[1] for element in chains[5] if element[0] == 'flop'][10]
    return text.replace(escape(flop) + ' ', 'spare_g99_sdfrbpq_0 '), 'spare flops on the chains'


FAULTS = [fft_gate_on_group_0, flop_moved_to_next_chain, first_flop_in_group_1, last_flop_in_group_2,
          lockup_bypassed, ends_on_synchronizer, spare_on_chain]


def check(path):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, 'scan_chains.py'), path],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description='Shows the scan chain check failing on faulty copies of a placed DEF.')
    parser.add_argument('def_file')
    args = parser.parse_args()

    status, output = check(args.def_file)
    if status != 0:
        print(output)
        raise SystemExit('bad_chains: the check fails on the good DEF already')
    print('good DEF: passes')

    with open(args.def_file) as handle:
        text = handle.read()
    lefs = [os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef')]
    design = scan_chains.Design(args.def_file, lefs)
    chains, _ = scan_chains.trace_chains(design)

    missed = 0
    with tempfile.TemporaryDirectory() as folder:
        for fault in FAULTS:
            path = os.path.join(folder, fault.__name__ + '.def')
            faulty, expected = fault(text, design, chains)
            with open(path, 'w') as handle:
                handle.write(faulty)
            status, output = check(path)
            caught = status == 1 and expected in output
            missed += not caught
            failures = [line[5:] for line in output.splitlines() if line.startswith('FAIL ')]
            shown = [line for line in failures if expected in line] or failures or ['no failure']
            print('%s: %s (%s)' % (fault.__name__, 'fails as it must' if caught else 'NOT CAUGHT', shown[0]))
    if missed:
        raise SystemExit('bad_chains: %d faults not caught' % missed)
    print('every fault caught')


if __name__ == '__main__':
    main()
