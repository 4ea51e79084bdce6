#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# timing.py
# Synthesis and stage slacks of eri_fma and eri_fix
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
LIB_DIR = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lib', 'NLDM')

UNITS = {
    'eri_fma': ['mul_', 'add_', 'norm_', 'y'],
    'eri_fix': ['fixed', 'saturated'],
}

# RVT alone, and the flow's mapping to LVT and RVT with LVT flops
FLAVOURS = {
    'rvt': (['RVT'], 'RVT', 'R'),
    'lvt_rvt': (['LVT', 'RVT'], 'LVT', 'L'),
}


# ABC sees only the logic between flops, so its target leaves out the
# reserve and about 150 ps of clock-to-output and setup at SS.
FLOP_OVERHEAD = 150.0


def slow_libs(flavour):
    libs = []
    for vt in flavour:
        libs += ['asap7sc7p5t_AO_%s_SS_nldm_211120.lib.gz' % vt,
                 'asap7sc7p5t_INVBUF_%s_SS_nldm_220122.lib.gz' % vt,
                 'asap7sc7p5t_OA_%s_SS_nldm_211120.lib.gz' % vt,
                 'asap7sc7p5t_SIMPLE_%s_SS_nldm_211120.lib.gz' % vt,
                 'asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib' % vt]
    return [os.path.join(LIB_DIR, name) for name in libs]


def main():
    parser = argparse.ArgumentParser(description='eri_fma and eri_fix timing at the slow corner')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'common', 'timing'))
    parser.add_argument('--period', type=float, default=1250.0)
    parser.add_argument('--reserve', type=float, default=150.0, help='clock uncertainty and wires, ps')
    parser.add_argument('--units', nargs='*', default=list(UNITS))
    args = parser.parse_args()

    failures = 0
    rows = []
    for unit in args.units:
        for label, (vts, flop_vt, tag) in FLAVOURS.items():
            out = os.path.join(args.work, '%s_%s' % (unit, label))
            os.makedirs(out, exist_ok=True)
            env = dict(os.environ)
            env.update({
                'UNIT': unit,
                'OUT_DIR': out,
                'UNIT_VT': tag,
                'UNIT_LIBS': ' '.join(slow_libs(vts)),
                'UNIT_DFF_LIB': os.path.join(LIB_DIR, 'asap7sc7p5t_SEQ_%s_SS_nldm_220123.lib' % flop_vt),
                'UNIT_SOURCES': ' '.join(os.path.join(ROOT, 'rtl', name) for name in ('eri_pkg.sv', unit + '.sv')),
                'UNIT_GROUPS': ' '.join(UNITS[unit]),
                'UNIT_PERIOD': str(args.period),
                'UNIT_RESERVE': str(args.reserve),
                'UNIT_ABC_PS': str(args.period - args.reserve - FLOP_OVERHEAD),
            })
            synth = subprocess.run(['yosys', '-q', '-l', os.path.join(out, 'yosys.log'), '-c',
                                    os.path.join(HERE, 'synth_unit.tcl')], env=env,
                                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
            if synth.returncode != 0:
                print('%s %s: synthesis failed, see %s/yosys.log' % (unit, label, out))
                failures += 1
                continue
            sta = subprocess.run(['sta', '-no_splash', '-exit', os.path.join(HERE, 'sta_unit.tcl')], env=env,
                                 capture_output=True, text=True)
            with open(os.path.join(out, 'sta.log'), 'w') as handle:
                handle.write(sta.stdout + sta.stderr)
            worst = re.search(r'^WORST (\S+)', sta.stdout, re.M)
            cells = re.search(r'^CELLS (\d+)\s+FLOPS (\d+)', sta.stdout, re.M)
            with open(os.path.join(out, 'stat.txt')) as handle:
                area = re.search(r'Chip area for module .*: ([\d.]+)', handle.read())
            if sta.returncode != 0 or not worst or not cells or not area:
                print('%s %s: timing run failed, see %s/sta.log' % (unit, label, out))
                failures += 1
                continue
            for line in sta.stdout.splitlines():
                if line.startswith('STAGE'):
                    print('%s %-8s %s' % (unit, label, line))
            rows.append((unit, label, int(cells.group(1)), int(cells.group(2)), float(area.group(1)),
                         float(worst.group(1))))
            if float(worst.group(1)) < 0.0:
                failures += 1

    print('%-8s %-8s %7s %6s %9s %10s' % ('unit', 'libs', 'cells', 'flops', 'area um2', 'worst ps'))
    for row in rows:
        print('%-8s %-8s %7d %6d %9.1f %10.1f' % row)
    if failures:
        print('TIMING FAIL (%d)' % failures)
        sys.exit(1)
    print('TIMING PASS at %.0f ps with %.0f ps reserved' % (args.period, args.reserve))


if __name__ == '__main__':
    main()
