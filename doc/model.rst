.. -----------------------------------------------------------------------------
.. model.rst
.. ERI cluster reference model datasheet
.. -----------------------------------------------------------------------------

==============================
ERI cluster reference model
==============================

1. Design
=========

The reference model is a bit-exact Python description of the ERI cluster's
arithmetic. It reproduces every FP32 rounding of the root-weight unit and the
slices, every fixed-point conversion and every saturating add, so the
testbench compares the RTL's results with it exactly. It runs on Python 3.11
with numpy and mpmath and nothing else. Each module is imported flat from
``model/``.

The model is built from the modules below.

===================== ==========================================================================
Module                Contents
===================== ==========================================================================
``fp32.py``           FP32 fma on 32-bit encodings, ``fix``, ``sat_add``, ``f2b``, ``b2f``
``slice_math.py``     quartet records, Cartesian tables, two-dimensional integrals, root sums
``tables.py``         Rys roots and weights in high precision, the 1,024-row table, constants
``rw_program.py``     root-weight program, assembler, interpreter ``run_rw``, ROM emitter
``eri_model.py``      jobs, inbound packets, records, ``run_job``, result packets
``reference.py``      double-precision integrals by McMurchie-Davidson with the Boys function
``check_accuracy.py`` bit-exact model against ``reference.py`` for every class
===================== ==========================================================================

The generated RTL files ``rtl/eri_rw_rom.sv``, ``rtl/eri_rw_const.sv`` and
``rtl/eri_rw_pkg.sv`` are written by ``python3 model/rw_program.py --rtl rtl``
and must be regenerated whenever the program or the constants change. A unit
test fails when they are stale.

2. Number formats
=================

The formats are those of the ERI cluster specification, section 5. The model
implements them as follows.

================ ==============================================================================
Operation        Model
================ ==============================================================================
``fma(a, b, c)`` exact integer product and sum, one rounding to nearest even with unbounded
                 exponent, then flush below 2^-126 and overflow to infinity
Multiply         ``fma(a, b, +0)``, so a product of -0 gives +0
``fix(v, s)``    v * 2^s rounded to nearest even as int64, saturating with flag, NaN gives 0
                 with flag, a subnormal v reads as zero
``sat_add``      int64 add clamped to [-2^63, 2^63-1], flag when clamped
================ ==============================================================================

An addend far below the product (or a product far below the addend) only
steers the rounding. ``fma`` replaces it by a sticky unit three bit places
below the larger term to keep the integers short, which leaves every result
unchanged. A call takes about 1 us.

3. Slice arithmetic
===================

``slice_math.quartet_sums(record)`` follows the operation order of the ERI
cluster specification, section 5.3, step for step. It returns one (S, flag)
pair per integral of the record's range in index order. ``root_terms(record)``
gives the per-root (F_k, flag) lists and ``root_products(record)`` the FP32
products v_k, for comparison with the slice's internal values.
``decode_record`` and ``encode_record`` convert between a dict and the qin
beats of a record.

The Cartesian order of a shell and the integral index are those of the
interface document. The component tables are ``slice_math.CARTESIAN``, and
``integral_entries(la, lb, lc, ld)`` gives each integral's three table
entries e = ((i*3 + j)*3 + k)*3 + l. A (dd|dd) record of 432 integrals runs
through ``quartet_sums`` in about 20 ms.

4. Root-weight instruction set
==============================

The root-weight engine has one FMA pipeline, registers R0 to R63 (R0 reads
+0 and drops writes), a constant ROM K0 to K63, a row buffer RB of eight
coefficients c0 to c7, and the state registers ROWBASE, KEXP and ASYM. An
instruction is 28 bits: op[27:24], d[23:18], a[17:12], b[11:6], c[5:0].

The instructions are listed in the table below.

==== ====== ====================================================================================
op   Name   Effect
==== ====== ====================================================================================
0    END    the program ends
1    FMA    R[d] = fma(R[a], R[b], R[c])
2    LDK    R[d] = K[a]
3    OUT    appends R[a] to the record, in order after the header beat
4    RED    R[d] = x of R[a] in mode c, sets ROWBASE, KEXP and ASYM
5    TROW   RB = table row ROWBASE + a
6    FMAR   R[d] = fma(R[a], R[b], RB[c])
7    SCL    R[d] = R[a] * 2^KEXP by exponent add, signed zero below 2^-126, signed infinity above
             the range, zero, infinity and NaN unchanged
