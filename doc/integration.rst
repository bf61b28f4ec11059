Cleburne-ARF integration notes
==============================

``cleburne_arf`` is the accumulator register file and fragment collector of one GPU
compute unit, a hard macro in ASAP7 at 1.06 GHz. It is placed once per compute unit,
between the vector register file (VRF) on its west side and eight tensor cores, four
along its north edge and four along its south edge. Tensor core *N* connects to the
``tcN_*`` ports, which lie on the edge next to hardened partition ``u_partitionN``. The
outline is about twice as wide as it is tall, planned at about 350 x 175 um until the
first floorplan run. The LEF gives the real outline.

The ports and their cycle timing are specified in *Cleburne-ARF interface*, and the
design in *Cleburne-ARF specification*. Measured figures of the views and the state of
sign-off are kept in the README and in ``runs/`` with the runs that produced them.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Built by
   * - GDS
     - the macro with its partitions merged
     - ``make views LEVEL=cleburne_arf``
   * - LEF
     - outline, signal pins, supply pins on M9, obstructions on M1 to M7
     - ``make views LEVEL=cleburne_arf``
   * - Liberty
     - timing model of the macro at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C)
     - ``make views LEVEL=cleburne_arf``
   * - netlist
     - final Verilog of each level
     - ``make views``, with ``LEVEL`` set to each level
   * - SPEF
     - parasitics of each level at the maximum and minimum RC corners
     - ``make views``, with ``LEVEL`` set to each level
   * - SDC
     - ``constraints/cleburne_arf.func.sdc`` and ``constraints/cleburne_arf.shift.sdc``
     - committed
   * - partition abstracts
     - LEF and Liberty (SS and FF) of ``arf_partition``
     - ``make views LEVEL=arf_partition``
   * - pin order file
     - ``constraints/arf_partition.pins``, the tensor pin order along the outer edge
       of a partition, committed with its generator ``flow/pin_order.tcl``
     - ``make pins``
   * - power and IR reports
     - full load, quarter load and idle, with the static drop of each rail
     - ``make signoff``

``make signoff`` rebuilds both levels from a clean checkout before it writes its
reports, and takes hours.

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
rows. The tensor cores must present their data in this order. The pin order file
gives the exact sequence, and the LEF gives the layer and position of each pin.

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
     - asynchronous to ``clk``, serves the APB slave alone
   * - ``scan_clk``
     - 10 ns
     - replaces ``clk`` and ``pclk`` inside the macro while ``test_mode`` is high
   * - ``test_mode``
     - static
     - low in functional mode, high in scan shift
   * - ``scan_en``
     - static in each mode
     - high in scan shift, low in functional mode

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
before it is used.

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
