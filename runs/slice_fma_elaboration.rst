.. ----------------------------------------------------------------------------
.. slice_fma_elaboration.rst
.. Failed slice synthesis run synth-02
.. ----------------------------------------------------------------------------

===========================================
Slice synthesis stopped in elaboration
===========================================

1. Run synth-02
===============

Synthesis of the slice was repeated after ``eri_fma`` gained a carry-save
multiplier tree written as nested loops in one ``always_comb`` block.
``read_slang`` stopped with::

    rtl/eri_fma.sv:94:7: error: unroll limit of 4000 exhausted [--unroll-limit=]
          for (int group = 0; group < tree_rows(level) / 3; group++) begin

2. Action
=========

The synthesis script now passes ``--unroll-limit=100000`` to ``read_slang``.
With that limit, ``eri_fma`` alone ran 12 minutes in elaboration and then
failed, and the slice run was stopped after 20 minutes in the same step.
Elaboration of this ``eri_fma`` is therefore left to its owner, and the slice
placements that followed (slice-02 onwards) used the netlist of run slice-01.

3. Not checked
==============

No netlist of that ``eri_fma`` was made.

4. Fix
======

The row counts of the multiplier tree had been turned into a function to let
Icarus compile the unit, and read_slang cannot unroll loops bounded by that
function. They are now one plain 40-bit constant sliced by level, which
elaborates in 0.5 s and compiles in Icarus. Runs slice-04 and slice-05 use a
netlist of the current RTL (43,362 cells).