8    SELA   R[d] = ASYM ? R[b] : R[a]
==== ====== ====================================================================================

RED takes its input's exponent field e and fraction bits as they stand, with
E = e - 127 and the sign ignored. The modes are listed below. ASYM is 0 after
every mode but RYS.

====== ========================= ============================================ ====================
Mode   Row                       x                                            KEXP
====== ========================= ============================================ ====================
0 RCP  960 + idx, idx = f[22:19]  m - (1 + (idx + 0.5)/16), exact              -E
1 RSQ  976 + 8 E[0] + idx,        m - (1 + (idx + 0.5)/8), exact               -floor(E/2)
       idx = f[22:20]
2 EXP2 992 + floor(32 frac(z))    frac(z) - (idx + 0.5)/32, rounded once       -floor(z)
3 RYS  30 floor(T)                T - floor(T) - 0.5, rounded once             0
====== ========================= ============================================ ====================

In EXP2 a zero or subnormal z reads as 0, and z of 128 or more gives row 992,
x = +0 and KEXP = -255, so SCL returns +0. In RYS, T of 32 or more gives
row 930, x = +0 and ASYM = 1. In EXP2 and RYS, x is the exact difference
rounded once, as ``fma(v, 1.0, -c)`` with c = floor(v) + center gives it.
It is exact for T of 0.25 or more and for z of 1/128 or more, and is
rounded only below that.

Before a program starts the dispatcher loads R1 to R3 with A, R4 to R6 with B,
R7 to R9 with C, R10 to R12 with D, R13 to R16 with the exponents a, b, c, d
and R17 to R20 with the coefficients. A program reads no other register
before writing it, and the interpreter raises an error when one does.

5. Root-weight program
======================

5.1 Stages
----------

The program for n roots is built in single-assignment form by
``rw_program.build(n)``, scheduled, and given registers. Its stages are
listed below with their instruction counts.

================= ============ ========================================================================
Stage             Instructions Work
================= ============ ========================================================================
Pairs             13           p = a + b, q = c + d, p + q, AB = A - B, CD = C - D, pq, pq(p+q)
Reciprocals       17           r = 1/(pq(p+q)) by RCP, then 1/p = q(p+q) r, 1/q = p(p+q) r,
                               1/(p+q) = pq r and 1/(pq) = (p+q) r
Centers           28           AB^2, CD^2, PA = -(b/p) AB, QC = -(d/q) CD, P = A + PA, Q = C + QC,
                               PQ = P - Q, PQ^2
Exponential       20           z = log2(e) (ab/p AB^2 + cd/q CD^2), 2^-z by EXP2
Argument          16           T = pq/(p+q) PQ^2, RED RYS, y = ASYM ? (p+q)T : p+q, g = 1/sqrt(y) by RSQ
Prefactor         10           2 pi^(5/2) ca cb cc cd 2^-z (1/(pq)) g, and 1/T = (p+q) g^2
Slopes            18           1/(2(p+q)), 1/(2p), 1/(2q), the B10, B01, C00 and D00 slopes
Output            9            OUT AB, CD with padding, RED RYS again
Each root k       45           root and weight rows, asymptotic forms, SELA, ten fields, twelve OUT
END               1
================= ============ ========================================================================

One exponential serves both Gaussian products, and one reciprocal serves
1/p, 1/q and 1/(p+q). The square root is taken of (p+q)T when T is 32 or
more, so g carries 1/sqrt(T) into the prefactor and g^2 gives 1/T for the
asymptotic roots. RED RYS is issued a second time because RED RSQ clears
ASYM. RED RCP and RSQ never see a zero because p+q is selected when T is
below 32.

Per root k, with t2 the selected root and w the selected weight:

