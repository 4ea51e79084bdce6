#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Runs the wrapper and model testbench in Icarus and Verilator
# -----------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))

RTL_FILES = ['eri_sync.sv', 'eri_reset_sync.sv', 'eri_clock_gate.sv', 'eri_clock_mux.sv']
MODEL_FILES = ['ICGx1_ASAP7_75t_R.v', 'AO22x2_ASAP7_75t_R.v', 'fakeram7_256x256.v', 'fakeram_256x64.v',
               'fakeregfile_128x64.v', 'fakeregfile_64x64.v', 'eri_pll.sv']
BENCH = os.path.join(HERE, 'tb_common.sv')

# Each mutant breaks one behaviour that the bench must catch.
MUTANTS = [
    ('ICGx1_ASAP7_75t_R.v', 'if (!CLK) begin', 'if (1\'b1) begin'),
    ('eri_reset_sync.sv', 'stage2 <= stage1;', 'stage2 <= 1\'b1;'),
    ('eri_pll.sv', 'localparam int LOCK_CYCLES = 16;', 'localparam int LOCK_CYCLES = 15;'),
    ('fakeregfile_128x64.v', '(memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)', 'wdata_in'),
    ('fakeram_256x64.v', 'if (ce_in && !we_in) begin', 'if (ce_in) begin'),
]


def sources(directory):
    files = [os.path.join(ROOT, 'rtl', name) for name in RTL_FILES]
    files += [os.path.join(ROOT, 'models', name) for name in MODEL_FILES]
    return [BENCH] + [os.path.join(directory, os.path.basename(path)) if directory else path for path in files]


def run(command, cwd, log):
    with open(log, 'w') as handle:
        code = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        return code, handle.read()


def icarus(files, work, name):
    binary = os.path.join(work, name + '.vvp')
    code, text = run(['iverilog', '-g2012', '-s', 'tb_common', '-o', binary] + files, work,
                     os.path.join(work, name + '_build.log'))
    if code != 0:
        print(text[-2000:])
        raise SystemExit('%s: iverilog failed' % name)
    code, text = run(['vvp', '-n', binary], work, os.path.join(work, name + '_sim.log'))
    return code == 0 and 'PASS common units' in text, text


def verilator(files, work, name):
    obj = os.path.join(work, name + '_obj')
    shutil.rmtree(obj, ignore_errors=True)
    code, text = run(['verilator', '--binary', '--timing', '-j', '4', '-Wno-fatal', '--top-module', 'tb_common',
                      '-Mdir', obj] + files, work, os.path.join(work, name + '_build.log'))
    if code != 0:
        print(text[-2000:])
        raise SystemExit('%s: verilator build failed' % name)
    code, text = run([os.path.join(obj, 'Vtb_common')], work, os.path.join(work, name + '_sim.log'))
    return code == 0 and 'PASS common units' in text, text


def summary(text):
    lines = [line for line in text.splitlines() if 'PASS' in line or 'FAIL' in line]
    return lines[0] if lines else 'no summary line'


def main():
    parser = argparse.ArgumentParser(description='wrapper and model unit tests')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'common', 'unit_common'))
    args = parser.parse_args()
    work = args.work
    os.makedirs(work, exist_ok=True)
    failures = 0

    # RTL wrappers are linted on their own. The kit cell models only waive
    # their timescale and the ICG latch.
    code, text = run(['verilator', '--lint-only', '-Wall', '-Wno-DECLFILENAME', '--top-module', 'eri_sync']
                     + [os.path.join(ROOT, 'rtl', 'eri_sync.sv')], work, os.path.join(work, 'lint.log'))
    for name in ('eri_reset_sync', 'eri_clock_mux', 'eri_clock_gate'):
        stubs = [os.path.join(ROOT, 'models', model) for model in MODEL_FILES[:2]]
        code_one, text_one = run(['verilator', '--lint-only', '-Wall', '-Wno-DECLFILENAME', '-Wno-TIMESCALEMOD',
                                  '-Wno-LATCH', '--top-module', name,
                                  os.path.join(ROOT, 'rtl', name + '.sv')] + stubs, work,
                                 os.path.join(work, 'lint_%s.log' % name))
        code |= code_one
        text += text_one
    print('lint %s' % ('clean' if code == 0 else 'FAILED'))
    if code != 0:
        print(text[-2000:])
        failures += 1

    for simulator in (icarus, verilator):
        passed, text = simulator(sources(None), work, simulator.__name__)
        print('%-9s %s' % (simulator.__name__, summary(text)))
        if not passed:
            failures += 1

    # mutants, in Icarus
    for index, (name, original, broken) in enumerate(MUTANTS):
        directory = os.path.join(work, 'mutant%d' % index)
        os.makedirs(directory, exist_ok=True)
        for path in sources(None)[1:]:
            with open(path) as handle:
                text = handle.read()
            if os.path.basename(path) == name:
                if text.count(original) != 1:
                    raise SystemExit('mutation site not found in %s' % name)
                text = text.replace(original, broken)
            with open(os.path.join(directory, os.path.basename(path)), 'w') as handle:
                handle.write(text)
        passed, text = icarus(sources(directory), directory, 'mutant')
        print('mutant %-22s %s' % (name, 'NOT DETECTED' if passed else 'detected: ' + summary(text)))
        if passed:
            failures += 1

    if failures:
        print('UNIT COMMON FAIL (%d)' % failures)
        sys.exit(1)
    print('UNIT COMMON PASS')


if __name__ == '__main__':
    main()
