release_3: a buffer midway on the long clock wires of the partition pins' paths (scratch, tree stage)
=====================================================================================================

Scratch run of the top's tree stage (``make top-grt``) in a separate clone and build folder,
whose partition and top placement are run release_1's (copied; ``make`` found their content
stamps unchanged), with the long-wire step that the commit after 6338322 adds to
``flow/top/cts.tcl`` (settings ``clock_wire_limit`` 10 ps, ``clock_wire_buffer``
BUFx12f_ASAP7_75t_L). The first start failed at once (the step read arrivals before timing was
updated); the second ran with the committed step. It is judged at the tree stage; the run was
stopped at the end of the session, and its global routing is not part of this record.

``cts_clock_wires.txt``::

   u_partition0: clkbuf_2_3__f_core_clk to clkbuf_leaf_8_core_clk, 33.1 ps of wire at FF, 43.3 ps with BUFx12f_ASAP7_75t_L midway
   u_partition1: clkbuf_2_3__f_core_clk to clkbuf_leaf_18_core_clk, 17.9 ps of wire at FF, 30.2 ps with BUFx12f_ASAP7_75t_L midway
   u_partition3: clkbuf_2_3__f_core_clk to clkbuf_leaf_19_core_clk, 14.1 ps of wire at FF, 24.9 ps with BUFx12f_ASAP7_75t_L midway
   u_partition7: clkbuf_2_2__f_core_clk to clkbuf_leaf_23_core_clk, 16.5 ps of wire at FF, 25.7 ps with BUFx12f_ASAP7_75t_L midway

The trims then brought every pin to within 3.4 ps of its target, and the port-register step
moved 12 buffers (worst port offset 37.1 to 33.3 ps; the pins' worst distance from target 3.7
ps before and 3.6 ps after). Pin offsets after the registers' mean at the stage's end (SS / FF,
ps; SS minus FF):

.. list-table::
   :header-rows: 1

   * - Partition
     - release_3
     - SS - FF
     - release_2
   * - 0
     - 40.3 / 34.9
     - 5.4
     - 1.6
   * - 1
     - 40.3 / 31.2
     - 9.1
     - 2.9
   * - 2
     - 42.9 / 27.5
     - 15.4
     - 11.8
   * - 3
     - 42.2 / 32.5
     - 9.7
     - 7.0
   * - 4
     - 42.8 / 29.4
     - 13.4
     - 13.5
   * - 5
     - 41.4 / 27.9
     - 13.5
     - 15.5
   * - 6
     - 46.1 / 32.5
     - 13.6
     - 11.4
   * - 7
     - 45.2 / 34.1
     - 11.1
     - 5.3

Stage report: setup -0.6 ps (release_2: -5.6 ps), hold -17.9 ps at FF (TNS -9,203 ps;
release_2: -23.0 ps, TNS -12,780 ps), register skew 87.9 ps at SS and 56.2 ps at FF, port
offset 35.9 ps at SS. Partition 0 still has the least window (5.4 ps, against 11 to 15 ps at
the pins without a long wire); whether the hold ECO closes it is not known until the top is
routed with this step.
