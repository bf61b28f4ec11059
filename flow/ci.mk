.PHONY: ci sim

# the README's test command
ci:
	scripts/ci.sh

# the bench's twelve runs on the RTL, with the project's own kit-cell models
SIM_OUT := build/sim
SIM_RUNS := "+test=workload +seed=1" "+test=idle +seed=1" "+test=quarter +seed=1" "+test=random +seed=1" \
	"+test=ownership +seed=1" "+test=errors +seed=1" "+test=reset_core +seed=1" "+test=reset_apb +seed=1" \
	"+test=apb +seed=1" "+test=gating +seed=1" "+test=random +seed=2" "+test=contention +seed=3"

sim:
	@mkdir -p $(SIM_OUT)
	verilator --binary --timing -j 8 -Wno-fatal --top-module arf_tb -Mdir $(SIM_OUT)/obj -o arf_tb \
	  $$(python3 -c "import json; print(' '.join(json.load(open('designs/cleburne_arf.json'))['files']))") \
	  tb/kit_cells.sv tb/arf_model.sv tb/arf_tb.sv > $(SIM_OUT)/build.log 2>&1 || { tail -n 20 $(SIM_OUT)/build.log; exit 1; }
	@failed=0; for run in $(SIM_RUNS); do \
	  $(SIM_OUT)/obj/arf_tb $$run +period_ns=0.943 > $(SIM_OUT)/run.log 2>&1; \
	  if [ "$$(tail -n 5 $(SIM_OUT)/run.log | grep -c '^BENCH PASS')" = 1 ] && ! grep -q 'BENCH FAIL' $(SIM_OUT)/run.log; then \
	    echo "PASS $$run"; else echo "FAIL $$run"; grep -m 3 'BENCH FAIL' $(SIM_OUT)/run.log; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]
