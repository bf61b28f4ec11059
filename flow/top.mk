TOP_LEVEL := cleburne_arf
TOP_BUILD := build/$(TOP_LEVEL)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_ENV := LEVEL=$(TOP_LEVEL) OUT=$(TOP_BUILD) KIT_DIR=$(TOP_BUILD)/kit
TOP_SESSION := flow/common.tcl flow/settings/asap7.tcl flow/settings/$(TOP_LEVEL).tcl

PARTITION_BUILD := build/arf_partition
PARTITION_VIEWS := $(PARTITION_BUILD)/views
PARTITION_ENV := LEVEL=arf_partition OUT=$(PARTITION_BUILD) KIT_DIR=$(PARTITION_BUILD)/kit

# the partition stage that the views come from, and whether it has its clock tree yet
ABSTRACT_SOURCE ?= 4_place
ABSTRACT_CLOCK ?= ideal
ABSTRACT_ENV := $(PARTITION_ENV) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_CLOCK=$(ABSTRACT_CLOCK)
ABSTRACT_INPUTS := $(PARTITION_BUILD)/$(ABSTRACT_SOURCE).odb flow/top/abstract.tcl constraints/arf_partition.func.sdc \
  flow/common.tcl flow/settings/asap7.tcl flow/settings/arf_partition.tcl

TOP_TARGETS := top-abstract top-floorplan top-pdn top-place top-bumps check-floorplan-top
.PHONY: $(TOP_TARGETS)

ifneq ($(LEVEL),$(TOP_LEVEL))

top-abstract: $(PARTITION_VIEWS)/arf_partition.lef $(foreach corner,ss tt ff,$(PARTITION_VIEWS)/arf_partition_$(corner).lib)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb

# partition views
# each corner is written in a session of its own, since with several corners loaded every view
# gets the slow corner's clock-to-output
$(PARTITION_VIEWS)/arf_partition.lef: $(ABSTRACT_INPUTS)
	@mkdir -p $(PARTITION_BUILD)/logs
	$(ABSTRACT_ENV) VIEW=lef $(OPENROAD) flow/top/abstract.tcl > $(PARTITION_BUILD)/logs/abstract_lef.log 2>&1 \
	  || { tail -n 20 $(PARTITION_BUILD)/logs/abstract_lef.log; exit 1; }

$(PARTITION_VIEWS)/arf_partition_%.lib: $(ABSTRACT_INPUTS) | $(PARTITION_BUILD)/kit/unpacked
	@mkdir -p $(PARTITION_BUILD)/logs
	$(ABSTRACT_ENV) VIEW=$* $(OPENROAD) flow/top/abstract.tcl > $(PARTITION_BUILD)/logs/abstract_$*.log 2>&1 \
	  || { tail -n 20 $(PARTITION_BUILD)/logs/abstract_$*.log; exit 1; }

# netlist
# synthesis and scan of the top run at its own level, with the partition as a black box
$(TOP_BUILD)/1_scan.v: $(PARTITION_VIEWS)/arf_partition.lef FORCE
	$(MAKE) LEVEL=$(TOP_LEVEL) scan

# stages
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_scan.v $(PARTITION_VIEWS)/arf_partition.lef flow/top/floorplan.tcl $(TOP_SESSION)
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/floorplan.tcl > $(TOP_LOGS)/floorplan.log 2>&1 || { tail -n 20 $(TOP_LOGS)/floorplan.log; exit 1; }
	@cat $(TOP_BUILD)/reports/floorplan.txt

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SESSION)
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/pdn.tcl > $(TOP_LOGS)/pdn.log 2>&1 || { tail -n 20 $(TOP_LOGS)/pdn.log; exit 1; }

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(PARTITION_VIEWS)/arf_partition_ss.lib flow/top/place.tcl \
    constraints/$(TOP_LEVEL).func.sdc $(TOP_SESSION)
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(OPENROAD) flow/top/place.tcl > $(TOP_LOGS)/place.log 2>&1 || { tail -n 20 $(TOP_LOGS)/place.log; exit 1; }
	@cat $(TOP_BUILD)/reports/place_summary.txt

# bump positions
# the generated list is committed, so that the sign-off configuration can take it as its sources
top-bumps: $(TOP_BUILD)/3_pdn.odb flow/top/bumps.tcl
	$(TOP_ENV) $(OPENROAD) flow/top/bumps.tcl

# checks
check-floorplan-top: $(TOP_BUILD)/4_place.odb
	$(TOP_ENV) $(OPENROAD) scripts/check_floorplan_top.tcl 2>&1 | grep -v '^\[INFO ODB'

else

# the top's stages read the partition's views, so they are driven from the partition level
$(TOP_TARGETS):
	$(MAKE) LEVEL=arf_partition $@

endif
