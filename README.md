# Cleburne-ARF

Cleburne-ARF is the accumulator register file and fragment collector of one GPU
compute unit: one hard macro in ASAP7 at 1.06 GHz (943 ps). Eight hardened
partitions (`arf_partition`) each hold the FP32 accumulators of the tensor core
beside them, 12 rows of 256 flops with a tensor read and write port every cycle and
a 128-bit collector port. The top logic (`cleburne_arf`) moves 4x8 accumulator
tiles between the partitions and the vector register file through a collector
crossbar and a transposer, tracks the ownership of the 24 tiles in a hazard
scoreboard, and has an APB register block.

![Top level after detailed routing](runs/top_route_11.png)

## Status

Release 1.0 has not been made, and the macro is not declared signed off until one `make
signoff` from an empty build folder passes and flat timing is met. The partition was last built from an empty build folder
(run partition_route_5) and the top from its tree stage on that partition's views (run
top_route_11, commits up to d4f1117; its stages before the tree are run top_route_9's):

- The partition's whole sign-off run ends in `SIGNOFF PASS` at 51.8% utilization
  (partition_route_5).
- The top's whole sign-off run on top_route_11 ends in `SIGNOFF PASS` (setup +0.66 ps at SS,
  hold +1.38 ps at FF, clock slew 47.5 ps at TT, port skew 42.9 ps, outline 67,615 um2), and
  `runs/signoff.csv` holds its figures. Both levels therefore pass sign-off on this build.
- The top's hold ECO now times one corner a session, as sign-off does: with several corners
  loaded, the port budgets count from one reference register for all of them, and run
  top_route_10's choice had read setup 4.6 ps better at SS than sign-off. The ECO also takes
  the endpoints that are short of setup at any corner. Each partition clock pin has an RVT
  driver.
- Not yet met: `make signoff` from an empty build folder on one commit, which issue 9 asks
  for; this build was made stage by stage, and two stamps were rewritten by hand (run
  top_route_11, build notes). The own checks pass on it except flat timing, which reads func
  setup -4.3 ps at SS on 10 partition inputs, where the partition's view lumps its clock net at
  the pin; a clock port buffer in the partition (run partition_port_buffer_1) is the fix, not
  yet taken. The hand-off views were not built from this build; the workload IR runs of both
  levels pass on it (run top_route_11).

Every open item stands in `signoff/pending`. The figures below come from the runs named in
the table and recorded in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 943 ps at SS, hold at FF | WNS +7.6 ps, hold +4.3 ps (sign-off) | partition_route_5 |
| Core clock, top, routed | 943 ps at SS, hold at FF | WNS +0.66 ps, hold +1.38 ps (sign-off, both modes) | top_route_11 |
| Drain throughput | 2.0 cycles per row at most | 2.000 | bench workload |
| Tensor accesses per partition | 2.0 per cycle at least | 2.000 | bench workload |
| Collector round trip | 6 cycles at most | 5 (drain latency 11 less 6) | bench workload |
| Partition utilization | 52% +- 0.5 | 51.8% after routing | partition_route_5 |
| Macro outline | 68,000 um2 at most | 67,615 um2 (358.8 x 188.5 um) | top_route_11 |
| Clock slew at registers | 60 ps at TT | 47.5 ps | top_route_11 |
| Port register skew | 47.2 ps | 42.9 ps | top_route_11 |
| Channels between partitions | 12 um at most | 2.16 um | top_route_11 (make check-targets) |
| Spine height | 24.29 um derived minimum | 24.30 um | top_route_11 (make check-targets) |
| SLVT share | 35% of cells at most | 2.0% of the macro's cells (3,427 of 168,493) | top_route_11 (make check-targets on the final netlists) |
| Flops behind clock gates | 95% at least | 98.7% over the macro (36,937 of 37,435) | top_route_11 (make check-targets) |
| Idle power | 15% of full load at most | 7.4% (5.76 of 78.17 mW at TT) | top_route_11 (power windows on the final netlists and parasitics) |
| Quarter-load power | 38% of full load at most | 25.1% (19.65 of 78.17 mW at TT) | top_route_11 |
| Static IR drop, partition | 0.4% at full load | 0.19% | partition_route_5 |
| Static IR drop, top | 2.0% at full load | 1.01% on VDD, 1.15% on VSS | top_route_11 |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | 1.49% on VDD, 1.68% on VSS (1.01% + 0.19%, 1.15% + 0.19%, times 1.25) | top_route_11 (make check-targets) |

The power of each workload by level and group at TT, SS and FF, and the IR drop of each
workload at both levels, are in the specification's power plan from run
checks_top_route_8; they have not been measured again on runs top_route_9 or top_route_11.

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
