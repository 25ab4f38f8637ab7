"""Plans the release 1.4 fix on the release 1.3 netlist: taps found by function, spares, edits."""
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as gates  # noqa: E402

WIDTH = 1 << 14
ADDRESS_CTRL = 0x01
ADDRESS_STATUS = 0x02
FANOUT_LIMIT = 8
SINGLE_INPUT = re.compile(r'sg13g2_(buf|inv|dlygate)')
REGISTER_UNIT = 'u_regs.'

# NEW REGISTER
# The name that synthesis gives the RTL register, so that the equivalence
# check pairs the spare flop with it.
FLAG = 'u_regs.run_refused$_DFFE_PP0P_'

parser = argparse.ArgumentParser()
parser.add_argument('--netlist', required=True)
parser.add_argument('--def', dest='def_file', required=True)
parser.add_argument('--liberty', required=True)
parser.add_argument('--spares', required=True, help='spares.json of the floorplan')
parser.add_argument('--clocks', required=True, help='spare_clocks.txt of the placement')
parser.add_argument('--chains', required=True, help='scan_chains.txt of the final layout')
parser.add_argument('--groups', default='g52 g60', help='spare groups that the fix may take')
parser.add_argument('--chain', type=int, default=7)
parser.add_argument('--avoid', default='', help='spares that the fix may not take')
parser.add_argument('--output', required=True)
args = parser.parse_args()


def fail(message):
    sys.exit('plan: ' + message)


# LAYOUT
def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            if inside:
                found = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if found:
                    name = found.group(1).replace('\\', '')
                    places[name] = (int(found.group(3)) / 1000.0, int(found.group(4)) / 1000.0)
    if not places:
        fail('no placed component in %s' % path)
    return places


design = gates.Netlist(args.netlist, args.liberty)
original = gates.Netlist(args.netlist, args.liberty)
places = read_places(args.def_file)


def place_of(instance):
    if instance not in places:
        fail('instance %s has no place in the DEF' % instance)
    return places[instance]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def net_places(net):
    points = [place_of(name) for name, _ in design.loads.get(net, [])]
    if design.driver(net):
        points.append(place_of(design.driver(net)[0]))
    return points


def near(net, point):
    points = net_places(net)
    return min(distance(point, other) for other in points) if points else 1e9


# REGISTERS OF THE RTL
def register(prefix):
    matches = [name for name in design.cells if name.startswith(prefix + '$') and 'dfr' in design.master(name)]
    if len(matches) != 1:
        fail('register %s: %d matches' % (prefix, len(matches)))
    return matches[0]


def output_of(instance):
    return design.pin(instance, 'Q')


run = register('u_regs.run')
code_valid = output_of(register('u_regs.code_valid'))
code_refused = register('u_regs.code_refused')
read_bits = {bit: register('u_regs.reg_rdata[%d]' % bit) for bit in (10, 11)}
memories_invalid = output_of(register('u_mbist.memories_invalid'))
req_sync = output_of(register('u_regs.u_req_sync.sync_stage2'))
acknowledge = output_of(register('u_regs.reg_ack'))
acknowledging = output_of(register('u_regs.acknowledging'))
settle = [output_of(register('u_regs.settle_count[%d]' % bit)) for bit in range(3)]
address = ['reg_addr[%d]' % bit for bit in range(8)]

# STIMULUS
# The handshake and address take few patterns, so that writes and reads of
# CTRL and STATUS come often in the random vectors.
choices = {
    tuple(address): [0x00, 0x01, 0x01, 0x02, 0x02, 0x03, 0x07, 0x09, 0x0A, 0x10, 0x11, 0x81, 0x42],
    (req_sync, acknowledge, acknowledging): [0b001, 0b001, 0b001, 0b011, 0b101, 0b000],
    tuple(settle): [4, 4, 4, 3, 0],
}


def vectors(nets, seed=1):
    return gates.random_values(nets, WIDTH, seed, choices)


MASK = (1 << WIDTH) - 1


def function(net, values):
    return design.evaluate(net, values, WIDTH)


