Cleburne-ARF specification
==========================

Cleburne-ARF is the accumulator register file and fragment collector of one GPU
compute unit. It is a hard macro in ASAP7 that runs at 1.06 GHz (943 ps) and is
placed once in each of the 144 compute units of the die. The macro contains eight
identical hardened partitions and the top logic between them.

Each partition sits beside one tensor core and holds that core's FP32 accumulators in
a flop array of ``ROWS`` rows of 256 bits. The tensor core reads one row and writes one
row per cycle through one-hot row selects. The collector reads or writes one
128-bit half-row per cycle. The top logic contains four units:

- the collector crossbar (``arf_crossbar``), which moves half-rows between the
  partitions and the vector register file (VRF) over 256-bit valid/ready channels,
- the transposer (``arf_transposer``), which turns a 4x8 accumulator tile into four
  lane-major vector register words and back,
- the hazard scoreboard (``arf_scoreboard``), which keeps each tile free, owned by its
  tensor core, draining or loading, and holds back conflicting requests,
- the APB register block (``arf_apb_regs``).

The ports, their cycle timing and the APB registers are specified in the manual
*Cleburne-ARF interface*. That manual governs wherever it is more specific than this
document, and the cycle-level rules are not repeated here.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - macro (top level)
     - ``cleburne_arf``
   * - hardened partition
     - ``arf_partition``, instances ``u_partition0`` to ``u_partition3`` in the north
       row and ``u_partition4`` to ``u_partition7`` in the south row, west to east
   * - shared package
     - ``arf_pkg``
   * - clocks
     - ``clk`` (core, 943 ps), ``pclk`` (APB, 10 ns), ``scan_clk`` (scan shift, 10 ns)
   * - resets
     - ``rst_n`` (core), ``presetn`` (APB), both active low
   * - modes
     - ``func`` and ``shift``
   * - supplies
     - ``VDD``, ``VSS``
   * - sign-off configurations
     - ``signoff/arf_partition.toml``, ``signoff/cleburne_arf.toml``

Sizing
------

A tile is four rows, that is 4x8 FP32 elements or 1024 bits, and a partition holds
``ROWS/4`` tiles. ``ROWS`` is set in ``arf_pkg`` and may be 4, 8 or 12. After the first
synthesis of the partition it takes the value whose synthesized cell count comes
nearest the estimate of 22,000 cells per partition. The first synthesis of the
partition gave 10,250 cells at 8 rows and 14,440 cells at 12 rows (run
partition_place_1), so ``ROWS`` is 12. No logic is added to bring the count nearer
22,000, which would serve no function.

Because the collector moves one half-row per cycle, draining a row takes two cycles and
draining a partition takes ``2*ROWS`` cycles (16 at 8 rows, 24 at 12).

.. list-table:: Sizes at ``ROWS = 12``
   :header-rows: 1

   * - Name
     - Rule
     - Value
   * - ``ROWS``
     - rows per partition
     - 12
   * - ``LOCAL_TILES``
     - ``ROWS/4``
     - 3
   * - ``TILES``
     - ``8*LOCAL_TILES``
     - 24
   * - ``TB``
     - width of a local tile index, ``max(1, clog2(LOCAL_TILES))``
     - 2
   * - ``HB``
     - width of a half-row address, ``clog2(2*ROWS)``
     - 5
   * - array flops
     - ``ROWS*256`` per partition
     - 3,072
   * - tile drain
     - eight half-rows
     - 8 cycles
   * - partition drain
     - two cycles per row
     - 24 cycles

Partition
---------

A partition has its tensor ports on its outer edge and its collector and scoreboard
ports on its inner edge, which faces the spine. The tensor ports carry the names of
the macro's ``tcN_*`` ports without the partition number, and they behave as those
ports do. Only buffers lie between the two. The inner-edge ports connect to the top
logic alone.

.. list-table:: Inner-edge ports of ``arf_partition``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Behaviour at the pins
   * - ``clk``
     - in
     - 1
     - core clock, or ``scan_clk`` in shift mode, at the middle of the inner edge
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the reset synchronizer of the top
   * - ``col_rd_valid``, ``col_rd_addr``
     - in
     - 1, ``HB``
     - a read of half-row ``col_rd_addr`` in cycle *y*
   * - ``col_rd_data``
     - out
     - 128
     - the half-row read in cycle *y*, shown in cycle *y+2* and held until the next read
   * - ``col_wr_valid``, ``col_wr_addr``, ``col_wr_data``
     - in
     - 1, ``HB``, 128
     - a half-row write in cycle *y*, stored at edge *y+2*
   * - ``sb_acq_valid``, ``sb_acq_tile``
     - out
     - 1, ``TB``
     - ``tc_acq_valid`` and ``tc_acq_tile`` one cycle later
   * - ``sb_rel_valid``, ``sb_rel_tile``
     - out
     - 1, ``TB``
     - ``tc_rel_valid`` and ``tc_rel_tile`` one cycle later
   * - ``sb_acq_grant``
     - in
     - 1
     - shown on ``tc_acq_grant`` one cycle later
   * - ``sb_owned``
     - in
     - ``LOCAL_TILES``
     - tiles owned by the tensor core, from a scoreboard register
   * - ``sb_busy``
     - in
     - 1
     - high while a tile of the partition is draining or loading
   * - ``sb_error``
     - out
     - 1
     - one-cycle pulse two cycles after a tensor access that is not honoured
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1
     - scan chain of the partition, stitched after synthesis

Array and tensor pipeline
^^^^^^^^^^^^^^^^^^^^^^^^^

The array is ``ROWS`` x 256 flops with no reset. All tensor inputs are registered at the
outer edge and all tensor outputs come straight from registers there. Each port
path thereby keeps the 330 ps that the 613 ps external budget leaves.

A read presented in cycle *t* is registered in ``rd_sel_q``. In cycle *t+1* the select
is buffered across the 256 bit columns, masked by the ownership of the row's tile,
merged by an AND-OR across the ``ROWS`` rows and registered in the read result
register, which drives ``tc_rd_data`` in cycle *t+2*. That register holds its value
while ``rd_sel_q`` is zero and is cleared by the core reset.

A write presented in cycle *t* is registered in ``wr_sel_q`` and ``wr_data_q`` (the write
stage) and reaches the array at edge *t+2*. The extra stage gives the 256-bit fan-out
to all rows, and the half-row clock-gate enables, a full cycle instead of the input
budget. When the read stage and an honoured write stage select the same row in one
cycle, the read returns ``wr_data_q``. At the port a read therefore sees the writes
presented in the same cycle or earlier. The D input of each half-row is a choice
between the write stage and the collector write data. The scoreboard keeps tensor and
collector accesses on different tiles, and the two do not meet on one half-row.

