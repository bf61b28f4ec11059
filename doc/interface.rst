Cleburne-ARF interface
======================

This manual gives what is seen at the ports of the macro ``cleburne_arf`` and of its
hardened partition ``arf_partition``, cycle by cycle, and the APB registers. It is
written so that a testbench and a reference model can be built from it alone.

Sizes follow ``ROWS`` in ``arf_pkg``. The planned size is ``ROWS = 12``, which gives
three tiles per partition (``LOCAL_TILES = 3``), ``TILES = 24`` in the macro, a 2-bit
local tile index (``TB = 2``) and a 5-bit half-row address (``HB = 5``).

Conventions
-----------

Cycle *n* of ``clk`` is the period that starts at rising edge *n*. A value "in cycle
*n*" is the value that the rising edge *n+1* samples. Every output of the macro comes
from a register, so an output "in cycle *n*" changes just after edge *n*.

Rows, tiles and elements:

- A row is 256 bits and holds eight FP32 elements. Element *e* is bits
  ``[32e+31:32e]``.
- Local tile *j* of a partition is rows ``4j`` to ``4j+3``. Row *r* belongs to local
  tile ``r/4``.
- The global tile number of local tile *j* of partition *p* is ``p*LOCAL_TILES + j``
  (0 to 23).
- Half 0 of a row is bits ``[127:0]`` (elements 0 to 3), half 1 is bits ``[255:128]``
  (elements 4 to 7). The half-row address is ``row*2 + half``.