def rtl_terms(values):
    def bit(net):
        return values[net]

    take = bit(req_sync) & ~bit(acknowledge) & ~bit(acknowledging) & MASK
    settled = bit(settle[2]) & ~bit(settle[1]) & ~bit(settle[0]) & MASK
    access = take & settled
    write = access & bit('reg_wr')

    def address_is(value):
        match = MASK
        for index, net in enumerate(address):
            match &= bit(net) if (value >> index) & 1 else ~bit(net) & MASK
        return match

    return {
        'ctrl_write': write & address_is(ADDRESS_CTRL),
        'status_write': write & address_is(ADDRESS_STATUS),
        'read': access & ~bit('reg_wr') & MASK,
        'status_address': address_is(ADDRESS_STATUS),
    }


def cone_values(*nets, seed=1):
    sources = set()
    for net in nets:
        sources |= {current for current in design.fanin(net, 40) if design.is_source(current)}
    return vectors(sources | set(address) | {'reg_wr', req_sync, acknowledge, acknowledging} | set(settle), seed)


# COPIES OF A SIGNAL
def copies(root):
    """Nets that carry root or its complement through buffers and inverters: net -> polarity."""
    found = {root: True}
    stack = [root]
    while stack:
        net = stack.pop()
        for name, pin in design.loads.get(net, []):
            master = design.master(name)
            if not SINGLE_INPUT.match(master):
                continue
            output = design.pin(name, 'Y') or design.pin(name, 'X')
            if output is None or output in found:
                continue
            found[output] = found[net] ^ master.startswith('sg13g2_inv')
            stack.append(output)
    return found


def nearest_copy(root, polarity, point, spare_load=1):
    candidates = [net for net, sign in copies(root).items() if sign == polarity
                  and design.load_count(net) + spare_load <= FANOUT_LIMIT]
    if not candidates:
        fail('no copy of %s with a free load' % root)
    return min(candidates, key=lambda net: (near(net, point), net))


def single_input_chain(net):
    """Cells between the last gate and net: buffers and hold cells, then an inverter or buffer."""
    chain = []
    while True:
        found = design.driver(net)
        if found is None:
            fail('net %s has no driver' % net)
        name, pin = found
        if not SINGLE_INPUT.match(design.master(name)):
            return name, chain
        chain.append(name)
        net = design.pin(name, 'A')


# RUN
# RUN's next state is found as a gate G whose complement, through one
# inverter and any buffers, is the flop's D input, with a write data pin.
values = cone_values(design.pin(run, 'D'))
terms = rtl_terms(values)
write_data = values['reg_wdata[0]']
run_state = values[output_of(run)]
expected = (terms['ctrl_write'] & write_data) | (~terms['ctrl_write'] & run_state & MASK)
if function(design.pin(run, 'D'), values) != expected:
    fail('RUN\'s next state in the netlist is not the release 1.3 function')
run_gate, run_chain = single_input_chain(design.pin(run, 'D'))
inverters = [name for name in run_chain if design.master(name).startswith('sg13g2_inv')]
if len(inverters) != 1:
    fail('RUN\'s gate reaches D through %d inverters' % len(inverters))
run_inverter = inverters[0]
run_gate_output = design.pin(run_gate, 'Y')
write_data_pins = [pin for pin, net in design.cells[run_gate][1].items()
                   if pin not in gates.OUTPUT_PINS and function(net, values) == write_data]
if len(write_data_pins) != 1:
    fail('RUN\'s gate %s has %d write data pins' % (run_gate, len(write_data_pins)))
write_data_pin = write_data_pins[0]
not_ctrl_write = [net for pin, net in design.cells[run_gate][1].items()
                  if pin not in gates.OUTPUT_PINS and function(net, values) == ~terms['ctrl_write'] & MASK]
if not not_ctrl_write:
    fail('no complement of the CTRL write select at RUN\'s gate')
not_ctrl_write = not_ctrl_write[0]
not_code_valid = [net for net, sign in copies(code_valid).items() if not sign]

