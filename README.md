# Cleburne-ARF

Cleburne-ARF is the accumulator register file and fragment collector of one GPU
compute unit: one hard macro in ASAP7 at 1.06 GHz (943 ps). Eight hardened
partitions (`arf_partition`) each hold the FP32 accumulators of the tensor core
beside them, 12 rows of 256 flops with a tensor read and write port every cycle and
a 128-bit collector port. The top logic (`cleburne_arf`) moves 4x8 accumulator
tiles between the partitions and the vector register file through a collector
crossbar and a transposer, tracks the ownership of the 24 tiles in a hazard
scoreboard, and has an APB register block.

![Top level after detailed routing](runs/top_route_8.png)

## Status

The partition is signed off: `make LEVEL=arf_partition finish` rebuilt it from
synthesis with its core sized from the measured growth, and its whole sign-off run
ends in `SIGNOFF PASS` at 51.8% utilization (run partition_route_4), also at the
release bars (run partition_release_1). The top level is routed to GDS on that
partition, with the partition's GDS merged in; it is not signed off, so the macro is
not signed off and release 1.0 has not been made. Sign-off counts each tensor input
from a top register derated late against the partition pin derated early, so the top's
clock tree takes about 30 ps of setup and 20 ps of hold from the window that the
partition closed alone. Run top_route_6 clocks the partitions 32 ps after the top's
mean, and the hold ECO on its routed database puts SLVT delay cells before the endpoints
near a hold miss, chosen in both modes at SS, TT and FF, in two passes (runs top_route_7
and top_route_8). On run top_route_8 every hold check of sign-off passes, shift mode's
included, and functional setup misses by 0.6 ps at SS on three tensor write inputs of
partition 4. Its whole sign-off run ends in `SIGNOFF OPEN` with every other check
passed, drc, lvs, IR, clocks and goals among them (run top_route_8). Flat timing meets
hold in both modes and misses func setup by 1.0 ps on three partition 6 inputs. Every
miss stands in `signoff/pending`. The build of run top_route_8 was continued stage by
stage on one machine, each ECO pass from the database of the one before; `make signoff`
from a clean checkout has not been run on its commits. The figures below come from the
runs named in the table and recorded in `runs/`. The hand-off views in `build/handoff` are built by
`scripts/handoff.sh` from run top_route_8.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 943 ps at SS, hold at FF | WNS +7.6 ps, hold +4.3 ps (sign-off) | partition_route_4 |
| Core clock, top, routed | 943 ps at SS, hold at FF | WNS -0.6 ps (3 endpoints); hold +1.2 ps, both modes | top_route_8 |
| Drain throughput | 2.0 cycles per row at most | 2.000 | bench workload |
| Tensor accesses per partition | 2.0 per cycle at least | 2.000 | bench workload |
| Collector round trip | 6 cycles at most | 5 (drain latency 11 less 6) | bench workload |
| Partition utilization | 52% +- 0.5 | 51.8% after routing | partition_route_4 |
| Macro outline | 68,000 um2 at most | 67,615 um2 (358.8 x 188.5 um) | top_route_8 |
| Clock slew at registers | 60 ps at TT | 57.4 ps | top_route_8 |
| Port register skew | 47.2 ps | 37.8 ps at SS | top_route_8 |
| Channels between partitions | 12 um at most | 2.16 um | checks_top_route_8 |
| Spine height | 24.29 um derived minimum | 24.30 um | checks_top_route_8 |
| SLVT share | 35% of cells at most | 2.8% of the macro's cells (4,677 of 168,884) | checks_top_route_8 (make check-targets on the final netlists of top_route_8) |
| Flops behind clock gates | 95% at least | 98.7% over the macro (36,937 of 37,435) | checks_top_route_8 |
| Idle power | 15% of full load at most | 7.3% (5.76 of 78.78 mW at TT) | checks_top_route_8 (make power-windows on the final netlists and parasitics) |
| Quarter-load power | 38% of full load at most | 25.2% (19.83 of 78.78 mW at TT) | checks_top_route_8 |
| Static IR drop, partition | 0.4% at full load | 0.19% | partition_route_4 |
| Static IR drop, top | 2.0% at full load | 1.00% on VDD, 1.15% on VSS | top_route_8 |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | 1.49% on VDD, 1.68% on VSS (1.00% + 0.19%, 1.15% + 0.19%, times 1.25) | checks_top_route_8 |

The power of each workload by level and group at TT, SS and FF, and the IR drop of each
workload at both levels, are in the specification's power plan and in run
checks_top_route_8.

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
