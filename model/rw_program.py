# -----------------------------------------------------------------------------
# rw_program.py
# Root-weight program, assembler, interpreter and ROM emitter
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import fp32
import tables
from fp32 import fma

# -----------------------------------------------------------------------------
# Instruction set
# -----------------------------------------------------------------------------

OP_END = 0
OP_FMA = 1
OP_LDK = 2
OP_OUT = 3
OP_RED = 4
OP_TROW = 5
OP_FMAR = 6
OP_SCL = 7
OP_SELA = 8

OP_NAMES = {
    OP_END: 'END', OP_FMA: 'FMA', OP_LDK: 'LDK', OP_OUT: 'OUT', OP_RED: 'RED',
    OP_TROW: 'TROW', OP_FMAR: 'FMAR', OP_SCL: 'SCL', OP_SELA: 'SELA',
}

MODE_RCP = 0
MODE_RSQ = 1
MODE_EXP2 = 2
MODE_RYS = 3

REGISTERS = 64
PC_BITS = 11

# assumed result latencies for scheduling and the cycle estimate
FMA_LATENCY = 4
TROW_LATENCY = 3
OTHER_LATENCY = 1

# dispatcher-loaded input registers
INPUT_REGISTERS = {
    'Ax': 1, 'Ay': 2, 'Az': 3, 'Bx': 4, 'By': 5, 'Bz': 6,
    'Cx': 7, 'Cy': 8, 'Cz': 9, 'Dx': 10, 'Dy': 11, 'Dz': 12,
    'ea': 13, 'eb': 14, 'ec': 15, 'ed': 16,
    'ca': 17, 'cb': 18, 'cc': 19, 'cd': 20,
}

AXES = 'xyz'


def encode(op, d=0, a=0, b=0, c=0):
    return (op << 24) | (d << 18) | (a << 12) | (b << 6) | c


def decode(insn):
    return ((insn >> 24) & 0xF, (insn >> 18) & 0x3F, (insn >> 12) & 0x3F,
            (insn >> 6) & 0x3F, insn & 0x3F)


def disassemble(insn):
    op, d, a, b, c = decode(insn)
    name = OP_NAMES.get(op, 'OP%d' % op)
    if op == OP_END:
        return name
    if op in (OP_FMA, OP_FMAR):
        last = ('R%d' % c) if op == OP_FMA else ('RB%d' % c)
        return '%-5s R%d, R%d, R%d, %s' % (name, d, a, b, last)
    if op == OP_LDK:
        return '%-5s R%d, K%d' % (name, d, a)
    if op == OP_OUT:
        return '%-5s R%d' % (name, a)
    if op == OP_RED:
        mode = ('RCP', 'RSQ', 'EXP2', 'RYS')[c & 3]
        return '%-5s R%d, R%d, %s' % (name, d, a, mode)
    if op == OP_TROW:
        return '%-5s %d' % (name, a)
    if op == OP_SCL:
        return '%-5s R%d, R%d' % (name, d, a)
    return '%-5s R%d, R%d, R%d' % (name, d, a, b)


# -----------------------------------------------------------------------------
# Program in single-assignment form
# -----------------------------------------------------------------------------

class Operation:

    def __init__(self, op, dest, sources, fields, reads=(), writes=(), stage=''):
        self.op = op
        self.dest = dest
        self.sources = list(sources)
        self.fields = dict(fields)
        self.reads = tuple(reads)
        self.writes = tuple(writes)
        self.stage = stage


