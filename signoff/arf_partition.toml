include = "signoff/arf_partition.limits.toml"
design = "designs/arf_partition.json"

[files]
synth = "build/arf_partition/1_synth.v"
odb = "build/arf_partition/6_final.odb"
gds = "build/arf_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/arf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arf_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# port budgets of the partition, derived from the top's in the specification (Timing budget)
[[timing.port]]
name = ["tc*"]
modes = ["func"]
input_ns = [0.0, 0.653]
output_ns = [0.0, 0.653]

[[timing.port]]
name = ["col_*", "sb_acq_grant", "sb_owned*", "sb_busy"]
modes = ["func"]
input_ns = [0.0, 0.236]
output_ns = [0.0, 0.236]

[[timing.port]]
name = ["sb_acq_valid", "sb_acq_tile*", "sb_rel_valid", "sb_rel_tile*", "sb_error"]
modes = ["func"]
output_ns = [0.0, 0.566]

[[timing.port]]
name = ["rst_n", "scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# power over the full-load window of the workload run
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"
