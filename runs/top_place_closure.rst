.. ----------------------------------------------------------------------------
.. top_place_closure.rst
.. Top-level placement closed to 5% of the period, runs top-04 to -07
.. ----------------------------------------------------------------------------

============================================
Top-level placement within 5% of the period
============================================

1. Starting point
=================

Run top-03 left the top at -239 ps after a trial global route and -315 ps
placed, with 7,088 overflow at the trial global route. The worst paths were
the root-weight engine's register read into range reduction, the outbound
data select to ``noc_out_data`` and the APB command decode on the 1 ns
crossing bound. Runs top-04 to top-07 took these apart one report at a
time. All four place the spine on the views of the placed slice (ideal
clocks) with the slow corner and 5% derates.

2. RTL changes and their paths
==============================

Each change below was made for the path beside it, and each kept the
cycles per quartet (251 to 511) and the bench (17 of 17 items).

=================================== ============ ===============================================
Path (run that showed it)           Slack        Change
=================================== ============ ===============================================
``rr_insn`` to ``operand_c`` (03)   -239 ps      register file read in decode, forwarding only
                                                 in register read
``buffer_head`` to                  -180 ps      port register in front of the outputs
``noc_out_data`` (03)
``command_address`` to              -31 ps       command copied into the core domain a cycle
``read_data`` (03)                               before it is served
``job_done_roots`` to ``roots``     -159 ps      carry of the low word taken a cycle later
(04)
``file_value`` (04, 05)             -42, -71 ps  no preload bypass, one-hot read selects
                                                 decoded at fetch
``packet_count`` to ``write_data``  -202 ps      rounded count in a register, each slice's
(05)                                             word formed before the grant
``noc_out_ready`` to ``port_data``  -85 ps       the ready only enables the port register
(05)
``roots_low`` (05)                  -67 ps       done event registered before the counters
=================================== ============ ===============================================

3. Floorplan changes
====================

The trial global route of top-03 put 4,644 of its 7,088 overflow in and
around the PLL halo. The congestion report named the chain pins of the
north-west slice (``scan_in[0]`` to ``[3]``), whose pins stood east of the
halo, and logic that the placer had put on both sides of the halo and wired
straight across it::

    srcs: net:scan_out[0]  comment: capacity:0 usage:2 overflow:2
    bbox = (187.5300, 320.3400) - (188.1000, 320.9100)

The table SRAMs also stood flush against the north slices, so the slice
pins behind them had no track to leave by. The floorplan now

- stands the tables and crossings 6.05 um off the slices, with soft
  blockages in those channels,
- removes the rows beside the halo, but for a 2.16 um strip west of it
  along the north edge, where the port buffers go,
- puts every north pin west of the halo, within 20 um of the spine,
- places pins only on M7 tracks between the grid's M7 strap pairs.

4. Results
==========

The table gives the figures of each run (slow corner, placed unless noted).

============================= ========== ========== ========== ==========
Figure                        top-04     top-05     top-06     top-07
============================= ========== ========== ========== ==========
RTL fixes in                  first 3    + roots    all        all
Scan chains in the spine      no         yes        yes        yes
Floorplan                     top-03     channels,  as top-05  pins west
                                         pockets
Die (um)                      398.6 x    409.2 x    409.2 x    409.2 x
                              336.4      336.4      336.4      336.4
WNS                           -159.3 ps  -201.5 ps  -45.1 ps   -40.8 ps
TNS                           -2.17 ns   -14.47 ns  -0.61 ns   -1.99 ns
Overflow, trial global route  ..         2,009      ..         1,773
WNS, trial global route       ..         ..         ..         -83.8 ps
============================= ========== ========== ========== ==========

top-07 is the floorplan that stands. Its worst placed paths are the
engine's ``u_fma.mul_sum`` and ``operand_c`` (-41 ps), and ``scan_out[17]``
(-36 ps against half the period, the NoC chain's end at the south crossing
wired to its pin on the north edge). Hold misses of up to -14 ps on the
PLL's ``mult`` inputs (100 ps hold) wait for the clock tree's hold repair.

The overflow that remains lies along the south edge, where the 384 NoC
data wires turn from their M7 pins onto M6 over the lower slices
(about 1,300 of the 1,773), and on a few slice-link wires detouring over
the east slices. The halo has none.

5. Not checked
==============

The trial global route ran three rip-up iterations only. No clock tree,
detailed route or sign-off timing was run on these databases, and the
slice views had ideal clocks.
