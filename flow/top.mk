TOP_LEVEL := cleburne_arf
TOP_BUILD := build/$(TOP_LEVEL)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_ENV := LEVEL=$(TOP_LEVEL) OUT=$(TOP_BUILD) KIT_DIR=$(TOP_BUILD)/kit
top_session = flow/common.tcl $(call stage_settings,$(TOP_LEVEL),$(1))

PARTITION_BUILD := build/arf_partition
PARTITION_VIEWS := $(PARTITION_BUILD)/views
PARTITION_ENV := LEVEL=arf_partition OUT=$(PARTITION_BUILD) KIT_DIR=$(PARTITION_BUILD)/kit

# the partition stage that the views come from, and whether it has its clock tree yet. The final
# partition is taken once it exists, with the insertion delay of its own tree.
ABSTRACT_SOURCE ?= $(if $(wildcard $(PARTITION_BUILD)/6_final.odb),6_final,4_place)
ABSTRACT_CLOCK ?= $(if $(filter 6_final,$(ABSTRACT_SOURCE)),propagated,ideal)
ABSTRACT_ENV := $(PARTITION_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_CLOCK=$(ABSTRACT_CLOCK)
ABSTRACT_INPUTS := $(PARTITION_BUILD)/$(ABSTRACT_SOURCE).odb $(wildcard $(PARTITION_BUILD)/$(ABSTRACT_SOURCE).spef) \
  flow/top/abstract.tcl constraints/arf_partition.func.sdc flow/common.tcl $(call stage_settings,arf_partition,views)

TOP_TARGETS := top-abstract top-floorplan top-pdn top-place top-tree top-cts top-grt top-route top-eco top-hold top-finish top-gds top-views \
  top-bumps top-power-sources check-floorplan-top signoff-top handoff
.PHONY: $(TOP_TARGETS)

ifneq ($(LEVEL),$(TOP_LEVEL))

top-abstract: $(PARTITION_VIEWS)/arf_partition.lef $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/arf_partition_$(corner).lib)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-tree: $(TOP_BUILD)/5_0_tree.odb
top-cts: $(TOP_BUILD)/5_1_cts.odb
top-grt: $(TOP_BUILD)/5_2_grt.odb
top-route: $(TOP_BUILD)/5_3_route.odb
top-eco: $(TOP_BUILD)/5_4_eco.odb
top-hold: $(TOP_BUILD)/5_5_hold.odb
top-finish: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# partition views
# each corner is written in a session of its own, since with several corners loaded every view
# gets the slow corner's clock-to-output
$(eval $(call stamp_at,$(PARTITION_BUILD)/abstract_$(ABSTRACT_SOURCE),$(ABSTRACT_INPUTS)))

$(PARTITION_VIEWS)/arf_partition.lef: $(PARTITION_BUILD)/abstract_$(ABSTRACT_SOURCE).hash
	@mkdir -p $(PARTITION_BUILD)/logs
	$(ABSTRACT_ENV) VIEW=lef $(OPENROAD) flow/top/abstract.tcl > $(PARTITION_BUILD)/logs/abstract_lef.log 2>&1 \
	  || { tail -n 20 $(PARTITION_BUILD)/logs/abstract_lef.log; exit 1; }

$(PARTITION_VIEWS)/arf_partition_%.lib: $(PARTITION_BUILD)/abstract_$(ABSTRACT_SOURCE).hash | $(PARTITION_BUILD)/kit/unpacked
	@mkdir -p $(PARTITION_BUILD)/logs
	$(ABSTRACT_ENV) VIEW=$* $(OPENROAD) flow/top/abstract.tcl > $(PARTITION_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(PARTITION_BUILD)/logs/abstract_$*.log; exit 1; }
	VIEW_LIB=$@ sta -no_init -no_splash -exit flow/top/check_view.tcl 2>&1 | tee -a $(PARTITION_BUILD)/logs/abstract_$*.log \
	  | grep -q '^check_view: .* reads back$$' || { rm -f $@; exit 1; }

# netlist
# synthesis and scan of the top run at its own level, with the partition as a black box
$(TOP_BUILD)/1_scan.v: $(PARTITION_VIEWS)/arf_partition.lef FORCE
	$(MAKE) LEVEL=$(TOP_LEVEL) scan

# stages
# each stage reruns when the content of its inputs changes (the stamps of the Makefile)
TOP_LIBS = $(foreach corner,ss ff,$(PARTITION_VIEWS)/arf_partition_$(corner).lib)
TOP_TIMING = $(call top_session,$(1)) flow/top/corners.tcl flow/top/reports.tcl constraints/$(TOP_LEVEL).func.sdc $(TOP_LIBS)
$(eval $(call stamp_at,$(TOP_BUILD)/floorplan,$(TOP_BUILD)/1_scan.v $(PARTITION_VIEWS)/arf_partition.lef flow/top/floorplan.tcl \
  $(call top_session,floorplan)))
