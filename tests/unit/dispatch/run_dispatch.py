#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_dispatch.py
# Builds, runs and checks the dispatcher unit bench
# -----------------------------------------------------------------------------

import argparse
import os
import random
import statistics
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import eri_model  # noqa: E402
import rw_program  # noqa: E402
import slice_math  # noqa: E402
import tables  # noqa: E402

BUILD = os.path.join(ROOT, 'build', 'dispatch_rtl')
RTL_DIR = os.path.join(ROOT, 'rtl')

RTL = [
    'eri_pkg.sv', 'eri_rw_pkg.sv', 'eri_fma.sv', 'eri_rw_rom.sv', 'eri_rw_const.sv',
    'eri_rw_reduce.sv', 'eri_rw_engine.sv', 'eri_table_ram.sv', 'eri_rw_tables.sv',
    'eri_dispatch_header.sv', 'eri_dispatch_record.sv', 'eri_dispatch.sv', 'eri_clock_gate.sv',
]

MODELS = ['fakeram7_256x256.v', 'ICGx1_ASAP7_75t_R.v']

TABLE_PACKET_ROWS = 7


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

def build(replace):
    sources = [replace.get(name, os.path.join(RTL_DIR, name)) for name in RTL]
    sources += [os.path.join(ROOT, 'models', name) for name in MODELS]
    sources.append(os.path.join(HERE, 'tb_dispatch.sv'))
    for path in sources:
        if not os.path.exists(path):
            raise CheckError('missing source %s' % path)
    objects = os.path.join(BUILD, 'obj_replaced' if replace else 'obj')
    os.makedirs(objects, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-j', '4', '-O2',
               '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--timescale', '1ns/1ps', '--assert', '--top-module', 'tb_dispatch', '-Mdir', objects,
               '-o', 'tb_dispatch'] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise CheckError('verilator build failed')
    return os.path.join(objects, 'tb_dispatch')


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

def random_job(rng, tag, shells=None, primitives=None, whole=False):
    if shells is None:
        shells = [rng.randrange(3) for _ in range(4)]
    if primitives is None:
        primitives = [rng.randint(1, 2) for _ in range(4)]
    centers = [[rng.uniform(-1.5, 1.5) for _ in range(3)] for _ in range(4)]
    if rng.random() < 0.2:
        centers = [centers[0]] * 4
    prims = [[(rng.uniform(0.1, 12.0), rng.uniform(0.2, 2.0)) for _ in range(count)]
             for count in primitives]
    total = slice_math.integral_count(*shells)
    if whole:
        first, count = 0, total
    else:
        first = rng.randrange(total)
        count = rng.randint(1, min(512, total - first))
    return eri_model.make_job(tag, shells, centers, prims, first, count)


def job_packet(job):
    return [beat for _, beat in eri_model.encode_job(job)]


def table_packets(rows, first, last):
    packets = []
    for start in range(first, last, TABLE_PACKET_ROWS):
        count = min(TABLE_PACKET_ROWS, last - start)
        header = 2 | (start << 16) | ((count - 1) << 26)
        packets.append([header] + [tables.row_word(rows[start + r]) for r in range(count)])
    return packets


def error_packets(rng, tag):
    """Packets the dispatcher must discard, each with its reason."""
    result = []
    job = random_job(rng, tag)
    beats = job_packet(job)
    for kind in (0, 3, 15):
        result.append(('kind %d' % kind, [(beats[0] & ~0xF) | kind] + beats[1:]))
    result.append(('shell code 3', [beats[0] | (3 << 18)] + beats[1:]))
    big = random_job(rng, tag, primitives=[7, 6, 6, 6])
    result.append(('25 primitives', job_packet(big)))
    total = slice_math.integral_count(job.la, job.lb, job.lc, job.ld)
    over = beats[0] & ~(((1 << 11) - 1) << 36) & ~(((1 << 10) - 1) << 47)
    over |= (total - 1) << 36
    over |= 1 << 47
    result.append(('range past the class', [over] + beats[1:]))
    result.append(('short packet', beats[:-1] if len(beats) > 2 else beats[:1]))
    result.append(('long packet', beats + [0]))
    result.append(('nine beats', beats + [0] * (9 - len(beats))))
    result.append(('table past row 1023', [2 | (1020 << 16) | (6 << 26)] + [0] * 7))
    result.append(('table short', [2 | (100 << 16) | (3 << 26)] + [0] * 3))
    result.append(('table of eight rows', [2 | (100 << 16) | (7 << 26)] + [0] * 8))
    return result


