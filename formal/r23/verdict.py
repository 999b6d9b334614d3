#!/usr/bin/env python3
# Window hold proof verdict

import json
import re
import sys


def failed_assertion(workdir, log):
    """Name the source line of the assertion that failed, from the trace or the AIGER map."""
    match = re.search(r'failed assertion \S+ at (\S+)', log)
    if match:
        return match.group(1)
    match = re.search(r'Output (\d+) of miter .* was asserted in frame (\d+)', log)
    if not match:
        return None
    with open(workdir + '/model/design_aiger.ywa') as handle:
        cell = json.load(handle)['asserts'][int(match.group(1))][-1]
    with open(workdir + '/model/design_prep.il') as handle:
        netlist = handle.read()
    source = re.search(r'attribute \\src "([^"]+)"\n(?:  attribute [^\n]*\n)*  cell \$assert \S*%s\n'
                       % re.escape(cell.lstrip('\\')), netlist)
    where = source.group(1) if source else cell
    return '%s in frame %s' % (where, match.group(2))


def main():
    workdir, task = sys.argv[1], sys.argv[2]
    try:
        with open(workdir + '/status') as handle:
            status = handle.read().split()[0]
        with open(workdir + '/logfile.txt') as handle:
            log = handle.read()
    except (OSError, IndexError):
        print('r23: %s ERROR, no status in %s' % (task, workdir))
        return 1
    elapsed = re.search(r'Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)', log)
    seconds = elapsed.group(1) if elapsed else '?'
    line = 'r23: %s %s after %s s' % (task, status, seconds)
    if status == 'FAIL':
        line += ', assertion at %s' % failed_assertion(workdir, log)
    elif status == 'UNKNOWN':
        induction = re.search(r'failed assertion \S+ at (\S+)', log)
        if induction:
            line += ', induction step fails at %s' % induction.group(1)
    print(line)
    return 0


if __name__ == '__main__':
    sys.exit(main())