class Builder:

    def __init__(self):
        self.operations = []
        self.count = 0
        self.stage = ''

    def name(self, label):
        self.count += 1
        return '%s.%d' % (label, self.count)

    def add(self, op, label, sources, fields=None, reads=(), writes=()):
        dest = self.name(label) if label else None
        self.operations.append(Operation(op, dest, sources, fields or {}, reads, writes,
                                         self.stage))
        return dest

    def fma(self, a, b, c='zero', label='t'):
        return self.add(OP_FMA, label, [a, b, c])

    def mul(self, a, b, label='t'):
        return self.fma(a, b, 'zero', label)

    def const(self, index, label='k'):
        return self.add(OP_LDK, label, [], {'a': index})

    def out(self, value):
        self.add(OP_OUT, None, [value], reads=('OUT',), writes=('OUT',))

    def red(self, value, mode, label='x'):
        return self.add(OP_RED, label, [value], {'c': mode},
                        writes=('ROWBASE', 'KEXP', 'ASYM'))

    def trow(self, offset):
        self.add(OP_TROW, None, [], {'a': offset}, reads=('ROWBASE',), writes=('RB',))

    def fmar(self, a, b, coefficient, label='h'):
        return self.add(OP_FMAR, label, [a, b], {'c': coefficient}, reads=('RB',))

    def scl(self, value, label='s'):
        return self.add(OP_SCL, label, [value], reads=('KEXP',))

    def sela(self, normal, asymptotic, label='sel'):
        return self.add(OP_SELA, label, [normal, asymptotic], reads=('ASYM',))

    def row(self, offset, x, label='poly'):
        """Horner evaluation of table row ROWBASE + offset at x."""
        self.trow(offset)
        value = self.fmar('zero', 'zero', 7, label)
        for j in range(6, -1, -1):
            value = self.fmar(value, x, j, label)
        return value

    def seed(self, value, mode, label):
        x = self.red(value, mode, 'x' + label)
        return self.scl(self.row(0, x, label), label)