Tile ownership is checked in the partition. ``owned_q`` registers ``sb_owned`` once. An
access in the read or write stage is honoured only if ``owned_q`` holds its tile.
Otherwise a write is dropped, a read returns zero, and ``sb_error`` pulses, which sets
the sticky tensor access flag of the partition. ``sb_owned`` is a registered decode of
the scoreboard state, so ``owned_q`` lags the state by two cycles. The grant reaches
``tc_acq_grant`` one cycle after the state changes, and ``owned_q`` holds the tile from
the cycle after the grant. An access presented in the cycle of the grant reaches the
partition stage in that cycle and is the first one honoured. The window at the ports is
given in *Cleburne-ARF interface*, Ownership window.

The acquire and release sideband passes the partition in one register stage in each
direction, and no top-level wire crosses a partition. The collector ports have no
ownership check. They serve only tiles that are draining or loading, which the
scoreboard keeps apart from owned tiles.

.. list-table:: Partition registers
   :header-rows: 1

   * - Register
     - Width
     - Clock
     - Reset
   * - ``rd_sel_q``, ``wr_sel_q``
     - ``ROWS`` each
     - free-running
     - zero
   * - ``wr_data_q``
     - 256
     - partition gate
     - none
   * - read result (``tc_rd_data``)
     - 256
     - separate gate on the free-running clock
     - zero
   * - ``owned_q``
     - ``LOCAL_TILES``
     - free-running
     - zero
   * - sideband (acquire, release, grant)
     - ``2*TB+3``
     - free-running
     - zero
   * - ``sb_error``
     - 1
     - free-running
     - zero
   * - collector read input (valid, address)
     - ``1+HB``
     - partition gate, address gated by the valid
     - valid zero
   * - collector write input (valid, address, data)
     - ``1+HB+128``
     - partition gate, address and data gated by the valid
     - valid zero
   * - collector read result (``col_rd_data``)
     - 128
     - gated by the registered read valid
     - none
   * - array
     - ``ROWS*256``
     - half-row gates
     - none

Clock gating in the partition
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Gating is hierarchical. All gates are ASAP7 integrated clock-gate cells behind
``arf_clock_gate``, with the test enable on ``scan_en``. A gate over flops that have a
synchronous reset includes the core reset in its enable, so that those flops see the
reset edge.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable
     - Flops
   * - partition gate
     - ``clk`` pin
     - a bit of ``sb_owned`` or ``owned_q``, ``sb_busy``, a collector valid at the pins
       or in an input register, ``rd_sel_q`` or ``wr_sel_q`` nonzero, core reset
     - everything below, and ``wr_data_q``
   * - half-row gate (``2*ROWS``)
     - partition gate
     - an honoured write stage to its row, or a registered collector write to the
       half-row
     - the 128 flops of the half-row
   * - collector input gates
     - partition gate
     - the valid at the pins
     - collector address and write data, which have no reset
   * - collector read result gate
     - partition gate
     - the registered read valid
     - ``col_rd_data`` register
   * - read result gate
     - free-running ``clk``
     - ``rd_sel_q`` nonzero, or core reset
     - ``tc_rd_data`` register

The partition gate stays open for all requests in flight and during reset. Its
enable takes ``sb_owned`` at the pins as well as ``owned_q``, because ``wr_data_q`` must
capture the first honoured write one cycle before ``owned_q`` rises. The half-row gate is
the only write enable of its half-row, since each of its flops loads the D choice on
each gated edge.

``wr_data_q`` has no gate of its own. The only enable early enough would be the OR of
the ``tc_wr_sel`` pins in the same cycle, and that path does not fit the 330 ps input
budget (*Cleburne-ARF design review*, case 5). No clock-gate enable is driven from a tensor pin.
The cost is that these 256 flops are clocked in each cycle in which the partition gate
is open.

The read result register sits beside the partition gate on the free-running clock so
that a read of an unowned row and a read during reset return zero even when the
partition gate is closed. Only the select, sideband and ownership registers,
``sb_error`` and a few control flops are free-running, about 40 of the 3,900 flops
planned at 12 rows.

Top units
---------

Collector crossbar
^^^^^^^^^^^^^^^^^^

The crossbar holds the drain sequencer, the load sequencer and the spine pipeline.
Each sequencer holds the tile in progress and one next tile, and issues one half-row
request per cycle in the order half 0 of rows 0 to 3, then half 1 of rows 0 to 3. The
transposer can then send the first two words of a tile after four half-rows.

Column *c* of the spine (0 to 3) serves partitions *c* and *c+4*. A request leaves the
request register at the west end, passes one spine register at its column and enters
the input register of the partition. Read data returns from the read result register
of the partition through one spine register at the column, which chooses the north or
the south partition, to the return register at the west end. The return bus is an
AND-OR of the column registers, each masked by its valid. The return register is the
slot of the drain buffer that the request reserved. The buffer and slot tags travel in
a short shift register at the west end, not along the spine.

.. list-table:: Half-row round trip
   :header-rows: 1

   * - Cycle
     - Register
     - Place
   * - *y*
     - request register
     - west end
   * - *y+1*
     - spine request register of the column
     - spine
   * - *y+2*
     - collector input register
     - partition
   * - *y+3*
     - collector read result register
     - partition
   * - *y+4*
     - spine return register of the column
     - spine
   * - *y+5*
     - return register (drain buffer slot)
     - west end

The round trip from request register to return register is five cycles for each
partition, against the specification's limit of six. The wire from the west end to
the farthest column, about 300 um, is covered in one cycle with repeaters in each
direction. A load write follows the same request stages. A single 128-bit write data
bus from the west end is captured by the column registers, and a write in the
request register in cycle *y* is stored in the array at edge *y+3*.

Transposer
^^^^^^^^^^

A drained tile arrives as eight half-rows and leaves as four 256-bit words in the lane
order of *Cleburne-ARF interface*, Drain. A load runs the same mapping in reverse.
``vrf_rd_data``, ``vrf_rd_vreg`` and ``vrf_rd_valid`` come from an output register that
holds while the word is valid and not ready. ``vrf_wr_data`` is registered at the port
in an input register gated by the registered ready, and then written into a load
buffer. ``vrf_wr_ready`` is a register output.

Each direction has two 1024-bit buffers, filled per half-row or per word through
clock gates. A drain accepted in cycle *c* returns its half-rows in cycles *c+7* to
*c+14*, and its words 2 and 3 reach the output register in cycles *c+15* and *c+16*. The next
tile of back-to-back drains returns its first half-row in cycle *c+15*, and with
``vrf_rd_ready`` low the previous tile can stay in its buffer for any time. The second
buffer lets the next tile fill meanwhile, which keeps the collector at one half-row
per cycle. The drain sequencer issues the requests of a tile only when a drain buffer
is reserved for it, so ``vrf_rd_ready`` low cannot lose data.

