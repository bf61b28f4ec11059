top_route_1: the top's first detailed route, on the partition's placed views
==========================================================================

While the partition was being routed, the top was taken from placement to detailed
routing with the partition's placed timing views (ideal clock, zero insertion), to
find the top's faults before the final views came. The placement had chain 4 starting
and ending on core flops (commit b5919f2), which removed the -114 ps of top_cts_1::

   scan: chain 4 from u_transposer.input_data\[33\]$_DFF_P_ to vrf_rd_data\[192\]$_DFF_P_, 73 APB flops inside

.. list-table::
   :header-rows: 1

   * - Figure
     - placement
     - tree
     - global route
   * - WNS at SS
     - +36.2 ps
     - +12.8 ps
     - +0.3 ps
   * - hold at FF
     -
     - +0.6 ps
     - -8.6 ps
   * - worst port register from the mean (SS, limit 47.2 ps)
     -
     - 52.3 ps
     - 54.9 ps

Global routing had no overflow, with a flat 25% of every layer reserved. The hold
misses after it lay on scan stitches in the transposer and on collector inputs, made by
the legalization of the repairs. The detailed router's first pass took 31 minutes on
6 threads and left 8,684 violations, most of them on M2 to M4, with M7 nearly
unused::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       15    163      0    511      0    283      0    188      0      8
   Short                0    729     34    192     10    243     18    107      9     57
   eolKeepOut           0   1749      0    256      0    395      0    108      0      6
   Total wire length on LAYER M2 = 77399 um.
   Total wire length on LAYER M6 = 25967 um.
   Total wire length on LAYER M7 = 1256 um.

The run was stopped there. Global routing now reserves 50% of M2, 40% of M3, 30% of
M4, 25% of M5, 20% of M6 and 10% of M7, and the stage repairs hold once more after
legalizing. On the same tree database (scratch) that gave no overflow and moved wire up
from M2 and M3:

.. list-table::
   :header-rows: 1

   * - Global route demand
     - flat 25%
     - per layer
   * - M2, M3
     - 145,187, 127,291
     - 107,786, 117,925
   * - M4, M5, M6
     - 129,975, 58,885, 38,816
     - 141,674, 70,477, 63,952
   * - WNS at SS, hold at FF
     - +0.3 ps, -8.6 ps
     - -3.0 ps, +3.0 ps

The port register offset of 52 to 55 ps comes from the placed views' zero insertion
delay, which pulls the tree's mean arrival down to 427 ps. With the routed views it is
38.7 ps (top_route_2).