def build(n):
    """The root-weight program for n roots, as operations in source order."""
    K = tables
    g = Builder()
    A = ['A' + u for u in AXES]
    B = ['B' + u for u in AXES]
    C = ['C' + u for u in AXES]
    D = ['D' + u for u in AXES]

    # pair quantities
    g.stage = 'pairs'
    one = g.const(K.K_ONE, 'one')
    minus = g.const(K.K_MINUS_ONE, 'minus')
    p = g.fma('ea', one, 'eb', 'p')
    q = g.fma('ec', one, 'ed', 'q')
    s = g.fma(p, one, q, 'pplusq')
    ab = [g.fma(minus, B[u], A[u], 'AB' + AXES[u]) for u in range(3)]
    cd = [g.fma(minus, D[u], C[u], 'CD' + AXES[u]) for u in range(3)]
    pq = g.mul(p, q, 'pq')
    pqs = g.mul(pq, s, 'pqs')

    # one reciprocal serves 1/p, 1/q and 1/(p+q)
    g.stage = 'reciprocals'
    r = g.seed(pqs, MODE_RCP, 'rcp')
    inverse_p = g.mul(g.mul(q, s), r, 'invp')
    inverse_q = g.mul(g.mul(p, s), r, 'invq')
    inverse_s = g.mul(pq, r, 'invs')
    inverse_pq = g.mul(s, r, 'invpq')

    # centers
    g.stage = 'centers'
    ab2 = g.mul(ab[0], ab[0], 'ab2')
    ab2 = g.fma(ab[1], ab[1], ab2, 'ab2')
    ab2 = g.fma(ab[2], ab[2], ab2, 'ab2')
    cd2 = g.mul(cd[0], cd[0], 'cd2')
    cd2 = g.fma(cd[1], cd[1], cd2, 'cd2')
    cd2 = g.fma(cd[2], cd[2], cd2, 'cd2')
    minus_b_p = g.mul(g.mul(minus, 'eb'), inverse_p, 'nbp')
    minus_d_q = g.mul(g.mul(minus, 'ed'), inverse_q, 'ndq')
    pa = [g.mul(minus_b_p, ab[u], 'PA' + AXES[u]) for u in range(3)]
    qc = [g.mul(minus_d_q, cd[u], 'QC' + AXES[u]) for u in range(3)]
    pp = [g.fma(minus_b_p, ab[u], A[u], 'P' + AXES[u]) for u in range(3)]
    qq = [g.fma(minus_d_q, cd[u], C[u], 'Q' + AXES[u]) for u in range(3)]
    pqv = [g.fma(minus, qq[u], pp[u], 'PQ' + AXES[u]) for u in range(3)]
    pq2 = g.mul(pqv[0], pqv[0], 'pq2')
    pq2 = g.fma(pqv[1], pqv[1], pq2, 'pq2')
    pq2 = g.fma(pqv[2], pqv[2], pq2, 'pq2')

    # both Gaussian products in one exponential
    g.stage = 'exponential'
    z1 = g.mul(g.mul(g.mul('ea', 'eb'), inverse_p), ab2, 'zab')
    z2 = g.mul(g.mul(g.mul('ec', 'ed'), inverse_q), cd2, 'zcd')
    log2e = g.const(K.K_LOG2E, 'log2e')
    z = g.fma(z1, log2e, g.mul(z2, log2e), 'z')
    exponential = g.seed(z, MODE_EXP2, 'exp')

    # Boys argument and the asymptotic switch
    g.stage = 'argument'
    t = g.mul(g.mul(pq, inverse_s, 'rho'), pq2, 'T')
    g.red(t, MODE_RYS, None)
    scaled = g.sela(s, g.mul(s, t), 'y')
    rsq = g.seed(scaled, MODE_RSQ, 'rsq')

    # prefactor, times 1/sqrt(T) above the table range
    g.stage = 'prefactor'
    coefficient = g.mul(g.mul('ca', 'cb'), g.mul('cc', 'cd'), 'coef')
    prefactor = g.mul(g.const(K.K_PREFACTOR, 'kpre'), coefficient)
    prefactor = g.mul(prefactor, exponential)
    prefactor = g.mul(prefactor, inverse_pq)
    prefactor = g.mul(prefactor, rsq, 'pref')
    inverse_t = g.mul(g.mul(s, rsq), rsq, 'invT')

    # per-root slopes
    g.stage = 'slopes'
    half = g.const(K.K_HALF, 'half')
    b00_slope = g.mul(half, inverse_s, 'b00s')
    b10_start = g.mul(half, inverse_p, 'b10c')
    b01_start = g.mul(half, inverse_q, 'b01c')
    minus_q = g.mul(minus, q, 'nq')
    minus_p = g.mul(minus, p, 'np')
    b10_slope = g.mul(g.mul(minus_q, b00_slope), inverse_p, 'b10s')
    b01_slope = g.mul(g.mul(minus_p, b00_slope), inverse_q, 'b01s')
    q_share = g.mul(minus_q, inverse_s, 'nqs')
    p_share = g.mul(p, inverse_s, 'ps')
    c00_slope = [g.mul(q_share, pqv[u], 'c00s' + AXES[u]) for u in range(3)]
    d00_slope = [g.mul(p_share, pqv[u], 'd00s' + AXES[u]) for u in range(3)]

    # header fields
    g.stage = 'output'
    for u in range(3):
        g.out(ab[u])
    g.out('zero')
    for u in range(3):
        g.out(cd[u])
    g.out('zero')

    # roots and weights
    x = g.red(t, MODE_RYS, 'xrys')
    for k in range(n):
        g.stage = 'root %d' % k
        root = g.row(tables.offset(n) + k, x, 'root%d' % k)
        weight = g.row(tables.offset(n) + n + k, x, 'weight%d' % k)
        node = g.mul(g.const(K.node_constant(n, k), 'h%d' % k), inverse_t)
        t2 = g.sela(root, node, 'tt%d' % k)
        w = g.sela(weight, g.const(K.weight_constant(n, k), 'v%d' % k), 'w%d' % k)

        values = [
            g.mul(t2, b00_slope, 'B00'),
            g.fma(t2, b10_slope, b10_start, 'B10'),
            g.fma(t2, b01_slope, b01_start, 'B01'),
            g.mul(prefactor, w, 'W'),
        ]
        values += [g.fma(t2, c00_slope[u], pa[u], 'C00' + AXES[u]) for u in range(3)]
        values += ['zero']
        values += [g.fma(t2, d00_slope[u], qc[u], 'D00' + AXES[u]) for u in range(3)]
        values += ['zero']
        for value in values:
            g.out(value)

    g.add(OP_END, None, [], reads=('OUT',), writes=('OUT',))
    return g.operations


# -----------------------------------------------------------------------------
# Scheduling and register allocation
# -----------------------------------------------------------------------------

def latency(op):
    if op in (OP_FMA, OP_FMAR):
        return FMA_LATENCY
    if op == OP_TROW:
        return TROW_LATENCY
    return OTHER_LATENCY


def dependencies(operations):
    """Per operation, its predecessors as (index, needs result) pairs."""
    producer = {}
    last_write = {}
    reads_since = {}
    needs = []
    for index, operation in enumerate(operations):
        predecessors = []
        for source in operation.sources:
            if source in producer:
                predecessors.append((producer[source], True))
        for state in operation.reads:
            if state in last_write:
                predecessors.append((last_write[state], state == 'RB'))
        for state in operation.writes:
            if state in last_write:
                predecessors.append((last_write[state], False))
            for reader in reads_since.get(state, []):
                predecessors.append((reader, False))
        for state in operation.reads:
            reads_since.setdefault(state, []).append(index)
        for state in operation.writes:
            last_write[state] = index
            reads_since[state] = []
        if operation.dest:
            producer[operation.dest] = index
        needs.append(predecessors)
    return needs


