#!/usr/bin/env python3
"""Writes the description of a copy of the design with its paths taken from the
project's root, as the sign-off reads them, and the bench's case folder given
to the bench as CASES_DIR. The specification and the flow stay the project's
own where the copy holds none.

Usage: design_copy.py COPY/design.json OUT.json
"""
import json
import os
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit('usage: design_copy.py COPY/design.json OUT.json')
    source, target = argv[1], argv[2]
    root = os.path.relpath(os.path.dirname(os.path.abspath(source)))
    design = json.load(open(source))

    def moved(path, shared=False):
        if os.path.isabs(path):
            sys.exit(f'design_copy: absolute path {path} in {source}')
        full = os.path.join(root, path)
        if os.path.exists(full):
            return full
        if shared and os.path.exists(path):
            return path
        sys.exit(f'design_copy: {full} does not exist')

    design['files'] = [moved(path) for path in design['files']]
    design['inc'] = [moved(path) for path in design['inc']]
    bench = design['bench']
    for key in ('files', 'inc', 'data'):
        bench[key] = [moved(path) for path in bench[key]]
    if any(define.startswith('CASES_DIR') for define in bench.get('defines', [])):
        sys.exit(f'design_copy: {source} already sets CASES_DIR')
    bench['defines'] = bench.get('defines', []) + [f'CASES_DIR="{root}/tests/cases/"']
    # the specification and the flow are the project's own where the copy has none
    for key in ('spec', 'model'):
        if design.get(key):
            design[key] = moved(design[key], shared=True)
    flow = design.get('flow') or {}
    if flow.get('config'):
        flow['config'] = moved(flow['config'], shared=True)
    flow['sdc'] = [moved(path, shared=True) for path in flow.get('sdc', [])]
    json.dump(design, open(target, 'w'), indent=2)
    open(target, 'a').write('\n')


if __name__ == '__main__':
    main(sys.argv)