# STATUS WRITE AND READ SELECTS
refused_values = cone_values(design.pin(code_refused, 'D'))
refused_terms = rtl_terms(refused_values)
status_write = sorted(net for net in design.fanin(design.pin(code_refused, 'D'), 40)
                      if not design.is_source(net)
                      and function(net, refused_values) == refused_terms['status_write'])
if not status_write:
    fail('no STATUS write select in the cone of CODE_REFUSED')

read_values = {bit: cone_values(design.pin(read_bits[bit], 'D'), output_of(code_refused), seed=bit) for bit in read_bits}
status_read = []
for bit in (10,):
    read_terms = rtl_terms(read_values[bit])
    for name, pin in design.loads.get(output_of(code_refused), []):
        for other_pin, net in design.cells[name][1].items():
            if other_pin in gates.OUTPUT_PINS or net == output_of(code_refused):
                continue
            if net in design.fanin(design.pin(read_bits[bit], 'D'), 40) and \
                    function(net, read_values[bit]) & read_terms['read'] == read_terms['status_address'] & read_terms['read']:
                status_read.append(net)
if not status_read:
    fail('no STATUS read select beside CODE_REFUSED\'s read term')
status_read = sorted(set(status_read))

# READ DATA BIT 11
# The next state ends in a gate whose output is the read value under the
# read enable; the fix ANDs one input of the NAND that ORs its terms.
read_next = design.pin(read_bits[11], 'D')
read_gate, _ = single_input_chain(read_next)
read_nands = []
for name in sorted(design.fanin(read_next, 6)):
    found = design.driver(name)
    if found and re.match(r'sg13g2_nand[234]_', design.master(found[0])) and found[0] not in read_nands:
        read_nands.append(found[0])
if not read_nands:
    fail('no NAND of read terms in the cone of reg_rdata[11]')

# SPARES
with open(args.spares) as handle:
    spare_groups = {group['group']: group for group in json.load(handle)['groups']}
with open(args.clocks) as handle:
    spare_clock_gates = {line.split()[0].replace('spare_', ''): line.split()[1] for line in handle if line.strip()}
free = []
for group in args.groups.split():
    if group not in spare_groups:
        fail('no spare group %s' % group)
    for cell in spare_groups[group]['cells']:
        if cell['instance'] not in design.cells:
            fail('spare %s is not in the netlist' % cell['instance'])
        if cell['instance'] not in args.avoid.split():
            free.append(cell['instance'])


def take_spare(master, point):
    candidates = [name for name in free if design.master(name) == master]
    if not candidates:
        fail('no free %s in groups %s' % (master, args.groups))
    chosen = min(candidates, key=lambda name: (distance(place_of(name), point), name))
    free.remove(chosen)
    return chosen


