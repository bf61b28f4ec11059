top_cts_1: first clock tree of the top level
============================================

The placed top of run top_place_1 was given its clock tree, timing repair and global
route in a scratch build (``flow/top/cts.tcl`` and ``flow/top/global_route.tcl``), with
the partition's placed timing views. Those views have no clock tree, so each
partition pin was balanced for zero insertion delay. Timing is at SS for setup and FF
for hold, both corners loaded, 5% derates, estimated parasitics.

The tree builder took the eight partition pins and the 51 clock gates as one macro
tree and the 190 ungated flops as a register tree, then balanced them::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 59 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 190 sinks.
   [INFO CTS-0036]  inserted 84 delay buffers

It delays each partition pin as far as the latest gated branch, up to 41 ps after
the registers' mean arrival at SS. Every tensor input has a minimum input delay of
zero against that mean, so a late partition pin fails hold on all 256 write-data
bits. The stage now takes out the delay buffers that drive a partition pin alone, or
adds one, until the pin plus the view's insertion delay is within 8 ps of the mean
(``cts_partition_pins.txt``)::

   u_partition0 offset_ps 33.3 to 3.2, 2 delay buffers removed, 0 added
   u_partition3 offset_ps -16.4 to -16.4, 0 delay buffers removed, 0 added
   u_partition6 offset_ps 28.9 to -1.4, 2 delay buffers removed, 0 added

Partition 3 stays 16 ps early, because one more buffer would put it further off late.

Three faults came up in the first attempts. The placement stage leaves ``scan_en``
driving all 6,384 flops directly, since repair skips a net under case analysis (slew
718 ns at the SE pins). The stage now builds that tree with the case analysis lifted
(336 buffers). Hold repair with buffers stopped at its limit::

   [INFO RSZ-0046] Found 6331 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10791 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With 5% derates on about 290 ps of latency the fast corner loses about 30 ps between
the mean register, from which the input delay counts, and a capture register. Each
tensor and VRF input bit therefore needs one cell of delay, which the kit's HB3 and
HB4 delay cells give. Hold repair now offers only those. A first version of the
partition pin trim also called ``remove_buffers`` on a name that the tool had
renamed, which strips every buffer in the design. It now removes only the instance
that ``insert_buffer`` returned.

.. list-table::
   :header-rows: 1

   * - Figure
     - first attempt
     - after the fixes, tree
     - after the fixes, global route
   * - mean arrival, skew at SS
     - 480.2 ps, 72.6 ps
     - 475.2 ps, 72.6 ps
     - 480.7 ps, 74.3 ps
   * - mean arrival, skew at FF
     - 293.0 ps, 47.9 ps
     - 290.1 ps, 46.2 ps
     - 287.6 ps, 45.1 ps
   * - worst port register from the mean, SS (limit 47.2 ps)
     - 39.6 ps
     - 40.3 ps
     - 36.8 ps
   * - worst partition pin from the mean, SS
     - +41.0 ps
     - -19.3 ps
     - -19.3 ps
   * - hold cells
     - 10,791 (stopped)
     - 8,079
     - 8,613
   * - WNS, TNS at SS
     - not reached
     - -123.8 ps, -221.4 ps
     - -114.3 ps, -201.3 ps
   * - hold WNS, TNS at FF
     - not reached
     - -18.8 ps, -5,163 ps
     - -23.7 ps, -10,299 ps
   * - global route overflow
     - not reached
     - not run
     - 0, after 4 extra iterations

The worst setup path is not the tree's. Chain 4 begins at ``clear_mask[3]``, an APB
register, so ``scan_in[4]`` reaches a ``pclk`` flop. Its input delay counts from the
core clock's mean register, which the bound of one core period from ``clk`` to
``pclk`` then includes::

   scan_in[4] (in)            993.2
   clear_mask[3]$_SDFF_PN0_/SI  1077.7   max_delay 943.0   slack -170.6

Either the chain starts at a core flop or the constraints treat ``scan_in`` in
functional mode apart from the crossing bound. Neither is a change to the top's later
stages. The other misses are ``scan_out[3]`` (-52 ps at global route), which waits for
the partition's new scan pins, the enable of ``u_status.u_error_gate`` (-35 ps, from
partition 7's ``sb_acq_valid`` across the spine to a gate clocked 160 ps before the
registers) and the remaining hold on ``tc*_wr_data``. That hold is bounded by setup on
the same pins, which the placed views leave with 6 to 9 ps, and is expected to move
once the views carry the partition's own tree. None of these were judged by sign-off
in this pass.
