include = "signoff/cleburne_arf.limits.toml"
design = "designs/cleburne_arf.json"
patience = 4

[files]
synth = "build/cleburne_arf/1_synth.v"
odb = "build/cleburne_arf/6_final.odb"
gds = "build/cleburne_arf/6_final.gds"

[[macro]]
name = "arf_partition"
lef = "build/arf_partition/views/arf_partition.lef"
gds = "build/arf_partition/6_final.gds"
lib = { slow = "build/arf_partition/views/arf_partition_SS.lib", typical = "build/arf_partition/views/arf_partition_TT.lib", fast = "build/arf_partition/views/arf_partition_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cleburne_arf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cleburne_arf.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"