Hazard scoreboard
^^^^^^^^^^^^^^^^^

The scoreboard holds one state per tile (``tile_state_t`` in ``arf_pkg``). In each cycle
it decides the command in the command register first and the acquires of the eight
partitions after it. A command and an acquire that reach it in one cycle for one
free tile are therefore settled in favour of the command. The cycle in which each request is
seen, and the resulting tie rule at the ports, are given in *Cleburne-ARF interface*,
Scoreboard timing.

.. list-table::
   :header-rows: 1

   * - Request
     - Tile state
     - Outcome
   * - acquire
     - free
     - owned, and a one-cycle grant
   * - acquire
     - owned, draining or loading
     - waits
   * - acquire with a local index of ``LOCAL_TILES`` or more
     - any
     - never granted, sets the out-of-range acquire flag in each cycle it is seen
   * - release by the owning tensor core
     - owned
     - free
   * - release
     - free, draining or loading, or out of range
     - ignored, sets the release flag of the partition
   * - drain or load command
     - free
     - draining or loading
   * - drain or load command
     - owned, draining or loading
     - waits in the command register, ``vrf_cmd_ready`` low
   * - command with a tile number of ``TILES`` or more
     - none
     - taken and ignored, sets the command flag (a load still takes and discards its
       four words, so later loads stay aligned)
   * - last half-row request of a drain or load issued
     - draining or loading
     - free from the next cycle

The acquire is a level that the tensor core holds up to and including the cycle of
its grant. It is not stored. A grant decided in scoreboard cycle *s* is seen at the
port in cycle *s+2*, and the level presented up to then reaches the scoreboard until
cycle *s+3*. The scoreboard ignores the acquire of that partition in cycles *s+1* to
*s+3*. Without this, a release presented before the grant reaches the port would free
the tile while the stale level is still seen, and the tile would be granted a second
time (a counterexample of the pipeline model, see the ownership model section). A level
still high at the port in the cycle after the grant is a new request.

A tile is freed when the last request of its drain or load is issued, not when the
request completes. The last collector access still reaches the array at least one
cycle before the first tensor access that a new grant can honour. In the same way the
last honoured tensor write before a release lands one cycle before the first read of
a drain that takes the tile. The Murphi pipeline model checks both margins.

``sb_owned`` and ``sb_busy`` of each partition come from registers. ``sb_busy`` is high
while a tile of the partition is draining or loading.

APB register block
^^^^^^^^^^^^^^^^^^

The block is an APB3 slave in the ``pclk`` domain. The registers are listed in
*Cleburne-ARF interface*, APB registers. None of them changes the function of the
core. The error flags and the counters are held in the core domain, because a
one-cycle core event is far shorter than a ``pclk`` period and a synchronizer would
miss most of them.

An access to a core-domain register takes a snapshot of all of them by a four-phase
handshake, with an ``arf_sync`` in each direction:

#. The APB side raises the request and holds the write-one-to-clear mask of ``ERROR``
   beside it (zero for a read).
#. The core side sees the request, copies the tile states, the flags and the counters
   into the snapshot register, clears the masked flags and raises the acknowledge.
#. The APB side sees the acknowledge, completes the access with ``pready`` and the
   addressed word, and lowers the request.
#. The core side lowers the acknowledge once it sees the request low. A new request
   waits until the acknowledge is low.

The reset state of the core crosses to ``pclk`` through ``arf_sync``. An access to a core
register while it is high completes with ``pslverr`` and ``prdata`` zero. An access in
progress when the core enters reset also completes, with or without ``pslverr``, and
does not hang.

Resets
------

Each domain has a two-flop reset synchronizer (``arf_reset_sync``). All other flops
have a synchronous reset, because no ASAP7 scan flop has an asynchronous one, so
the clock of a domain must run while its reset is asserted. The synchronized core
reset drives the top logic and the ``rst_n`` pin of each partition. A reset of one
domain leaves the other domain running, and no port accepts a transfer while the
logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * -
     - Core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - clears
     - the scoreboard (every tile free), the command register, the sequencers, the
       transposer buffers, the spine valids, the error flags, the counters, and in each
       partition the select, sideband, ownership and collector valid registers and
       ``sb_error``. The read result register is set to zero.
     - the APB slave and the APB side of the snapshot handshake
   * - keeps
     - the array contents and the APB side
     - the whole core domain, with its flags, counters and tile states
   * - ports held off
     - ``vrf_cmd_ready``, ``vrf_wr_ready``, ``vrf_rd_valid`` and each ``tcN_acq_grant``
       low, tensor writes dropped, tensor reads zero, core-register accesses
       complete with ``pslverr``
     - ``pready`` and ``pslverr`` low, no transfer starts

The VRF and the tensor cores share the core reset, so a transfer in flight when it is
asserted is abandoned on both sides and events during the reset are lost. After an
APB reset, a transfer whose ``psel`` and ``penable`` are high when the reset ends is
started then. The core side may still hold the acknowledge of a handshake that the
reset cut short, and the APB side waits for it to fall before its first request. The
cycles in which each reset acts and the first access after it are given in
*Cleburne-ARF interface*, Resets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source and reach
   * - ``clk``
     - 943 ps
     - west edge, clock mux, trunk along the spine to the eight partition clock pins and
       to the top logic
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - west edge, clock mux, the APB slave only
   * - ``scan_clk``
     - 10 ns
     - west edge, the test input of both clock muxes

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all flops, all clock gates open through their test enable

``clk`` and ``pclk`` each pass an ``arf_clock_mux`` that selects ``scan_clk`` while
``test_mode`` is high. The mux is a plain AND-OR because ``test_mode`` is static in
both modes. Only ``func`` and ``shift`` are timed.

