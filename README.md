# Cleburne-ARF

Cleburne-ARF is the accumulator register file and fragment collector of one GPU
compute unit: one hard macro in ASAP7 at 1.06 GHz (943 ps). Eight hardened
partitions (`arf_partition`) each hold the FP32 accumulators of the tensor core
beside them, 12 rows of 256 flops with a tensor read and write port every cycle and
a 128-bit collector port. The top logic (`cleburne_arf`) moves 4x8 accumulator
tiles between the partitions and the vector register file through a collector
crossbar and a transposer, tracks the ownership of the 24 tiles in a hazard
scoreboard, and has an APB register block.

![Top level after detailed routing, run release_4](runs/release_4.png)

## Status

Release 1.0 has not been made, and the macro is not signed off. The last sign-off run of the
top is run release_4, `make signoff` from an empty build folder on commit 39790db, which ended
in `SIGNOFF FAIL` on timing slack alone, by less than 1.3 ps. The same flow does not give the
same top on another machine: a clean-checkout `make signoff` of commit 219df78 (release_4's
flow) was reported from two other machines failing `hold/func/FF` as well, by 1.6 ps. The top's
flow as committed adds the tree's far-branch step of run release_7, which has not been through
sign-off.

- Run release_4 (`make signoff` from an empty build folder, commit 39790db): the partition
  ends its whole sign-off run in `SIGNOFF PASS` with the figures of run release_1 (setup
  +8.2 ps at SS, hold +4.7 ps at FF, 51.9% utilization). The top, the first one built on the
  partition's clock port buffer and with the tree's long-wire step, went to its GDS without
  overflow or router violations. Its sign-off run passed 27 checks, among them drc, lvs, IR
  drop (1.09% VDD, 1.29% VSS), clock slew (39.7 ps), port skew (31.9 ps) and the outline
  (67,615 um2). It failed on two items of `slack`: `setup/func/SS`, -0.016 ps on one of
  partition 7's tensor write inputs, and `hold/shift/FF`, -1.2 ps on eight of partition 0's.
  `hold/func/FF` passed by +0.028 ps. `runs/signoff.csv` holds both levels' figures from this
  run.
- Run release_6 (`make signoff` from an empty build folder on commit 219df78, this project's
  machine, stopped in the hold ECO's second pass): the partition repeats run release_4 to the
  last figure; the top's tree nearly does (setup -0.8 ps, hold -17.8 ps), but from there the
  figures part (setup at global routing -6.6 ps against -23.1 ps). After the hold ECO's first
  pass it read functional hold -6.1 ps at FF on partition 0 (the flow's own estimate).
- Cause of the misses: the hold ECO's delay cells cost about 2.3 ps of setup at SS for each ps
  of hold at FF, so a tensor write input can be closed only while its setup at SS plus 2.3
  times its hold at FF covers the margins. After routing, the worst partition's inputs fall
  below zero on that measure (run release_6: partition 0, -14.7 ps, from a clock pin fed over
  136 um of wire from a level-2 buffer across the die).
- Run release_7 (the committed flow, on run release_6's placement, stopped in the hold ECO)
  fed partition 0's pin from the left half's level-2 buffer, 17 um away, through the tree's
  far-branch step. Partition 0's worst measure rose from -14.7 to +24.7 ps, but partition 1's
  fell from +3.9 to -8.5 ps, its own long wire having grown from 11.3 to 26.3 ps at FF, so the
  top's worst went from -14.7 to -8.5 ps and `hold/func/FF` is still expected to fail.
- Run release_5's tree step swapped the LVT buffers on the partition pins' clock paths to RVT
  where a pin's window was narrow; on the routed top each swap moved partition 0's pin only 2.1
  to 2.4 times as much at SS as at FF, about a delay cell's trade. The step was taken out.
- Flat timing on run release_4's final netlists reads the same endpoints within 1.4 ps of
  sign-off (func setup -1.4 ps, shift hold -1.8 ps), where run top_route_11 differed by up to
  5 ps before the port buffer.
- The last top that passed its whole sign-off run is run top_route_11 (setup +0.66 ps at SS,
  hold +1.38 ps at FF), built stage by stage on an older partition without the port buffer.
  The hand-off views have not been built from a signed-off build of one commit.

Every open item stands in `signoff/pending`. The figures below come from the runs named in
the table and recorded in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition, routed | 943 ps at SS, hold at FF | WNS +8.2 ps, hold +4.7 ps (sign-off; `--release` on the same figures in run release_1) | release_4 |
| Core clock, top, routed | 943 ps at SS, hold at FF | **not met**: WNS -0.016 ps (1 endpoint), hold -1.2 ps at FF in shift mode (8 endpoints), +0.03 ps in func (sign-off, SIGNOFF FAIL); func hold -6.1 ps at FF after the hold ECO's first pass (flow's estimate, release_6; -1.6 ps in sign-off as reported from two other machines) | release_4, release_6 |
| Core clock, top, routed, earlier flow | 943 ps at SS, hold at FF | WNS +0.66 ps, hold +1.38 ps (sign-off, both modes; partition without the port buffer) | top_route_11 |
| Drain throughput | 2.0 cycles per row at most | 2.000 | bench workload |
| Tensor accesses per partition | 2.0 per cycle at least | 2.000 | bench workload |
| Collector round trip | 6 cycles at most | 5 (drain latency 11 less 6) | bench workload |
| Partition utilization | 52% +- 0.5 | 51.9% (make check-targets, from sign-off's report) | release_4 |
| Macro outline | 68,000 um2 at most | 67,615 um2 (358.8 x 188.5 um) | release_4 |
| Clock slew at registers | 60 ps at TT | 39.7 ps | release_4 |
| Port register skew | 47.2 ps | 31.9 ps at SS | release_4 |
| Channels between partitions | 12 um at most | 2.16 um | release_4 (make check-targets) |
| Spine height | 24.29 um derived minimum | 24.30 um | release_4 (make check-targets) |
| SLVT share | 35% of cells at most | 2.8% of the macro's cells | release_4 (make check-targets on the final netlists) |
| Flops behind clock gates | 95% at least | 98.7% over the macro | release_4 (make check-targets) |
| Idle power | 15% of full load at most | 7.5% (5.92 of 78.73 mW at TT) | release_4 (power windows on the final netlists and parasitics) |
| Quarter-load power | 38% of full load at most | 25.4% (19.97 of 78.73 mW at TT) | release_4 |
| Static IR drop, partition | 0.4% at full load | 0.19% (0.186% VDD, 0.194% VSS) | release_4 |
| Static IR drop, top | 2.0% at full load | 1.09% on VDD, 1.29% on VSS | release_4 |
| Static IR drop at 1.25 x full load | 3% per rail, both levels | 1.60% on VDD, 1.86% on VSS (1.09% + 0.19%, 1.29% + 0.19%, times 1.25) | release_4 (make check-targets) |

The power of each workload by level and group at TT, SS and FF, and the IR drop of each
workload at both levels, are in the specification's power plan from run release_4 (power
windows and the workload IR runs on its final netlists and parasitics). The hand-off views
(`make handoff`) were built from run release_4's build, which is not signed off.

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
| `make signoff` | both levels from their flows through sign-off (each run recorded in `runs/signoff.csv`), then the own checks and the workload IR runs |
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
