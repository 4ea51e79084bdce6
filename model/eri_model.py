# -----------------------------------------------------------------------------
# eri_model.py
# Job-level bit-exact model of the ERI cluster
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import fp32
import rw_program
import slice_math
import tables
from slice_math import class_index, integral_count, root_count

KIND_JOB = 1
KIND_TABLE = 2
KIND_RESULT = 3
KIND_RECORD = 1

MAX_PRIMITIVES = 24
MAX_SHELL_PRIMITIVES = 8
MAX_COUNT = 512
TABLE_PACKET_ROWS = 7
PACKET_VALUES = 16

SHELLS = 'abcd'


# -----------------------------------------------------------------------------
# Job description
# -----------------------------------------------------------------------------

@dataclass
class Job:
    """One shell-quartet job; every real number is an FP32 encoding.

    centers holds A, B, C, D as (x, y, z) triples. primitives holds, per shell
    a, b, c, d, a list of (exponent, coefficient) pairs.
    """
    tag: int
    la: int
    lb: int
    lc: int
    ld: int
    centers: list
    primitives: list
    first: int = 0
    count: int = 0

    def __post_init__(self):
        if self.count == 0 and self.valid_shells():
            self.count = integral_count(*self.shells) - self.first

    @property
    def shells(self):
        return (self.la, self.lb, self.lc, self.ld)

    def valid_shells(self):
        return all(0 <= l <= 2 for l in self.shells)

    @property
    def nroots(self):
        return root_count(*self.shells)

    @property
    def class_index(self):
        return class_index(*self.shells)

    @property
    def primitive_total(self):
        return sum(len(shell) for shell in self.primitives)

    @property
    def quartets(self):
        total = 1
        for shell in self.primitives:
            total *= len(shell)
        return total


def make_job(tag, shells, centers, primitives, first=0, count=0):
    """Job from Python floats, rounded to FP32 once."""
    encoded_centers = [tuple(fp32.f2b(value) for value in center) for center in centers]
    encoded_primitives = [[(fp32.f2b(exponent), fp32.f2b(coefficient))
                           for exponent, coefficient in shell] for shell in primitives]
    la, lb, lc, ld = shells
    return Job(tag, la, lb, lc, ld, encoded_centers, encoded_primitives, first, count)


def is_error(job):
    """True when the dispatcher discards the job (job-error rules of the interface document)."""
    if not job.valid_shells():
        return True
    if any(not 1 <= len(shell) <= MAX_SHELL_PRIMITIVES for shell in job.primitives):
        return True
    if job.primitive_total > MAX_PRIMITIVES:
        return True
    if not 1 <= job.count <= MAX_COUNT:
        return True
    if job.first + job.count > integral_count(*job.shells):
        return True
    return False


# -----------------------------------------------------------------------------
# Inbound packets
# -----------------------------------------------------------------------------

def _pack(fields):
    word = 0
    for value, low, width in fields:
        word |= (value & ((1 << width) - 1)) << low
    return word


def job_header(job):
    na, nb, nc, nd = (len(shell) for shell in job.primitives)
    a, b = job.centers[0], job.centers[1]
    return _pack([
        (KIND_JOB, 0, 4), (job.tag, 4, 12),
        (job.la, 16, 2), (job.lb, 18, 2), (job.lc, 20, 2), (job.ld, 22, 2),
        (na - 1, 24, 3), (nb - 1, 27, 3), (nc - 1, 30, 3), (nd - 1, 33, 3),
        (job.first, 36, 11), (job.count - 1, 47, 10),
        (a[0], 64, 32), (a[1], 96, 32), (a[2], 128, 32),
        (b[0], 160, 32), (b[1], 192, 32), (b[2], 224, 32),
    ])


def encode_job(job):
    """Inbound beats of a job packet as (last, 256-bit data) pairs."""
    c, d = job.centers[2], job.centers[3]
    beats = [job_header(job)]
    beats.append(_pack([(c[0], 0, 32), (c[1], 32, 32), (c[2], 64, 32),
                        (d[0], 96, 32), (d[1], 128, 32), (d[2], 160, 32)]))
    flat = [pair for shell in job.primitives for pair in shell]
    for start in range(0, len(flat), 4):
        beat = 0
        for slot, (exponent, coefficient) in enumerate(flat[start:start + 4]):
            beat |= (exponent | (coefficient << 32)) << (64 * slot)
        beats.append(beat)
    return [(int(i == len(beats) - 1), beat) for i, beat in enumerate(beats)]


def table_load_packets(rows=None, tag=0):
    """The whole table as load packets of up to seven rows each."""
    if rows is None:
        rows = tables.active_rows()
    beats = []
    for first in range(0, tables.ROWS, TABLE_PACKET_ROWS):
        count = min(TABLE_PACKET_ROWS, tables.ROWS - first)
        packet = [_pack([(KIND_TABLE, 0, 4), (tag, 4, 12), (first, 16, 10),
                         (count - 1, 26, 3)])]
        packet += [tables.row_word(rows[first + r]) for r in range(count)]
        beats += [(int(i == len(packet) - 1), beat) for i, beat in enumerate(packet)]
    return beats


def beat_line(last, data):
    """One line of the inbound vector file: noc_in_last then 64 hex digits."""
    return '%d%064x' % (last, data)


# -----------------------------------------------------------------------------
# Primitive quartets
# -----------------------------------------------------------------------------

def quartet_inputs(job):
    """Per primitive quartet in dispatch order, the root-weight inputs."""
    regs = {}
    for letter, center in zip('ABCD', job.centers):
        for u, axis in enumerate('xyz'):
            regs[letter + axis] = center[u]
    inputs = []
    for pa in job.primitives[0]:
        for pb in job.primitives[1]:
            for pc in job.primitives[2]:
                for pd in job.primitives[3]:
                    quartet = dict(regs)
                    for letter, (exponent, coefficient) in zip(SHELLS, (pa, pb, pc, pd)):
                        quartet['e' + letter] = exponent
                        quartet['c' + letter] = coefficient
                    inputs.append(quartet)
    return inputs


def record_dicts(job, scale):
    """Decoded qin records of the job's quartets, in dispatch order."""
    n = job.nroots
    inputs = quartet_inputs(job)
    result = []
    for number, regs in enumerate(inputs):
        header = {
            'kind': KIND_RECORD,
            'first_quartet': int(number == 0),
            'last_quartet': int(number == len(inputs) - 1),
            'la': job.la, 'lb': job.lb, 'lc': job.lc, 'ld': job.ld,
            'nroots': n,
            'tag': job.tag,
            'first': job.first,
            'count': job.count,
            'scale': scale,
        }
        words = rw_program.run_rw(regs, n)
        result.append(slice_math.record_from_words(header, words))
    return result


def records(job, scale):
    """qin records of the job, each a list of 128-bit beats."""
    return [slice_math.encode_record(record) for record in record_dicts(job, scale)]


def accumulate(job, scale):
    """Per integral of the job's range, the int64 sum and its flag."""
    totals = None
    for record in record_dicts(job, scale):
        sums = slice_math.quartet_sums(record)
        if totals is None:
            totals = [list(entry) for entry in sums]
            continue
        for entry, (value, flag) in zip(totals, sums):
            total, saturated = fp32.sat_add(entry[0], value)
            entry[0] = total
            entry[1] = entry[1] or flag or saturated
    return totals


def run_job(job, scale):
    """[(index, value, flag)] of a job, or [] when the job is discarded."""
    if is_error(job):
        return []
    totals = accumulate(job, scale)
    return [(job.first + i, value, bool(flag)) for i, (value, flag) in enumerate(totals)]


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

def result_packets(job, scale, results=None):
    """Outbound packets of a job, as lists of (last, 128-bit data) beats."""
    if results is None:
        results = run_job(job, scale)
    packets = []
    for start in range(0, len(results), PACKET_VALUES):
        chunk = results[start:start + PACKET_VALUES]
        flag = any(entry[2] for entry in chunk)
        header = _pack([(KIND_RESULT, 0, 4), (job.tag, 4, 12), (chunk[0][0], 16, 11),
                        (len(chunk), 27, 5),
                        (int(start + PACKET_VALUES >= len(results)), 32, 1),
                        (int(flag), 33, 1), (scale, 34, 8)])
        beats = [header]
        for pair in range(0, len(chunk), 2):
            beat = fp32.to_unsigned64(chunk[pair][1])
            if pair + 1 < len(chunk):
                beat |= fp32.to_unsigned64(chunk[pair + 1][1]) << 64
            beats.append(beat)
        packets.append([(int(i == len(beats) - 1), beat) for i, beat in enumerate(beats)])
    return packets


def expected_line(tag, index, flag, value, scale):
    """One line of the expected-value file, 25 hex digits."""
    return '%03x%03x%01x%016x%02x' % (tag & 0xFFF, index & 0xFFF, int(flag),
                                      fp32.to_unsigned64(value), scale & 0xFF)


def to_float(value, scale):
    """A fixed-point result scaled back to a real number."""
    return value * 2.0 ** (-scale)
