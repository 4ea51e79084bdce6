.. ----------------------------------------------------------------------------
.. check_floorplan_fault.rst
.. Floorplan check on a database with a moved macro
.. ----------------------------------------------------------------------------

==========================================
Floorplan check on a moved macro
==========================================

1. Run
======

The ping bank of axis 1 (``g_set[0].g_axis[1].u_bank.u_macro``) was moved
3 um west, with status PLACED, in a copy of the placed database of run
slice-01, and ``scripts/check_floorplan.py --level slice`` was run on the copy.
It exited with status 1 and printed::

    FAIL  g_set\[0\].g_axis\[1\].u_bank.u_macro fixed inside the core
    FAIL  each north bank mirrors a south bank
    FAIL  pin channel west of g_set\[0\].g_axis\[2\].u_bank.u_macro 11.00 um, within 4 to 10
    FAIL  cells inside the 2.0 um macro keep-outs: 379
    check_floorplan: 4 failed

The same check passed every item on the unmodified database.

2. Not checked
==============

The channel west of the moved bank shrank to 5 um, which is still within the
check's range of 4 to 10 um, so that item passed. A missing database fails
with a message and status 1.
