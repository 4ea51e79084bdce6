#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_smoke.py
# Vectors for the cluster smoke bench from the model
# -----------------------------------------------------------------------------

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import eri_model  # noqa: E402

# Four small jobs, one per slice, whose packets interleave at the crossing:
# a single (pp|ss) packet, a (pp|ps) job of two packets that starts inside
# its class, a (ds|ss) job, and a (pp|pp) job of six packets, the last
# holding one value.
CENTERS = [(0.0, 0.0, 0.0), (0.0, 0.0, 1.4), (1.1, 0.3, 0.0), (0.2, 1.0, 0.7)]
JOBS = [
    dict(tag=0x11, shells=(1, 1, 0, 0), first=0, count=9, scale=24,
         primitives=[[(1.2, 0.8)], [(0.9, 0.6)], [(1.5, 1.0)], [(0.7, 0.5)]]),
    dict(tag=0x2a5, shells=(1, 1, 1, 0), first=3, count=20, scale=20,
         primitives=[[(1.2, 0.8), (0.4, 0.3)], [(0.9, 0.6)], [(1.5, 1.0)], [(0.7, 0.5)]]),
    dict(tag=0x3c0, shells=(2, 0, 0, 0), first=0, count=6, scale=-3,
         primitives=[[(0.8, 1.1)], [(1.3, 0.7)], [(0.6, 0.9)], [(1.0, 0.4)]]),
    dict(tag=0xfff, shells=(1, 1, 1, 1), first=0, count=81, scale=30,
         primitives=[[(1.2, 0.8)], [(0.9, 0.6)], [(1.5, 1.0)], [(0.7, 0.5)]]),
]


def main():
    parser = argparse.ArgumentParser(description='cluster smoke vectors')
    parser.add_argument('--out', required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    inbound = eri_model.table_load_packets()
    outbound = []
    scales = []
    roots = 0
    for entry in JOBS:
        job = eri_model.make_job(entry['tag'], entry['shells'], CENTERS, entry['primitives'],
                                 entry['first'], entry['count'])
        inbound += eri_model.encode_job(job)
        for packet in eri_model.result_packets(job, entry['scale']):
            outbound += packet
        scales.append((job.class_index, entry['scale']))
        roots += job.count * job.nroots * job.quartets

    with open(os.path.join(options.out, 'inbound.hex'), 'w') as handle:
        for last, data in inbound:
            handle.write(eri_model.beat_line(last, data) + '\n')
    with open(os.path.join(options.out, 'outbound.hex'), 'w') as handle:
        for last, data in outbound:
            handle.write('%d%032x\n' % (last, data))
    with open(os.path.join(options.out, 'scales.hex'), 'w') as handle:
        for index, scale in scales:
            handle.write('%02x%02x\n' % (index, scale & 0xFF))
    with open(os.path.join(options.out, 'totals.hex'), 'w') as handle:
        handle.write('%08x\n%08x\n' % (len(JOBS), roots))


if __name__ == '__main__':
    main()
