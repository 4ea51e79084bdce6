.. -----------------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan and their cover
.. -----------------------------------------------------------------------------

=========================
ERI cluster design review
=========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below
came with a concrete failing case. A second reading of the plan against the
requirements later added S1 to S6. Every fix is in the specification and
the interface document, and each row names the bench run or flow run that
covers it.

==== ================================================================ ======== ================================================================ ==============================
ID   Failing case                                                     Severity Fix                                                              Covered by
==== ================================================================ ======== ================================================================ ==============================
R1   Four (dd|dd) jobs of 432 integrals finish together. Results      high     Every quartet writes back to the accumulators, a finished job    bench ``four_finish``,
     streamed from the last quartet in packets that never interleave           is drained while the next one starts, and the collector takes   ``workload``
     leave one slice running, about 1,000 integral-roots per kcycle            up to 16 values from each slice at a time, so packets of
     against 4,000.                                                            different jobs interleave.
R2   The last integral of a job saturates about 2,160 cycles after    high     Values are drained only once the job is complete, each with its  bench ``tables``
     the header carrying the flags was due, and the result link had            flag, and each packet's header carries its own values' flags.
     no flag bit.
R3   A long contracted (ss|ss) job at the head of an in-order FIFO    high     Eight job slots of eight beats, freed out of order. The host     bench ``long_job``
     leaves three slices idle for about 246,000 cycles.                        splits longer contractions into partial jobs.
R4   A throughput figure over whole jobs depends on the window's     medium   Performance counters of retired integral-roots and cycles, read  bench ``workload``
     phase: 92 or 93 completions in 50,000 cycles.                             over APB at the window's ends, checked against the jobs seen
                                                                               to complete.
R5   A NoC reset empties the crossing while four long jobs are still  high     Each reset clears only its domain's state. A NoC reset keeps     bench ``reset_noc``
     read from their slots, and new packets overwrite them.                    published jobs and takes their slot states again from the core
                                                                               side.
R6   A reset of one side cuts packets at the ports, and a cut table   high     The NoC side owns the framing, packets cross whole, table loads  bench ``reset_core``,
     load leaves the tables part old and part new. A PLL write during          carry at most seven rows, PLL writes are accepted only in a core ``reset_noc``, ``apb``,
     traffic loses lock.                                                       reset, and a loss of lock resets the core domain.                ``tables``
R7   An APB write to a class scale, or an APB reset, in the middle    high     The scale table lives in the core domain behind a handshake. A   bench ``apb``, ``reset_apb``
     of a 13 ms job changes the scale half-way without a flag.                 job takes its scale at dispatch and keeps it.
R8   Every wire to the PLL's pins crosses its 10 um halo, where no    high     The PLL's pins lie on its south face, and only its own nets     top route with no open net,
     signal may run on M1 to M7.                                               enter the halo through a corridor on M4 and M5.                  floorplan check
C1   Close call: about 574 ps estimated insertion delay to the far    note     Both levels' trees are measured at their first clock tree        clock tree runs, flat
     corner of a south slice, against the plan's 550 ps and the                synthesis.                                                       insertion-delay script
     595 ps limit.
S1   A core reset falling tens of picoseconds before a clock edge     high     The table SRAMs' clock is stopped through a synchronised gate    bench ``tables``, spine unit
     while a table load writes row 300 lets the SRAM see a mixed               that the core reset does not clear before the reset reaches the  bench
     address or cleared data with write enable high. The tables are            logic. The SRAM-side registers have no asynchronous reset.
     not reloaded after a reset.
S2   An APB reset alone changes the PLL multiplier asynchronously,    high     PLL_CTRL is reset synchronously to ``ref_clk``, and only while   bench ``reset_apb``
     breaking its 150 ps setup, while the core runs at 600 MHz.                both ``apb_presetn`` and ``core_rst_n`` are asserted.
S3   Two jobs of one class wait in slots while the host changes the   high     Each result header carries the scale exponent that its job took  bench ``apb``
     class scale. Dispatch is not visible, so the host cannot tell             at dispatch.
     which scale each result uses.
S4   After a NoC reset in mid-packet the router continues with beat   high     ``noc_rst_n`` also resets the router's port, so the first beat  bench ``reset_noc``
     five, which the block takes as a header, or a table load that             after it is a header in both directions. A partial inbound
     overwrites coefficients.                                                  packet is dropped and the outbound packet is sent again from its
                                                                               header.
S5   A core reset clears the outbound write pointer but not the NoC   high     Each side reloads its cleared pointer from a committed copy in   bench ``reset_core``,
     read pointer, so 24 old entries are sent again. A NoC reset               the other domain before traffic resumes. Shared crossing state   ``reset_noc``, ``reset_all``
     loses the start of the next packet.                                       is cleared only while both domains are in reset.
S6   The collector passes at most one value per core cycle, not the   medium   A 16-value packet buffer for each slice, filled in parallel,     bench ``four_finish``,
     2.2 the plan assumed. (dd|pp) with four draining slices leaves no         and packets written two values a cycle (1.78 values a cycle with ``workload``
     margin, and three FMA units would lose 17%.                               headers).
==== ================================================================ ======== ================================================================ ==============================
