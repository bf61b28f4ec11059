# Cleburne-ARF

Cleburne-ARF is the accumulator register file and fragment collector of one GPU
compute unit: one hard macro in ASAP7 at 1.06 GHz (943 ps). Eight hardened
partitions (`arf_partition`) each hold the FP32 accumulators of the tensor core
beside them, 12 rows of 256 flops with a tensor read and write port every cycle and
a 128-bit collector port. The top logic (`cleburne_arf`) moves 4x8 accumulator
tiles between the partitions and the vector register file through a collector
crossbar and a transposer, tracks the ownership of the 24 tiles in a hazard
scoreboard, and has an APB register block.

![Top level after detailed routing](runs/top_route_9.png)

## Status

The macro is not signed off, and release 1.0 has not been made. Both levels were last
built from an empty build folder, stage by stage with `make` (runs partition_route_5 and
top_route_9, on the commits that each record names):

- The partition repeats run partition_route_4 figure for figure and its whole sign-off
  run ends in `SIGNOFF PASS` at 51.8% utilization. Its timing views now index each
  input's setup and hold over the transition at its clock pin as well as the input's.
- The top's whole sign-off run ends in `SIGNOFF FAIL`: one register's clock pin reads
  119.7 ps of transition at TT against 60 (the tree builder hung it on a leaf 103 um
  away), functional setup misses by 9.5 ps at SS on 285 tensor write inputs of
  partitions 7 and 3, and shift-mode hold by 2.0 ps at FF on 16 of partition 4's. Every
  other check passes: drc, lvs, electrical, IR, port skew, outline and the goals.
- The setup misses came from the hold ECO routing the clock nets again in each pass,
  which moved partition 7's clock pin 9.5 ps after its choices were made; the ECO now
  keeps the clock nets' wires (commit 9fb6d09). Run top_route_10 took the hold ECO
  again with it on the same database: sign-off's timing then reads func setup -4.6 ps
  at SS (41 endpoints) and hold -1.9 ps (func) and -4.1 ps (shift) at FF on partition
  4's inputs, so neither run closes timing. The tree stage now moves a register whose clock pin reads over the slew
  limit to the nearest leaf of its tree (commit 60174af); a scratch run of the tree
  stage took the missing pin from 94.5 to 42.8 ps at SS, and the stages after it have
  not been run on it.
- The own checks on that build pass (benches, four-state, scan shift through every
  chain at both levels, power windows, targets), except flat timing, which reads func
  setup -13.4 ps at SS: beside sign-off's misses, flat timing reads each partition input
  about 4 ps worse than the view, since the top's driver of a partition clock pin sees
  the partition's clock wire as a lumped capacitance in the view.

Every miss stands in `signoff/pending`. The hand-off views were last built from run
top_route_8 and have not been built again from this build. The figures below come from
the runs named in the table and recorded in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 943 ps at SS, hold at FF | WNS +7.6 ps, hold +4.3 ps (sign-off) | partition_route_5 |
| Core clock, top, routed | 943 ps at SS, hold at FF | WNS -9.5 ps (285 endpoints); hold -2.0 ps in shift mode at FF (16 endpoints), +1.8 ps functional | top_route_9 |
| Drain throughput | 2.0 cycles per row at most | 2.000 | bench workload |
| Tensor accesses per partition | 2.0 per cycle at least | 2.000 | bench workload |
| Collector round trip | 6 cycles at most | 5 (drain latency 11 less 6) | bench workload |
| Partition utilization | 52% +- 0.5 | 51.8% after routing | partition_route_5 |
| Macro outline | 68,000 um2 at most | 67,615 um2 (358.8 x 188.5 um) | top_route_9 |
| Clock slew at registers | 60 ps at TT | 119.7 ps on one register, the others under 60 | top_route_9 |
| Port register skew | 47.2 ps | 34.3 ps at SS | top_route_9 |
| Channels between partitions | 12 um at most | 2.16 um | top_route_9 (make check-targets) |
| Spine height | 24.29 um derived minimum | 24.30 um | top_route_9 (make check-targets) |
| SLVT share | 35% of cells at most | 2.4% of the macro's cells (4,034 of 169,156) | top_route_9 (make check-targets on the final netlists) |
| Flops behind clock gates | 95% at least | 98.7% over the macro (36,937 of 37,435) | top_route_9 (make check-targets) |
| Idle power | 15% of full load at most | 7.4% (5.77 of 78.41 mW at TT) | top_route_9 (power windows on the final netlists and parasitics) |
| Quarter-load power | 38% of full load at most | 25.1% (19.67 of 78.41 mW at TT) | top_route_9 |
| Static IR drop, partition | 0.4% at full load | 0.19% | partition_route_5 |
| Static IR drop, top | 2.0% at full load | 1.03% on VDD, 1.15% on VSS | top_route_9 |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | 1.53% on VDD, 1.68% on VSS (1.03% + 0.19%, 1.15% + 0.19%, times 1.25) | top_route_9 (make check-targets) |

The power of each workload by level and group at TT, SS and FF, and the IR drop of each
workload at both levels, are in the specification's power plan from run
checks_top_route_8; they have not been measured again on run top_route_9.

RTL freeze is declared at commit 8228733 (specification, RTL freeze). Any later change
to `rtl/` names in its commit the report, review finding or failing test behind it.

## Building

Everything is rebuilt from the committed files by `make`. `build/` holds every
result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of both levels (lock, design, bench, mutants and coverage), the partition through placement with its floorplan check, and the early sign-off runs |
| `make sim` | the twelve testbench runs on the RTL |
| `make place`, `make finish` | the partition through placement, and on to its routed database and GDS |
| `make signoff-partition`, `make signoff-top` | the whole sign-off run of each level |
| `make signoff` | both levels from their flows through sign-off, then the own checks |
| `make views`, `make views LEVEL=cleburne_arf` | the hand-off views of the partition or the macro (GDS, LEF, Liberty, netlist, SPEF) |
| `make handoff` | every hand-off view of both levels, gathered in `build/handoff` with its manifest, after `make signoff` |
| `make top-place` | the top level through placement, with the partition's views |
| `make top-tree`, `make top-cts`, `make top-grt`, `make top-route`, `make top-eco`, `make top-hold`, `make top-finish`, `make top-gds` | the top level from its tree (then the shift-mode session that balances `scan_clk` and repairs hold there) to its GDS, each stage from the one before; `top-hold` is the hold ECO with delay cells on the routed database, in two passes |
| `make checks` | the project's own checks beside sign-off (partition-level bench, gating bench, four-state run, scan shift, flat timing, power windows by level and group, targets) |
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