The partition clock pins sit at the middle of the inner edge of each partition. The
top clock tree is balanced against the insertion delay that the timing views of the
partitions give, with each partition's registers clocked 32 ps after the top's mean,
averaged over SS and FF (the tensor inputs into a partition have less setup slack than
its outputs); trim buffers bring each pin to within 5 ps of that target. Port
registers are free-running, singly gated or doubly gated, and the tree must bring them
all near the mean arrival at the ports to meet the skew window of sign-off: the tree
stage moves wide-spread clock buffers to the middle of their loads, and clocks a late
port register from one level higher in the tree (``flow/top/cts.tcl``). A move stays
only if the partition pins stay at their trimmed targets: in run release_1 the moves of
the two buffers that drive the branches of partitions 0 to 3 and 5 to 7 left the pins
12 ps early to 22 ps late, and partitions 0 and 1's tensor inputs missed setup by 27 ps
at global routing. The kit has one set of RC rules, so wire delay is the same at every
corner, and a pin whose path carries a long wire comes about as late after the mean at
FF as at SS, which leaves its tensor inputs no window between setup at SS and hold at FF
(partitions 0 and 1 in run release_2, behind 30.7 and 26.2 ps of wire at FF). Before the
trims, each wire over 10 ps at FF on a pin's path gets a buffer midway, driving only the
next buffer on that path (scratch run release_3: the SS-minus-FF difference of those two
pins grew from 1.6 and 2.9 ps to 5.4 and 9.1 ps at the tree stage). Swapping the
LVT buffers on a pin's path to their RVT twins does not widen its window for the hold
ECO: on run release_5's routed top, partition 0's leaf and long-wire buffers in RVT
moved its pin 2.1 and 2.4 times as much at SS as at FF, about the trade of a hold delay
cell. What the hold ECO needs is each tensor input's setup at SS plus 2.3 times its hold
at FF, since a delay cell trades about 2.3 ps of setup for each ps of hold, and each ps of
wire on a pin's path takes 1.3 ps from that sum. The tree builder hung partition 0's pin on
a level-2 buffer across the die (run release_6: 136 um of wire, the sum at -14.7 ps after
routing); so, before the long-wire split, a pin whose path carries a wire over 10 ps at FF
is tried on the nearest few buffers of its tree within 40 um, through a driver of its own,
and takes the one that gains the sum most once the trims have brought it back, if any
gains over 2 ps without bringing the pin more than 30 ps earlier at FF. In run release_7
this fed partition 0 from the left half's tree (the sum +24.7 ps), and partition 1, whose
own long wire then grew from 11.3 to 26.3 ps at FF, became the worst at -8.5 ps.

In shift mode both clock muxes pass ``scan_clk``. During the whole shift the tester
holds ``rst_n`` and ``presetn`` high, so both resets stay released and the reset
synchronizers shift like any other flop, and holds ``psel`` and ``penable`` low, so
that no APB transfer starts. ``paddr``, ``pwrite`` and ``pwdata`` may take any value;
their paths end at APB registers whose loads the idle bus holds off, and where a path
remains it is timed like any other input in shift. The other inputs are driven as in
the shift budget below. The shift constraints state the four held pins as case
analysis on the ports.

The flow's shift session delays the APB mux's scan input until the APB registers'
mean arrival comes as near the core registers' as the worse of SS and FF allows,
judging both corners after the delay buffers are legalized. The delay buffers slow
more from FF to SS than the core tree does, so a few tens of ps remain at one corner
or the other, and the session's hold repair takes them on the few paths between the
APB and core registers. It repairs hold with ``scan_en`` held at the scan flops' SE
pins, so that the clock gates pass the clock in OpenSTA as they do in sign-off.

Scan uses five chains, stitched by placement after synthesis. The RTL ties each
``scan_out`` low and wires the chain order between the partitions.

.. list-table::
   :header-rows: 1

   * - Chain
     - Path
     - Flops (estimate at 12 rows)
   * - 0 to 3
     - ``scan_in[k]``, ``u_partition<k>``, ``u_partition<k+4>``, ``scan_out[k]``
     - about 7,800
   * - 4
     - ``scan_in[4]``, top logic, ``scan_out[4]``
     - the flops of the top logic

The clock-domain crossings are the two reset inputs, the snapshot handshake and the
reset state of the core that the APB side reads. The resets pass ``arf_reset_sync``,
and the request, the acknowledge and the reset state pass ``arf_sync``. The mask and the snapshot data are held
stable for at least two cycles of the receiving clock while they are read. Each
crossing, and each reset input up to its synchronizer, is bounded by a maximum delay
of one core period (943 ps), so the data settles before the synchronized request or
acknowledge that qualifies it is seen. Hold is not checked on these paths. Each such
exception carries its reason in the constraint file.

Timing budgets
--------------

Timing is signed off at SS (0.63 V, 100 C) for setup and at FF (0.77 V, 0 C) for hold,
with 5% on-chip variation, 28 ps setup and 8 ps hold uncertainty. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF. Port delays are set from the
mean clock arrival at the port registers.

.. list-table:: Budgets of the macro
   :header-rows: 1

   * - Path
     - External
     - Left inside the macro
   * - ``tc*`` input to its register, register to ``tc*`` output
     - 613 ps (65%)
     - 330 ps, less 28 ps uncertainty
   * - ``vrf_*`` input and output
     - 425 ps
     - 518 ps, less uncertainty
   * - APB ports
     - 50% of ``pclk``
     - 5 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - 50% of the period
     - 50% of the period
   * - all ports in ``shift``
     - 50% of ``scan_clk``
     - 5 ns
   * - spine wire
     - none
     - one cycle from the west end to the farthest column, about 300 um with repeaters

The partition budgets are derived from those of the top. On the outer edge the top
adds its port buffer in the edge strip and the wire to the partition pin, an
allowance *A*, planned at 40 ps for a ``BUFx4_ASAP7_75t_R`` at SS driving about 6 fF.
On the inner edge each pin joins a partition register to a top register, and the
cycle is shared between the two sides. A collector pin meets a spine register at the
partition's own column, so the top needs only a clock-to-output, one repeater with up
to 60 um of wire and the skew between the two trees, which a quarter period covers.
The scoreboard registers that drive ``sb_owned``, ``sb_busy`` and ``sb_acq_grant`` get
the same quarter period. The partition then keeps most of the cycle, which its gate
enables need because they must settle before the early clock at the root of its tree.
The ``sb_acq_*``, ``sb_rel_*`` and ``sb_error`` outputs feed the scoreboard decision in
the same cycle, so the top keeps 60% of the period for the spine wire and that logic.
``rst_n`` leaves the reset synchronizer at the west end and crosses the macro through
repeaters to all eight partitions and gets half the period outside.

.. list-table:: Planned budgets of the partition
   :header-rows: 1

   * - Ports
     - Input or output delay
     - Left inside the partition
   * - ``tc_*`` inputs and outputs
     - 613 ps + *A* = 653 ps
     - 290 ps, less 28 ps uncertainty
   * - ``col_*`` inputs and ``col_rd_data``
     - 236 ps (25%)
     - 707 ps, less uncertainty
   * - ``sb_acq_grant``, ``sb_owned``, ``sb_busy``
     - 236 ps (25%)
     - 707 ps, less uncertainty
   * - ``sb_acq_*``, ``sb_rel_*``, ``sb_error``
     - 566 ps (60%)
     - 377 ps, less uncertainty
   * - ``rst_n``
     - 472 ps (50%)
     - 471 ps, less uncertainty
   * - ``scan_en``, ``scan_in``, ``scan_out`` in ``func``
     - 472 ps (50%)
     - 471 ps, less uncertainty