Ports of the macro
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tcN_rd_sel``
     - in
     - ROWS
     - clk
     - tensor read row select of partition N, one-hot, zero for no read
   * - ``tcN_rd_data``
     - out
     - 256
     - clk
     - tensor read result
   * - ``tcN_wr_sel``
     - in
     - ROWS
     - clk
     - tensor write row select, one-hot, zero for no write
   * - ``tcN_wr_data``
     - in
     - 256
     - clk
     - tensor write data
   * - ``tcN_acq_valid``
     - in
     - 1
     - clk
     - tile acquire request, a level held until the grant
   * - ``tcN_acq_tile``
     - in
     - TB
     - clk
     - local tile index of the acquire
   * - ``tcN_acq_grant``
     - out
     - 1
     - clk
     - one-cycle grant of the acquire
   * - ``tcN_rel_valid``
     - in
     - 1
     - clk
     - tile release
   * - ``tcN_rel_tile``
     - in
     - TB
     - clk
     - local tile index of the release
   * - ``vrf_cmd_valid``
     - in
     - 1
     - clk
     - collector command valid
   * - ``vrf_cmd_ready``
     - out
     - 1
     - clk
     - collector command ready
   * - ``vrf_cmd_op``
     - in
     - 1
     - clk
     - 0 drain (partition to VRF), 1 load (VRF to partition)
   * - ``vrf_cmd_tile``
     - in
     - 5
     - clk
     - global tile number
   * - ``vrf_cmd_vreg``
     - in
     - 8
     - clk
     - first vector register of the drain (not used by a load)
   * - ``vrf_rd_valid``
     - out
     - 1
     - clk
     - drained word valid
   * - ``vrf_rd_ready``
     - in
     - 1
     - clk
     - drained word ready
   * - ``vrf_rd_data``
     - out
     - 256
     - clk
     - drained word, lane-major
   * - ``vrf_rd_vreg``
     - out
     - 8
     - clk
     - vector register of the drained word
   * - ``vrf_wr_valid``
     - in
     - 1
     - clk
     - load word valid
   * - ``vrf_wr_ready``
     - out
     - 1
     - clk
     - load word ready
   * - ``vrf_wr_data``
     - in
     - 256
     - clk
     - load word, lane-major
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``; ``clk`` must run at least four
       times as fast as ``pclk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - APB address (byte address, bits 1:0 ignored)
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB controls
   * - ``pwdata``
     - in
     - 32
     - pclk
     - APB write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - APB read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - APB completion and error
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` for every flop
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - scan_clk
     - scan chains

``N`` is 0 to 7. Every ``vrf_*`` channel follows the valid/ready rule: a transfer
happens in a cycle in which both are high, and the sender holds its valid and data
stable until then.

Tensor ports
------------

A partition's tensor ports at the macro edge pass only buffers, so the timing below
holds at both the macro's ``tcN_*`` ports and the partition's ``tc_*`` ports.

Reads and writes
^^^^^^^^^^^^^^^^

A read presented in cycle *t* (``tcN_rd_sel`` with one bit set) shows its result on
``tcN_rd_data`` in cycle *t+2*. ``tcN_rd_data`` holds the last result until the next
read's result replaces it. A write presented in cycle *t* (``tcN_wr_sel`` with one bit
set and ``tcN_wr_data``) is honoured or dropped as given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read of row *r* in cycle *t*, honoured
     - the data of the last honoured write to row *r* presented in cycle *t* or
       earlier, or of the last collector load of that half-row, whichever came last
   * - read and honoured write of one row in the same cycle
     - the read returns the new data
   * - read of row *r* in cycle *t*, not honoured
     - zero, and the partition's tensor access error flag is set
   * - write of row *r* in cycle *t*, not honoured
     - dropped, and the partition's tensor access error flag is set
   * - read and write in one cycle, different rows
     - both are served
   * - select with more than one bit set
     - outside the protocol, outcome not specified

The array has no reset. A row that was never written reads an unknown value.

Ownership window
^^^^^^^^^^^^^^^^

A tensor access is honoured only while the tensor core owns the row's tile. Seen at
the ports, an access to local tile *j* presented in cycle *t* is honoured if and only
if the scoreboard held tile *j* in the owned state in cycle *t-1*. For a tile acquired
with a grant in cycle *G* and released in cycle *R*, this is every cycle *t* with
``G <= t <= R+2``. An access in cycle *G-1* or earlier, or in cycle *R+3* or later, is
not honoured, unless the tile is owned again by then.

Acquire and release
^^^^^^^^^^^^^^^^^^^

``tcN_acq_valid`` is a level. The tensor core raises it with ``tcN_acq_tile`` and
holds both stable up to and including the cycle in which ``tcN_acq_grant`` is high.
A level that is still high in the cycle after the grant is a new request. Each tensor
core has at most one acquire outstanding. The scoreboard stores no request. It ignores
the level of a tensor core from the cycle after a grant is decided until the grant
has reached the port, so a held level is granted once. Each cycle with
``tcN_rel_valid`` high is one release.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - acquire of a free tile, raised in cycle *a*, no competing command
     - ``tcN_acq_grant`` is high for one cycle, in cycle *a+3*, and the tile is owned
   * - acquire of a tile that is owned, draining or loading
     - waits, and is granted after the tile becomes free
   * - acquire raised in cycle *a* and a command for the same free tile accepted
       in cycle *c*
     - the command wins if the scoreboard takes it in or before cycle *a+1*, the
       cycle in which the acquire is first seen. With the collector idle this is
       ``c <= a``. Otherwise the acquire wins and the command waits.
   * - acquire with a local index of ``LOCAL_TILES`` or more
     - never granted, sets the out-of-range acquire flag of the partition in every
       cycle it is seen. The core may lower ``tcN_acq_valid`` without a grant only
       in this case.
   * - acquire still high in the cycle after its grant
     - a new request, for an owned tile it waits for the release
   * - release of an owned tile in cycle *R*
     - the tile is free from the scoreboard's cycle *R+2*; see the ownership window
   * - release of a tile that is free, draining or loading, or out of range
     - ignored, and sets the partition's release error flag
   * - release and acquire of different tiles in the same cycle
     - both take effect
   * - release of tile *j* in cycle *a+1* or *a+2*, after the acquire of *j* raised in
       cycle *a* was taken but before its grant is seen (outside the protocol)
     - the scoreboard already holds *j* as owned, so the release frees it as usual
       and sets no flag. The grant still comes in cycle *a+3* and the held level is
       not granted again. The ownership window is then *a+3* to *R+2*.

The grant for an acquire that waited comes two cycles after the first cycle in which
the tile is free (see below).

Collector
---------

Commands
^^^^^^^^

The command port takes one command at a time. ``vrf_cmd_ready`` is high while the
command register is empty, so after a command is accepted in cycle *c* it is low in
cycle *c+1* at least. The command in the register is decided by the scoreboard in
each cycle until it is taken. It is taken in cycle *d* when:

- drain: the tile is free and the drain sequencer has room for one more tile,
- load: the tile is free and the load path has room for one more tile,
- tile number of ``TILES`` or more: at once for a drain, and as soon as the load path
  has room for a load. The out-of-range command flag is set.

A taken command leaves the register at the end of cycle *d*, so ``vrf_cmd_ready`` is
high in cycle *d+1*. With the collector idle and the tile free, *d* = *c+1*. The drain
sequencer and the load path each hold two tiles: the one in progress and the next.
Each has room for another from the cycle in which the tile in progress issues its last
request, or, for a load with a tile number of ``TILES`` or more, from three cycles after
its fourth word is taken.

A drain or load moves the tile to the draining or loading state from cycle *d+1* on,
and back to free when the last of its eight half-row requests is issued.

Drain
^^^^^

A drain reads the tile's eight half-rows in the order half 0 of rows 0 to 3, then half 1
of rows 0 to 3, one per cycle, and returns the tile as four words on ``vrf_rd_data``.
Word *k* (``k = 0..3``) holds columns ``2k`` and ``2k+1`` of the tile:

.. list-table::
   :header-rows: 1

   * - ``vrf_rd_data`` lane (bits)
     - Element
   * - lane *l* = 0..3 (bits ``[32l+31:32l]``)
     - row *l*, element ``2k``
   * - lane *l* = 4..7
     - row ``l-4``, element ``2k+1``

``vrf_rd_vreg`` of word *k* is ``vrf_cmd_vreg + k`` modulo 256. Words leave in command
order, four per tile. With no drain in progress, a drain accepted in cycle *c* gives its
first word in cycle *c+11* when ``vrf_rd_ready`` is high. Back-to-back drains give
their first words eight cycles apart, that is two cycles per row. ``vrf_rd_ready``
low stalls the words and never loses one. After a transfer, the next word is valid in
the following cycle once its half-rows have arrived. A drain of a tile that is not free waits,
and a drain with a tile number of ``TILES`` or more returns no word.

Load
^^^^

A load takes four words on ``vrf_wr_data`` with the same lane mapping as a drain, and
writes the eight half-rows in the same order as a drain reads them. Words are taken
in the order of the load commands. ``vrf_wr_ready`` is high from cycle *d+1* in every
cycle in which a taken load still expects words, and low in the others. A load with a
tile number of ``TILES`` or more takes its four words and discards them, so later loads
stay aligned. The four writes of half 0 are issued in consecutive cycles from three
cycles after the second word is taken, and the four of half 1 in consecutive cycles
from three cycles after the fourth word is taken, each group after the writes before
it. With the four words taken in consecutive
cycles *w* to *w+3*, the eight writes are issued in cycles *w+4* to *w+11*, and the
tile is free again from cycle *w+12*.

Tile data seen across owners
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A drain returns every honoured tensor write to the tile. A tensor read in the first
cycle of a new ownership after a load returns the loaded data. These hold for every
order of grants, releases and commands that the rules above allow.

Scoreboard timing
^^^^^^^^^^^^^^^^^

The scoreboard decides in each cycle, for each tile, in this order: the command in the
command register, then the acquires. An acquire raised at the port in cycle *a* is
seen by the scoreboard in cycle *a+1*. A command accepted in cycle *c* is seen in cycle
*c+1*. A tile freed by a release in cycle *R* can be taken in cycle *R+2*, and a tile
freed by a completion in cycle *f* can be taken in cycle *f+1*. An acquire taken in
scoreboard cycle *s* is granted at the port in cycle *s+2*.

In the uncontended case, a drain accepted in cycle *c* issues its requests in cycles
*c+2* to *c+9*, the tile is free from cycle *c+10*, and a waiting acquire of that tile
is granted in cycle *c+12*.

Resets
------

Core reset
^^^^^^^^^^

``rst_n`` passes a two-flop synchronizer. Let *E* be the first rising edge of ``clk``
that samples ``rst_n`` low and *F* the first that samples it high again. The core is in
reset in cycles *E+1* to *F*, and the registered outputs show the reset values from
cycle *E+2* to cycle *F+1*. Cycle *F+2* is the first normal cycle. While the core is in
reset:

- ``vrf_cmd_ready``, ``vrf_wr_ready``, ``vrf_rd_valid`` and every ``tcN_acq_grant`` are low,
- tensor writes are dropped and tensor reads return zero, and neither sets an error
  flag, up to and including a read presented in cycle *F*,
- the scoreboard frees every tile, and the sequencers, the transposer buffers, the
  spine valids, the error flags and the counters are cleared.

The array contents and the APB side are not changed. A transfer in flight when the reset
is asserted is abandoned on both sides, since the tensor cores and the VRF share the
core reset. The outcome of a tensor write presented in cycle *E-1* or *E* is not
specified, and such a row must be written again before it is checked. ``rst_n`` is held
low for at least four cycles. ``vrf_cmd_ready`` is high in cycle *F+2*. An acquire
that is high in cycle *F+1* is granted in cycle *F+4*, and one raised later as usual.

APB reset
^^^^^^^^^

``presetn`` passes its own two-flop synchronizer. Let *Ep* be the first rising edge of
``pclk`` that samples ``presetn`` low and *Fp* the first that samples it high again. The
APB side is in reset in cycles *Ep+1* to *Fp*, and ``pready`` and ``pslverr`` are low
from cycle *Ep+2* to *Fp+1*. ``presetn`` is held low for at least two ``pclk`` cycles.
No transfer starts while the APB side is in reset. A transfer that has ``psel`` and
``penable`` high when the reset ends is started in cycle *Fp+1*, without its setup
phase having been seen. The core goes on as before, and its flags and counters keep
their values. A clear of ``ERROR`` that an APB reset cuts short may or may not take
effect.

APB registers
-------------

APB3 with wait states. Addresses not listed read zero and ignore writes, with
``pslverr`` low. Writes to read-only registers are ignored. ``prdata`` is loaded at
every completion, with the register's value for a read and zero for a write or an
error, and holds between completions. An APB reset clears it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0xA2F0_01`` followed by ``ROWS`` in bits 7:0
   * - ``0x004``
     - ``TILE_STATE_LO``
     - RO, core
     - state of tiles 0 to 15, two bits each (tile *i* at bits ``2i+1:2i``); tiles
       ``TILES`` and above read zero
   * - ``0x008``
     - ``TILE_STATE_HI``
     - RO, core
     - state of tiles 16 to 23 in bits 15:0, zero above; tiles ``TILES`` and above
       read zero
   * - ``0x00C``
     - ``ERROR``
     - RW1C, core
     - sticky error flags, below
   * - ``0x010``
     - ``DRAIN_COUNT``
     - RO, core
     - tiles drained since the core reset, 16 bits, wrapping
   * - ``0x014``
     - ``LOAD_COUNT``
     - RO, core
     - tiles loaded since the core reset, 16 bits, wrapping

Tile states: 0 free, 1 owned by the tensor core, 2 draining, 3 loading.

.. list-table:: ERROR register
   :header-rows: 1

   * - Bits
     - Flag
   * - 7:0
     - tensor access to a tile that the core does not own, partition 0 to 7
   * - 15:8
     - release of a tile that is not owned, partition 0 to 7
   * - 23:16
     - acquire with a local index of ``LOCAL_TILES`` or more, partition 0 to 7
   * - 24
     - command with a tile number of ``TILES`` or more

Registers marked "core" are held in the core domain. A read of one takes a snapshot of
all of them through a request and acknowledge handshake. At the rated clocks an access
to a core register, read or write, has four wait states, and none when the APB side
already sees the core in reset. A write of ones to ``ERROR`` clears those
flags through the same handshake. A flag that is set by an event in the same ``clk``
cycle as the clear stays set. A counter counts a drain or load when its last half-row
request is issued.

An access to a core register while the core is in reset completes with ``pslverr``
high and ``prdata`` zero. The APB side sees the core's reset through a two-flop
synchronizer, so this window starts and ends up to three ``pclk`` cycles after the
core's own. A core reset shorter than two ``pclk`` cycles may not be seen on the APB
side, and an access during it then completes normally, with the values of a core cycle
inside the access. An access in progress when the core enters reset completes either
normally or with ``pslverr`` high, and never hangs. ``ID`` and unlisted addresses complete with
no wait state.

Scan
----

In shift mode ``test_mode`` and ``scan_en`` are high and every flop is clocked by
``scan_clk``. ``scan_in[k]`` to ``scan_out[k]`` for ``k = 0..3`` runs through partition
*k* and then partition *k+4*. Chain 4 runs through the top logic. Chains are stitched
by placement after synthesis, so the RTL ties ``scan_out`` low. In functional mode
``test_mode`` and ``scan_en`` are low.