def centre(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def tie_of(instance, pin):
    net = design.pin(instance, pin)
    found = design.driver(net)
    if not found or not design.master(found[0]).startswith('sg13g2_tie'):
        fail('spare pin %s/%s is not on a tie' % (instance, pin))
    return net


# FLAG REGISTER
# A spare flop on a leaf of the register unit's host-word clock.
list_gate = 'u_regs.u_list_gate.u_cell'
flag_groups = [group for group in args.groups.split() if spare_clock_gates.get(group) == list_gate]
if not flag_groups:
    fail('no spare group of %s is clocked by %s' % (args.groups, list_gate))
flag_spare = None
for group in flag_groups:
    candidates = [name for name in free if name.startswith('spare_%s_' % group) and design.master(name) == 'sg13g2_sdfrbpq_1']
    if candidates:
        flag_spare = sorted(candidates)[0]
        free.remove(flag_spare)
        break
if flag_spare is None:
    fail('no free spare flop on the list clock')
flag_point = place_of(flag_spare)

# EDITS
edits = []
touched = set()
new_cells = []


def connect(instance, pin, net):
    old = design.pin(instance, pin)
    if old == net:
        return
    if old is not None:
        edits.append(('disconnect', instance, pin))
        touched.add(old)
    edits.append(('connect', instance, pin, net))
    touched.add(net)
    design.cells[instance][1][pin] = net


def new_net(name):
    if name in design.drivers or name in design.loads:
        fail('net %s exists' % name)
    edits.append(('net', name))
    touched.add(name)
    return name


def use(master, purpose, inputs, output_net=None, point=None):
    nets = [net for net in inputs.values() if net is not None]
    point = point or centre([point for net in nets for point in net_places(net)] or [flag_point])
    instance = take_spare(master, point)
    for pin, net in inputs.items():
        connect(instance, pin, net)
    output_pin = 'X' if master in ('sg13g2_mux2_1', 'sg13g2_buf_4') else 'Y'
    if output_net is None:
        output_net = new_net('eco1_' + purpose)
    connect(instance, output_pin, output_net)
    new_cells.append({'instance': instance, 'master': master, 'use': purpose, 'group': instance.split('_')[1]})
    return output_net


spare_tie = tie_of(flag_spare, 'D')

# run_data = reg_wdata[0] && code_valid, on RUN's write data pin
write_data_net = design.pin(run_gate, write_data_pin)
run_data = use('sg13g2_mux2_1', 'run_data', {'S': code_valid, 'A1': write_data_net}, point=place_of(run_gate))
connect(run_gate, write_data_pin, run_data)

# run_next = !(gate | memories_invalid), in the place of RUN's inverter
run_next = design.pin(run_inverter, 'Y')
edits.append(('disconnect', run_inverter, 'Y'))
touched.add(run_next)
design.cells[run_inverter][1].pop('Y')
run_point = place_of(run_inverter)
invalid = nearest_copy(memories_invalid, True, run_point)
use('sg13g2_nor2_1', 'run_next', {'A': run_gate_output, 'B': invalid}, output_net=run_next, point=run_point)

# refusal: set = CTRL write && reg_wdata[0] && !code_valid
flag_q = new_net('eco1_run_refused')
connect(flag_spare, 'Q', flag_q)
not_valid = min([net for net in not_code_valid if design.load_count(net) < FANOUT_LIMIT],
                key=lambda net: near(net, flag_point))
refuse_data = use('sg13g2_nand2_1', 'refuse_data', {'A': nearest_copy('reg_wdata[0]', True, flag_point), 'B': not_valid})
refuse_set = use('sg13g2_nor2_1', 'refuse_set', {'A': not_ctrl_write, 'B': refuse_data})

# hold unless a STATUS write with bit 11
status_select = min([net for net in status_write if design.load_count(net) < FANOUT_LIMIT],
                    key=lambda net: near(net, flag_point))
refuse_keep = use('sg13g2_nand2_1', 'refuse_keep', {'A': status_select,
                                                     'B': nearest_copy('reg_wdata[11]', True, flag_point)})
refuse_hold = use('sg13g2_a21oi_1', 'refuse_hold', {'A1': flag_q, 'A2': refuse_keep, 'B1': refuse_set})
flag_next = use('sg13g2_inv_2', 'refuse_next', {'A': refuse_hold})
connect(flag_spare, 'D', flag_next)

# reg_rdata[11] takes the flag on a STATUS read
read_term = use('sg13g2_nand2_1', 'read_term', {'A': min(status_read, key=lambda net: near(net, flag_point)),
                                                'B': flag_q})

# Each NAND input of the cone is tried, nearest first: it must take the term
# so that the read value gains the flag on a STATUS read and nothing else.
def read_expected(values, flag_state):
    terms = rtl_terms(values)
    old_next = original.evaluate(original.pin(read_bits[11], 'D'), values, WIDTH)
    status_read_now = terms['read'] & terms['status_address'] & flag_state
    return (status_read_now | (~status_read_now & old_next)) & MASK


trial_values = cone_values(read_next, design.pin(code_refused, 'Q'), seed=11)
trial_flag = vectors({'flag'}, seed=12)['flag']
select_value = function(min(status_read, key=lambda net: near(net, flag_point)), trial_values)
term_value = ~(select_value & trial_flag) & MASK
candidates = sorted(((name, pin) for name in read_nands for pin in design.cells[name][1]
                     if pin not in gates.OUTPUT_PINS),
                    key=lambda item: (distance(place_of(item[0]), flag_point), item))
read_nand = read_pin = None
for name, pin in candidates:
    saved = design.cells[name][1][pin]
    trial = dict(trial_values)
    trial['eco1_trial'] = function(saved, trial_values) & term_value
    design.cells[name][1][pin] = 'eco1_trial'
    result = design.evaluate(read_next, trial, WIDTH)
    design.cells[name][1][pin] = saved
    if result == read_expected(trial_values, trial_flag):
        read_nand, read_pin = name, pin
        break
if read_nand is None:
    fail('no NAND input in the cone of reg_rdata[11] takes the STATUS term')
old_term = design.pin(read_nand, read_pin)
read_join = use('sg13g2_mux2_1', 'read_join', {'S': read_term, 'A1': old_term}, point=place_of(read_nand))
connect(read_nand, read_pin, read_join)

# RESET AND SCAN ENABLE OF THE FLAG
def buffered_root(net):
    while True:
        found = design.driver(net)
        if not found or not re.match(r'sg13g2_(buf|dlygate)', design.master(found[0])):
            return net
        net = design.pin(found[0], 'A')


reset_family = copies(buffered_root(design.pin(code_refused, 'RESET_B')))
reset_nets = sorted({design.pin(name, 'RESET_B') for name in design.cells
                     if name.startswith(REGISTER_UNIT) and design.pin(name, 'RESET_B')})
reset_choices = [net for net in reset_nets if reset_family.get(net) is True
                 and design.load_count(net) < FANOUT_LIMIT]
if not reset_choices:
    fail('no reset net of the register unit with a free load')
connect(flag_spare, 'RESET_B', min(reset_choices, key=lambda net: (near(net, flag_point), net)))
enable_nets = sorted({design.pin(name, 'SCE') for name in design.cells if design.pin(name, 'SCE')
                      and design.pin(name, 'SCE') != spare_tie and not name.startswith('spare_')})
enable_family = copies('scan_en')
enable_choices = [net for net in enable_nets if enable_family.get(net) is True
                  and design.load_count(net) < FANOUT_LIMIT]
if not enable_choices:
    fail('no scan-enable leaf with a free load')
connect(flag_spare, 'SCE', min(enable_choices, key=lambda net: (near(net, flag_point), net)))

# SCAN CHAIN
# The flag goes in chain 7 between two flops of shift group 0, at the link
# nearest to it.
chain = []
with open(args.chains) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 5 and not line.startswith('#') and int(fields[0]) == args.chain:
            chain.append((int(fields[1]), int(fields[2]), fields[3], fields[4]))
chain.sort()
links = [(before, after) for before, after in zip(chain, chain[1:])
         if before[1] == 0 and after[1] == 0 and before[2] == 'flop' and after[2] == 'flop']
if not links:
    fail('chain %d has no link inside shift group 0' % args.chain)


def link_length(link):
    return distance(place_of(link[0][3]), flag_point) + distance(place_of(link[1][3]), flag_point)


before, after = min(links, key=link_length)
link_net = design.pin(after[3], 'SCD')
connect(flag_spare, 'SCD', link_net)
scan_out = use('sg13g2_buf_4', 'scan_link', {'A': flag_q}, point=flag_point)
connect(after[3], 'SCD', scan_out)

# FLAG NAME
edits.append(('rename', flag_spare, FLAG))
design.cells[FLAG] = design.cells.pop(flag_spare)
places[FLAG] = places[flag_spare]
design.index()

# CHECKS ON THE EDITED NETLIST
for net in sorted(touched):
    if design.load_count(net) > FANOUT_LIMIT:
        fail('net %s has %d loads after the fix' % (net, design.load_count(net)))
    if design.driver(net) is None and net not in ('reg_wdata[0]', 'reg_wdata[11]'):
        fail('net %s has no driver after the fix' % net)

values = cone_values(design.pin(run, 'D'), design.pin(FLAG, 'D'), design.pin(read_bits[11], 'D'), seed=3)
terms = rtl_terms(values)
flag_state = values[flag_q] = values.get(flag_q, 0)
values[flag_q] = vectors({flag_q}, seed=5)[flag_q]
flag_state = values[flag_q]
valid = values[code_valid]
data0 = values['reg_wdata[0]']
data11 = values['reg_wdata[11]']
invalid_now = values[memories_invalid]
run_state = values[output_of(run)]
expected_run = ~invalid_now & ((terms['ctrl_write'] & data0 & valid) | (~terms['ctrl_write'] & run_state)) & MASK
if function(design.pin(run, 'D'), values) != expected_run:
    fail('RUN\'s next state after the fix differs from the RTL')
expected_flag = (terms['ctrl_write'] & data0 & ~valid) | (flag_state & ~(terms['status_write'] & data11)) & MASK
if function(design.pin(FLAG, 'D'), values) & MASK != expected_flag & MASK:
    fail('the flag\'s next state differs from the RTL')

# read bit 11: the old function where the flag is low, 1 on a STATUS read where it is high
old_next = original.evaluate(original.pin(read_bits[11], 'D'), values, WIDTH)
status_read_now = terms['read'] & terms['status_address']
expected_read = (status_read_now & flag_state) | (~(status_read_now & flag_state) & old_next) & MASK
if function(design.pin(read_bits[11], 'D'), values) != expected_read & MASK:
    fail('reg_rdata[11]\'s next state after the fix differs from the RTL')

# RESULTS
os.makedirs(args.output, exist_ok=True)
with open(os.path.join(args.output, 'edits.txt'), 'w') as handle:
    for edit in edits:
        handle.write(' '.join('{%s}' % field for field in edit) + '\n')
with open(os.path.join(args.output, 'nets.txt'), 'w') as handle:
    handle.write('\n'.join(sorted(touched)) + '\n')
with open(os.path.join(args.output, 'used_spares.csv'), 'w', newline='') as handle:
    writer = csv.writer(handle)
    writer.writerow(['instance', 'master', 'group', 'use', 'new_name'])
    writer.writerow([flag_spare, 'sg13g2_sdfrbpq_1', flag_spare.split('_')[1], 'run_refused', FLAG])
    for cell in new_cells:
        writer.writerow([cell['instance'], cell['master'], cell['group'], cell['use'], cell['instance']])
summary = {
    'run': {'register': run, 'gate': run_gate, 'write_data_pin': write_data_pin, 'inverter': run_inverter,
            'not_ctrl_write': not_ctrl_write, 'memories_invalid': invalid},
    'status_write': status_write, 'status_read': status_read,
    'read': {'nand': read_nand, 'pin': read_pin, 'term': old_term},
    'flag': {'spare': flag_spare, 'name': FLAG, 'place': flag_point,
             'reset': design.pin(FLAG, 'RESET_B'), 'scan_enable': design.pin(FLAG, 'SCE'),
             'clock': design.pin(FLAG, 'CLK')},
    'chain': {'chain': args.chain, 'before': before[3], 'after': after[3], 'position': after[0],
              'before_distance_um': distance(place_of(before[3]), flag_point),
              'after_distance_um': distance(place_of(after[3]), flag_point)},
    'spares': new_cells,
    'nets': sorted(touched),
}
with open(os.path.join(args.output, 'plan.json'), 'w') as handle:
    json.dump(summary, handle, indent=1)
print('plan: %d edits, %d nets touched, %d spares and the flag %s from %s' % (
    len(edits), len(touched), len(new_cells), FLAG, flag_spare))
print('plan: chain %d link %s -> %s, %.0f and %.0f um from the flag' % (
    args.chain, before[3], after[3], summary['chain']['before_distance_um'], summary['chain']['after_distance_um']))
for cell in new_cells:
    print('plan: %-24s %-18s %s' % (cell['instance'], cell['master'], cell['use']))
