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