The partition's functional SDC applies these values with the same reasons.
Sign-off times the top with the partition as its timing view and does not check that
the two levels add up.

The allowance *A* covers the top's port buffer and wire but not its clock. At the top,
sign-off counts a ``tc*`` input's budget from the top register nearest the mean clock
arrival, derated late, and captures it at the partition's clock pin, derated early,
with no credit for the tree they share. The top's tree up to the partition pin (about
300 ps at SS) therefore costs the window that the partition closed in its own session
about 30 ps of setup at SS and 20 ps of hold at FF. In run top_route_5, with each
partition clocked 10 ps after the top's registers, the tensor control inputs missed
setup by up to 25.6 ps while keeping 17 to 33 ps of hold at FF. The top's tree now
clocks each partition 32 ps after the mean of the top's registers (averaged over SS
and FF), which moves that hold margin into setup, and the tensor write inputs take
their hold delay out of their own setup: the hold ECO on the routed top
(``flow/top/hold_eco.sh``) puts an SLVT delay cell before each partition pin near a
hold miss, sized at SS, TT and FF with the shift mode's lesser hold counted, and may take
the pin's own buffers to SLVT, since a delay costs about twice as much setup at SS as it
gives hold at FF. Each corner is timed in a session of its own, as sign-off times it:
with several corners loaded, the port budgets count from one reference register for all
of them, the one nearest the mean at every corner, where sign-off takes the register
nearest the mean at its own corner (in run top_route_10 the three-corner choice read
that register 2.6 ps earlier at SS, and its cells missed setup by 4.6 ps). A session a
corner tries every option of every endpoint, and the choice takes each option's worst
over the corners. Setup and hold each keep 2 ps, and setup 4 ps more where an option
keeps both: that is what flat timing reads worse at a tensor input than sign-off (see
below). Where no option keeps both margins, sign-off's margins alone are shared. It runs in two passes. The second measures both modes again on the
first pass's routed database, may replace the first pass's cell or add a second one
after it, and lets a pin with little window share it between setup and shift hold down
to a setup floor of 0 ps. An option that adds a cell counts its setup 2 ps lower, for
its nets that are not routed yet. Each pass keeps the wires of the clock nets that it
does not touch, since its choices rest on the clock of the routing it read (in run
top_route_9, routed again, partition 7's clock pin came 9.5 ps earlier and its inputs
missed setup by up to 9.5 ps in sign-off). An instance input over its transition limit
gets a repeater midway from its driver in the same pass. Partition 4's write inputs
have the least window: in run top_route_9 they missed shift hold by 2.0 ps at FF. The
project's flat timing run of the whole macro checks it, with the port budgets counted
from the top's own registers as in sign-off.

Each partition's clock pin is driven by a BUFx6f of its own at the pin, with the
delay buffers that trim its arrival before it, so that the pin sees 27.5 ps (SLVT, run
top_route_9) to 38.6 ps (RVT, run top_route_11) of transition at SS rather than the 72
to 106 ps that the trim buffers gave when they drove the pin themselves. The driver is
RVT, which slows more from FF to SS than SLVT: the pin then comes later after the
registers' mean at SS than at FF, which is the window between a tensor input's setup at
SS and its hold at FF. On run top_route_11's tree, partition 4's pin came 44.4 ps after
the mean at SS and 37.0 ps at FF with an SLVT driver, and 55.4 and 40.4 ps with an RVT
one; every pin's difference grew by 7.7 to 8.5 ps (placement parasitics, before the
trims).

The partition's timing view (``flow/top/abstract.tcl``) is written from the routed
partition at each corner in a session of its own. Each input's setup and hold arcs are
written from that session's own paths with the 5% derates, clock gate enables included,
as tables over the transition at the clock pin (20, 40, 80 and 120 ps) and the input
transition (5, 20, 40 and 80 ps), and each input pin carries 80 ps as its
``max_transition``, so that the top's repair and sign-off keep every partition input
inside the tables. The clock index follows the partition's capture latency, which
grows with the transition that the top delivers at the pin (29 to 105 ps at SS in run
top_route_7, about 28 ps with the pin drivers of run top_route_9); on the partition's
4_cts database a trial read the hold arc of ``tc_wr_data[10]`` at SS 17 ps higher at
120 ps than at 20 ps. The clock tree paths and output arcs are written at 20 ps alone. The
kit's ``write_timing_model`` alone gives scalar arcs without the derates, which left
the top's sign-off 11 to 20 ps more optimistic than flat timing on the tensor inputs,
and blind to inputs that the top drove with over 100 ps of transition (run
top_views_1).