$(eval $(call stamp_at,$(TOP_BUILD)/pdn,$(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(call top_session,pdn)))
$(eval $(call stamp_at,$(TOP_BUILD)/place,$(TOP_BUILD)/3_pdn.odb $(PARTITION_VIEWS)/arf_partition_ss.lib flow/top/place.tcl \
  constraints/$(TOP_LEVEL).func.sdc $(call top_session,place)))
$(eval $(call stamp_at,$(TOP_BUILD)/tree,$(TOP_BUILD)/4_place.odb flow/top/cts.tcl $(call TOP_TIMING,cts)))
$(eval $(call stamp_at,$(TOP_BUILD)/shift,$(TOP_BUILD)/5_0_tree.odb flow/top/shift.tcl flow/top/shift_constraints.tcl \
  constraints/$(TOP_LEVEL).shift.sdc $(call TOP_TIMING,cts)))
$(eval $(call stamp_at,$(TOP_BUILD)/grt,$(TOP_BUILD)/5_1_cts.odb flow/top/global_route.tcl $(call TOP_TIMING,route)))
$(eval $(call stamp_at,$(TOP_BUILD)/route,$(TOP_BUILD)/5_2_grt.odb flow/top/route.tcl $(call top_session,route)))
$(eval $(call stamp_at,$(TOP_BUILD)/eco,$(TOP_BUILD)/5_3_route.odb flow/top/eco.tcl flow/top/eco_apply.tcl $(call TOP_TIMING,finish)))
$(eval $(call stamp_at,$(TOP_BUILD)/hold,$(TOP_BUILD)/5_4_eco.odb $(wildcard flow/top/hold_*.tcl) flow/top/hold_eco.sh flow/top/shift_constraints.tcl \
  constraints/$(TOP_LEVEL).shift.sdc $(PARTITION_VIEWS)/arf_partition_tt.lib $(call TOP_TIMING,finish)))
$(eval $(call stamp_at,$(TOP_BUILD)/finish,$(TOP_BUILD)/5_5_hold.odb flow/top/finish.tcl $(call TOP_TIMING,finish)))
$(eval $(call stamp_at,$(TOP_BUILD)/gds,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt $(PARTITION_BUILD)/6_final.gds))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1 || { tail -n 20 $(TOP_LOGS)/floorplan.log; exit 1; }
	@cat $(TOP_BUILD)/reports/floorplan.txt

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl > $(TOP_LOGS)/pdn.log 2>&1 || { tail -n 20 $(TOP_LOGS)/pdn.log; exit 1; }

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/place.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/place.tcl > $(TOP_LOGS)/place.log 2>&1 || { tail -n 20 $(TOP_LOGS)/place.log; exit 1; }
	@cat $(TOP_BUILD)/reports/place_summary.txt

# clock tree, routing and finish
# every stage from the tree on is timed at the slow and fast corners with the partition's views
$(TOP_BUILD)/5_0_tree.odb: $(TOP_BUILD)/tree.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/cts.tcl > $(TOP_LOGS)/cts.log 2>&1 || { tail -n 20 $(TOP_LOGS)/cts.log; exit 1; }
	@cat $(TOP_BUILD)/reports/cts_summary.txt $(TOP_BUILD)/reports/cts_clock.txt

# the tree's stage ends with a session in shift mode, which balances scan_clk and repairs hold there
$(TOP_BUILD)/5_1_cts.odb: $(TOP_BUILD)/shift.hash
	$(TOP_ENV) $(OPENROAD) flow/top/shift.tcl > $(TOP_LOGS)/shift.log 2>&1 || { tail -n 20 $(TOP_LOGS)/shift.log; exit 1; }
	@cat $(TOP_BUILD)/reports/cts_shift.txt

$(TOP_BUILD)/5_2_grt.odb: $(TOP_BUILD)/grt.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/global_route.tcl > $(TOP_LOGS)/grt.log 2>&1 || { tail -n 20 $(TOP_LOGS)/grt.log; exit 1; }
	@grep -i overflow $(TOP_BUILD)/reports/grt.log | tail -n 3
	@cat $(TOP_BUILD)/reports/grt_summary.txt

$(TOP_BUILD)/5_3_route.odb: $(TOP_BUILD)/route.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/route.tcl > $(TOP_LOGS)/route.log 2>&1 || { tail -n 20 $(TOP_LOGS)/route.log; exit 1; }
	@cat $(TOP_BUILD)/reports/route_summary.txt

# the ECO's timing session writes a list of threshold voltage swaps, which a second session makes
# on the routed database, since extraction drops the router's patches
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/eco.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/eco.tcl > $(TOP_LOGS)/eco.log 2>&1 || { tail -n 20 $(TOP_LOGS)/eco.log; exit 1; }
	$(TOP_ENV) $(OPENROAD) flow/top/eco_apply.tcl > $(TOP_LOGS)/eco_apply.log 2>&1 || { tail -n 20 $(TOP_LOGS)/eco_apply.log; exit 1; }
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# the hold ECO: each corner's tables and options in sessions of their own, the choice over the corners,
# and a session that puts the cells on the routed database and routes their nets, in passes
# (flow/top/hold_eco.sh); the last pass writes 5_5_hold.odb
$(TOP_BUILD)/5_5_hold.odb: $(TOP_BUILD)/hold.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) OPENROAD="$(OPENROAD)" CORNERS="ss tt ff" flow/top/hold_eco.sh

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/finish.hash
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/finish.tcl > $(TOP_LOGS)/finish.log 2>&1 || { tail -n 20 $(TOP_LOGS)/finish.log; exit 1; }
	@cat $(TOP_BUILD)/reports/final_summary.txt $(TOP_BUILD)/reports/final_clock.txt