def schedule(operations):
    """List schedule for an in-order engine, returns the new order."""
    needs = dependencies(operations)
    count = len(operations)
    followers = [[] for _ in range(count)]
    for index, predecessors in enumerate(needs):
        for predecessor, _ in predecessors:
            followers[predecessor].append(index)

    # longest latency path to the end
    priority = [0] * count
    for index in range(count - 1, -1, -1):
        own = latency(operations[index].op)
        priority[index] = own + max([priority[f] for f in followers[index]], default=0)

    issued = {}
    order = []
    cycle = 0
    waiting = set(range(count))
    while waiting:
        best = None
        for index in waiting:
            ready = True
            for predecessor, result in needs[index]:
                if predecessor not in issued:
                    ready = False
                    break
                done = issued[predecessor] + (latency(operations[predecessor].op) if result else 1)
                if done > cycle:
                    ready = False
                    break
            if ready and (best is None or (priority[index], -index) > (priority[best], -best)):
                best = index
        if best is not None:
            issued[best] = cycle
            order.append(best)
            waiting.remove(best)
        cycle += 1
    return [operations[index] for index in order]


def allocate(operations):
    """Physical registers for the scheduled operations, as instruction words."""
    last_use = {}
    for position, operation in enumerate(operations):
        for source in operation.sources:
            last_use[source] = position

    physical = dict(INPUT_REGISTERS)
    physical['zero'] = 0
    free = [r for r in range(1, REGISTERS) if r not in INPUT_REGISTERS.values()]
    for name, register in INPUT_REGISTERS.items():
        if name not in last_use:
            free.append(register)
    free.sort()

    words = []
    for position, operation in enumerate(operations):
        sources = [physical[source] for source in operation.sources]
        for source in dict.fromkeys(operation.sources):
            if source != 'zero' and last_use[source] == position:
                free.append(physical[source])
        dest = 0
        if operation.dest:
            if operation.dest not in last_use:
                raise ValueError('result %s is never read' % operation.dest)
            if not free:
                raise ValueError('out of registers at %d' % position)
            dest = free.pop(0)
            physical[operation.dest] = dest
        fields = dict(operation.fields)
        op = operation.op
        if op in (OP_FMA,):
            words.append(encode(op, dest, sources[0], sources[1], sources[2]))
        elif op == OP_FMAR:
            words.append(encode(op, dest, sources[0], sources[1], fields['c']))
        elif op == OP_LDK:
            words.append(encode(op, dest, fields['a']))
        elif op == OP_OUT:
            words.append(encode(op, 0, sources[0]))
        elif op == OP_RED:
            words.append(encode(op, dest, sources[0], 0, fields['c']))
        elif op == OP_TROW:
            words.append(encode(op, 0, fields['a']))
        elif op == OP_SCL:
            words.append(encode(op, dest, sources[0]))
        elif op == OP_SELA:
            words.append(encode(op, dest, sources[0], sources[1]))
        else:
            words.append(encode(op))
    return words


_programs = {}


def program(n):
    """Instruction words of the n-root program."""
    if n not in _programs:
        _programs[n] = allocate(schedule(build(n)))
    return list(_programs[n])


def rom():
    """The whole ROM image and the entry point of each program."""
    image = []
    entries = {}
    for n in range(1, tables.MAX_ROOTS + 1):
        entries[n] = len(image)
        image += program(n)
    if len(image) > (1 << PC_BITS):
        raise ValueError('ROM exceeds %d words' % (1 << PC_BITS))
    return image, entries


# -----------------------------------------------------------------------------
# Interpreter
# -----------------------------------------------------------------------------

