Cleburne-ARF integration notes
==============================

``cleburne_arf`` is the accumulator register file and fragment collector of one GPU
compute unit, a hard macro in ASAP7 at 1.06 GHz. It is placed once per compute unit,
between the vector register file (VRF) on its west side and eight tensor cores, four
along its north edge and four along its south edge. Tensor core *N* connects to the
``tcN_*`` ports, which lie on the edge next to hardened partition ``u_partitionN``. The
outline is about twice as wide as it is tall: 358.776 x 188.460 um (67,615 um2) in runs
top_route_11, release_1, release_2 and release_4, since the floorplan sizes it from the partition's
outline by query. The LEF gives the outline of each build.

The ports and their cycle timing are specified in *Cleburne-ARF interface*, and the
design in *Cleburne-ARF specification*. Measured figures of the views and the state of
sign-off are kept in the README and in ``runs/`` with the runs that produced them.

Hand-off views
--------------

``make handoff`` gathers the views of one build into ``build/handoff``, after building the
macro's abstract and its timing views at SS, TT and FF from the final database, and
writes ``build/handoff/MANIFEST.txt``: each file with its size and checksum, the run and
commit that built it, and what each timing view leaves out. It needs a build in which
both levels have been routed and signed off (``make signoff``), and it stops on any
missing view. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``macro/cleburne_arf.gds``
     - the macro with the partition's GDS merged in
   * - ``macro/cleburne_arf.lef``
     - outline, signal pins, supply pins on M9, one obstruction over the whole outline on
       each layer that the macro uses
   * - ``macro/cleburne_arf_{ss,tt,ff}.lib``
     - timing model of the functional mode, written without driving cells
   * - ``netlist/cleburne_arf.v``
     - the sign-off netlists: ``arf_partition`` as a module and ``cleburne_arf``, which
       instantiates it eight times
   * - ``spef/{cleburne_arf,arf_partition}.{SS,TT,FF}.spef``
     - sign-off's extraction of each level at each corner; the partition's applies to each
       of its eight instances
   * - ``sdc/cleburne_arf.{func,shift}.sdc``
     - the constraints of each mode, with the port budgets resolved to their reference
       registers on the final layout at TT
   * - ``partition/arf_partition.{gds,lef}``, ``partition/arf_partition_{ss,tt,ff}.lib``
     - the partition's abstracts
   * - ``pins/{cleburne_arf,arf_partition}.pins``
     - every pin of each level by edge, west to east or south to north, read from the
       final database

The power and IR reports of the three workloads are built by ``make power-windows``
(power by level and group at TT, SS and FF) and by sign-off's power and IR checks; the
figures are in the specification's power plan, each with its run.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - north
     - ``tc0_*`` to ``tc3_*``, each above its partition
   * - south
     - ``tc4_*`` to ``tc7_*``, each below its partition
   * - west
     - ``vrf_*``, the APB ports, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_clk``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
   * - east
     - none

Along the tensor edge of each partition, west to east, the data bits are interleaved
by FP32 element in the order 0, 4, 1, 5, 2, 6, 3, 7, each element with bit 0 first,
and bit *b* of ``tcN_wr_data`` lies beside bit *b* of ``tcN_rd_data``. The read select
and the acquire pins sit at the west end of the edge, and the write select and the
release pins at the east end. The south partitions are
the north block mirrored about the x axis, so the order runs west to east in both
rows. The tensor cores must present their data in this order. ``pins/cleburne_arf.pins``
gives the exact sequence along each edge, and the LEF gives the layer and shape of each
pin.

Supplies
--------

The macro has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of
its grid, which is fed from a bump array at a 50 um pitch over the whole macro, with
``VDD`` and ``VSS`` alternating from bump to bump. The straps on M8 and M9 carry only the
supply. The macro has no ring and needs no other supply connection. The grid's shapes
that reach the die's edge on M1, M2, M4, M5, M6 and M8 are written as further pin
shapes of ``VDD`` and ``VSS`` (``flow/top/pdn.tcl`` keeps those whose straps stay, and
none on M3); they belong to the same nets and need no connection of their own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Period
     - Notes
   * - ``clk``
     - 943 ps
     - enters at the west edge, passes a clock mux and is distributed along the spine to
       the partitions and the top logic. The Liberty model carries its insertion delay.
   * - ``pclk``
     - 10 ns
     - asynchronous to ``clk``, serves the APB slave alone; ``clk`` must run at least
       four times as fast as ``pclk``
   * - ``scan_clk``
     - 10 ns
     - replaces ``clk`` and ``pclk`` inside the macro while ``test_mode`` is high
   * - ``test_mode``
     - static
     - low in functional mode, high in scan shift
   * - ``scan_en``
     - static in each mode
     - high in scan shift, low in functional mode

The clock arrivals at the port registers, from the whole sign-off run of run release_4
(the first top on the partition with its clock port buffer; that run failed sign-off on
timing slack alone, by 1.2 ps, and its clock checks passed):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the port registers
     - Worst port register from the mean
   * - ``clk``
     - SS, TT, FF
     - 605.9, 454.1, 370.0 ps
     - 31.9, 24.4, 21.9 ps (at most 47.2 ps)
   * - ``pclk``
     - SS, TT, FF
     - 186.7, 133.3, 104.5 ps
     - 1.9, 1.5, 1.7 ps
   * - ``scan_clk`` (shift)
     - SS, TT, FF
     - 618.7, 464.2, 377.6 ps
     - 54.9, 24.3, 22.0 ps