========= =========================================================================
Field     Operation
========= =========================================================================
t2        SELA of the table root and h_k (1/T)
w         SELA of the table weight and v_k
B00       fma(t2, 1/(2(p+q)), +0)
B10       fma(t2, -q/(2p(p+q)), 1/(2p))
B01       fma(t2, -p/(2q(p+q)), 1/(2q))
W         fma(prefactor, w, +0)
C00_u     fma(t2, -q/(p+q) PQ_u, PA_u)
D00_u     fma(t2, p/(p+q) PQ_u, QC_u)
========= =========================================================================

A table row is evaluated by Horner's rule: FMAR t, R0, R0, 7 followed by
FMAR t, t, x, j for j = 6 down to 0.

5.2 Length and timing
---------------------

The scheduler is a list scheduler for an in-order engine that issues one
instruction per cycle and stalls on a read of a register or of RB with a
write in flight. It assumes a latency of 4 cycles for FMA and FMAR, 3 for
TROW and 1 for the rest. A result never depends on the schedule, and a test
runs every program in its unscheduled order and compares the output bit for
bit. The lengths and the cycle estimate of ``rw_program.py --cycles`` are
listed below.

===== ===== ============ ================
n     Entry Instructions Cycles, estimate
===== ===== ============ ================
1     0     177          230
2     177   222          294
3     399   267          358
4     666   312          422
5     978   357          486
===== ===== ============ ================

The ROM holds 1,335 words. The row buffer serialises the Horner chains, so
the 14 rows of a five-root quartet alone need about 14 x 35 cycles, and the
other work fills their gaps. The entry points are ``RW_ENTRY_1`` to
``RW_ENTRY_5`` in ``eri_rw_pkg``, which also holds the opcode and field
constants.

The program reads 56 registers on port a, 52 on port b and 21 on port c, R0
apart. The generator writes these sets into ``eri_rw_pkg`` as
``RW_READS_A`` to ``RW_READS_C`` with the ROM, and the engine's read select
of each port covers only its set. A register outside a port's set reads as
+0 there once its value has left the pipeline, while a value still in flight
is forwarded, so with a stale set the result would depend on the schedule.
A new program therefore comes with its own sets. The check that the
generated files are current fails on a stale package, a model test runs
every program with the sets applied, and the dispatcher's unit bench flags
any issued read outside them.

5.3 Constants
-------------

The constant ROM holds the values below. The node and weight constants are
those of the 2n-point Gauss-Hermite rule, of which the n positive nodes x_k
give h_k = x_k^2, and their weights v_k, so that above T = 32 the roots are
h_k / T and the weights v_k / sqrt(T).

============================== =========================================
Index                          Value
============================== =========================================
K0                             +0
K1, K2, K3                     1.0, -1.0, 0.5
K4                             log2(e)
K5                             2 pi^(5/2)
K8 + n(n-1)/2 + k              h_k of the n-root rule
K24 + n(n-1)/2 + k             v_k of the n-root rule
others                         +0
============================== =========================================

6. Tables
=========

The row layout is that of the ERI cluster specification, section 5.4. The
roots (as t^2) and weights of the n-root rule for the weight exp(-T t^2) on
[0, 1] are computed with mpmath at 50 digits from the moments F_m(T): the
monic orthogonal polynomial comes from the Hankel system of the moments, its
zeros are the roots, and the weights solve the first n moment equations. On
each interval [i, i+1) the degree-7 polynomial in x = T - i - 0.5 through the
eight Chebyshev points of [-0.5, 0.5] is formed and its coefficients are
rounded to FP32 once. The seed rows are the Taylor polynomials of 1/m,
1/sqrt(m), 1/sqrt(2m) and 2^-f about each row's center.

``python3 model/tables.py`` regenerates the table in about 8 s and keeps it
in ``build/model/table_rows.hex``, marked with a digest of the generator, so
a changed generator rebuilds it. ``--write FILE`` writes the image elsewhere.

The worst relative errors of the FP32 Horner evaluation against the exact
rule, from ``python3 model/tables.py --fit`` (nine points in each of the 32
intervals), are listed below.

===== ============ ============
n     Roots        Weights
===== ============ ============
1     1.13e-7      7.72e-8
2     1.01e-7      1.11e-7
3     1.05e-7      1.02e-7
4     1.03e-7      1.07e-7
5     1.08e-7      1.00e-7
===== ============ ============

