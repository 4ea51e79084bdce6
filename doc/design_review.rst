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
requirements later added S1 to S6. The read sets of the root-weight
engine's register file, a change after RTL freeze, were reviewed the same
way against the requirements and the specification, which added C1 to C3. Every fix is in the specification and
the interface document, and each row names the bench run or flow run that
covers it.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four (dd|dd) jobs of 432 integrals finish together. Results streamed from the last quartet in packets that never interleave leave one slice running, about 1,000 integral-roots per kcycle against 4,000.
     - high
     - Every quartet writes back to the accumulators, a finished job is drained while the next one starts, and the collector takes up to 16 values from each slice at a time, so packets of different jobs interleave.
     - bench ``four_slices``, ``workload``
   * - R2
     - The last integral of a job saturates about 2,160 cycles after the header carrying the flags was due, and the result link had no flag bit.
     - high
     - Values are drained only once the job is complete, each with its flag, and each packet's header carries its own values' flags.
     - bench ``table``
   * - R3
     - A long contracted (ss|ss) job at the head of an in-order FIFO leaves three slices idle for about 246,000 cycles.
     - high
     - Eight job slots of eight beats, freed out of order. The host splits longer contractions into partial jobs.
     - bench ``long_job``
   * - R4
     - A throughput figure over whole jobs depends on the window's phase: 92 or 93 completions in 50,000 cycles.
     - medium
     - Performance counters of retired integral-roots and cycles, read over APB at the window's ends, checked against the jobs seen to complete.
     - bench ``workload``
   * - R5
     - A NoC reset empties the crossing while four long jobs are still read from their slots, and new packets overwrite them.
     - high
     - Each reset clears only its domain's state. A NoC reset keeps published jobs and takes their slot states again from the core side.
     - bench ``noc_reset``
   * - R6
     - A reset of one side cuts packets at the ports, and a cut table load leaves the tables part old and part new. A PLL write during traffic loses lock.
     - high
     - The NoC side owns the framing, packets cross whole, table loads carry at most seven rows, PLL writes are accepted only in a core reset, and a loss of lock resets the core domain.
     - bench ``core_reset``, ``noc_reset``, ``apb``, ``table``
   * - R7
     - An APB write to a class scale, or an APB reset, in the middle of a 13 ms job changes the scale half-way without a flag.
     - high
     - The scale table lives in the core domain behind a handshake. A job takes its scale at dispatch and keeps it.
     - bench ``apb``, ``apb_reset``
   * - R8
     - Every wire to the PLL's pins crosses its 10 um halo, where no signal may run on M1 to M7.
     - high
     - The PLL's pins lie on its south face, and only its own nets     t enter the halo through a corridor on M4 and M5.
     - op route with no open net, floorplan check
   * - C1
     - Close call: about 574 ps estimated insertion delay to the far corner of a south slice, against the plan's 550 ps and the 595 ps limit.
     - note
     - Both levels' trees are measured at their first clock tree synthesis.
     - clock tree runs, flat insertion-delay script
   * - S1
     - A core reset falling tens of picoseconds before a clock edge while a table load writes row 300 lets the SRAM see a mixed address or cleared data with write enable high. The tables are not reloaded after a reset.
     - high
     - The table SRAMs' clock is stopped through a synchronised gate that the core reset does not clear before the reset reaches the logic. The SRAM-side registers have no asynchronous reset.
     - bench ``table``, spine unit bench
   * - S2
     - An APB reset alone changes the PLL multiplier asynchronously, breaking its 150 ps setup, while the core runs at 600 MHz.
     - high
     - PLL_CTRL is reset synchronously to ``ref_clk``, and only while both ``apb_presetn`` and ``core_rst_n`` are asserted.
     - bench ``apb_reset``
   * - S3
     - Two jobs of one class wait in slots while the host changes the class scale. Dispatch is not visible, so the host cannot tell which scale each result uses.
     - high
     - Each result header carries the scale exponent that its job took at dispatch.
     - bench ``apb``
   * - S4
     - After a NoC reset in mid-packet the router continues with beat five, which the block takes as a header, or a table load that overwrites coefficients.
     - high
     - ``noc_rst_n`` also resets the router's port, so the first beat after it is a header in both directions. A partial inbound packet is dropped and the outbound packet is sent again from its header.
     - bench ``noc_reset``
   * - S5
     - A core reset clears the outbound write pointer but not the NoC read pointer, so 24 old entries are sent again. A NoC reset loses the start of the next packet.
     - high
     - Each side reloads its cleared pointer from a committed copy in the other domain before traffic resumes. Shared crossing state is cleared only while both domains are in reset.
     - bench ``core_reset``, ``noc_reset``, ``all_resets``
   * - S6
     - The collector passes at most one value per core cycle, not the 2.2 the plan assumed. (dd|pp) with four draining slices leaves no margin, and three FMA units would lose 17%.
     - medium
     - Each slice fills its own packet region of the outbound FIFO in parallel, two values to a beat (1.78 values a cycle with headers).
     - bench ``four_slices``, ``workload``
   * - C1
     - A later program reads R5 on port c, outside that port's set, in an FMA right after the LDK that writes it. The value is forwarded and correct, but seven instructions later the same read gives +0, so with a stale set the result depends on the schedule.
     - low
     - The sets are generated with the ROM, and the model's program section states the rule. A stale package fails the check that the generated files are current.
     - model test ``test_rtl_is_current``
   * - C2
     - A wrong entry in the generator's table of ports per opcode (SELA without port b) drops five registers from port b's set, every model test still passes, and the engine is wrong only above T = 32 where the read is not forwarded.
     - low
     - A model test runs every program with the sets applied on table and asymptotic cases and fails on that wrong entry, and the dispatcher's unit bench asserts that every issued read lies in its set.
     - model tests ``test_port_reads_cover_the_program``, ``test_short_port_reads_are_caught``, dispatcher unit bench
   * - C3
     - The specification's record of RTL changes since the freeze did not list the read sets.
     - low
     - Listed with its reason and figures in the specification's floorplan section.
     - none needed
