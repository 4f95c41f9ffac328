# Mataro-BIN build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
SIGNOFF_MODE ?= func
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME THREADS SIGNOFF_MODE
export QT_QPA_PLATFORM := offscreen

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
STAMP := scripts/stamp.sh

# Sources
LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
SLICE_RTL ?= $(LIB_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
SLICE_SDC ?= constraints/mbin_slice.sdc
TOP_SDC ?= constraints/mbin_top.sdc

FLOW_COMMON := flow/common.tcl flow/checks.tcl
SLICE_VIEWS := build/mbin_slice/mbin_slice.lef $(foreach corner,SS TT FF,build/mbin_slice/mbin_slice_$(corner).lib)

.PHONY: all setup slice top synth floorplan pdn place abstract check-floorplan clean FORCE

all: slice top

setup: build/platform/install.done

slice: build/mbin_slice/place.odb build/mbin_slice/abstract.done

top: build/mbin_top/place.odb

# Run one stage with its log under the level's folder
# $(1) level, $(2) stage, $(3) command
define run_stage
	@echo "== $(1): $(2)"
	@mkdir -p build/$(1)
	@start=$$(date +%s); $(3) > build/$(1)/$(2).log 2>&1 || { tail -40 build/$(1)/$(2).log; echo "$(1): $(2) failed, see build/$(1)/$(2).log"; exit 1; }; \
	  echo "$(1): $(2) took $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/$(2).log
	@grep -E '^(setup|synth|floorplan|pdn|place|abstract|check|report):' build/$(1)/$(2).log || true
endef

# Installed macro set
build/platform/install.sha: scripts/setup_platform.sh FORCE
	@$(STAMP) $@ "$(FLOW_HOME)" scripts/setup_platform.sh

build/platform/install.done: build/platform/install.sha
	scripts/setup_platform.sh build/platform
	@cp $< $@

# Stages of one level
# $(1) level, $(2) RTL files, $(3) SDC file, $(4) inputs from other levels
define level_rules

build/$(1)/synth.sha: $(2) flow/synth.tcl flow/common.tcl flow/$(1).tcl scripts/check_macro_set.sh build/platform/install.done FORCE
	@$$(STAMP) $$@ "$(2)" $$(filter-out FORCE,$$^)

build/$(1)/synth.v: build/$(1)/synth.sha
	$$(call run_stage,$(1),synth,env LEVEL=$(1) RTL_FILES="$(2)" $$(YOSYS) -c flow/synth.tcl)
	scripts/check_macro_set.sh $$@

build/$(1)/floorplan.sha: build/$(1)/synth.v $(3) $(4) flow/floorplan.tcl flow/$(1)_floorplan.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE)" $$(filter-out FORCE,$$^)

build/$(1)/floorplan.odb: build/$(1)/floorplan.sha
	$$(call run_stage,$(1),floorplan,env LEVEL=$(1) SDC_FILE=$(3) $$(OPENROAD) flow/floorplan.tcl)

build/$(1)/pdn.sha: build/$(1)/floorplan.odb $(3) $(4) flow/pdn.tcl flow/$(1)_pdn.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE)" $$(filter-out FORCE,$$^)

build/$(1)/pdn.odb: build/$(1)/pdn.sha
	$$(call run_stage,$(1),pdn,env LEVEL=$(1) SDC_FILE=$(3) $$(OPENROAD) flow/pdn.tcl)

build/$(1)/place.sha: build/$(1)/pdn.odb $(3) $(4) flow/place.tcl flow/scan.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE)" $$(filter-out FORCE,$$^)

build/$(1)/place.odb: build/$(1)/place.sha
	$$(call run_stage,$(1),place,env LEVEL=$(1) SDC_FILE=$(3) $$(OPENROAD) flow/place.tcl)

endef

$(eval $(call level_rules,mbin_slice,$(SLICE_RTL),$(SLICE_SDC),))
$(eval $(call level_rules,mbin_top,$(TOP_RTL),$(TOP_SDC),$(SLICE_VIEWS)))

# Slice views for the top, one session a corner
define abstract_rules

build/mbin_slice/abstract.sha: build/mbin_slice/place.odb $(SLICE_SDC) flow/abstract.tcl $(FLOW_COMMON) flow/mbin_slice.tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE)" $$(filter-out FORCE,$$^)

build/mbin_slice/abstract.done: build/mbin_slice/abstract.sha
	$$(call run_stage,mbin_slice,abstract_SS,env LEVEL=mbin_slice SDC_FILE=$(SLICE_SDC) VIEW_CORNER=SS $$(OPENROAD) flow/abstract.tcl)
	$$(call run_stage,mbin_slice,abstract_TT,env LEVEL=mbin_slice SDC_FILE=$(SLICE_SDC) VIEW_CORNER=TT $$(OPENROAD) flow/abstract.tcl)
	$$(call run_stage,mbin_slice,abstract_FF,env LEVEL=mbin_slice SDC_FILE=$(SLICE_SDC) VIEW_CORNER=FF $$(OPENROAD) flow/abstract.tcl)
	@cp $$< $$@

endef

$(eval $(abstract_rules))

$(SLICE_VIEWS): build/mbin_slice/abstract.done ;

# Stage shortcuts for the slice
synth: build/mbin_slice/synth.v
floorplan: build/mbin_slice/floorplan.odb
pdn: build/mbin_slice/pdn.odb
place: build/mbin_slice/place.odb
abstract: build/mbin_slice/abstract.done

# Floorplan and scan targets on the placed databases
check-floorplan: check-floorplan-mbin_slice

check-floorplan-%: build/%/place.odb
	env LEVEL=$* $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf build/mbin_slice build/mbin_top build/platform

FORCE:
