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
lib = { slow = "build/arf_partition/views/arf_partition_ss.lib", typical = "build/arf_partition/views/arf_partition_tt.lib", fast = "build/arf_partition/views/arf_partition_ff.lib" }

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

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters only the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and enters only the APB reset synchronizer"

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["snapshot_request"]
reason = "the APB side raises the snapshot request and holds it until it sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["snapshot_acknowledge", "core_rst_n"]
reason = "the acknowledge follows the synchronized request, and the APB side sees the core reset to answer core accesses with an error"

[[crossing]]
scheme = "qualified"
from = ["clear_mask"]
reason = "the clear mask is held while the request is high and is taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_tile_state", "snapshot_error", "snapshot_drain_count", "snapshot_load_count"]
reason = "the snapshot is taken on the synchronized request and read only after the synchronized acknowledge"

# unread inputs
[[allow]]
what = "unread_input"
names = ["penable"]
reason = "a transfer starts on psel, so that one held through an APB reset is taken when the reset ends"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word aligned and the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the only writable register is ERROR, whose flags end at bit 24"