def _fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def reduce(value, mode):
    """RED: returns (x, rowbase, kexp, asym)."""
    _, exponent, fraction = _fields(value)
    power = exponent - 127

    if mode == MODE_RCP:
        index = fraction >> 19
        x = fp32.f2b((fraction - (2 * index + 1) * (1 << 18)) / float(1 << 23))
        return x, tables.RCP_ROW + index, -power, 0

    if mode == MODE_RSQ:
        index = fraction >> 20
        x = fp32.f2b((fraction - (2 * index + 1) * (1 << 19)) / float(1 << 23))
        return x, tables.RSQ_ROW + 8 * (power & 1) + index, -(power >> 1), 0

    if mode == MODE_EXP2:
        if exponent == 0:
            value = fp32.POS_ZERO
        if exponent >= 127 + 7:
            return fp32.POS_ZERO, tables.EXP2_ROW, -255, 0
        z = fp32.b2f(value & 0x7FFFFFFF)
        whole = int(z)
        part = fp32.f2b(z - whole)
        index = int((z - whole) * 32)
        x = fma(part, fp32.ONE, fp32.f2b(-(index + 0.5) / 32))
        return x, tables.EXP2_ROW + index, -whole, 0

    if exponent >= 127 + 5:
        return fp32.POS_ZERO, tables.ASYMPTOTIC_ROW, 0, 1
    if exponent == 0:
        value = fp32.POS_ZERO
    t = fp32.b2f(value & 0x7FFFFFFF)
    whole = int(t)
    x = fma(value & 0x7FFFFFFF, fp32.ONE, fp32.f2b(-(whole + 0.5)))
    return x, tables.ROWS_PER_INTERVAL * whole, 0, 0


def scale(value, power):
    """SCL: value * 2^power by exponent add, flushing and saturating."""
    sign, exponent, fraction = _fields(value)
    if exponent == 255:
        return value
    if exponent == 0:
        return sign << 31
    exponent += power
    if exponent <= 0:
        return sign << 31
    if exponent >= 255:
        return (sign << 31) | fp32.POS_INF
    return (sign << 31) | (exponent << 23) | fraction


def execute(words, entry, regs_in, rows=None, constants=None, trace=None, masks=None):
    """Run one program from entry, returns the OUT words.

    With masks (one register mask a port, as port_reads gives), a port reads
    +0 from a register outside its mask, as the engine's file does.
    """
    if rows is None:
        rows = tables.active_rows()
    if constants is None:
        constants = tables.constants()
    registers = [None] * REGISTERS
    registers[0] = fp32.POS_ZERO
    for name, register in INPUT_REGISTERS.items():
        registers[register] = regs_in[name]
    rowbase = 0
    kexp = 0
    asym = 0
    buffer = None
    output = []

    def read(index, port):
        value = registers[index]
        if value is None:
            raise ValueError('R%d read before it was written' % index)
        if masks is not None and not masks[port] >> index & 1:
            return fp32.POS_ZERO
        return value

    def write(index, value):
        if index != 0:
            registers[index] = value

    pc = entry
    while True:
        op, d, a, b, c = decode(words[pc])
        if trace is not None:
            trace.append((pc, words[pc]))
        pc += 1
        if op == OP_END:
            return output
        if op == OP_FMA:
            write(d, fma(read(a, 0), read(b, 1), read(c, 2)))
        elif op == OP_LDK:
            write(d, constants[a])
        elif op == OP_OUT:
            output.append(read(a, 0))
        elif op == OP_RED:
            x, rowbase, kexp, asym = reduce(read(a, 0), c & 3)
            write(d, x)
        elif op == OP_TROW:
            buffer = rows[(rowbase + a) & 0x3FF]
        elif op == OP_FMAR:
            write(d, fma(read(a, 0), read(b, 1), buffer[c & 7]))
        elif op == OP_SCL:
            write(d, scale(read(a, 0), kexp))
        elif op == OP_SELA:
            write(d, read(b, 1) if asym else read(a, 0))
        else:
            raise ValueError('unknown opcode %d at pc %d' % (op, pc - 1))


def run_rw(regs_in, n=None, rows=None):
    """The 4*(2+3n) FP32 words the n-root program OUTs for the given inputs.

    regs_in maps Ax..Dz, ea..ed (exponents) and ca..cd (coefficients) to FP32
    encodings, and may carry 'n' instead of the argument.
    """
    if n is None:
        n = regs_in['n']
    image, entries = rom()
    return execute(image, entries[n], regs_in, rows)


def registers_from_floats(centers, exponents, coefficients):
    """regs_in from centers A..D (triples), four exponents and coefficients."""
    regs = {}
    for letter, center in zip('ABCD', centers):
        for u in range(3):
            regs[letter + AXES[u]] = fp32.f2b(center[u])
    for letter, value in zip('abcd', exponents):
        regs['e' + letter] = fp32.f2b(value)
    for letter, value in zip('abcd', coefficients):
        regs['c' + letter] = fp32.f2b(value)
    return regs


