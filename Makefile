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

.PHONY: all setup slice top synth floorplan pdn place abstract cts grt route check-floorplan clean FORCE
.PHONY: ci lock function early early-mbin_slice early-mbin_top
.PHONY: check-pins check-faults check-faults-floorplan four-state early-mbin_top-synth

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

# Clock tree and routing of the slice
ROUTE_TIMEOUT ?= 3h

build/mbin_slice/cts.sha: build/mbin_slice/place.odb $(SLICE_SDC) flow/cts.tcl $(FLOW_COMMON) flow/mbin_slice.tcl FORCE
	@$(STAMP) $@ "$(SIGNOFF_MODE)" $(filter-out FORCE,$^)

build/mbin_slice/cts.odb: build/mbin_slice/cts.sha
	$(call run_stage,mbin_slice,cts,env LEVEL=mbin_slice SDC_FILE=$(SLICE_SDC) $(OPENROAD) flow/cts.tcl)

build/mbin_slice/grt.sha: build/mbin_slice/cts.odb $(SLICE_SDC) flow/route.tcl $(FLOW_COMMON) flow/mbin_slice.tcl FORCE
	@$(STAMP) $@ "$(SIGNOFF_MODE)" $(filter-out FORCE,$^)

build/mbin_slice/grt.odb: build/mbin_slice/grt.sha
	$(call run_stage,mbin_slice,grt,env LEVEL=mbin_slice SDC_FILE=$(SLICE_SDC) ROUTE_STAGE=grt $(OPENROAD) flow/route.tcl)

build/mbin_slice/route.sha: build/mbin_slice/grt.odb $(SLICE_SDC) flow/route.tcl $(FLOW_COMMON) flow/mbin_slice.tcl FORCE
	@$(STAMP) $@ "$(SIGNOFF_MODE)" $(filter-out FORCE,$^)

build/mbin_slice/route.odb: build/mbin_slice/route.sha
	$(call run_stage,mbin_slice,route,env LEVEL=mbin_slice SDC_FILE=$(SLICE_SDC) ROUTE_STAGE=route timeout $(ROUTE_TIMEOUT) $(OPENROAD) flow/route.tcl)

# Stage shortcuts for the slice
synth: build/mbin_slice/synth.v
floorplan: build/mbin_slice/floorplan.odb
pdn: build/mbin_slice/pdn.odb
place: build/mbin_slice/place.odb
abstract: build/mbin_slice/abstract.done
cts: build/mbin_slice/cts.odb
grt: build/mbin_slice/grt.odb
route: build/mbin_slice/route.odb

# Floorplan and scan targets on the placed databases
check-floorplan: check-floorplan-mbin_slice

check-floorplan-%: build/%/place.odb
	env LEVEL=$* $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off checks on the sources
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 12
FUNCTION_CHECKS ?= lock,design,bench,mutants

lock:
	$(SIGNOFF) lock

# Both levels side by side, each with half the cores
function:
	$(MAKE) -j2 function-mbin_slice function-mbin_top SIGNOFF_JOBS=7

function-%:
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

# Constraints and taps before routing, on each placed level
early: early-mbin_slice early-mbin_top

early-mbin_slice: build/mbin_slice/place.odb
	$(SIGNOFF) run signoff/mbin_slice.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/mbin_slice.early

early-mbin_top: build/mbin_top/place.odb
	$(SIGNOFF) run signoff/mbin_top.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/mbin_top.early

early-mbin_top-synth: build/mbin_top/synth.v build/mbin_slice/abstract.done
	$(SIGNOFF) run signoff/mbin_top.toml --early $< -j $(SIGNOFF_JOBS) --out build/signoff/mbin_top.early

# Abstract pin test: R0 and MX for the slice copies in the top
check-pins: build/mbin_slice/abstract.done
	python3 scripts/check_abstract_pins.py build/mbin_slice/mbin_slice.lef --macro mbin_slice --orient R0,MX

# Own checks seen failing on bad inputs
check-faults:
	@echo "== pin test on a top outline that is an even multiple of 0.216 um (must fail)"
	@! python3 scripts/check_abstract_pins.py tests/cases/pins_off_track_my.lef --orient R0,MX,MY,R180
	@echo "== pin test on a good outline (must pass)"
	python3 scripts/check_abstract_pins.py tests/cases/pins_on_track.lef --orient R0,MX,MY,R180
	@echo "== macro-set check on a netlist naming the withdrawn macro (must fail)"
	@! scripts/check_macro_set.sh tests/cases/withdrawn_macro.v
	@echo "check-faults: every own check failed on its bad input"

check-faults-floorplan: build/mbin_slice/place.odb
	@echo "== floorplan check with a utilization ceiling below the placed figure (must fail)"
	@! env LEVEL=mbin_slice CHECK_SETTINGS=tests/cases/floorplan_low_ceiling.tcl $(OPENROAD) scripts/check_floorplan.tcl
	@echo "== floorplan check with routing up to M7 in the slice (must fail)"
	@! env LEVEL=mbin_slice CHECK_SETTINGS=tests/cases/floorplan_route_m7.tcl $(OPENROAD) scripts/check_floorplan.tcl
	@echo "check-faults-floorplan: the floorplan check failed on both bad settings"

# Continuous integration: sources, the slice through placement, constraints of both levels
ci: lock check-faults function slice check-floorplan-mbin_slice check-faults-floorplan check-pins early-mbin_slice early-mbin_top-synth

clean:
	rm -rf build/mbin_slice build/mbin_top build/platform

FORCE:

# Scan shift through each level's own chains
.PHONY: scan-shift-mbin_slice scan-shift-mbin_top scan-shift-fault

scan-shift-mbin_slice: build/mbin_slice/place.odb
	scripts/scan_shift.sh mbin_slice 0:15

scan-shift-mbin_top: build/mbin_top/place.odb
	scripts/scan_shift.sh mbin_top 64:87

# Cut slice chain 3 at its input (must fail on that chain)
scan-shift-fault: build/mbin_slice/place.odb
	@mkdir -p build/scan/fault
	sed 's/\.SI(scan_in\[3\])/.SI(1'"'"'b0)/' build/mbin_slice/place.v > build/scan/fault/place.v
	@grep -q "\.SI(1'b0)" build/scan/fault/place.v || { echo "scan-shift-fault: no chain cut"; exit 1; }
	@! scripts/scan_shift.sh mbin_slice 0:15 build/scan/fault/place.v fault
	@grep -q '^chain 3: .*FAIL' build/scan/fault/vvp.log || { echo "scan-shift-fault: chain 3 not reported"; exit 1; }
	@echo "scan-shift-fault: the scan shift failed on the cut chain"
