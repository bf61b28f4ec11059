partition_place_1: first placement of the partition
====================================================

The partition at ``ROWS = 12`` was synthesized, swapped to scan flops, floorplanned
at 52% utilization after the expected growth, given its power grid and placed with
timing-driven global placement, scan stitching by placement, ``repair_design`` and
detailed placement (``make place``, commit 8b3c551). Timing is at SS with 5% derates,
28 ps setup uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, flops, area
     - 14,440, 3,887, 2,339 um2
   * - scan netlist cell area
     - 2,622.7 um2
   * - core, die
     - 77.8 x 78.0 um, 80.0 x 80.2 um
   * - placed utilization
     - 43.7%
   * - WNS, TNS at SS
     - +92.9 ps, 0
   * - ``tc_wr_sel`` to ``wr_sel_q``
     - +206.2 ps
   * - Vt mix
     - 15,262 LVT, 30 RVT, 0 SLVT

The worst path starts at ``rst_n`` and ends at the synchronous reset of the
``tc_rd_data`` register::

   472.0  472.0 ^ input external delay
    32.1  509.8 ^ wire18/Y (BUFx16f_ASAP7_75t_R)
    84.4  594.2 ^ place2033/Y (BUFx6f_ASAP7_75t_L)
    76.2  670.4 ^ place2030/Y (BUFx2_ASAP7_75t_L)
    90.6  761.0 ^ _23042_/Y (OA31x2_ASAP7_75t_L)
                  92.9   slack (MET)

The tensor write inputs use 27.5 ps inside the partition, so the macro-level path
keeps well inside the 330 ps that design review finding 5 asks for. Hold at SS with
ideal clocks reads -7.3 ps on ``wr_data_q``, which the clock tree stage repairs. The
first synthesis at ``ROWS = 8`` gave 10,250 cells and at ``ROWS = 12`` 14,440, so 12
rows is nearest the 22,000-cell estimate (design review finding 11).

.. image:: partition_place_1.png