# -----------------------------------------------------------------------------
# Cycle estimate
# -----------------------------------------------------------------------------

def estimate_cycles(words, entry):
    """Cycles of one program on an in-order engine with a scoreboard."""
    ready = [0] * REGISTERS
    buffer_ready = 0
    cycle = 0
    pc = entry
    while True:
        op, d, a, b, c = decode(words[pc])
        pc += 1
        if op == OP_END:
            return max([cycle] + ready + [buffer_ready])
        sources = []
        if op in (OP_FMA,):
            sources = [a, b, c]
        elif op == OP_FMAR:
            sources = [a, b]
        elif op in (OP_OUT, OP_RED, OP_SCL):
            sources = [a]
        elif op == OP_SELA:
            sources = [a, b]
        start = max([cycle] + [ready[r] for r in sources if r])
        if op == OP_FMAR:
            start = max(start, buffer_ready)
        if op == OP_TROW:
            buffer_ready = start + TROW_LATENCY
        elif d:
            ready[d] = start + latency(op)
        cycle = start + 1


# -----------------------------------------------------------------------------
# Seed accuracy
# -----------------------------------------------------------------------------

def seed_value(value, mode):
    """RED, Horner on the selected row, then SCL, as the program does it."""
    x, row, power, _ = reduce(value, mode)
    return scale(tables.horner(tables.active_rows()[row], x), power)


def seed_errors(samples=20000, seed=1):
    """Worst relative errors of 1/v, 1/sqrt(v) and 2^-z over random inputs."""
    import random
    rng = random.Random(seed)
    worst = {'RCP': 0.0, 'RSQ': 0.0, 'EXP2': 0.0}
    for _ in range(samples):
        v = fp32.f2b(2.0 ** rng.uniform(-20, 20))
        exact = 1.0 / fp32.b2f(v)
        got = fp32.b2f(seed_value(v, MODE_RCP))
        worst['RCP'] = max(worst['RCP'], abs(got / exact - 1))
        exact = fp32.b2f(v) ** -0.5
        got = fp32.b2f(seed_value(v, MODE_RSQ))
        worst['RSQ'] = max(worst['RSQ'], abs(got / exact - 1))
        z = fp32.f2b(rng.uniform(0, 60))
        exact = 2.0 ** -fp32.b2f(z)
        got = fp32.b2f(seed_value(z, MODE_EXP2))
        worst['EXP2'] = max(worst['EXP2'], abs(got / exact - 1))
    return worst


# -----------------------------------------------------------------------------
# RTL emitter
# -----------------------------------------------------------------------------

RULE = '// ' + '-' * 77


def banner(name, text):
    return '%s\n// %s\n// %s\n%s\n' % (RULE, name, text, RULE)


def emit_rom(image):
    lines = [banner('eri_rw_rom.sv', 'Root-weight program ROM, generated by model/rw_program.py')]
    lines.append('module eri_rw_rom (')
    lines.append('  input  logic [10:0] pc,')
    lines.append('  output logic [27:0] insn')
    lines.append(');')
    lines.append('')
    lines.append('  always_comb begin')
    lines.append('    case (pc)')
    for pc, word in enumerate(image):
        lines.append("      11'd%-4d : insn = 28'h%07x;  // %s" % (pc, word, disassemble(word)))
    lines.append("      default  : insn = 28'h0000000;")
    lines.append('    endcase')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def emit_const(values):
    lines = [banner('eri_rw_const.sv', 'Root-weight constant ROM, generated by model/rw_program.py')]
    lines.append('module eri_rw_const (')
    lines.append('  input  logic [5:0]  index,')
    lines.append('  output logic [31:0] value')
    lines.append(');')
    lines.append('')
    lines.append('  always_comb begin')
    lines.append('    case (index)')
    for index, word in enumerate(values):
        if word:
            lines.append("      6'd%-2d   : value = 32'h%08x;  // %.9g"
                         % (index, word, fp32.b2f(word)))
    lines.append("      default : value = 32'h00000000;")
    lines.append('    endcase')
    lines.append('  end')
    lines.append('')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


