import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
THREADS = '4'


def fail(name, message):
    print('FAIL %s: %s' % (name, message))
    sys.exit(1)


def run_layout_script(name, tool, script, log, settings):
    """Runs one OpenROAD Tcl script with its settings in the environment, and fails the check if it fails."""
    environment = dict(os.environ)
    environment.update(settings)
    os.makedirs(os.path.dirname(log), exist_ok=True)
    command = [tool, '-no_splash', '-threads', THREADS, '-exit', os.path.join(ROOT, 'scripts', script)]
    with open(log, 'w') as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith('FAIL '):
            print(line)
            sys.exit(1)
    if status != 0:
        tail = ' | '.join(text.strip().splitlines()[-3:])
        fail(name, '%s exited with %d (%s); log %s' % (script, status, tail, log))
    return text


def parasitics_note(text):
    for line in text.splitlines():
        if line.startswith('PARASITICS '):
            return line.split(' ', 1)[1]
    return 'unknown'