Up to run partition_route_5 the view gave the clock pin the partition's whole port net
as one lumped capacitance (8.71 fF in that run, 12.0 fF before, most of it the wire from
the pin to the partition's root buffer 52 um inside the block). The top's pin driver
takes longer into a lumped load than into the same net as resistance and capacitance in
flat timing (21.9 against 18.2 ps on partition 7's pin in run top_route_9), so flat
timing clocked the partition's registers about 4 ps earlier and read each tensor input's
setup about 4 ps worse than sign-off (run top_route_11: -4.3 ps on 10 inputs where
sign-off read +0.7 ps). The partition's clock port therefore drives one BUFx16f (LVT)
placed 2 um inside the port, after the tree and its trims, and that buffer drives every
former load of the port (``flow/cts.tcl``, clock port buffer). The port net then reads
0.26 fF, and the view's pin capacitance is the buffer's input pin (run
partition_port_buffer_1, a scratch build at 4 threads: SIGNOFF PASS, setup +8.2 ps,
hold +4.7 ps). The hold ECO still keeps 4 ps more setup than hold where an option keeps
both margins. On the first top built with the buffer (run release_4), flat timing and
sign-off read the same failing endpoints within 1.4 ps: func setup -1.4 against -0.016 ps on
partition 7's ``tc_wr_data[128]``, shift hold -1.8 against -1.2 ps on partition 0's
``tc_wr_data[23]``.

Floorplan
---------

The macro is about twice as wide as it is tall. Partitions 0 to 3 sit along the north
edge and 4 to 7 along the south edge, each facing its tensor core. The south row is
the same block mirrored about the x axis (MX), so both rows keep one west-to-east bit
order. The spine between the rows holds the crossbar stages, the scoreboard and the
clock trunk. The region west of the partitions holds the sequencers, the transposer
and the APB slave, next to the VRF, APB, clock, reset and test pins. A strip about
2 um deep between each partition row and the macro edge holds the top-level port
buffers. Channels between neighbouring partitions of a row, and between a partition
and the strip, are at most 12 um wide.

Each partition core is sized from its scan netlist's cell area. Cell area grew 1.172
times from the scan netlist to the routed block in run partition_route_3 (tree, repair
and hold buffers), and the target utilization is 52% after routing, within half a
point, because the array is wire-bound. The core area is therefore the scan netlist's
area x 1.172 / 0.52, drawn nearly square; run partition_route_4 read 51.8% after
routing. The top's floorplan, pins and bump sources take the partition's size from its
abstract. The top region has no
utilization target, as its wiring and pins set its size.

The spine is the logic region of the top, not a channel, and its height is set by the
wires that run along it. Only M2, M4 and M6 run east to west, and M2 is left to the
cells. About 300 to 450 nets cross the spine at its west end: 128 write data, 128
return data, request addresses and valids, the scoreboard sideband of eight
partitions, and scan and test. M4 and M6 give about 26 usable tracks per um together
after the router's derating, and the upper count fills about 17 um of tracks. The
crossbar registers and the scoreboard in the spine need part of those layers for their
local wiring and pin access, and the long nets are planned at no more than 70% of the
tracks. The spine is therefore at least 450 / (0.7 x 26), about 25 um, high. Sideband
and scan wires are kept few (scan through neighbouring partitions, encoded valids) so
that it stays near that.

.. list-table:: Outline at ``ROWS = 12`` (runs partition_route_4 and top_route_5)
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - partition flops and cells (synthesized)
     - array, port and collector registers and their logic
     - 3,887 flops, 14,440 cells (10,250 cells at ``ROWS = 8``)
   * - partition cell area (scan netlist)
     - synthesized, scan flops swapped in
     - 2,622.7 um2
   * - partition core
     - area x 1.172 / 0.52, square
     - 76.9 x 77.0 um (die 79.1 x 79.1 um), 51.8% after routing
   * - spine
     - 439 nets traced through its west end / (0.70 x 25.82 tracks per um)
     - 24.3 um (minimum 24.29 um)
   * - west region
     - top cell area x 1.2 / 0.50 over the macro height
     - 33.9 um
   * - channels and edge strips
     - halos and port buffer rows
     - 2.16 um and 2.16 um
   * - macro
     - height 2 x (partition + strip) + spine, width west region + four partitions +
       channels
     - 358.8 x 188.5 um (67,615 um2, against at most 68,000 um2)

Pins
^^^^

The tensor pins of a partition lie on its outer edge and its collector, scoreboard,
reset and scan pins on its inner edge, with ``clk`` at the middle of the inner edge.
Partition pins are on M5, within the partition's layers M1 to M6. The macro's tensor
pins lie on the north and south edges above or below their partition, and all other
macro pins on the west edge.

The tensor bit order along the outer edge, west to east, interleaves the two halves
of a row by element in the order 0, 4, 1, 5, 2, 6, 3, 7, each element with bit 0
first. Bit *b* of ``tc_wr_data`` and bit *b* of ``tc_rd_data`` sit side by side. Each
bit column of the array holds that bit of all rows with its read and write logic,
and a collector bit lies in the same group of 64 columns as the two array columns it
serves. ``tc_rd_sel`` and the acquire pins sit at the west end of the edge, and
``tc_wr_sel`` and the release pins at the east end. The tensor cores must present their
data in this order. ``flow/pin_order.tcl`` writes the exact order into the pin order
file ``constraints/arf_partition.pins``.

Power grid and IR drop
----------------------

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. Inside a partition the M1 and M2 rails join M5 and M6 straps, and the M6 straps
are the supply pins of the partition. The top adds M7 straps, which join those pins,
and M8 and M9 straps fed from the bump array at a 50 um pitch, with VDD and VSS
alternating. The IR analysis feeds each bump as source points over its pad footprint
on the M9 straps beneath it, rather than along the straps.

The top's standard-cell grid joins its rails to M5 straps, as a partition does, with
three exceptions at the edges (``flow/top/pdn.tcl``):

- Above and below each partition, every third or second M5 track of the edge strip
  carries a tensor pin's wire from the partition pin straight to the macro pin, so the
  strips keep M5 straps only over the channels, the west region and the east end. The
  strip rows there are joined by M3 straps every 2.7 um to an M4 pair along each strip,
  which the M5 straps at both ends of each partition feed. In run top_route_2 the M5
  straps stood on the tensor pins' tracks and left 292 router and most drc markers.
  Fed only there, the M4 pair dropped 2.68% midway between two channels in run
  top_route_3. The pins stand every third M5 track (0.144 um on a 0.048 um pitch), so
  the track beside a pin is free: every fourth pin, a minimum-width M5 strap on that
  track joins the strip's M6 pair, which M7 feeds every 10.8 um, to its M4 pair,
  alternately VDD and VSS, with single-cut vias 48 nm apart. Run top_route_4, with
  these straps, read 1.04% on VDD and 1.05% on VSS, and its drc passed.
- The first M5 strap stands one pitch inside the west edge, so that the port wires
  leaving the west pins on M3 and M4 can climb before they meet its via stacks. The west
  pins keep out of the strips, whose M4 straps run to the edge.
- The grid comes 0.135 um into the floorplan's halo around each partition and reaches
  the die's edge on M3 and M5, so that the rails on the halo's edge and on the core's
  edge keep their vias. In run top_route_2 the spine's outermost VDD rail had vias only
  in the west region, which read as 896 mV of drop at the spine's east end.

The limit is 3% per rail at 1.25 times full-load power. Static drop scales with
current, so at full-load power the limit is 3% / 1.25 = 2.4%. The drops of the two
levels add and are shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Share at full load
   * - partition
     - M6 pins to the cells
     - 0.4%
   * - top
     - bumps to the partition pins and the top cells
     - 2.0%
   * - total
     -
     - 2.4%

The top takes the larger share because its path from alternating bumps through M9 and
M8 is the long one, while a partition drops a few tenths of a percent from its
pins. The M8 and M9 straps are sized from the top's share. Sign-off checks each level
against its share, and the project's target script reports the sum scaled to 1.25
times full load. Run release_4 reads 1.09% (VDD) and 1.29% (VSS) at the top and 0.19%
on both rails in the partition: 1.60% and 1.86% at 1.25 times full load.

Power plan
----------

.. list-table::
   :header-rows: 1

   * - Workload
     - Definition
     - Limit
   * - full load
     - every partition reads and writes every cycle on owned tiles while the collector
       drains back to back
     - none, the reference
   * - quarter load
     - two partitions at full tensor rate, collector idle
     - at most 38% of full load
   * - idle
     - clock running, no tensor access, no command and no owned tile
     - at most 15% of full load

At idle each partition gate is closed. What remains is the clock trunk up to the
partition and top gates, the free-running flops (about 40 per partition and the
control flops of the top) and leakage. At full load a partition clocks the written
half-rows, ``wr_data_q``, the read result and the collector registers in each cycle,
and its read tree and write data lines switch, while the crossbar and the transposer
run at one half-row per cycle. The idle floor is expected to lie well under 15%.
A tensor core that keeps a tile without using it holds its partition gate open and
clocks ``wr_data_q``. The idle workload holds no tile.

The quarter-load limit follows from the idle one. Let *P_idle* be the idle floor,
*P_t* the tensor power of one busy partition above it and *P_c* the collector power at
full load. Then the full load is 8 *P_t* + *P_c* + *P_idle* and the quarter load is
2 *P_t* + *P_idle*, so the quarter-load share is at most 1/4 + 3/4 of the idle share.
An idle share of 15% gives at most 36.3%, under 38%.

At least 95% of the flops must sit behind clock gates. In the partition about 40
flops are free-running, and at the top only control flops are. The shares are
counted from the synthesized netlists.

The figures below come from the final netlists of both levels with sign-off's
parasitics (``make power-windows`` on run release_4, the first top built on the partition
with its clock port buffer; that top is not signed off, it misses timing by 1.2 ps).
Standard-cell power is from the bench's run of each workload at TT, with SS and FF in
parentheses. The clock tree is the clock gates and the tree's buffers, the array is the
partitions' array flops. Run top_route_11 read 78.17, 19.65 and 5.76 mW.

.. list-table:: Power by workload in mW
   :header-rows: 1

   * - Workload
     - Top clock tree
     - Top rest
     - Partition clock trees
     - Partition arrays
     - Partition rest
     - Macro
   * - full load
     - 4.29
     - 13.82
     - 15.54
     - 7.02
     - 38.07
     - 78.73 (67.19, 103.18)
   * - quarter load
     - 2.56
     - 1.60
     - 5.37
     - 1.55
     - 8.89
     - 19.97 (19.89, 25.94), 25.4%
   * - idle
     - 2.56
     - 0.45
     - 2.30
     - 0.07
     - 0.54
     - 5.92 (8.47, 7.50), 7.5%

Static IR drop is sign-off's own analysis over each workload's window
(``scripts/workload_ir.sh``, run release_4 at both levels). The partition is measured busy
in its own window, and at the top each of the eight instances counts with that power, so
the quarter-load top figure is an upper bound (59.62 mW in sign-off's quarter-load run of
the top, where the bench's run of the whole macro reads 19.97 mW).

.. list-table:: Static IR drop by workload
   :header-rows: 1

   * - Workload
     - Partition
     - Top
     - Both levels at 1.25 times
   * - full load
     - 0.19% (VDD), 0.19% (VSS)
     - 1.09% (VDD), 1.29% (VSS)
     - 1.60% (VDD), 1.86% (VSS)
   * - quarter load
     - 0.18% (VDD), 0.19% (VSS)
     - 0.76% (VDD), 0.82% (VSS) at most
     -
   * - idle
     - 0.12% (VDD), 0.09% (VSS)
     - 0.35% (VDD), 0.40% (VSS)
     -

Verification
------------

The specification and a transaction-level reference model (``tb/arf_model.sv``) come
before the RTL. The self-checking top-level testbench (``tb/arf_tb.sv``, top
``arf_tb``) is written from *Cleburne-ARF interface* and this document by someone other
than the RTL's author. It drives the macro only at its ports, checks each output in
each cycle for which the interface defines it, and measures all figures at the
ports.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - sustained full load, the three figures below, the full-load power window
   * - ``idle``
     - clock running with no traffic, the idle power window
   * - ``quarter``
     - two partitions at full tensor rate, the quarter-load power window
   * - ``random``
     - random drains, loads, acquires, releases and tensor accesses with
       ``vrf_rd_ready`` back-pressure
   * - ``ownership``
     - accesses around a grant and a release, a read of a released tile, the
       acquire and command tie, a release during a drain, an out-of-range acquire
   * - ``errors``
     - out-of-range commands, bursts of error events and back-to-back completions,
       each counted over APB
   * - ``reset_core``
     - core reset alone in mid-drain and mid-load, with tensor reads in every reset
       cycle up to the last, which return zero and set no error flag, then a command
       and an acquire in the first normal cycle after it
   * - ``reset_apb``
     - APB reset alone in mid-traffic and mid-transfer, an access started as
       ``presetn`` rises, and a one-cycle reset late in a core register read followed
       at once by a read of ``ERROR`` that must show a flag set between the two
   * - ``apb``
     - all registers written and read during traffic, unmapped addresses, access
       during core reset
   * - ``gating``
     - drains and loads back to back and with gaps that leave partitions idle, a load
       followed at once by a drain, reads from the first owned cycle after a load, a
       write in the last honoured cycle
   * - ``contention``
     - an acquire and a command for one tile at offsets of -3 to +3 cycles, on a free
       tile, a draining tile and an owned tile being released

Sign-off runs the testbench on the RTL, on the synthesized and on the final netlists
(from random flop values and from all ones), and measures coverage and mutants. The
project adds scripts for a scan shift simulation through each chain, a short
four-state simulation in which no control output is unknown after reset, flat timing
of the macro across its hierarchy, and the targets that sign-off does not measure.

Three mutants of the sign-off mutants check survive every run, and sign-off lists each
as a survivor. They touch only clock-gate enables and change nothing at the macro's
ports, which is all the testbench may observe.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - ``sb_busy`` term from the scoreboard's tile collector into the partition gate
       enable (top), or the tile collector reading another tile's state (run
       top_route_5, and in run top_route_7 the loading term of tile 17 reading tile 16)
     - every register under the gate that loads a value used later is also enabled by
       ``sb_owned``, a collector valid or the reset
   * - ``|rd_sel_q`` term of the partition gate enable stuck at 0 (top, in
       ``u_partition0``)
     - the registered write data is used only while a tile is owned, and ``sb_owned``
       opened the gate the cycle before
   * - ``col_rd_valid_q`` stuck at 1 (partition)
     - ``col_rd_data`` then changes between reads at the partition's pins, but the
       column's return register loads it only in the cycle after a read, when both
       values agree

Each reason was checked with a cycle-by-cycle equivalence run of the gated logic outside
the repository, at reduced width for the second. The project sees all three in benches
of its own, which the sign-off configuration does not run because its bench may
observe only the macro's ports.

The gating bench (``tb/arf_gating_tb.sv`` and ``tb/arf_gating_checker.sv``, ``make
gating-bench``, in CI) runs the macro's RTL with a checker bound into each partition.
Its traffic is a core reset with a tensor read in every cycle, tensor reads and writes
of unowned rows in otherwise idle partitions, full-rate tensor traffic from the cycle of
each grant up to and after the release, a load and a drain of every tile with gaps
between the load words and read back-pressure, loads whose words come slowly, the
collector beside tensor traffic, and a core reset in mid-drain, mid-load and
mid-traffic. The checker rebuilds the registers of the gate table from the partition's
pins and checks at each rising edge of ``clk``:

- every gate of the table passes the edge exactly when one of its enable conditions
  holds, so a dropped term and a spurious clock are both seen,
- no register under a gate that stays closed has a new value to load, where
  ``wr_data_q`` counts only for a write that the next cycle honours, since its value is
  used only then,
- ``rd_sel_q``, ``wr_sel_q`` and ``owned_q`` equal the pins registered with the core
  reset.

The bench itself checks that ``sb_busy`` and ``sb_owned`` of each partition are the
decode of the tile states in the cycle before. It fails unless each enable condition of
the partition gate was the only one in some cycle, except the collector valids at the
pins, which always come with ``sb_busy``. A run covers about 1,250 cycles and takes
about 30 s, nearly all of it building.

.. list-table:: Survivors and the benches that see them
   :header-rows: 1

   * - Mutant
     - What fails
     - Case (``tests/cases``)
   * - tile 17's loading term reads tile 16 (top)
     - gating bench, ``sb_busy of partition 5 is 0`` while tile 17 loads
     - ``gating_busy_wrong_tile.patch``
   * - ``|rd_sel_q`` stuck at 0 (top)
     - gating bench, ``partition gate stayed closed although rd_sel_q is set`` after a
       read of an unowned row
     - ``gating_read_select_term.patch``
   * - ``col_rd_valid_q`` stuck at 1 (partition)
     - gating bench, ``collector read result gate opened with no enable condition``,
       and partition bench, ``col_rd_data`` changes while no read is requested
     - ``gating_read_valid_stuck.patch``, ``partition_result_gate_open.patch``
   * - ``rd_sel_q`` loads the pins during the core reset (partition, a survivor until
       the ``reset_core`` run read in cycle *F*)
     - testbench, ``reset_core`` run, and gating bench, ``rd_sel_q`` differs from the
       pins and ``read result gate opened with no enable condition`` after the reset
     - ``gating_read_select_reset.patch``

Each case applies its patch to a copy of ``rtl/`` and must fail with the message above
in ``make check-cases``. A patch in ``arf_partition.sv`` changes all eight partitions,
where the mutant of the top changed only ``u_partition0``. The check of registers under
a closed gate passes on the first two mutants, as the table of reasons predicts, so the
first is seen only by the decode of ``sb_busy`` and the second only by the exact enable
check.

The partition-level bench (``tb/arf_partition_tb.sv``, ``make partition-bench``, in
CI) sees the third at the partition's own pins: with another tile owned, so that the
partition's clock runs, a row written again after a collector read must leave
``col_rd_data`` as it was until the next read. Two further mutants of the partition (a
gate enable stuck open) are proved equivalent by the check in some runs and listed as
survivors in others, with the same bench and RTL.

The APB side's wait in ``ACCESS_REQUEST`` for the previous acknowledge to fall, after
an APB reset in a core register access, is reached by the ``reset_apb`` run but not
observed: at the bench's clock ratio the acknowledge falls before the new request
would matter, and a copy of the RTL with that wait removed still passes every run.

The workload run prints three figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Planned
     - Limit
   * - ``drain_cycles_per_row``
     - mean interval between the first ``vrf_rd`` words of consecutive tiles in
       back-to-back drains with ``vrf_rd_ready`` high, divided by four rows
     - 2.0
     - at most 2.0
   * - ``tensor_accesses_per_cycle``
     - tensor reads and writes per partition per cycle whose results the model
       confirms
     - 2.0
     - at least 2.0
   * - ``drain_latency_cycles``
     - from an accepted drain command, with the collector idle, to its first
       ``vrf_rd`` word
     - 11
     - at most 12

The half-row round trip cannot be seen at the ports and is derived from the drain
latency. Words 0 and 1 of a tile need half 0 of all four rows, that is columns 0 to
3, which arrive with the fourth half-row.

.. list-table:: Drain latency, command accepted in cycle *c*
   :header-rows: 1

   * - Step
     - Cycles
     - Reached in cycle
   * - command register
     - 1
     - *c+1*
   * - scoreboard decision into the request register
     - 1
     - *c+2*
   * - round trip of the first half-row
     - 5
     - *c+7*
   * - three further half-rows to complete columns 0 to 3
     - 3
     - *c+10*
   * - output register
     - 1
     - *c+11*

The round trip is therefore the latency less 6, that is 5 cycles, and the limit of six
cycles holds while the latency is at most 12.

The tile ownership protocol is checked in Murphi before the scoreboard RTL, with a
model of its messages and a cycle-by-cycle model of the scoreboard and sequencer
pipeline. ``make model`` runs both outside CI.

.. include:: ownership_model.rst

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target (requirements, Targets)
     - Limit
     - Measured by
   * - core clock
     - 943 ps at SS, hold at FF, 28 ps setup and 8 ps hold uncertainty
     - sign-off ``slack``, ``corners`` and ``sdc``
   * - tensor interface
     - 613 ps input and output delay
     - sign-off ``sdc`` and ``slack``, flat timing for the partition budgets
   * - VRF channels and APB
     - 425 ps in and out, APB 50% of ``pclk``
     - sign-off ``sdc`` and ``slack``
   * - partition utilization
     - 52%
     - floorplan check script on the placed partition
   * - channels between partitions
     - at most 12 um
     - floorplan check script on the placed top
   * - routing layers
     - partitions M1 to M6, top M1 to M7, M8 and M9 power only
     - sign-off ``routing`` and the floorplan check script
   * - SLVT cells
     - at most 35%
     - target script on the final netlists
   * - idle power
     - at most 15% of full load
     - target script, from the ``idle`` and ``workload`` windows
   * - quarter-load power
     - at most 38% of full load
     - target script, from the ``quarter`` and ``workload`` windows
   * - gated flops
     - at least 95%
     - target script on the final netlists
   * - static IR drop
     - 3% per rail at 1.25 times full load
     - sign-off ``ir`` at each level (0.4% and 2.0% at full load), target script for
       the sum
   * - collector round trip
     - at most 6 cycles
     - target script, from ``drain_latency_cycles``
   * - throughput
     - one tensor read and one write per cycle, two cycles per row drained
     - sign-off ``goals`` on ``drain_cycles_per_row`` and ``tensor_accesses_per_cycle``

RTL freeze
----------

The RTL is frozen at commit 8228733, the last commit that changed ``rtl/``. The runs
of the first full pass (partition_place_1 to partition_route_2, top_place_1 and the
top's tree runs) called for no RTL change. From the freeze on, a change to ``rtl/``
must name in its commit the report, review finding or failing test that requires it.
