.. ----------------------------------------------------------------------------
.. flat_timing_trial.rst
.. Flat timing report and slice port budgets on top-12
.. ----------------------------------------------------------------------------

==========================================================
Flat timing report and slice port budgets, trial on top-12
==========================================================

1. Inputs
=========

The figures below were made from the routed databases of run top-12
(``build/top12``, netlist and SPEF of ``7_final``) and run slice-11
(``build/eri_slice``, netlist and SPEF of ``7_final``). Both levels are
linked flat in OpenSTA, the slice's SPEF is read once for each of the four
instances, and one SPEF of each level serves every corner. The two targets
were run as

::

    make flat-timing  CHECKS_BUILD=build/h_flat CHECK_TOP_NETLIST=build/top12/7_final.v \
                      CHECK_TOP_SPEF=build/top12/7_final.spef
    make port-budgets CHECKS_BUILD=build/h_flat CHECK_TOP_NETLIST=build/top12/7_final.v \
                      CHECK_TOP_SPEF=build/top12/7_final.spef

Top-12's netlist predates the two RTL changes made after the freeze
(specification, section 7): the outbound crossing's one-step Gray pointers
and the inbound beat register that loads in every cycle. Every figure here
is therefore a trial and must be taken again on a routed top with the
current RTL. Sessions ran two at a time, one per mode and corner, and a pair
took 6 to 9 minutes.

2. Flat timing
==============

The summary written by ``make flat-timing`` is reproduced below. Each class
is chosen by where a path starts and ends, and the crossings are the paths
between two different clocks.

::

                          all   into a slice out of a slice inside a slice       top only slice to slice      crossings
                setup    hold  setup    hold  setup    hold  setup    hold  setup    hold  setup    hold  setup    hold
    func SS     -38.0   -42.1   43.8   156.4  109.4   -27.1   41.8    23.6  -38.0   -42.1      -       -  599.3       -
    func TT     117.3   -28.8  167.8   113.3  202.1   -28.8  377.6    17.8  117.3   -11.4      -       -  727.9       -
    func FF     177.0   -27.7  241.8    77.9  258.7   -27.7  521.5    10.4  177.0   -20.9      -       -  800.3       -
    bypass SS   -38.0   -36.5 4424.4   162.0 4484.4   -27.1 8791.8    23.6  -38.0   -36.5      -       -  599.3       -
    bypass TT   117.3   -28.8 4546.9   117.4 4577.1   -28.8 9127.6    17.8  117.3   -11.4      -       -  727.9       -
    bypass FF   177.0   -27.7 4620.5    77.9 4633.5   -27.7 9271.5    10.4  177.0   -20.9      -       -  800.3       -
    shift SS    623.7    11.9      -       -      -       -      -       -  623.7    11.9      -       -  623.7       -
    shift TT    744.4     9.2      -       -      -       -      -       -  744.4     9.2      -       -  744.4       -
    shift FF    811.7     0.2      -       -      -       -      -       -  811.7     0.2      -       -  811.7       -

    NOT TIMED: slice paths missing in shift SS, shift TT, shift FF, see report.txt.

The classes account for every timed path, since their lowest slack equals
the session's worst in all nine sessions. The worst paths in func and bypass
are the following.

* Setup at SS, -38.0 ps, lies in the top alone (``noc_in_valid`` to
  ``u_noc_in.beat_data[236]``), the path that the inbound beat register
  change removes.
* Hold, -42.1 ps at SS, also lies in the top (``scan_in[16]`` to the SI pin
  of ``u_clocks.u_reset_root.stage1``).
* Out of a slice, hold fails at every corner: -27.1 ps at SS, -28.8 ps at TT
  and -27.7 ps at FF, from ``u_acc.res_data`` of ``u_slice_sw`` to
  ``u_collector.value_data``. It is the only slice boundary class that
  fails.
* Into a slice, the worst setup at SS (+43.8 ps) is a scan path
  (``scan_in[6]`` to an SI pin of ``u_slice_sw``). It is timed in func
  because the kit's scan flip-flops carry no condition on their SI checks.
* Inside a slice, setup is +41.8 ps at SS and hold +10.4 ps at FF, equal in
  the four instances to within 0.1 ps. No path runs from one slice to
  another, and the crossings keep at least 599.3 ps of their 1.0 ns bound.

3. Shift mode
=============

In shift no slice path is timed at any corner, so both targets fail as the
report requires:

::

    FAIL  shift slow: no timed path into a slice (setup and hold), out of a slice (setup and hold), inside every slice (setup and hold)
    FAIL  shift slow: no core clock arrival at the registers of u_slice_sw, u_slice_nw, u_slice_se, u_slice_ne

