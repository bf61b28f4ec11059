SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
LEVEL ?= arf_partition
BUILD ?= build/$(LEVEL)
LOGS := $(BUILD)/logs
KIT := $(BUILD)/kit

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
TCLSH ?= tclsh

export LEVEL
export OUT := $(BUILD)
export KIT_DIR := $(KIT)
export QT_QPA_PLATFORM := offscreen
export SYNTH_FILES := $(shell $(TCLSH) flow/design_files.tcl $(LEVEL))

# settings by stage: each stage reads the kit's, the level's loader and the level's files up to
# its own stage, so a change in a later stage's file leaves the earlier stages as they are
STAGE_ORDER := level synth floorplan pdn place cts route finish views
upto = $(if $(filter $(1),$(firstword $(2))),$(1),$(firstword $(2)) $(call upto,$(1),$(wordlist 2,$(words $(2)),$(2))))
stage_settings = flow/settings/asap7.tcl flow/settings/$(1).tcl \
  $(wildcard $(foreach part,$(call upto,$(2),$(STAGE_ORDER)),flow/settings/$(1)/$(part).tcl))
SETTINGS := flow/settings/asap7.tcl flow/settings/$(LEVEL).tcl $(wildcard flow/settings/$(LEVEL)/*.tcl)
session = flow/common.tcl $(call stage_settings,$(LEVEL),$(1))
CONSTRAINTS := constraints/$(LEVEL).func.sdc

.PHONY: all synth scan floorplan pdn place cts route finish gds views signoff signoff-partition check-floorplan ci-flow pins clean-level FORCE
.DELETE_ON_ERROR:

all: finish

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish gds: $(BUILD)/6_final.gds

# content stamps
# a stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes, not when a file is touched
# stamp_at: the stamp file (without .hash) and the inputs it hashes
define stamp_at
$(1).hash: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
stamp = $(call stamp_at,$(BUILD)/$(1),$(2))

$(eval $(call stamp,kit,flow/settings/asap7.tcl))
$(eval $(call stamp,synth,$(SYNTH_FILES) flow/synth.tcl $(call stage_settings,$(LEVEL),synth) $(BUILD)/kit.hash))
$(eval $(call stamp,scan,$(BUILD)/1_synth.v flow/scan.tcl $(call session,synth)))
$(eval $(call stamp,floorplan,$(BUILD)/1_scan.odb flow/floorplan.tcl constraints/$(LEVEL).pins $(CONSTRAINTS) $(call session,floorplan)))
$(eval $(call stamp,pdn,$(BUILD)/2_floorplan.odb flow/pdn.tcl $(call session,pdn)))
$(eval $(call stamp,place,$(BUILD)/3_pdn.odb flow/place.tcl $(CONSTRAINTS) $(call session,place)))
$(eval $(call stamp,cts,$(BUILD)/4_place.odb flow/cts.tcl flow/clock_skew.tcl flow/scan_order.tcl $(CONSTRAINTS) $(call session,cts)))
$(eval $(call stamp,route,$(BUILD)/4_cts.odb flow/route.tcl $(CONSTRAINTS) $(call session,route)))
$(eval $(call stamp,finish,$(BUILD)/5_route.odb flow/finish.tcl flow/clock_skew.tcl $(CONSTRAINTS) $(call session,finish)))

# kit
# run-time copies of the Liberty files, unpacked because abc reads only plain text
$(KIT)/unpacked: $(BUILD)/kit.hash
	@rm -rf $(KIT) && mkdir -p $(KIT)
	@for file in $$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*; do \
	  case $$file in \
	    *.gz) zcat $$file > $(KIT)/$$(basename $$file .gz) ;; \
	    *) cp $$file $(KIT)/ ;; \
	  esac; \
	done
	@touch $@

# stages
$(BUILD)/1_synth.v: $(BUILD)/synth.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -n 20 $(LOGS)/synth.log; exit 1; }
	@cat $(BUILD)/reports/synth_summary.txt

$(BUILD)/1_scan.odb: $(BUILD)/scan.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || { tail -n 20 $(LOGS)/scan.log; exit 1; }

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || { tail -n 20 $(LOGS)/floorplan.log; exit 1; }
	@cat $(BUILD)/reports/floorplan.txt

$(BUILD)/3_pdn.odb: $(BUILD)/pdn.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || { tail -n 20 $(LOGS)/pdn.log; exit 1; }

$(BUILD)/4_place.odb: $(BUILD)/place.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl > $(LOGS)/place.log 2>&1 || { tail -n 20 $(LOGS)/place.log; exit 1; }
	@cat $(BUILD)/reports/place_summary.txt

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || { tail -n 20 $(LOGS)/cts.log; exit 1; }
	@cat $(BUILD)/reports/cts_summary.txt $(BUILD)/reports/cts_skew.txt

$(BUILD)/5_route.odb: $(BUILD)/route.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/route.tcl > $(LOGS)/route.log 2>&1 || { tail -n 20 $(LOGS)/route.log; exit 1; }
	@cat $(BUILD)/reports/grt_summary.txt $(BUILD)/reports/route_summary.txt

# the final database, its views and the GDS
$(BUILD)/6_final.gds: $(BUILD)/finish.hash | $(KIT)/unpacked
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -n 20 $(LOGS)/finish.log; exit 1; }
	@cat $(BUILD)/reports/final_summary.txt

# sign-off
# a whole run of the partition, from its own flow; it takes about an hour. The run records its
# figures in runs/signoff.csv, as does the top's (CI does not run either)
signoff-partition:
	$(MAKE) LEVEL=arf_partition finish
	signoff run signoff/arf_partition.toml --out build/signoff/arf_partition --record

# hand-off views
# GDS, LEF, Liberty, netlist and SPEF of the level, from its final database
views:
ifeq ($(LEVEL),cleburne_arf)
	$(MAKE) LEVEL=arf_partition top-views top-gds
else
	$(MAKE) LEVEL=arf_partition finish
	$(MAKE) LEVEL=arf_partition top-abstract ABSTRACT_SOURCE=6_final ABSTRACT_CLOCK=propagated
endif
	@ls -1 $(BUILD)/6_final.gds $(BUILD)/6_final.v $(BUILD)/6_final.spef $(BUILD)/views/*.lef $(BUILD)/views/*.lib

# both levels to sign-off, with the power and IR reports of the three workloads
signoff:
	$(MAKE) signoff-partition
	$(MAKE) signoff-top
	$(MAKE) checks
	$(MAKE) workload-ir

# checks
check-floorplan: $(BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO ODB'

ci-flow:
	$(MAKE) LEVEL=arf_partition place
	$(MAKE) LEVEL=arf_partition check-floorplan

# pin order
# the committed order file is generated from the package, so that it follows ROWS
pins: constraints/arf_partition.pins

constraints/arf_partition.pins: rtl/arf_pkg.sv flow/pin_order.tcl
	$(TCLSH) flow/pin_order.tcl rtl/arf_pkg.sv > $@

clean-level:
	rm -rf $(BUILD)

include flow/top.mk
include flow/ci.mk
include model/model.mk
include flow/checks.mk