class Scenario:
    """Packets in stream order and what each must produce."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.packets = []
        self.expect = []
        self.rows = tables.table_rows()
        self.tag = 1
        self.options = {}

    def load_table(self, rows, first=0, last=tables.ROWS):
        for packet in table_packets(rows, first, last):
            self.packets.append(packet)
            self.expect.append(('table', None))
        self.rows = [list(row) for row in self.rows]
        for row in range(first, last):
            self.rows[row] = list(rows[row])

    def add_job(self, job):
        self.packets.append(job_packet(job))
        self.expect.append(('job', (job, [list(row) for row in self.rows])))
        self.tag += 1

    def add_error(self, reason, packet):
        self.packets.append(packet)
        self.expect.append(('error', reason))


def scales_for(seed):
    rng = random.Random(seed ^ 0x5CA1E)
    return [rng.randrange(-40, 40) & 0xFF for _ in range(81)]


# -----------------------------------------------------------------------------
# Expected records
# -----------------------------------------------------------------------------

def job_records(job, scale, rows):
    n = job.nroots
    inputs = eri_model.quartet_inputs(job)
    records = []
    for number, regs in enumerate(inputs):
        header = {
            'kind': 1, 'first_quartet': int(number == 0),
            'last_quartet': int(number == len(inputs) - 1),
            'la': job.la, 'lb': job.lb, 'lc': job.lc, 'ld': job.ld,
            'nroots': n, 'tag': job.tag, 'first': job.first, 'count': job.count,
            'scale': scale,
        }
        words = rw_program.run_rw(regs, n, rows=rows)
        records.append(slice_math.encode_record(slice_math.record_from_words(header, words)))
    return records


# -----------------------------------------------------------------------------
# Run and log
# -----------------------------------------------------------------------------

def run(binary, scenario, seed):
    folder = os.path.join(BUILD, scenario.name)
    os.makedirs(folder, exist_ok=True)
    packet_file = os.path.join(folder, 'packets.hex')
    scale_file = os.path.join(folder, 'scales.hex')
    log_file = os.path.join(folder, 'events.log')
    beats = 0
    with open(packet_file, 'w') as handle:
        for packet in scenario.packets:
            for index, beat in enumerate(packet):
                handle.write(eri_model.beat_line(int(index == len(packet) - 1), beat) + '\n')
                beats += 1
    with open(scale_file, 'w') as handle:
        for value in scenario.scales:
            handle.write('%02x\n' % value)
    if os.path.exists(log_file):
        os.remove(log_file)
    options = dict(scenario.options)
    command = [binary, '+verilator+seed+%d' % seed, '+packets=%s' % packet_file,
               '+beats=%d' % beats, '+scales=%s' % scale_file, '+log=%s' % log_file]
    command += ['+%s=%d' % item for item in sorted(options.items())]
    result = subprocess.run(command, capture_output=True, text=True, cwd=folder, timeout=3600)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise CheckError('simulation exited with %d' % result.returncode)
    if not os.path.exists(log_file):
        raise CheckError('no event log')
    events = []
    with open(log_file) as handle:
        for line in handle:
            events.append(line.split())
    if not events or events[-1][0] != 'END':
        raise CheckError('run did not end cleanly: %s' % (' '.join(events[-1]) if events else 'empty log'))
    return events


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def split_records(beats):
    records = []
    index = 0
    while index < len(beats):
        roots = (beats[index] >> 14) & 7
        length = 3 + 3 * roots
        records.append(beats[index:index + length])
        index += length
    return records


def check_policy(events):
    """Every job goes to the slice with the fewest outstanding, lowest index."""
    assigned = [[] for _ in range(4)]
    done = [[] for _ in range(4)]
    for event in events:
        if event[0] == 'J':
            assigned[int(event[2])].append(int(event[1]))
        elif event[0] == 'D':
            done[int(event[2])].append(int(event[1]))
    checked = 0
    for event in events:
        if event[0] != 'J':
            continue
        cycle = int(event[1])
        slice_index = int(event[2])
        counts = []
        for slice_ in range(4):
            jobs = sum(1 for c in assigned[slice_] if c < cycle)
            finished = sum(1 for c in done[slice_] if c <= cycle - 3)
            counts.append(jobs - finished)
        best = counts.index(min(counts))
        if counts[slice_index] >= 2 or slice_index != best:
            raise CheckError('job at cycle %d went to slice %d with outstanding %s'
                             % (cycle, slice_index, counts))
        checked += 1
    return checked


def check(scenario, events):
    takes = [e for e in events if e[0] == 'T']
    if len(takes) != len(scenario.packets):
        raise CheckError('%d packets taken of %d' % (len(takes), len(scenario.packets)))
    errors = sum(1 for kind, _ in scenario.expect if kind == 'error')
    flagged = sum(1 for e in events if e[0] == 'E')
    if flagged != errors:
        raise CheckError('%d job errors flagged, %d expected' % (flagged, errors))
    frees = sum(1 for e in events if e[0] == 'F')
    if frees != len(scenario.packets):
        raise CheckError('%d slots freed for %d packets' % (frees, len(scenario.packets)))

    # descriptors in stream order
    jobs = [value for kind, value in scenario.expect if kind == 'job']
    descriptors = [e for e in events if e[0] == 'J']
    if len(descriptors) != len(jobs):
        raise CheckError('%d jobs assigned, %d expected' % (len(descriptors), len(jobs)))
    per_slice = [[] for _ in range(4)]
    for event, (job, rows) in zip(descriptors, jobs):
        slice_index, tag, first, count_m1, scale, roots = (int(v) for v in event[2:8])
        want_scale = scenario.scales[job.class_index]
        want = (job.tag, job.first, job.count - 1, want_scale, job.count * job.nroots * job.quartets)
        if (tag, first, count_m1, scale, roots) != want:
            raise CheckError('descriptor %s, expected tag/first/count-1/scale/roots %s' % (event, want))
        per_slice[slice_index].append((job, rows, scale))
    policy = check_policy(events)

    # records, beat for beat
    received = [[] for _ in range(4)]
    for event in events:
        if event[0] == 'Q':
            received[int(event[2])].append(int(event[3], 16))
    beats = 0
    owners = [[] for _ in range(4)]
    for slice_index in range(4):
        got = split_records(received[slice_index])
        want = []
        for job, rows, scale in per_slice[slice_index]:
            for record in job_records(job, scale, rows):
                want.append(record)
                owners[slice_index].append(job.tag)
        if len(got) != len(want):
            raise CheckError('slice %d received %d records, expected %d'
                             % (slice_index, len(got), len(want)))
        for number, (record, expected) in enumerate(zip(got, want)):
            if record != expected:
                for beat, (a, b) in enumerate(zip(record + [None] * 20, expected)):
                    if a != b:
                        raise CheckError('slice %d record %d (tag %d) beat %d: got %s expected %032x'
                                         % (slice_index, number, owners[slice_index][number], beat,
                                            'none' if a is None else '%032x' % a, b))
                raise CheckError('slice %d record %d longer than expected' % (slice_index, number))
            beats += len(record)

    # table loads in stream order
    starts = [[] for _ in range(4)]
    ends = []
    for event in events:
        if event[0] == 'S':
            starts[int(event[2])].append(int(event[1]))
        elif event[0] == 'X':
            ends.append(int(event[1]))
    start_of = {}
    for slice_index in range(4):
        for tag, cycle in zip(owners[slice_index], starts[slice_index]):
            start_of.setdefault(tag, []).append(cycle)
    all_starts = sorted(c for s in starts for c in s)
    end_of = {}
    for start, end in zip(all_starts, ends):
        end_of[start] = end
    writes = [int(e[1]) for e in events if e[0] == 'W']
    write_index = 0
    ordered = 0
    for position, (kind, value) in enumerate(scenario.expect):
        if kind != 'table':
            continue
        rows_in_packet = len(scenario.packets[position]) - 1
        span = writes[write_index:write_index + rows_in_packet]
        write_index += rows_in_packet
        if len(span) != rows_in_packet:
            raise CheckError('table packet %d wrote %d rows' % (position, len(span)))
        for other, (other_kind, other_value) in enumerate(scenario.expect):
            if other_kind != 'job':
                continue
            cycles = start_of.get(other_value[0].tag, [])
            if other < position and any(end_of[c] >= span[0] for c in cycles):
                raise CheckError('table packet %d written while earlier job %d ran'
                                 % (position, other_value[0].tag))
            if other > position and any(c <= span[-1] for c in cycles):
                raise CheckError('job %d started before table packet %d was written'
                                 % (other_value[0].tag, position))
        ordered += 1
    if write_index != len(writes):
        raise CheckError('%d table rows written, %d expected' % (len(writes), write_index))
    return {'jobs': len(jobs), 'errors': errors, 'beats': beats, 'policy': policy,
            'tables': ordered, 'received': received, 'per_slice': per_slice}


def self_test(scenario, events):
    """The checks must fail on a corrupted log."""
    quartet_beats = [i for i, e in enumerate(events) if e[0] == 'Q']
    if not quartet_beats:
        raise CheckError('self test has no records to corrupt')
    bad = [list(e) for e in events]
    line = bad[quartet_beats[len(quartet_beats) // 2]]
    line[3] = '%032x' % (int(line[3], 16) ^ (1 << 70))
    try:
        check(scenario, bad)
    except CheckError:
        pass
    else:
        raise CheckError('self test: a flipped record bit went unnoticed')
    bad = [list(e) for e in events]
    for e in bad:
        if e[0] == 'J':
            e[2] = str((int(e[2]) + 1) % 4)
            break
    try:
        check_policy(bad)
    except CheckError:
        pass
    else:
        raise CheckError('self test: a wrong slice choice went unnoticed')


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def spacing(events):
    """Cycles from one engine start to the next, and start to record end."""
    starts = [int(e[1]) for e in events if e[0] == 'S']
    ends = [int(e[1]) for e in events if e[0] == 'X']
    gaps = [b - a for a, b in zip(starts, starts[1:])]
    runs = [b - a for a, b in zip(starts, ends)]
    return gaps, runs


def utilisation(events, warm):
    """Fraction of cycles each slice computes after the warm-up."""
    last = int(events[-1][1])
    result = []
    for slice_index in range(4):
        busy = 0
        started = None
        window_start = None
        for e in events:
            if e[0] != 'C' or int(e[2]) != slice_index:
                continue
            cycle = int(e[1])
            if e[3] == 'start':
                started = cycle
            elif started is not None:
                if cycle > warm:
                    if window_start is None:
                        window_start = max(started, warm)
                    busy += cycle - max(started, warm)
                    window_end = cycle
                started = None
        result.append((busy, window_start, window_end))
    return result, last


# -----------------------------------------------------------------------------
# Scenarios
# -----------------------------------------------------------------------------

def scenario_basic(seed):
    s = Scenario('basic', seed)
    s.load_table(tables.table_rows())
    errors = error_packets(s.rng, 4000)
    for index in range(40):
        s.add_job(random_job(s.rng, s.tag))
        if index % 3 == 1 and errors:
            reason, packet = errors.pop(0)
            s.add_error(reason, packet)
    for reason, packet in errors:
        s.add_error(reason, packet)
        s.add_job(random_job(s.rng, s.tag))
    s.options = {'busy': 30, 'drain': 60, 'gap': 12, 'compute': 400, 'done': 300,
                 'limit': 400000}
    return s


def scenario_ordering(seed):
    s = Scenario('ordering', seed)
    base = tables.table_rows()
    s.load_table(base)
    changed = [list(row) for row in base]
    for row in range(tables.RCP_ROW, tables.RCP_ROW + 16):
        changed[row][0] ^= 1
    for row in range(0, 960, 5):
        changed[row][1] ^= 2
    for index in range(5):
        s.add_job(random_job(s.rng, s.tag, primitives=[2, 2, 2, 1 + index % 2]))
    s.load_table(changed, tables.RCP_ROW, tables.RCP_ROW + 16)
    for index in range(6):
        s.add_job(random_job(s.rng, s.tag, primitives=[1, 2, 1, 2]))
    s.load_table(changed, 0, 960)
    for index in range(6):
        s.add_job(random_job(s.rng, s.tag))
    s.load_table(base)
    for index in range(4):
        s.add_job(random_job(s.rng, s.tag))
    s.options = {'busy': 20, 'drain': 80, 'gap': 4, 'compute': 200, 'done': 200,
                 'limit': 400000}
    return s


ROOT_CLASSES = {1: [0, 0, 0, 0], 2: [1, 1, 0, 0], 3: [1, 1, 1, 1], 4: [2, 2, 1, 1],
                5: [2, 2, 2, 2]}


def scenario_rate(seed):
    s = Scenario('rate', seed)
    s.load_table(tables.table_rows())
    for n in range(1, 6):
        for index in range(24):
            s.add_job(random_job(s.rng, s.tag, shells=ROOT_CLASSES[n], primitives=[1, 1, 1, 1]))
    s.options = {'busy': 0, 'drain': 100, 'gap': 0, 'compute': 0, 'done': 0, 'limit': 400000}
    return s


def scenario_sustained(seed):
    s = Scenario('sustained', seed)
    s.load_table(tables.table_rows())
    for index in range(60):
        job = random_job(s.rng, s.tag, shells=[2, 2, 2, 2], primitives=[1, 1, 1, 1])
        job.first = 432 * (index % 3)
        job.count = 432
        s.add_job(job)
    s.options = {'busy': 0, 'drain': 100, 'gap': 0, 'sustained': 1, 'limit': 2000000}
    return s


SCENARIOS = {
    'basic': scenario_basic,
    'ordering': scenario_ordering,
    'rate': scenario_rate,
    'sustained': scenario_sustained,
}


def main():
    global BUILD, RTL_DIR
    parser = argparse.ArgumentParser(description='Dispatcher unit bench')
    parser.add_argument('scenarios', nargs='*', default=list(SCENARIOS))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--replace', action='append', default=[], metavar='NAME=PATH',
                        help='simulate PATH in place of rtl/NAME, to show that a fault is caught')
    parser.add_argument('--build', default=BUILD, help='folder for the model and the run logs')
    parser.add_argument('--rtl', default=RTL_DIR, help='folder of the RTL sources')
    arguments = parser.parse_args()
    BUILD = os.path.abspath(arguments.build)
    RTL_DIR = os.path.abspath(arguments.rtl)
    replace = dict(item.split('=', 1) for item in arguments.replace)

    failures = 0
    try:
        binary = build(replace)
    except CheckError as error:
        print('FAIL build: %s' % error)
        return 1

    for name in arguments.scenarios:
        scenario = SCENARIOS[name](arguments.seed)
        scenario.scales = scales_for(arguments.seed)
        try:
            events = run(binary, scenario, arguments.seed)
            result = check(scenario, events)
            self_test(scenario, events)
        except CheckError as error:
            print('FAIL %s: %s' % (name, error))
            failures += 1
            continue
        end = int(events[-1][1])
        print('PASS %-9s packets %4d  jobs %3d  errors %2d  tables %3d  record beats %6d  '
              'policy checks %3d  cycles %d'
              % (name, len(scenario.packets), result['jobs'], result['errors'], result['tables'],
                 result['beats'], result['policy'], end))
        if name == 'rate':
            gaps, runs = spacing(events)
            for n in range(1, 6):
                block = [g for i, g in enumerate(gaps) if 24 * (n - 1) + 2 <= i < 24 * n - 1]
                program = [r for i, r in enumerate(runs) if 24 * (n - 1) <= i < 24 * n]
                print('FIGURE cycles_per_quartet_n%d %d  (program %d, start to start median)'
                      % (n, statistics.median(block), statistics.median(program)))
        if name == 'sustained':
            warm = 20000
            figures, last = utilisation(events, warm)
            for slice_index, (busy, start, stop) in enumerate(figures):
                window = stop - start
                print('FIGURE slice%d_busy_fraction %.4f  (cycles %d to %d)'
                      % (slice_index, busy / window, start, stop))
                if busy != window:
                    print('FAIL sustained: slice %d idle for %d cycles after warm-up'
                          % (slice_index, window - busy))
                    failures += 1
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
