Cleburne-ARF design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements
and the plan, and it was then fixed as recorded here. Cases 13 and 14 were found
on a second reading of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The partition gate followed the tile state alone. After a release, or during a
       core reset, it closed, so ``tc_rd_data`` kept the last row where zero is
       specified, the last half-row of a drain or load could lose its clock edge, and
       the flops under the closed gate missed their synchronous reset (unknown in a
       four-state run, all ones at gate level).
     - high
     - The partition gate enable also takes the collector valids at the pins and in
       the input registers, a nonzero registered select and the core reset.
       ``tc_rd_data`` has a separate gate on the free-running clock, enabled by the
       registered read select or the reset. A gate over flops with a synchronous
       reset includes the reset in its enable.
     - Runs ``ownership`` (read of a released tile returns zero), ``reset_core`` (read
       in the first cycle after the reset) and ``gating`` (drains and loads that leave
       partitions idle). The four-state simulation, and gate-level runs from all
       ones.
   * - 2
     - Sticky flags and counters were to sit in the ``pclk`` domain and be set by
       one-cycle core events through a two-flop synchronizer, which catches a 943 ps
       pulse about 9% of the time. Tile completions come every 7.5 ns.
     - high
     - Flags and counters are held in the core domain. An APB read takes a snapshot
       by a request and acknowledge handshake, and a write-one-to-clear returns by
       the same handshake.
     - Run ``errors`` (bursts of error events and back-to-back completions, each
       counted over APB). Run ``reset_apb`` (flags and counters kept).
   * - 3
     - An APB bit that forced every clock gate open would have overwritten the array,
       because a half-row gate is the only write enable of its half-row.
     - high
     - The bit is removed. No APB register changes the function of the core.
     - Run ``apb`` writes each register during traffic while the model checks all
       tensor reads and drained words.
   * - 4
     - The crossbar could not cross a 12 um spine. About 383 to 447 long east-west
       nets met about 311 usable M4 and M6 tracks, as M7 runs north to south and M8
       and M9 carry power.
     - high
     - The spine is the logic region of the top, at least 25 um high, sized from its
       track count. The 12 um limit applies to the channels between partitions.
       Sideband and scan wires are kept few.
     - Global route of the top with no overflow, recorded in ``runs/``. The floorplan
       check script reports channel widths and the spine height.
   * - 5
     - A clock gate on the ``tc_wr_data`` register needs the OR of the ``tc_wr_sel``
       pins as its enable, inside the 330 ps input budget. The path was estimated at
       about 356 to 383 ps.
     - high
     - ``tc_wr_data`` is registered under the partition gate only. No clock-gate
       enable is driven from a tensor pin in the same cycle.
     - Placed timing at SS of each ``tc_*_wr_*`` input path, recorded in ``runs/``.
   * - 6
     - Releases, completions and acquires were applied without a check of state or
       range. A stray release during a drain freed the tile, a new owner wrote rows
       still being drained, and the completion of the drain then freed the new
       owner's tile. At 12 rows a local index of 3 aliased tile 0 of the next
       partition, and at 4 rows the index port had no width.
     - medium
     - A release acts only on a tile owned by the releasing tensor core, an acquire
       only on a local index below ``LOCAL_TILES`` and a completion only on a tile in
       the state of its command. Anything else is ignored and sets a sticky flag.
       ``TB = max(1, clog2(LOCAL_TILES))``, and the global tile is
       ``partition*LOCAL_TILES + local``.
     - Murphi message model, in which an unexpected message is an error. Run
       ``ownership`` (release during a drain, out-of-range acquire).
   * - 7
     - The rule that a tensor write beats a collector write, and its ``sb_collide``
       flag, could never act, because the ownership check drops such a write first.
       The logic was dead, its mutants would survive, and the real rule break went
       unreported.
     - medium
     - Both are removed. ``sb_error`` pulses on a tensor access to an unowned tile and
       sets the sticky flag of the partition.
     - Run ``ownership`` checks the dropped write, the zero read and the flag.
   * - 8
     - An out-of-range load, or a core reset in mid-load, left ``vrf_wr`` words behind,
       and every later load was shifted by them without an error.
     - medium
     - An out-of-range load still takes and discards its four words. The VRF shares
       the core reset, so a transfer in flight is abandoned on both sides, as the
       interface manual states.
     - Run ``errors`` (out-of-range load, then valid loads). Run ``reset_core``
       (reset in mid-load, then a load). All data checked.
   * - 9
     - The throughput and round-trip figures were defined on internal events that
       the testbench cannot see. Measured at the ports, the planned definition gave
       1.75 or 3.0 cycles per row instead of 2.0.
     - medium
     - The figures are defined at the ports. Throughput is the interval between the
       first words of consecutive drained tiles over four rows, and the round trip is
       derived from the drain latency.
     - Run ``workload`` prints the figures. Sign-off goals hold the throughput, and
       the target script holds the round trip to six cycles.
   * - 10
     - The ownership window at the tensor ports is offset from the scoreboard state
       by the sideband registers, and the tie between an acquire and a command
       depended on unequal register counts, so the model and the RTL would disagree.
     - medium
     - The window and the tie are stated in port cycles in the interface manual, and
       the reference model, the Murphi pipeline model and the RTL follow them.
     - Runs ``ownership`` (accesses in each cycle around a grant and a release, an
       acquire and a command for one tile in one port cycle) and ``contention`` (the
       two a few cycles apart).
   * - 11
     - The sizing table contradicted its basis (22,000 cells would be about
       2,950 um2, not 1,600 um2). The sizing rule then picks 12 rows, and growth of 8
       to 24% after synthesis would push a core sized at 52% of the synthesized area
       over its target.
     - medium
     - The table is corrected. The rule stays as the requirements set it, since rows
       are function within the range the architects accept, not padding. Cores are
       sized at synthesized area x 1.2 / 0.52. Keeping 8 rows regardless was
       proposed and not adopted, because the requirements tie the choice to the
       trial synthesis.
     - First synthesis at 8 and 12 rows, the choice of ``ROWS`` and the placed
       utilization, recorded in ``runs/``.
   * - 12
     - The IR split of 0.8% in a partition and 1.6% at the top gave the top too
       little. With alternating bumps fed at points, the top alone could drop several
       percent, while a partition drops a few tenths.
     - medium
     - The split is 0.4% in a partition and 2.0% at the top, at full load. Each bump
       is modelled as source points over its pad footprint, and the M8 and M9 straps
       are sized from the top's share.
     - Sign-off ``ir`` at both levels. The target script's combined drop at 1.25
       times full load.
   * - 13
     - The acquire handshake was undefined (pulse or held level), and a mismatch hangs
       the collector. A held level seen again after the grant is stored as a second
       acquire and granted after the release to a core that did not ask, and the next
       drain of that tile waits forever. A pulse for a draining tile is lost.
     - high
     - ``tcN_acq_valid`` and ``tcN_acq_tile`` are a level held until the grant. The
       scoreboard stores nothing and ignores the level until the grant has reached the
       port, and a level still high in the cycle after the grant is a new request.
     - Run ``ownership`` (an acquire held across a grant and a release, an acquire in
       the first cycle after reset). Murphi pipeline model.
   * - 14
     - An APB access just after ``presetn`` rises was either lost or never completed.
       The APB logic stays in reset for about two ``pclk`` cycles after the pin rises.
       With ``pready`` high in reset, a discarded write looks complete. With transfers
       started only on a setup phase, the access hangs.
     - medium
     - ``pready`` is low throughout the internal APB reset, and a transfer whose
       ``psel`` and ``penable`` are high when that reset ends is started then.
     - Run ``reset_apb``.

One further risk was raised without a failing case and left to the design. The port
registers are free-running, singly gated or doubly gated, and the clock tree must
balance them to meet the skew window at port registers. Sign-off ``clocks`` covers it.