The Liberty model carries the insertion delay of each clock to every port register; the
port budgets below count from these means. The clock slew at the register clock pins is
39.7 ps at TT in that run (at most 60 ps).

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low and
asynchronous at the pins, and each passes a separate two-flop synchronizer inside the
macro. Either can be asserted while the other domain runs. The flops behind them
reset synchronously, so ``clk`` must run during a core reset and ``pclk`` during an APB
reset. The VRF and the tensor cores must share the core reset of the macro, because a
transfer in flight when it is asserted is abandoned on both sides. The minimum length
of each reset and the first access after it are given in *Cleburne-ARF interface*,
Resets.

Port timing
-----------

Input and output delays are budgets for the logic outside the macro. They are
referred to the mean clock arrival at the port registers of the macro, so the chip
clock must reach the registers of the tensor cores and the VRF at that arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay
     - Output delay
   * - ``tc*``
     - func
     - 613 ps of 943 ps
     - 613 ps of 943 ps
   * - ``vrf_*``
     - func
     - 425 ps
     - 425 ps
   * - APB ports
     - func
     - 50% of ``pclk``
     - 50% of ``pclk``
   * - ``scan_in``, ``scan_out``
     - func
     - 50% of the period
     - 50% of the period
   * - all ports
     - shift
     - 50% of ``scan_clk``
     - 50% of ``scan_clk``

Each input is timed as driven by ``BUFx4_ASAP7_75t_R`` and each output as loaded with
5 fF. A weaker driver or a larger load must be timed again with the Liberty model
before it is used. Sign-off holds every port register within 5% of the period
(47.2 ps) of that mean at SS, TT and FF; the figures of each build are in its run
record.

Scan and test
-------------

Scan shift uses ``scan_clk`` (10 ns), ``test_mode`` and ``scan_en`` high, and five chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Path
     - Flops
   * - 0 to 3
     - ``scan_in[k]``, ``scan_out[k]``
     - ``u_partition<k>``, then ``u_partition<k+4>``
     - 7,774 (3,887 in each partition)
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - the top logic
     - 6,339

The scan flops have an inverted output only, so a chain may invert its data; the
project's scan shift simulation (``make scan-shift-sim``) shifts a pattern through
every chain of the final netlists and gives the inversion of each. For the whole of a
shift the tester holds ``rst_n`` and ``presetn`` high and ``psel`` and ``penable`` low;
the shift constraints state these as case analysis on the ports. Every other input has
50% of ``scan_clk`` outside the macro, counted from the mean arrival of ``scan_clk`` at
the port registers. The macro has no capture mode that sign-off times.

Clock gating
------------

Every gate is an ``ICGx4_ASAP7_75t_SL`` with its test enable on ``scan_en``, so all gates
pass the clock during shift. Inside each partition a gate opens the partition's clock
while a tile is owned, a collector request is in flight or a tensor select is
registered, and further gates under it load each half-row and the result registers only
when they change. Over 95% of the macro's flops are behind a gate (the target script
counts them on the final netlists). Gating changes no port's cycle timing.

Supplies, bumps and IR drop
---------------------------

The bump array that sign-off's IR check uses is generated from the macro's own grid by
``flow/top/bumps.tcl`` (``flow/top/bumps.toml``): 7 x 4 bumps at a 50 um pitch, ``VDD``
and ``VSS`` alternating, 16 um pads, each centred over two straps of each supply on M9.
The chip's bumps must land at those places, or the macro's drop must be checked again
with the chip's. The specification sets the macro's share of the static drop at 2.0%
of the supply at full load and the partition's at 0.4%, and the combined drop at 1.25
times full-load power at 3% per rail; each build's figures are in its run record and
the README.

Using the abstracts
-------------------

The macro's Liberty models the functional mode only. Each input's setup and hold arcs
are tables over its input transition (5, 20, 40 and 80 ps), written from the macro's
own derated paths; each input pin carries 80 ps as its ``max_transition``, and the
integrator's repair must keep the pins inside it. Output arcs are tables over the load
and take the parent's derates as any cell does. No arc covers scan shift or the
crossings between ``clk`` and ``pclk``. The reset inputs, which the constraints bound by
a maximum delay into their synchronizers, keep the scalar arcs of the timing model
writer, without derates. Time these with the SDC of each mode on the netlist and SPEF.
The LEF
obstructs the whole outline on every layer that the macro uses. The partition's views
follow the same rules; chip integration does not need them unless it times the macro
flat (``scripts/flat_timing.sh`` shows how: each partition instance takes the
partition's SPEF by ``read_spef -path``). The partition's input arcs are tables over the
transition at its clock pin as well (20, 40, 80 and 120 ps), since the top delivers
29 to 105 ps there at SS; its clock tree paths and output arcs, and every arc of the
macro's own views, are written at 20 ps of clock transition alone, so an integrator who
delivers a slower clock to the macro should time it flat.

Open items
----------

Every item that is not met stands in ``signoff/pending`` with its figure and cause, and
the README's status says whether the macro is signed off. At the time of writing three
items of the top's ``slack`` check are open, ``setup/func/SS``, ``hold/func/FF`` and
``hold/shift/FF``; the README gives their figures.

Routing
-------

The macro routes signals on M1 to M7 and uses M8 and M9 for its supply grid only.
The partitions inside it use M1 to M6.

The integrator must keep the following:

- no signal routing over the macro on M1 to M7, where the LEF obstructs the whole
  outline,
- no wiring on M8 and M9 over the macro other than the macro's supply straps,
- bumps at a 50 um pitch over the whole macro, ``VDD`` and ``VSS`` alternating, landing
  on its M9 straps,
- tensor core *N* next to partition *N*, with its data in the bit order above,
- drivers no weaker than ``BUFx4_ASAP7_75t_R`` and loads no larger than 5 fF at the
  ports, unless timed again,
- ``test_mode`` static in each mode.
