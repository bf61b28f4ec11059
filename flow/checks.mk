# the project's own checks, beside sign-off
# CHECK_STAGE is signoff (the final netlists and parasitics that signoff wrote) or a flow checkpoint
# under build/LEVEL, such as 1_synth or 4_place; the four-state run reads the RTL as well

CHECK_STAGE ?= signoff
CHECK_CASES := build/checks/cases

.PHONY: workload-ir checks four-state-sim scan-shift-sim flat-timing power-windows check-targets check-cases partition-bench gating-bench

checks: partition-bench gating-bench four-state-sim scan-shift-sim flat-timing power-windows check-targets

# sign-off's power and IR checks over the idle and quarter-load windows, the partition first, since
# the top counts each partition with the power of its own run over the same window
workload-ir:
	LEVEL=arf_partition scripts/workload_ir.sh
	LEVEL=cleburne_arf scripts/workload_ir.sh

# the partition's collector result at its own pins, which the macro's ports do not show
partition-bench:
	scripts/partition_bench.sh

# every partition's clock gates against the gate table, white-box in the macro's RTL
gating-bench:
	scripts/gating_bench.sh

four-state-sim:
	STAGE=rtl scripts/four_state_sim.sh
	STAGE=$(CHECK_STAGE) scripts/four_state_sim.sh

scan-shift-sim:
	LEVEL=arf_partition STAGE=$(CHECK_STAGE) scripts/scan_shift_sim.sh
	LEVEL=cleburne_arf STAGE=$(CHECK_STAGE) scripts/scan_shift_sim.sh

flat-timing:
	STAGE=$(CHECK_STAGE) scripts/flat_timing.sh

power-windows:
	STAGE=$(CHECK_STAGE) scripts/power_windows.sh

check-targets:
	STAGE=$(CHECK_STAGE) tclsh scripts/check_targets.tcl

# bad inputs
# each check runs on an input made to fail it, and the case holds only when the check prints the
# failure that the input was made for
define expect_failure
	grep -q $(2) $(CHECK_CASES)/$(1).log || { tail -n 5 $(CHECK_CASES)/$(1).log; echo "case $(1) did not fail as it should"; exit 1; }
	@echo "case $(1): failed as it should"
endef

# a gating bench case runs the bench on a copy of the RTL with tests/cases/NAME.patch applied
define gating_case
	mkdir -p $(CHECK_CASES)/$(1) && cp -r rtl $(CHECK_CASES)/$(1)/
	patch -s -d $(CHECK_CASES)/$(1) -p1 < tests/cases/$(1).patch
	RTL_DIR=$(CHECK_CASES)/$(1)/rtl CHECK_FOLDER=$(CHECK_CASES)/$(1)/run \
	  scripts/gating_bench.sh > $(CHECK_CASES)/$(1).log 2>&1 || true
	$(call expect_failure,$(1),$(2))
endef

check-cases:
	@rm -rf $(CHECK_CASES) && mkdir -p $(CHECK_CASES)/four_state $(CHECK_CASES)/constraints
	cp -r rtl $(CHECK_CASES)/four_state/
	patch -s -d $(CHECK_CASES)/four_state -p1 < tests/cases/four_state_lost_reset.patch
	STAGE=rtl RTL_DIR=$(CHECK_CASES)/four_state/rtl CHECK_FOLDER=$(CHECK_CASES)/four_state/run \
	  scripts/four_state_sim.sh > $(CHECK_CASES)/four_state.log 2>&1 || true
	$(call expect_failure,four_state,"FOUR_STATE FAIL vrf_cmd_ready is x")
	mkdir -p $(CHECK_CASES)/partition_bench && cp -r rtl $(CHECK_CASES)/partition_bench/
	patch -s -d $(CHECK_CASES)/partition_bench -p1 < tests/cases/partition_result_gate_open.patch
	RTL_DIR=$(CHECK_CASES)/partition_bench/rtl CHECK_FOLDER=$(CHECK_CASES)/partition_bench/run \
	  scripts/partition_bench.sh > $(CHECK_CASES)/partition_bench.log 2>&1 || true
	$(call expect_failure,partition_bench,"PARTITION_BENCH FAIL while no read is requested")
	$(call gating_case,gating_busy_wrong_tile,"cycle [0-9]*: sb_busy of partition 5 is 0")
	$(call gating_case,gating_read_select_term,"partition gate stayed closed although rd_sel_q is set")
	$(call gating_case,gating_read_valid_stuck,"collector read result gate opened with no enable condition")
	$(call gating_case,gating_read_select_reset,"cycle [0-9]*: read result gate opened with no enable condition")
	tclsh tests/cases/break_scan_chain.tcl $$(scripts/stage_netlist.sh arf_partition $(CHECK_STAGE)) $(CHECK_CASES)/arf_partition.broken.v
	NETLIST_OVERRIDE=$(CHECK_CASES)/arf_partition.broken.v STAGE=$(CHECK_STAGE) CHECK_FOLDER=$(CHECK_CASES)/scan \
	  scripts/scan_shift_sim.sh > $(CHECK_CASES)/scan.log 2>&1 || true
	$(call expect_failure,scan,"bits compared. [1-9][0-9]* wrong")
	sed 's/-period 943 /-period 300 /' constraints/cleburne_arf.func.sdc > $(CHECK_CASES)/constraints/cleburne_arf.func.sdc
	cp constraints/cleburne_arf.shift.sdc $(CHECK_CASES)/constraints/
	CHECK_CONSTRAINTS=$(CHECK_CASES)/constraints STAGE=$(CHECK_STAGE) CHECK_FOLDER=$(CHECK_CASES)/flat_timing \
	  scripts/flat_timing.sh > $(CHECK_CASES)/flat_timing.log 2>&1 || true
	$(call expect_failure,flat_timing,"flat_timing func SS setup FAIL: worst setup slack")
	tclsh tests/cases/open_clock_gates.tcl $$(scripts/stage_netlist.sh arf_partition $(CHECK_STAGE)) $(CHECK_CASES)/arf_partition.open_gates.v
	PARTITION_NETLIST=$(CHECK_CASES)/arf_partition.open_gates.v STAGE=$(CHECK_STAGE) CHECK_FOLDER=$(CHECK_CASES)/power \
	  scripts/power_windows.sh > $(CHECK_CASES)/power.log 2>&1 || true
	$(call expect_failure,power,"power_windows FAIL: the workload run failed on the netlists")
	SIGNOFF_FOLDER=tests/cases/signoff NETLISTS="tests/cases/targets_top.v tests/cases/targets_partition.v" \
	  POWER_SUMMARY=tests/cases/power_over_budget.txt FLOORPLAN_REPORT=tests/cases/floorplan_wide_channel.txt \
	  WORKLOAD_LOG=tests/cases/workload_slow_drain.log STAGE=signoff tclsh scripts/check_targets.tcl > $(CHECK_CASES)/targets.log 2>&1 || true
	$(call expect_failure,targets,"check_targets FAIL: 10 of 10 targets missed or not found")