The seeds through RED, Horner and SCL, from ``python3 model/rw_program.py
--seeds`` over 20,000 random inputs, are within 1.17e-7 (RCP), 1.10e-7 (RSQ)
and 1.06e-7 (EXP2) of the exact value.

7. Accuracy
===========

``python3 model/check_accuracy.py`` computes every class from (ss|ss) to
(dd|dd) with the bit-exact model and with ``reference.py``, in six kinds of
case, and prints the worst error relative to the largest integral of each
case. It exits with 1 when a figure exceeds the bound of 2e-5. Every case
draws one or two primitives per shell, folds in the normalisation of the x^l
component, and feeds both sides the same FP32 inputs. Jobs are split at 512
integrals, and the scale puts the largest integral near 2^50.

============== =============================================================
Kind           Geometry
============== =============================================================
one-center     all four centers equal, T = 0
small-T        A = C and B = D, so T is small
molecular      four centers within 1.5 bohr
near-32        pairs 3.5 to 5.5 bohr apart, T around 32
large-T        pairs about 7 bohr apart, T above 32
wide-exponent  exponents from 0.05 to 500
============== =============================================================

The bra transfer cancels when B carries a much larger exponent than A,
because PA is then close to -AB while the result scales with PB. The
error grows as (b/a)^lb, and as (d/c)^ld on the ket, whatever the accuracy of
the record. A run with correctly rounded record fields showed the same
error. The first five kinds therefore keep every exponent of a case within a
factor of 10, and a wide-exponent case is held to the bound times its
largest max(1, b/a)^lb max(1, d/c)^ld. Cases whose largest integral is below
1e-10 are drawn again, since FP32 flushes their terms.

The results of four runs (two cases per class and kind) are listed below.

============================================ ============== ====================
Command                                      Worst error    Wide, after growth
============================================ ============== ====================
``check_accuracy.py``                        6.71e-6        1.68e-6
``check_accuracy.py --seed 2``               3.19e-6        1.69e-6
``check_accuracy.py --seed 3``               4.29e-6        3.16e-6
``check_accuracy.py --seed 4``               7.31e-6        1.12e-6
============================================ ============== ====================

With ``--break-table`` the weight rows' constant terms are raised by 2^-12,
and the check fails with a worst error of 2.77e-4 (exit 1).

8. Interface and tests
======================

The functions that other units call are listed below. Their names are fixed.

============================================ ==================================================
Function                                     Result
============================================ ==================================================
``fp32.fma(a, b, c)``                        FP32 encoding
``fp32.fix(v, scale)``                       (int64, flag)
``fp32.sat_add(x, y)``                       (int64, flag)
``slice_math.decode_record(beats)``          record dict from qin beats
``slice_math.quartet_sums(record)``          [(S, flag)] over the record's range
``rw_program.run_rw(regs_in, n)``            the 4(2 + 3n) words the program OUTs
``tables.table_rows()``                      1,024 rows of eight FP32 encodings
``eri_model.make_job(...)``, ``Job``         a job from floats, or from encodings
``eri_model.encode_job(job)``                [(last, 256-bit beat)]
``eri_model.table_load_packets()``           147 packets, 1,171 beats
``eri_model.run_job(job, scale)``            [(index, value, flag)], empty for a job error
``eri_model.records(job, scale)``            qin records in dispatch order
``eri_model.result_packets(job, scale)``     outbound packets of the job
============================================ ==================================================

``tables.set_active_rows(rows)`` makes the interpreter use other rows, for
example after a table load with altered contents, and
``eri_model.expected_line`` and ``eri_model.beat_line`` format the
testbench's vector files.

The unit tests run with ``python3 -m unittest discover -s tests/model`` in
about 16 s. They compare ``fma`` with exact rational arithmetic over edge
cases and 60,000 random triples, and ``fix`` likewise. The slice arithmetic is
compared with a plain double-precision recursion for all 81 classes, and the
root-weight output with double-precision fields from the exact Rys rule. Each
comparison is also run on a broken variant (ties rounded away, no flush,
double rounding, truncating ``fix``, swapped B10 and B01, a wrong
coefficient in the ROM) and must fail there.
