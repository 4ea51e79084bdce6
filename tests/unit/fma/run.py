#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Builds and runs the eri_fma and eri_fix unit tests
# -----------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RTL = os.path.join(ROOT, 'rtl')

VERILATOR = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '4', '-Wall',
             '-Wno-DECLFILENAME', '-Wno-UNUSEDSIGNAL', '-Wno-UNUSEDPARAM']

# Each mutant breaks the rounding and must be caught by the same vectors.
MUTANTS = {
    'eri_fma': ('assign round_up = normalised[51] && (sticky || normalised[52]);',
                'assign round_up = normalised[51];'),
    'eri_fix': ('assign round_up = guard && (sticky || truncated[0]);',
                'assign round_up = guard;'),
}


def run(command, cwd, log):
    with open(log, 'w') as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text


def build(unit, sources, work, name):
    obj = os.path.join(work, name + '_obj')
    shutil.rmtree(obj, ignore_errors=True)
    command = VERILATOR + ['--top-module', 'tb_' + unit, '-Mdir', obj] + sources
    code, text = run(command, work, os.path.join(work, name + '_build.log'))
    if code != 0:
        print(text[-3000:])
        raise SystemExit('%s: verilator build failed' % name)
    return os.path.join(obj, 'Vtb_' + unit)


def simulate(binary, vectors, work, name):
    with open(vectors) as handle:
        count = sum(1 for line in handle if line.strip())
    code, text = run([binary, '+vectors=' + vectors, '+count=%d' % count], work, os.path.join(work, name + '_sim.log'))
    passed = code == 0 and ('PASS %s' % name.split('_mutant')[0]) in text
    lines = [line for line in text.splitlines() if 'PASS' in line or 'FAIL' in line or 'MISMATCH' in line]
    return passed, lines


def main():
    parser = argparse.ArgumentParser(description='eri_fma and eri_fix unit tests')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'common', 'unit_fma'))
    parser.add_argument('--fma-count', type=int, default=1000000)
    parser.add_argument('--fix-count', type=int, default=300000)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    work = args.work
    os.makedirs(work, exist_ok=True)
    vectors = os.path.join(work, 'vectors')
    code, text = run([sys.executable, os.path.join(HERE, 'gen_vectors.py'), '--out', vectors,
                      '--fma-count', str(args.fma_count), '--fix-count', str(args.fix_count),
                      '--seed', str(args.seed)], work, os.path.join(work, 'gen.log'))
    print(text.strip())
    if code != 0:
        raise SystemExit('vector generation failed')

    failures = 0
    for unit in ('eri_fma', 'eri_fix'):
        file = os.path.join(vectors, unit.split('_')[1] + '_vectors.hex')
        sources = [os.path.join(RTL, 'eri_pkg.sv'), os.path.join(RTL, unit + '.sv'),
                   os.path.join(HERE, 'tb_%s.sv' % unit)]
        passed, lines = simulate(build(unit, sources, work, unit), file, work, unit)
        print('\n'.join(lines[:12]))
        if not passed:
            failures += 1

        # mutant with broken rounding
        original, broken = MUTANTS[unit]
        with open(os.path.join(RTL, unit + '.sv')) as handle:
            text = handle.read()
        if text.count(original) != 1:
            raise SystemExit('%s: mutation site not found' % unit)
        mutant_dir = os.path.join(work, 'mutant')
        os.makedirs(mutant_dir, exist_ok=True)
        mutant = os.path.join(mutant_dir, unit + '.sv')
        with open(mutant, 'w') as handle:
            handle.write(text.replace(original, broken))
        sources[1] = mutant
        name = unit + '_mutant'
        passed, lines = simulate(build(unit, sources, work, name), file, work, name)
        if passed:
            print('FAIL %s: rounding mutant was not detected' % unit)
            failures += 1
        else:
            print('mutant %s detected: %s' % (unit, lines[-1] if lines else 'no summary line'))

    if failures:
        print('UNIT FMA/FIX FAIL (%d)' % failures)
        sys.exit(1)
    print('UNIT FMA/FIX PASS')


if __name__ == '__main__':
    main()
