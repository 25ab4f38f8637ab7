"""Puts the routed wiring of the fix's nets into the edited DEF, where those nets have none."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('edited', help='DEF of the edited database, the fix\'s nets without wires')
parser.add_argument('routed', help='DEF of the routing session')
parser.add_argument('--output', required=True)
args = parser.parse_args()


def fail(message):
    sys.exit('splice: ' + message)


def net_entries(text, path):
    found = re.search(r'^NETS (\d+) ;\n(.*?)^END NETS\n', text, re.M | re.S)
    if not found:
        fail('%s has no NETS section' % path)
    entries = re.findall(r'^\s*-\s.*?;\s*$', found.group(2), re.M | re.S)
    if len(entries) != int(found.group(1)):
        fail('%s: %d net entries read, %s declared' % (path, len(entries), found.group(1)))
    return found, {re.match(r'\s*-\s+(\S+)', entry).group(1): entry for entry in entries}


with open(args.edited) as handle:
    edited = handle.read()
with open(args.routed) as handle:
    routed = handle.read()
edited_match, edited_nets = net_entries(edited, args.edited)
_, routed_nets = net_entries(routed, args.routed)

for name, entry in routed_nets.items():
    if name not in edited_nets:
        fail('net %s of the routing session is not in the edited DEF' % name)
    if '+ ROUTED' in edited_nets[name]:
        fail('net %s already has wires in the edited DEF' % name)
    connections = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', entry.split('+ ROUTED')[0])
    if sorted(connections) != sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', edited_nets[name])):
        fail('net %s has other pins in the routing session' % name)
    if '+ ROUTED' not in entry and len(connections) > 1:
        fail('net %s was not routed' % name)
    edited_nets[name] = entry

body = ''.join(entry.rstrip() + '\n' for entry in edited_nets.values())
result = edited[:edited_match.start(2)] + body + edited[edited_match.end(2):]
with open(args.output, 'w') as handle:
    handle.write(result)
print('splice: wiring of %d nets taken from the routing session' % len(routed_nets))
