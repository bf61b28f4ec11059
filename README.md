# Cleburne-ARF

Cleburne-ARF is the accumulator register file and fragment collector of one GPU
compute unit: one hard macro in ASAP7 at 1.06 GHz (943 ps). Eight hardened
partitions (`arf_partition`) each hold the FP32 accumulators of the tensor core
beside them, 12 rows of 256 flops with a tensor read and write port every cycle and
a 128-bit collector port. The top logic (`cleburne_arf`) moves 4x8 accumulator
tiles between the partitions and the vector register file through a collector
crossbar and a transposer, tracks the ownership of the 24 tiles in a hazard
scoreboard, and has an APB register block.

![Top level after placement](runs/top_place_1.png)

## Status

The design is not signed off. The partition is routed to GDS with no router
violation, and its first whole sign-off run passes timing (setup and hold in both
modes at every corner), clocks, routing, equivalence, LVS, coverage and the bench, and fails on
electrical (slew and port buffers); that layout was built in a scratch folder from
the committed scripts, not yet by `make` from a clean checkout. The top level has its
clock tree and a global route with no overflow, but misses timing and is not routed.
Every miss stands in `signoff/pending`. The figures below come from the runs named in
the table and recorded in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 943 ps at SS, hold at FF | WNS +18.0 ps, hold +4.9 ps | partition_route_2 |
| Core clock, top, global route | 943 ps at SS, hold at FF | WNS -114.3 ps, hold -23.7 ps | top_cts_1 |
| Drain throughput | 2.0 cycles per row at most | 2.000 | bench workload |
| Tensor accesses per partition | 2.0 per cycle at least | 2.000 | bench workload |
| Collector round trip | 6 cycles at most | 5 (drain latency 11 less 6) | bench workload |
| Partition utilization | 52% | 49.4% after routing | partition_route_2 |
| Channels between partitions | 12 um at most | 2.5 um | top_place_1 |
| Spine height | 25.0 um derived minimum | 25.1 um | top_place_1 |
| SLVT share | 35% of cells at most | 1.8% of the partition's cells (320 of 17,459) | partition_route_2 |
| Flops behind clock gates | 95% at least | 98.7% over the macro | scripts/check_targets.tcl, placed netlists |
| Idle power | 15% of full load at most | 1.6% (estimate, no clock tree) | scripts/power_windows.sh, synthesized netlist |
| Quarter-load power | 38% of full load at most | 18.8% (estimate, no clock tree) | scripts/power_windows.sh, synthesized netlist |
| Static IR drop at 1.25 x full load | 3% per rail | not measured yet | |

RTL freeze is declared at commit 8228733 (specification, RTL freeze). Any later change
to `rtl/` names in its commit the report, review finding or failing test behind it.

## Building

Everything is rebuilt from the committed files by `make`. `build/` holds every
result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels, the partition through placement with its floorplan check, and the early sign-off runs |
| `make sim` | the twelve testbench runs on the RTL |
| `make place`, `make finish` | the partition through placement, and on to its routed database and GDS |
| `make signoff-partition`, `make signoff-top` | the whole sign-off run of each level |
| `make signoff` | both levels from their flows through sign-off, then the own checks |
| `make views`, `make views LEVEL=cleburne_arf` | the hand-off views of the partition or the macro (GDS, LEF, Liberty, netlist, SPEF) |
| `make top-place` | the top level through placement, with the partition's views |
| `make top-cts`, `make top-grt`, `make top-route`, `make top-finish`, `make top-gds` | the top level from its tree to its GDS, each stage from the one before |
| `make checks` | the project's own checks beside sign-off (four-state run, scan shift, flat timing, power windows, targets) |
| `make model` | the Murphi models of the tile ownership protocol (outside CI) |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of both
levels (only `SIGNOFF PASS` is signed off), and Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog and KLayout with the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. `make model` needs `rumur` from Debian's packages.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking, power and IR plan
- `doc/interface.rst`: ports and registers, cycle by cycle
- `doc/design_review.rst`: the review of the plan and its fixes
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and the record of each run that decided something
