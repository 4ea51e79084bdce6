#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Builds and runs the spine interface unit benches
# -----------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
RTL = os.path.join(ROOT, 'rtl')
MODELS = os.path.join(ROOT, 'models')

VERILATOR = ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '4',
             '-Wno-fatal', '-Wno-lint', '-Wno-style']

# Macros and kit cells come from the project's simulation models.
BENCHES = {
    'noc_in': ['eri_sync.sv', 'eri_xing_ram.sv', 'eri_noc_in.sv',
               'fakeregfile_64x64.v'],
    'noc_out': ['eri_sync.sv', 'eri_xing_ram.sv', 'eri_noc_out.sv',
                'fakeregfile_64x64.v'],
    'apb': ['eri_pkg.sv', 'eri_sync.sv', 'eri_apb_core.sv', 'eri_apb_regs.sv',
            'eri_pll_ctrl.sv'],
    'cluster': [],
    'clocks': ['eri_sync.sv', 'eri_reset_sync.sv', 'eri_clock_gate.sv', 'eri_clock_mux.sv',
               'ICGx1_ASAP7_75t_R.v', 'AO22x2_ASAP7_75t_R.v', 'eri_clock_reset.sv'],
}


def source_path(name):
    for folder in (HERE, RTL, MODELS):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    raise SystemExit('missing source %s' % name)


def cluster_sources():
    packages = [os.path.join(RTL, name) for name in ('eri_pkg.sv', 'eri_rw_pkg.sv')]
    others = sorted(os.path.join(RTL, name) for name in os.listdir(RTL)
                    if name.endswith('.sv') and os.path.join(RTL, name) not in packages)
    models = sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS)
                    if name.endswith(('.v', '.sv')))
    return packages + others + models


def build(bench, work):
    obj = os.path.join(work, bench)
    shutil.rmtree(obj, ignore_errors=True)
    if bench == 'cluster':
        sources = cluster_sources()
    else:
        sources = [source_path(name) for name in BENCHES[bench]]
    sources.append(os.path.join(HERE, 'tb_%s.sv' % bench))
    command = VERILATOR + ['--top-module', 'tb_' + bench, '-Mdir', obj] + sources
    result = subprocess.run(command, cwd=work, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise SystemExit('%s: verilator build failed' % bench)
    return os.path.join(obj, 'Vtb_' + bench)


def simulate(binary, arguments):
    result = subprocess.run([binary] + arguments, capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and any(line.startswith('BENCH PASS') for line in lines) \
        and not any(line.startswith(('BENCH FAIL', 'ERROR')) for line in lines)
    return passed, lines


def run_cluster(binary, work):
    vectors = os.path.join(work, 'smoke')
    subprocess.run([sys.executable, os.path.join(HERE, 'gen_smoke.py'), '--out', vectors], check=True)
    failures = 0
    for mode in ([], ['+func']):
        passed, lines = simulate(binary, ['+vectors=' + vectors] + mode)
        print('cluster  %s %s' % ('func' if mode else 'bypass', 'pass' if passed else 'FAIL'))
        if not passed:
            failures += 1
            print('\n'.join(lines[-12:]))
    passed, lines = simulate(binary, ['+vectors=' + vectors, '+inject'])
    if passed:
        failures += 1
        print('cluster  the injected error was not caught')
    else:
        print('cluster  injected error caught')
    return failures


def main():
    parser = argparse.ArgumentParser(description='spine interface unit benches')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'spine_rtl', 'unit'))
    parser.add_argument('--seeds', type=int, default=20)
    parser.add_argument('benches', nargs='*', default=sorted(BENCHES))
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    failures = 0
    for bench in options.benches:
        binary = build(bench, options.work)
        if bench == 'cluster':
            failures += run_cluster(binary, options.work)
            continue
        passed_seeds = 0
        for seed in range(1, options.seeds + 1):
            passed, lines = simulate(binary, ['+seed=%d' % seed])
            if passed:
                passed_seeds += 1
            else:
                failures += 1
                print('%s seed %d failed:' % (bench, seed))
                print('\n'.join(lines[-12:]))
        print('%-8s %d of %d seeds pass' % (bench, passed_seeds, options.seeds))

        # A corrupted expectation must make the same bench fail.
        passed, lines = simulate(binary, ['+seed=3', '+inject'])
        if passed:
            failures += 1
            print('%-8s the injected error was not caught' % bench)
        else:
            print('%-8s injected error caught' % bench)

    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
