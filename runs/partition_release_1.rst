partition_release_1: the partition's sign-off at the release bars
=================================================================

``signoff run signoff/arf_partition.toml --release`` on the build of run partition_route_4
(database, GDS and views unchanged since that run), at commit 96cc251, with its own
``--out``. It took 14 minutes.

::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS arf_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The figures equal those of the run's whole sign-off: setup +7.6 ps at SS, hold +4.3 ps at
FF, 7.70 mW, 51.8% utilization. The partition was not rebuilt from a clean checkout for this
run; its flow's inputs have not changed since run partition_route_4, whose build started
from synthesis.