# gds
# cells stay instances of the kit's layouts, and the partition's own GDS is merged in
KIT_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the technology file names its LEFs from the DEF's folder, or the GDS loses its vias
$(TOP_BUILD)/klayout.lyt: $(PARTITION_VIEWS)/arf_partition.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) $< --reference-dir $(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/gds.hash
	klayout -zz -rd design_name=$(TOP_LEVEL) -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(KIT_GDS) $(PARTITION_BUILD)/6_final.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_LOGS)/gds.log 2>&1 || { tail -n 20 $(TOP_LOGS)/gds.log; rm -f $@; exit 1; }

# macro views
# the macro's own abstract and timing views, one corner a session as for the partition
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_ENV := $(TOP_ENV) ABSTRACT_SOURCE=6_final ABSTRACT_CLOCK=propagated

top-views: $(TOP_VIEWS)/$(TOP_LEVEL).lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/$(TOP_LEVEL)_$(corner).lib)

$(TOP_VIEWS)/$(TOP_LEVEL).lef: $(TOP_BUILD)/6_final.odb flow/top/abstract.tcl
	$(TOP_VIEW_ENV) VIEW=lef $(OPENROAD) flow/top/abstract.tcl > $(TOP_LOGS)/abstract_lef.log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/abstract_lef.log; exit 1; }

$(TOP_VIEWS)/$(TOP_LEVEL)_%.lib: $(TOP_BUILD)/6_final.odb flow/top/abstract.tcl $(PARTITION_VIEWS)/arf_partition_%.lib
	$(TOP_VIEW_ENV) VIEW=$* $(OPENROAD) flow/top/abstract.tcl > $(TOP_LOGS)/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/abstract_$*.log; exit 1; }
	VIEW_LIB=$@ sta -no_init -no_splash -exit flow/top/check_view.tcl 2>&1 | tee -a $(TOP_LOGS)/abstract_$*.log \
	  | grep -q '^check_view: .* reads back$$' || { rm -f $@; exit 1; }

# sign-off
# the run takes the final partition views, and the partition's own run must have passed drc and
# lvs on the same GDS before the top can trust it
signoff-top:
	$(MAKE) top-abstract top-gds ABSTRACT_SOURCE=6_final ABSTRACT_CLOCK=propagated
	$(MAKE) top-bumps
	$(MAKE) top-power-sources
	signoff run signoff/$(TOP_LEVEL).toml --out build/signoff/$(TOP_LEVEL) --record

# hand-off
# the views of both levels from the final databases and the sign-off runs of this build, gathered
# with their manifest in build/handoff (HANDOFF_RUN names the run)
handoff:
	$(MAKE) top-abstract top-views top-gds ABSTRACT_SOURCE=6_final ABSTRACT_CLOCK=propagated
	scripts/handoff.sh

# bump positions
# the generated list is committed, so that the sign-off configuration can take it as its sources
top-bumps: $(TOP_BUILD)/3_pdn.odb flow/top/bumps.tcl
	$(TOP_ENV) $(OPENROAD) flow/top/bumps.tcl

# the list is pasted as the [power] table, after the full-load window of the workload run, and ends
# the configuration
top-power-sources: flow/top/bumps.toml
	sed -i '/^\[power\]$$/,$$d' signoff/$(TOP_LEVEL).toml
	{ echo '[power]'; echo 'from_ns = "full_start_ns"'; echo 'to_ns = "full_end_ns"'; cat flow/top/bumps.toml; } \
	  >> signoff/$(TOP_LEVEL).toml

# checks
check-floorplan-top: $(TOP_BUILD)/4_place.odb
	$(TOP_ENV) $(OPENROAD) scripts/check_floorplan_top.tcl 2>&1 | grep -v '^\[INFO ODB'

else

# the top's stages read the partition's views, so they are driven from the partition level
$(TOP_TARGETS):
	$(MAKE) LEVEL=arf_partition $@

endif