# Register ports that each opcode reads, in the order a, b, c
PORT_READS = {
    OP_FMA: (True, True, True),
    OP_FMAR: (True, True, False),
    OP_SELA: (True, True, False),
    OP_OUT: (True, False, False),
    OP_RED: (True, False, False),
    OP_SCL: (True, False, False),
}


def port_reads(image, table=PORT_READS):
    """Registers that the program reads on each port, R0 left out."""
    masks = [0, 0, 0]
    for word in image:
        op, _, a, b, c = decode(word)
        for port, (reads, source) in enumerate(zip(table.get(op, (False,) * 3), (a, b, c))):
            if reads and source != 0:
                masks[port] |= 1 << source
    return masks


def emit_package(entries, length, masks):
    lines = [banner('eri_rw_pkg.sv', 'Root-weight program entry points, generated by model/rw_program.py')]
    lines.append('package eri_rw_pkg;')
    lines.append('')
    lines.append('  // program entry points by root count')
    for n in sorted(entries):
        lines.append("  localparam int unsigned RW_ENTRY_%d = %d;" % (n, entries[n]))
    lines.append("  localparam int unsigned RW_LENGTH  = %d;" % length)
    lines.append('')
    lines.append('  // registers that the program reads on ports a, b and c')
    for port, mask in zip('ABC', masks):
        lines.append("  localparam logic [63:0] RW_READS_%s = 64'h%016x;  // %d registers"
                     % (port, mask, bin(mask).count('1')))
    lines.append('')
    lines.append('  // instruction fields')
    lines.append('  localparam int unsigned RW_OP_LSB = 24;')
    lines.append('  localparam int unsigned RW_D_LSB  = 18;')
    lines.append('  localparam int unsigned RW_A_LSB  = 12;')
    lines.append('  localparam int unsigned RW_B_LSB  = 6;')
    lines.append('  localparam int unsigned RW_C_LSB  = 0;')
    lines.append('')
    lines.append('  // opcodes')
    for op in sorted(OP_NAMES):
        lines.append("  localparam logic [3:0] RW_OP_%-4s = 4'd%d;" % (OP_NAMES[op], op))
    lines.append('')
    lines.append('  // reduction modes')
    for name, mode in (('RCP', MODE_RCP), ('RSQ', MODE_RSQ), ('EXP2', MODE_EXP2),
                       ('RYS', MODE_RYS)):
        lines.append("  localparam logic [1:0] RW_MODE_%-4s = 2'd%d;" % (name, mode))
    lines.append('')
    lines.append('endpackage')
    return '\n'.join(lines) + '\n'


def write_rtl(directory):
    image, entries = rom()
    files = {
        'eri_rw_rom.sv': emit_rom(image),
        'eri_rw_const.sv': emit_const(tables.constants()),
        'eri_rw_pkg.sv': emit_package(entries, len(image), port_reads(image)),
    }
    for name, text in files.items():
        with open(os.path.join(directory, name), 'w') as handle:
            handle.write(text)
    return sorted(files)


def main():
    parser = argparse.ArgumentParser(description='Root-weight program')
    parser.add_argument('--rtl', metavar='DIR', help='write the generated RTL files')
    parser.add_argument('--list', type=int, metavar='N', help='print the n-root program')
    parser.add_argument('--cycles', action='store_true', help='print lengths and cycles')
    parser.add_argument('--seeds', action='store_true', help='print the seed row errors')
    arguments = parser.parse_args()

    if arguments.rtl:
        for name in write_rtl(arguments.rtl):
            print('wrote', os.path.join(arguments.rtl, name))
    if arguments.list:
        image, entries = rom()
        end = entries.get(arguments.list + 1, len(image))
        for pc in range(entries[arguments.list], end):
            print('%4d  %07x  %s' % (pc, image[pc], disassemble(image[pc])))
    if arguments.cycles:
        image, entries = rom()
        print('%-6s %-6s %-12s %-7s' % ('roots', 'entry', 'instructions', 'cycles'))
        for n in sorted(entries):
            end = entries.get(n + 1, len(image))
            print('%-6d %-6d %-12d %-7d' % (n, entries[n], end - entries[n],
                                            estimate_cycles(image, entries[n])))
    if arguments.seeds:
        for name, error in seed_errors().items():
            print('%-5s %.3e' % (name, error))
    return 0


if __name__ == '__main__':
    sys.exit(main())
