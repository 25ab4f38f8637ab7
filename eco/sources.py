"""Writes the design description of the patched copy of the sources."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument('--source', required=True)
parser.add_argument('--design', required=True)
parser.add_argument('--output', required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def copied(path):
    candidate = os.path.join(args.source, path)
    return candidate if os.path.exists(candidate) else path


design['files'] = [copied(path) for path in design['files']]
design['bench']['files'] = [copied(path) for path in design['bench']['files']]

missing = [path for path in design['files'] + design['bench']['files'] if not os.path.exists(path)]
if missing:
    raise SystemExit('sources: missing %s' % ' '.join(missing))

with open(args.output, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