The core clock reaches the clock pin of the core clock gate
``u_clocks.u_core_gate.u_icg`` (ICGx4_ASAP7_75t_SL) with an arrival of
252.5 ps at SS, but its GCLK pin has none. The gate's SE pin is held at 1 by
the case analysis on ``test_mode``, which the func and bypass sessions hold
at 0. Every register behind the gate, all of the slices among them, is thus
untimed in shift, and the shift slacks of ``check-flat-timing`` (+623.7 ps
setup, +11.9 ps hold at SS) come only from the other clock domains, the
crossings and the few core registers ahead of the gate. Why the timer stops at the gate with
SE held high was not found in this run.

4. Port budgets
===============

The port figures are given as the slice's own input and output delays,
against the mean clock arrival at the slice's registers (midway between
early and late), which is how the slice's SDC places its reference pin. The
core clock reaches the slice clock pins at 209 to 232 ps at SS, and the
slice's tree adds about 215 ps. The table below gives the func figures,
worst over the four instances and the ports of each group.

=============== ======== ======== ======== ======== =========================
Group           Max SS   Min SS   Max FF   Min FF   Worst pin (max / min)
=============== ======== ======== ======== ======== =========================
``qin_*`` in    342.6    112.4    192.7    37.0     ``qin_data[98]`` / ``qin_data[21]``
``res_*`` in    314.9    140.1    186.3    59.5     ``res_busy``
reset in        483.1    239.6    279.8    127.2    ``core_rst_n``
``scan_*`` in   967.2    69.4     857.4    43.8     ``scan_in[2]`` / ``scan_in[1]``
``qin_*`` out   442.4    -33.1    252.0    -0.9     ``qin_busy``
``res_*`` out   540.4    -99.4    330.2    -49.8    ``res_valid`` / ``res_data[2]``
``scan_*`` out  912.3    112.1    841.5    64.5     ``scan_out[3]`` / ``scan_out[2]``
=============== ======== ======== ======== ======== =========================

The data inputs arrive well inside the present 750 ps, and only
``scan_in``, which the top times at half the period from its own port, is
beyond it. The binding figure is output hold. The ``res_*`` outputs need
-99.4 ps at SS and ``qin_busy`` -33.1 ps, where the slice was built with
0 ps, and this is the flat hold violation out of a slice in section 2.
``res_last`` drives nothing in the top netlist at any instance, and
``test_mode`` and ``scan_en`` are constant in func and bypass.

The budgets proposed for the slice's SDC are listed below. They cover SS
and FF with a margin of 5% of the period on the maximum and 25 ps on the
minimum. They are proposals only, and the slice's constraints are
unchanged.

=============== ====== ==================== ====================
Group           Mode   Max / min proposed   Present
=============== ====== ==================== ====================
``qin_*`` in    func   410 / 10             750 / 0
``res_*`` in    func   380 / 30             750 / 0
reset in        func   550 / 100            750 / 0
``scan_*`` in   func   1035 / 15            750 / 0
``qin_*`` out   func   510 / -60            750 / 0
``res_*`` out   func   610 / -125           750 / 0
``scan_*`` out  func   980 / 35             750 / 0
``qin_*`` in    bypass 860 / 0              6000 / 0
``res_*`` in    bypass 830 / 25             6000 / 0
reset in        bypass 1000 / 90            6000 / 0
``scan_*`` in   bypass 5860 / 10            6000 / 0
``qin_*`` out   bypass 930 / -45            6000 / 0
``res_*`` out   bypass 1030 / -115          6000 / 0
``scan_*`` out  bypass 5775 / 45            6000 / 0
=============== ====== ==================== ====================

No figure is proposed for shift, which is not timed (section 3).

5. Bad inputs
=============

Each new target was seen to fail once on a bad input. ``make
flat-timing-bad`` gives the slice SPEF as a file that does not exist and
stops before any session with

::

    FAIL  cannot run: slice SPEF slow build/h_flat/bad/eri_slice_slow_missing.spef does not exist

``make port-budgets-bad`` takes the four ``eri_slice`` instances out of
top-12's netlist (840 lines) and stops with

::

    FAIL  cannot run: build/h_flat/bad/eri_cluster_no_slices.v instantiates eri_slice as nothing, not u_slice_sw, u_slice_nw, u_slice_se, u_slice_ne

A session log with a class line taken out was refused by the report's
parser, and the shift sessions show the failure of a class without paths
(section 3).

6. Not checked
==============

* The shift mode at every corner, for the reason in section 3.
* Port budgets at TT, which were not derived.
* An input figure includes the slice's own wire from its pin to the first
  cell, and an output figure the wire from its driver to the pin, a few ps
  at most.
* The figures on a top with the current RTL.
