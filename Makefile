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

.PHONY: all setup slice top synth floorplan pdn place abstract cts grt route eco final slice-gds top-gds check-floorplan clean FORCE
.PHONY: ci lock function early early-mbin_slice early-mbin_top handoff check-pins-top
.PHONY: check-pins check-faults check-faults-floorplan four-state early-mbin_top-synth prove-reset-tree prove-intake-table prove-rx-heads check-faults-assertions clock-trunk-trial check-faults-clock-trunk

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

# Clock tree, routing, fill and GDS of one level
# The timing ECO repairs on the extracted routed wires and routes every signal net again; fill reads its database.
# $(1) level, $(2) SDC file, $(3) views from other levels, $(4) environment, $(5) layouts merged into the GDS, $(6) ECO script
# The top's ECO (flow/eco_keep.tcl) extracts in sessions of its own and follows its repair with an incremental global
# route. It kept the wires of the nets that it did not change (runs/eco_wires.rst) until those routes left violations
# that its passes did not clear; it now routes every signal net again in detail, as the slice's ECO does.
# Each of the top's two ECO rounds routes every signal net again in detail (3,838 s in round 1 of release 1.2.1's
# release build), so the stage takes about 2.5 hours when both rounds run.
ROUTE_TIMEOUT ?= 4h

define layout_rules

build/$(1)/cts.sha: build/$(1)/place.odb $(2) $(3) flow/cts.tcl flow/timing.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE) $(4)" $$(filter-out FORCE,$$^)

build/$(1)/cts.odb: build/$(1)/cts.sha
	$$(call run_stage,$(1),cts,env LEVEL=$(1) SDC_FILE=$(2) $(4) $$(OPENROAD) flow/cts.tcl)

build/$(1)/grt.sha: build/$(1)/cts.odb $(2) $(3) flow/grt.tcl flow/timing.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE) $(4)" $$(filter-out FORCE,$$^)

build/$(1)/grt.odb: build/$(1)/grt.sha
	$$(call run_stage,$(1),grt,env LEVEL=$(1) SDC_FILE=$(2) $(4) $$(OPENROAD) flow/grt.tcl)

build/$(1)/route.sha: build/$(1)/grt.odb flow/route.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "" $$(filter-out FORCE,$$^)

build/$(1)/route.odb: build/$(1)/route.sha
	$$(call run_stage,$(1),route,env LEVEL=$(1) timeout $$(ROUTE_TIMEOUT) $$(OPENROAD) flow/route.tcl)

build/$(1)/eco.sha: build/$(1)/route.odb $(2) $(3) $(6) flow/electrical.tcl flow/timing.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE) $(4)" $$(filter-out FORCE,$$^)

build/$(1)/eco.odb: build/$(1)/eco.sha
	$$(call run_stage,$(1),eco,env LEVEL=$(1) SDC_FILE=$(2) $(4) timeout $$(ROUTE_TIMEOUT) $$(OPENROAD) $(6))

build/$(1)/final.sha: build/$(1)/eco.odb $(2) $(3) flow/final.tcl flow/electrical.tcl flow/timing.tcl $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE) $(4)" $$(filter-out FORCE,$$^)

build/$(1)/final.odb: build/$(1)/final.sha
	$$(call run_stage,$(1),final,env LEVEL=$(1) SDC_FILE=$(2) $(4) $$(OPENROAD) flow/final.tcl)

build/$(1)/gds.sha: build/$(1)/final.odb $(5) scripts/stream_gds.sh FORCE
	@$$(STAMP) $$@ "$(5)" $$(filter-out FORCE,$$^)

build/$(1)/final.gds: build/$(1)/gds.sha
	$$(call run_stage,$(1),gds,scripts/stream_gds.sh $(1) $(5))

endef

SLICE_FINAL_VIEWS := build/mbin_slice/views/mbin_slice.lef \
  $(foreach corner,SS TT FF,build/mbin_slice/views/mbin_slice_$(corner).lib build/mbin_slice/views/mbin_slice_$(corner)_early.lib)

$(eval $(call layout_rules,mbin_slice,$(SLICE_SDC),,,,flow/eco.tcl))
$(eval $(call layout_rules,mbin_top,$(TOP_SDC),$(SLICE_FINAL_VIEWS),SLICE_VIEWS=build/mbin_slice/views,build/mbin_slice/views/mbin_slice.lef build/mbin_slice/final.gds,flow/eco_keep.tcl))

# The top's clock trunk, which flow/mbin_top.tcl builds in place of the builder's whole tree
build/mbin_top/cts.sha: flow/clock_trunk.tcl

# Views of each routed and extracted level, one session a corner, then the late and early clock-to-output tables
# measured on the routed level at each load (flow/view_tables.py), which rewrite LEVEL_CORNER.lib and write
# LEVEL_CORNER_early.lib
# $(1) level, $(2) SDC file, $(3) environment, $(4) options of the tables
define view_rules

build/$(1)/views.sha: build/$(1)/final.odb $(2) flow/abstract.tcl \
  flow/view_tables.tcl flow/view_tables.py $(FLOW_COMMON) flow/$(1).tcl FORCE
	@$$(STAMP) $$@ "$(SIGNOFF_MODE) $(3) $(4)" $$(filter-out FORCE,$$^)

build/$(1)/views.done: build/$(1)/views.sha
	$$(call run_stage,$(1),views_SS,env LEVEL=$(1) SDC_FILE=$(2) $(3) VIEW_SOURCE=final VIEW_CORNER=SS $$(OPENROAD) flow/abstract.tcl)
	$$(call run_stage,$(1),views_TT,env LEVEL=$(1) SDC_FILE=$(2) $(3) VIEW_SOURCE=final VIEW_CORNER=TT $$(OPENROAD) flow/abstract.tcl)
	$$(call run_stage,$(1),views_FF,env LEVEL=$(1) SDC_FILE=$(2) $(3) VIEW_SOURCE=final VIEW_CORNER=FF $$(OPENROAD) flow/abstract.tcl)
	$$(call run_stage,$(1),view_tables,python3 flow/view_tables.py --level $(1) --build build/$(1) --views build/$(1)/views \
	  --jobs $(THREADS) $(4))
	@grep '^view_tables: $(1) [A-Z]*:' build/$(1)/view_tables.log
	@cp $$< $$@

endef

$(eval $(call view_rules,mbin_slice,$(SLICE_SDC),,))
$(eval $(call view_rules,mbin_top,$(TOP_SDC),SLICE_VIEWS=build/mbin_slice/views,--slice-views build/mbin_slice/views))

# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
# HANDOFF_SOURCE names the run and HANDOFF_COMMIT the commit whose constraints and flow scripts made it; a run other
# than build/ goes to a folder of its own, for example
#   make handoff HANDOFF_SOURCE=/var/cache/mataro-bin/snap_c1fd432 HANDOFF_COMMIT=c1fd432 HANDOFF=build/handoff_c1fd432
HANDOFF_SOURCE ?= build
HANDOFF_COMMIT ?=
HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work/$(notdir $(HANDOFF))
HANDOFF_TREE := $(if $(HANDOFF_COMMIT),$(HANDOFF_WORK)/tree,.)
HANDOFF_TREE_DONE := $(if $(HANDOFF_COMMIT),$(HANDOFF_WORK)/tree.done)
HANDOFF_RUN := env HANDOFF_PLATFORM=$(abspath $(HANDOFF_SOURCE)/platform) SLICE_VIEWS=$(abspath $(HANDOFF_SOURCE)/mbin_slice/views)
HANDOFF_LOGS = $(abspath $(HANDOFF_WORK))
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_OBS_mbin_slice := M1,M2,M3,M4,M5,M6
HANDOFF_OBS_mbin_top := M1,M2,M3,M4,M5,M6,M7
HANDOFF_SUPPLY_mbin_slice := M6
HANDOFF_SUPPLY_mbin_top := M9,M8
HANDOFF_VIEWS := $(HANDOFF)/mbin_top.gds $(HANDOFF)/mbin_slice.gds \
  $(foreach level,mbin_slice mbin_top,$(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v $(HANDOFF)/$(level).spef \
    $(foreach corner,SS TT FF,$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner)_early.lib) \
    $(foreach mode,func shift,$(HANDOFF)/$(level)_$(mode).sdc))

# Build every view, then compare the timing models with the routed levels
handoff: $(HANDOFF)/MANIFEST
	$(MAKE) check-models MODEL_SOURCE=$(HANDOFF_SOURCE) MODEL_OUT=$(HANDOFF_WORK)/models

# Constraints and flow scripts of the named commit
$(HANDOFF_WORK)/tree.done:
	@rm -rf $(HANDOFF_WORK)/tree && mkdir -p $(HANDOFF_WORK)/tree
	git archive $(HANDOFF_COMMIT) constraints flow scripts/stamp.sh scripts/stream_gds.sh | tar -x -C $(HANDOFF_WORK)/tree
	git rev-parse $(HANDOFF_COMMIT) > $@

# Views of one level
# $(1) level
define handoff_rules

$(HANDOFF)/$(1).lef: $(HANDOFF_SOURCE)/$(1)/views.done scripts/handoff_check_lef.py
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE)/$(1)/views/$(1).lef $$@
	python3 scripts/handoff_check_lef.py $$@ --macro $(1) --tech-lef $(TECH_LEF) \
	  --obs $(HANDOFF_OBS_$(1)) --supply $(HANDOFF_SUPPLY_$(1))

$(HANDOFF)/$(1)_%.lib: $(HANDOFF_SOURCE)/$(1)/views.done
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_SOURCE)/$(1)/views/$(1)_$$*.lib $$@
	@grep -q '^ *library *( *$(1)_$$* *)' $$@ || { echo "handoff: $$@ is not the $$* view"; exit 1; }

$(HANDOFF_SOURCE)/$(1)/final.v $(HANDOFF_SOURCE)/$(1)/final.spef: $(HANDOFF_SOURCE)/$(1)/final.odb ;

$(HANDOFF)/$(1).v: $(HANDOFF_SOURCE)/$(1)/final.v
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1).spef: $(HANDOFF_SOURCE)/$(1)/final.spef
	@mkdir -p $(HANDOFF)
	cp $$< $$@

$(HANDOFF)/$(1)_%.sdc: $(HANDOFF_SOURCE)/$(1)/final.odb $(HANDOFF_SOURCE)/$(1)/final.spef $(HANDOFF_TREE_DONE) \
  scripts/handoff_sdc.tcl scripts/handoff_sdc_check.tcl $(HANDOFF)/$(1).v $(HANDOFF)/$(1).spef $(HANDOFF)/mbin_slice_SS.lib
	@mkdir -p $(HANDOFF_WORK)
	cd $(HANDOFF_TREE) && $(HANDOFF_RUN) LEVEL=$(1) BUILD_DIR=$(abspath $(HANDOFF_SOURCE)/$(1)) SIGNOFF_MODE=$$* \
	  SDC_FILE=constraints/$(1).sdc HANDOFF_SDC=$$(abspath $$@) HANDOFF_ENDPOINTS=$$(HANDOFF_LOGS)/$(1)_$$*.untimed \
	  $$(OPENROAD) $(CURDIR)/scripts/handoff_sdc.tcl > $$(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)_$$*_sdc.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/$(1)_$$*_sdc.log
	$(HANDOFF_RUN) LEVEL=$(1) HANDOFF=$(HANDOFF) SIGNOFF_MODE=$$* CHECK_SDC=$$@ HANDOFF_ENDPOINTS=$(HANDOFF_WORK)/$(1)_$$*.untimed \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$(1)_$$*_check.log 2>&1 \
	  || { grep '^sdc check' $(HANDOFF_WORK)/$(1)_$$*_check.log; exit 1; }
	@grep '^sdc check' $(HANDOFF_WORK)/$(1)_$$*_check.log
	$(HANDOFF_RUN) LEVEL=$(1) HANDOFF=$(HANDOFF) SIGNOFF_MODE=$$* CHECK_SDC=$$@ HANDOFF_ENDPOINTS=$(HANDOFF_WORK)/$(1)_$$*.untimed \
	  ICG_CONDITION=dropped LIBERTY_COPY=$(HANDOFF_WORK)/liberty_$(1)_$$* \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$(1)_$$*_check_dropped.log 2>&1 \
	  || { grep '^sdc check' $(HANDOFF_WORK)/$(1)_$$*_check_dropped.log; exit 1; }
	@grep '^sdc check' $(HANDOFF_WORK)/$(1)_$$*_check_dropped.log

endef
$(foreach level,mbin_slice mbin_top,$(eval $(call handoff_rules,$(level))))

$(HANDOFF)/mbin_slice.gds: $(HANDOFF_SOURCE)/mbin_slice/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Check the slices merged into the top's layout, then hand off the layout that sign-off read
$(HANDOFF)/mbin_top.gds: $(HANDOFF_SOURCE)/mbin_top/final.gds $(HANDOFF_SOURCE)/mbin_slice/final.gds scripts/handoff_gds.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_gds.py $< $(HANDOFF_SOURCE)/mbin_slice/final.gds
	cp $< $@

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) $(foreach level,mbin_slice mbin_top,$(HANDOFF_SOURCE)/$(level)/final.odb) \
  scripts/handoff_manifest.sh scripts/handoff_stamps.sh $(HANDOFF_TREE_DONE)
	scripts/handoff_manifest.sh $(HANDOFF_SOURCE) $(HANDOFF) "$(HANDOFF_COMMIT)" $(HANDOFF_TREE)

# Pin test and LEF check of each level's abstract, the file that sign-off reads and the hand-off copies
# The top is tested in every orientation, the slice as the top places it.
check-pins-top: build/mbin_top/views.done
	python3 scripts/check_abstract_pins.py build/mbin_top/views/mbin_top.lef --macro mbin_top --orient R0,MX,MY,R180

check-pins-slice-handoff: build/mbin_slice/views.done
	python3 scripts/check_abstract_pins.py build/mbin_slice/views/mbin_slice.lef --macro mbin_slice --orient R0,MX

.PHONY: check-lef
check-lef: build/mbin_slice/views.done build/mbin_top/views.done
	python3 scripts/handoff_check_lef.py build/mbin_slice/views/mbin_slice.lef --macro mbin_slice --tech-lef $(TECH_LEF) \
	  --obs $(HANDOFF_OBS_mbin_slice) --supply $(HANDOFF_SUPPLY_mbin_slice)
	python3 scripts/handoff_check_lef.py build/mbin_top/views/mbin_top.lef --macro mbin_top --tech-lef $(TECH_LEF) \
	  --obs $(HANDOFF_OBS_mbin_top) --supply $(HANDOFF_SUPPLY_mbin_top)

# Hand-off checks seen failing on bad inputs
.PHONY: check-pins-slice-handoff check-faults-handoff check-faults-handoff-views

# Timing models of both levels against their routed timing, one sta session a level, corner, side and operating point
# MODEL_SOURCE names the build, for example make check-models MODEL_SOURCE=/var/cache/mataro-bin/release_build3
.PHONY: check-models check-faults-models
MODEL_SOURCE ?= build
MODEL_OUT ?= build/models
MODEL_CASES := build/models/cases
MODEL_SLICE_SS := $(MODEL_SOURCE)/mbin_slice/views/mbin_slice_SS.lib
MODEL_SLICE_SS_EARLY := $(MODEL_SOURCE)/mbin_slice/views/mbin_slice_SS_early.lib
MODEL_CHECK := python3 scripts/check_models.py --source $(MODEL_SOURCE)

check-models:
	$(MODEL_CHECK) --out $(MODEL_OUT)

check-faults-models:
	@mkdir -p $(MODEL_CASES)
	@echo "== slice model with the setup arc of bin_valid 50 ps early (must fail)"
	python3 tests/cases/model_arc_moved.py $(MODEL_SLICE_SS) $(MODEL_CASES)/setup_moved.lib --pin bin_valid --arc setup_rising \
	  --shift -50
	@! $(MODEL_CHECK) --out $(MODEL_CASES)/setup_moved --levels mbin_slice --corners SS \
	  --model-lib mbin_slice:SS=$(MODEL_CASES)/setup_moved.lib | tee $(MODEL_CASES)/setup_moved.log
	@grep 'miss: mbin_slice SS: setup of bin_\* inputs (core_clk) is optimistic by [4-9][0-9]\.[0-9] ps at bin_valid' $(MODEL_CASES)/setup_moved.log
	@echo "== slice model with the clock to output arc of len_valid 50 ps late in the late view (must fail)"
	python3 tests/cases/model_arc_moved.py $(MODEL_SLICE_SS) $(MODEL_CASES)/output_moved.lib --pin len_valid --arc rising_edge
	@! $(MODEL_CHECK) --out $(MODEL_CASES)/output_moved --levels mbin_slice --corners SS \
	  --model-lib mbin_slice:SS=$(MODEL_CASES)/output_moved.lib | tee $(MODEL_CASES)/output_moved.log
	@grep 'miss: mbin_slice SS: clock to output max of len_\* outputs (core_clk) is pessimistic by [4-9][0-9]\.[0-9] ps at len_valid' $(MODEL_CASES)/output_moved.log
	@echo "== slice model with the earliest change of flush_valid 50 ps late in the early view (must fail)"
	python3 tests/cases/model_arc_moved.py $(MODEL_SLICE_SS_EARLY) $(MODEL_CASES)/early_moved.lib --pin flush_valid --arc rising_edge
	@! $(MODEL_CHECK) --out $(MODEL_CASES)/early_moved --levels mbin_slice --corners SS \
	  --model-lib mbin_slice:SS:early=$(MODEL_CASES)/early_moved.lib | tee $(MODEL_CASES)/early_moved.log
	@grep 'miss: mbin_slice SS: clock to output min of flush_\* outputs (core_clk) is optimistic by [4-9][0-9]\.[0-9] ps at flush_valid' $(MODEL_CASES)/early_moved.log
	@echo "== build without a routed slice (must fail)"
	@rm -rf $(MODEL_CASES)/empty_build && mkdir -p $(MODEL_CASES)/empty_build
	@! python3 scripts/check_models.py --source $(MODEL_CASES)/empty_build --out $(MODEL_CASES)/empty --levels mbin_slice \
	  --corners SS | tee $(MODEL_CASES)/empty.log
	@grep -q 'models: FAIL, mbin_slice SS routed session .* failed (FLOW-ERROR: .*final.v not found)' $(MODEL_CASES)/empty.log
	@echo "check-faults-models: the model check failed on each moved arc and on a missing build"

HANDOFF_CASES := build/handoff_work/cases

check-faults-handoff:
	@mkdir -p $(HANDOFF_CASES)
	@echo "== pin test on an outline off the manufacturing grid (must fail)"
	@! python3 scripts/check_abstract_pins.py tests/cases/pins_outline_off_grid.lef --orient R0,MX | tee $(HANDOFF_CASES)/outline_off_grid.log
	@grep -q 'miss: outline off the manufacturing grid' $(HANDOFF_CASES)/outline_off_grid.log
	@echo "== LEF check on a top abstract with its supply pins on M9 alone (must fail)"
	@! python3 scripts/handoff_check_lef.py tests/cases/handoff_top_no_m8.lef --macro supply_case --tech-lef $(TECH_LEF) \
	  --obs $(HANDOFF_OBS_mbin_top) --supply $(HANDOFF_SUPPLY_mbin_top) | tee $(HANDOFF_CASES)/supply_no_m8.log
	@grep -q 'miss: VDD on M9, expected M8, M9' $(HANDOFF_CASES)/supply_no_m8.log
	@echo "== GDS check on a top whose slice copies are empty (must fail)"
	python3 tests/cases/handoff_empty_block_gds.py $(HANDOFF_CASES)/empty_block
	@! python3 scripts/handoff_gds.py $(HANDOFF_CASES)/empty_block/top.gds $(HANDOFF_CASES)/empty_block/block.gds | tee $(HANDOFF_CASES)/empty_block.log
	@grep -q 'miss: cell mbin_slice differs' $(HANDOFF_CASES)/empty_block.log
	@echo "check-faults-handoff: every hand-off check failed on its bad input"

# Needs the hand-off slice views and the run's stamps
check-faults-handoff-views: $(HANDOFF)/mbin_slice_func.sdc $(HANDOFF)/mbin_slice_shift.sdc $(HANDOFF_TREE_DONE)
	@mkdir -p $(HANDOFF_CASES)
	@echo "== SDC read-back without the slice's output delays (must fail)"
	grep -v '^set_output_delay' $(HANDOFF)/mbin_slice_func.sdc > $(HANDOFF_CASES)/slice_no_outputs.sdc
	@! $(HANDOFF_RUN) LEVEL=mbin_slice HANDOFF=$(HANDOFF) SIGNOFF_MODE=func CHECK_SDC=$(HANDOFF_CASES)/slice_no_outputs.sdc \
	  HANDOFF_ENDPOINTS=$(HANDOFF_WORK)/mbin_slice_func.untimed sta -no_init -no_splash -threads 1 -exit \
	  scripts/handoff_sdc_check.tcl > $(HANDOFF_CASES)/slice_no_outputs.log 2>&1
	@grep 'sdc check: FAIL, [0-9]* unconstrained endpoints beyond the original' $(HANDOFF_CASES)/slice_no_outputs.log
	@echo "== shift SDC read-back without the output delays of the ports behind clock gates (must fail with the ICG condition dropped)"
	awk 'NR == FNR { if ($$0 !~ /\//) gated[$$0] = 1; next } \
	  /^set_output_delay/ && match($$0, /\[get_ports \{[^}]*\}\]$$/) && (substr($$0, RSTART + 12, RLENGTH - 14) in gated) { next } { print }' \
	  $(HANDOFF_WORK)/mbin_slice_shift.untimed $(HANDOFF)/mbin_slice_shift.sdc > $(HANDOFF_CASES)/slice_shift_gated_outputs.sdc
	@! cmp -s $(HANDOFF)/mbin_slice_shift.sdc $(HANDOFF_CASES)/slice_shift_gated_outputs.sdc || { echo "check-faults-handoff-views: no output delay dropped"; exit 1; }
	$(HANDOFF_RUN) LEVEL=mbin_slice HANDOFF=$(HANDOFF) SIGNOFF_MODE=shift CHECK_SDC=$(HANDOFF_CASES)/slice_shift_gated_outputs.sdc \
	  HANDOFF_ENDPOINTS=$(HANDOFF_WORK)/mbin_slice_shift.untimed sta -no_init -no_splash -threads 1 -exit \
	  scripts/handoff_sdc_check.tcl > $(HANDOFF_CASES)/slice_shift_gated_outputs_kept.log 2>&1 \
	  || { grep '^sdc check' $(HANDOFF_CASES)/slice_shift_gated_outputs_kept.log; exit 1; }
	@grep '^sdc check: PASS' $(HANDOFF_CASES)/slice_shift_gated_outputs_kept.log
	@! $(HANDOFF_RUN) LEVEL=mbin_slice HANDOFF=$(HANDOFF) SIGNOFF_MODE=shift CHECK_SDC=$(HANDOFF_CASES)/slice_shift_gated_outputs.sdc \
	  HANDOFF_ENDPOINTS=$(HANDOFF_WORK)/mbin_slice_shift.untimed ICG_CONDITION=dropped LIBERTY_COPY=$(HANDOFF_CASES)/liberty \
	  sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_CASES)/slice_shift_gated_outputs.log 2>&1
	@grep 'sdc check: FAIL, [0-9]* endpoints unconstrained with the ICG test-mode condition dropped' $(HANDOFF_CASES)/slice_shift_gated_outputs.log
	@echo "== stamps of a run whose slice views stamp differs (must fail)"
	@rm -rf $(HANDOFF_CASES)/stale_run && mkdir -p $(HANDOFF_CASES)/stale_run
	cp -rs $(abspath $(HANDOFF_SOURCE))/mbin_slice $(abspath $(HANDOFF_SOURCE))/mbin_top $(HANDOFF_CASES)/stale_run/
	rm $(HANDOFF_CASES)/stale_run/mbin_slice/views.sha && echo 0 > $(HANDOFF_CASES)/stale_run/mbin_slice/views.sha
	@! scripts/handoff_stamps.sh $(HANDOFF_CASES)/stale_run $(HANDOFF_TREE) | tee $(HANDOFF_CASES)/stale_run.log
	@grep -q 'FAIL, mbin_slice/views.sha differs' $(HANDOFF_CASES)/stale_run.log
	@echo "check-faults-handoff-views: both SDC read-backs and the stamps check failed on their bad inputs"

$(SLICE_FINAL_VIEWS): build/mbin_slice/views.done ;

# Each level to GDS
slice-gds: build/mbin_slice/final.gds build/mbin_slice/views.done
top-gds: build/mbin_top/final.gds build/mbin_top/views.done

# Stage shortcuts for the slice
synth: build/mbin_slice/synth.v
floorplan: build/mbin_slice/floorplan.odb
pdn: build/mbin_slice/pdn.odb
place: build/mbin_slice/place.odb
abstract: build/mbin_slice/abstract.done
cts: build/mbin_slice/cts.odb
grt: build/mbin_slice/grt.odb
route: build/mbin_slice/route.odb
eco: build/mbin_slice/eco.odb
final: build/mbin_slice/final.odb

# Whole sign-off runs, slice first, since the top's levels check reads the slice's run, then the own checks
# Every part runs whatever an earlier one gave, and the target fails if any part failed.
.PHONY: signoff signoff-mbin_slice signoff-mbin_top own-checks four-state

signoff: build/mbin_slice/final.gds build/mbin_slice/views.done build/mbin_top/final.gds build/mbin_top/views.done
	@status=0; \
	$(MAKE) signoff-mbin_slice || status=1; \
	$(MAKE) signoff-mbin_top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "signoff: both levels and every own check pass"; \
	else echo "signoff: a level or an own check failed, see above"; fi; \
	exit $$status

# Own checks on the final databases of both levels
own-checks: scan-shift-block four-state flat-timing view-timing scan-enable-timing check-utilization idle-ratio \
  check-pins-top check-pins-slice-handoff check-lef
	@status=0; \
	$(MAKE) check-slvt SLVT_STAGE=final || status=1; \
	$(MAKE) check-macro-set MACRO_STAGE=final || status=1; \
	exit $$status

four-state:
	sh tests/four_state/run.sh

signoff-mbin_slice: build/mbin_slice/final.gds build/mbin_slice/views.done
	$(SIGNOFF) run signoff/mbin_slice.toml -j $(SIGNOFF_JOBS)

signoff-mbin_top: build/mbin_top/final.gds
	$(SIGNOFF) run signoff/mbin_top.toml -j $(SIGNOFF_JOBS)

# Floorplan and scan targets on the placed databases
check-floorplan: check-floorplan-mbin_slice

check-floorplan-%: build/%/place.odb
	env LEVEL=$* $(OPENROAD) scripts/check_floorplan.tcl

# Sign-off checks on the sources
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 12
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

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
	$(SIGNOFF) run signoff/mbin_top.toml --early $< -D slice_views=build/mbin_slice -j $(SIGNOFF_JOBS) --out build/signoff/mbin_top.early

early-mbin_top-synth: build/mbin_top/synth.v build/mbin_slice/abstract.done
	$(SIGNOFF) run signoff/mbin_top.toml --early $< -D slice_views=build/mbin_slice -j $(SIGNOFF_JOBS) --out build/signoff/mbin_top.early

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
# .ci/run makes it with -j4: the proofs, bench runs and the slice's stages are independent of each other.
ci: lock check-faults check-faults-own check-faults-assertions prove-reset-tree prove-intake-table prove-rx-heads prove-order-queue check-faults-order-queue prove-merge-offset check-faults-merge-offset check-faults-context-flag prove-flush-gate-reset check-faults-flush-gate prove-encoder-reset prove-encoder-gate check-faults-encoder-proofs directed check-faults-directed check-gates-transparent check-faults-gates-transparent function slice check-floorplan-mbin_slice check-faults-floorplan check-pins early-mbin_slice early-mbin_top-synth

clean:
	rm -rf build/mbin_slice build/mbin_top build/platform

FORCE:

# Scan shift through each level's own chains, on the placed netlist or with SCAN_STAGE=final on the final one
# SCAN_SOURCE names the run, for example SCAN_SOURCE=/var/cache/mataro-bin/release_build3 SCAN_OUT=build/scan_release.
.PHONY: scan-shift-mbin_slice scan-shift-mbin_top scan-shift-fault scan-shift-fault-encoder-gate

SCAN_SOURCE ?= build
SCAN_STAGE ?= place
SCAN_OUT ?= build/scan

scan-shift-mbin_slice: $(SCAN_SOURCE)/mbin_slice/$(SCAN_STAGE).odb
	scripts/scan_shift.sh --out $(SCAN_OUT)/mbin_slice_$(SCAN_STAGE) mbin_slice 0:15 $(SCAN_SOURCE)/mbin_slice/$(SCAN_STAGE).v

scan-shift-mbin_top: $(SCAN_SOURCE)/mbin_top/$(SCAN_STAGE).odb
	scripts/scan_shift.sh --out $(SCAN_OUT)/mbin_top_$(SCAN_STAGE) --slice-ports $(SCAN_SOURCE)/mbin_slice/place.v \
	  mbin_top 64:87 $(SCAN_SOURCE)/mbin_top/$(SCAN_STAGE).v

# Cut slice chain 3 at its input, whether a flop or an input buffer takes it (must fail on that chain alone)
# Drop the assignment that puts scan_out[0] on the chain's net, so that the tie-low cell drives the port (must fail on chain 0 alone)
scan-shift-fault: $(SCAN_SOURCE)/mbin_slice/place.odb
	@mkdir -p $(SCAN_OUT)/fault $(SCAN_OUT)/fault_tie
	sed -E 's/\.(SI|A)\(scan_in\[3\]\)/.\1(1'"'"'b0)/' $(SCAN_SOURCE)/mbin_slice/place.v > $(SCAN_OUT)/fault/place.v
	@grep -qE "\.(SI|A)\(1'b0\)" $(SCAN_OUT)/fault/place.v || { echo "scan-shift-fault: no chain cut"; exit 1; }
	@! scripts/scan_shift.sh --out $(SCAN_OUT)/fault mbin_slice 0:15 $(SCAN_OUT)/fault/place.v
	@grep -q '^chain 3: .*FAIL' $(SCAN_OUT)/fault/vvp.log || { echo "scan-shift-fault: chain 3 not reported"; exit 1; }
	@test $$(grep -c '^chain [0-9]*: .*FAIL' $(SCAN_OUT)/fault/vvp.log) = 1 || { echo "scan-shift-fault: chains other than 3 failed"; exit 1; }
	grep -v '^ *assign scan_out\[0\] = ' $(SCAN_SOURCE)/mbin_slice/place.v > $(SCAN_OUT)/fault_tie/place.v
	@! cmp -s $(SCAN_SOURCE)/mbin_slice/place.v $(SCAN_OUT)/fault_tie/place.v || { echo "scan-shift-fault: scan_out[0] has no assignment to drop"; exit 1; }
	@! scripts/scan_shift.sh --out $(SCAN_OUT)/fault_tie mbin_slice 0:15 $(SCAN_OUT)/fault_tie/place.v
	@grep -q '^scan chains: chain 0: FAIL, scan path driven by TIELO' $(SCAN_OUT)/fault_tie/trace.log || { echo "scan-shift-fault: the tie on chain 0 not reported"; exit 1; }
	@test $$(grep -c '^chain [0-9]*: .*FAIL' $(SCAN_OUT)/fault_tie/vvp.log) = 1 || { echo "scan-shift-fault: chains other than 0 failed"; exit 1; }
	@echo "scan-shift-fault: the scan shift failed on the cut chain and on the tied port, and on no other chain"

# Invert the test enable at the SE pin of the slice's encoder gate (slice mutant 9, runs/mutants.rst): the
# encoder's flops then miss shift edges, and the scan shift must fail on the chains through them
scan-shift-fault-encoder-gate: $(SCAN_SOURCE)/mbin_slice/final.odb
	@mkdir -p $(SCAN_OUT)/fault_encoder_gate
	python3 tests/cases/scan_encoder_gate.py $(SCAN_SOURCE)/mbin_slice/final.v $(SCAN_OUT)/fault_encoder_gate/final.v
	@! scripts/scan_shift.sh --out $(SCAN_OUT)/fault_encoder_gate mbin_slice 0:15 $(SCAN_OUT)/fault_encoder_gate/final.v
	@grep '^chain [0-9]*: .*FAIL' $(SCAN_OUT)/fault_encoder_gate/vvp.log | head -4
	@test $$(grep -c '^chain [0-9]*: .*FAIL' $(SCAN_OUT)/fault_encoder_gate/vvp.log) -gt 0 || { echo "scan-shift-fault-encoder-gate: no chain reported failing"; exit 1; }
	@echo "scan-shift-fault-encoder-gate: the scan shift failed with the encoder gate's test enable inverted"

# Scan shift through the whole block, the final slice netlist in each slice copy.
# The netlists are read as they stand and are not prerequisites, so that this
# check never starts a flow stage.
.PHONY: scan-shift-block scan-shift-block-fault

SCAN_SLICE_NETLIST ?= build/mbin_slice/final.v
SCAN_TOP_NETLIST ?= build/mbin_top/final.v

scan-shift-block:
	scripts/scan_shift.sh --out build/scan_block/block --slice $(SCAN_SLICE_NETLIST) mbin_top 0:87 $(SCAN_TOP_NETLIST)

# Cut slice chain 5 in u_slice2 alone (must fail on top chain 37 and no other)
scan-shift-block-fault:
	tests/cases/scan_cut_slice_copy.sh $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) build/scan_block/cut_netlists
	@! scripts/scan_shift.sh --out build/scan_block/fault --slice build/scan_block/cut_netlists/slice.v mbin_top 0:87 build/scan_block/cut_netlists/top.v
	@grep -q '^chain 37: .*FAIL' build/scan_block/fault/vvp.log || { echo "scan-shift-block-fault: chain 37 not reported"; exit 1; }
	@test $$(grep -c '^chain [0-9]*: .*FAIL' build/scan_block/fault/vvp.log) = 1 || { echo "scan-shift-block-fault: chains other than 37 failed"; exit 1; }
	@grep -q '^scan chains: chain 37: FAIL, u_slice2: ' build/scan_block/fault/trace.log || { echo "scan-shift-block-fault: the trace did not find the cut in u_slice2"; exit 1; }
	@echo "scan-shift-block-fault: the block scan shift failed on top chain 37 alone"

# Own checks of the targets that sign-off does not measure

.PHONY: check-slvt check-utilization check-macro-set flat-timing flat-timing-estimate report-clock-tree
.PHONY: check-faults-own check-faults-layout

# SLVT share of each level's netlist, on the placed and on the final netlist
SLVT_STAGE ?= place

check-slvt: check-slvt-mbin_slice check-slvt-mbin_top

check-slvt-%: build/%/$(SLVT_STAGE).v
	python3 scripts/check_slvt.py $<

# Utilization and outline of the final database; check-floorplan covers the placed one
UTILIZATION_STAGE ?= final
UTILIZATION_mbin_slice := 50 58
ASPECT_mbin_slice := 1.3 1.5
UTILIZATION_mbin_top := 0 70
ASPECT_mbin_top := 1.95 2.05

check-utilization: check-utilization-mbin_slice check-utilization-mbin_top

check-utilization-%: build/%/$(UTILIZATION_STAGE).odb
	env LEVEL=$* ODB=$< UTILIZATION="$(UTILIZATION_$*)" ASPECT="$(ASPECT_$*)" $(OPENROAD) scripts/check_utilization.tcl

# Withdrawn macro in every netlist, abstract and layout, and the planned 35 macros
MACRO_STAGE ?= place
MACRO_LAYOUTS := $(wildcard build/mbin_slice/final.gds build/mbin_top/final.gds)

check-macro-set: build/mbin_slice/$(MACRO_STAGE).v build/mbin_top/$(MACRO_STAGE).v build/mbin_slice/abstract.done
	scripts/check_macro_set.sh --slice build/mbin_slice/$(MACRO_STAGE).v --top build/mbin_top/$(MACRO_STAGE).v \
	  build/mbin_slice/mbin_slice.lef $(wildcard build/mbin_slice/views/*.lef build/platform/lef/*.lef) $(MACRO_LAYOUTS)

# Flat timing of the top over four slice copies, one sta session a mode and corner
# FLAT_SLICE, FLAT_TOP and FLAT_PLATFORM may point at the level folders of another build.
FLAT_STAGE ?= final
FLAT_SLICE ?= build/mbin_slice
FLAT_TOP ?= build/mbin_top
FLAT_PLATFORM ?= build/platform
FLAT_OUT ?= build/flat_timing
FLAT_INPUTS := $(foreach level,$(FLAT_SLICE) $(FLAT_TOP),$(level)/$(FLAT_STAGE).v $(level)/$(FLAT_STAGE).spef)

flat-timing: $(FLAT_INPUTS)
	scripts/flat_timing.sh --slice-netlist $(FLAT_SLICE)/$(FLAT_STAGE).v --top-netlist $(FLAT_TOP)/$(FLAT_STAGE).v \
	  --slice-spef $(FLAT_SLICE)/$(FLAT_STAGE).spef --top-spef $(FLAT_TOP)/$(FLAT_STAGE).spef \
	  --platform $(FLAT_PLATFORM) --sdc $(TOP_SDC) --threads $(THREADS) --out $(FLAT_OUT)

# Timing of the routed top with each slice read as a parent reads it, by its late view for the latest change and its
# early view for the earliest, at every corner in both modes. Sign-off reads one view a corner, the late one, so
# this run shows the slice's earliest output changes reaching the top's hold checks.
VIEW_TIMING_OUT ?= build/view_timing

.PHONY: view-timing
view-timing: $(FLAT_TOP)/final.v $(FLAT_TOP)/final.spef $(FLAT_SLICE)/views/mbin_slice_SS_early.lib
	scripts/flat_timing.sh --slice-views $(FLAT_SLICE)/views --top-netlist $(FLAT_TOP)/final.v \
	  --top-spef $(FLAT_TOP)/final.spef --corners SS,TT,FF \
	  --platform $(FLAT_PLATFORM) --sdc $(TOP_SDC) --threads $(THREADS) --out $(VIEW_TIMING_OUT)

# The same run without the slice's early view, and with the earliest change of one slice output 100 ps early
VIEW_TIMING_CASES = $(CASES)/view_timing
VIEW_TIMING_CASE = scripts/flat_timing.sh --top-netlist $(FLAT_TOP)/final.v --top-spef $(FLAT_TOP)/final.spef \
  --corners FF --modes func --platform $(FLAT_PLATFORM) --sdc $(TOP_SDC) --threads $(THREADS)

.PHONY: check-faults-view-timing
check-faults-view-timing: $(FLAT_TOP)/final.v $(FLAT_TOP)/final.spef $(FLAT_SLICE)/views/mbin_slice_FF_early.lib
	@rm -rf $(VIEW_TIMING_CASES) && mkdir -p $(VIEW_TIMING_CASES)/no_early $(VIEW_TIMING_CASES)/early_moved
	@echo "== top timing with the slice's late view and no early view (must fail)"
	cp $(FLAT_SLICE)/views/mbin_slice_FF.lib $(VIEW_TIMING_CASES)/no_early/
	@! $(VIEW_TIMING_CASE) --slice-views $(VIEW_TIMING_CASES)/no_early --out $(VIEW_TIMING_CASES)/no_early_run
	@grep -q 'FAIL, .*mbin_slice_FF_early.lib missing or empty' $(VIEW_TIMING_CASES)/no_early_run/func_FF.log
	@echo "== top timing with the earliest change of the slice's flush_data[30] 100 ps early (must fail)"
	cp $(FLAT_SLICE)/views/mbin_slice_FF.lib $(VIEW_TIMING_CASES)/early_moved/
	python3 tests/cases/model_arc_moved.py $(FLAT_SLICE)/views/mbin_slice_FF_early.lib \
	  $(VIEW_TIMING_CASES)/early_moved/mbin_slice_FF_early.lib --pin 'flush_data[30]' --arc rising_edge --shift -100
	@! $(VIEW_TIMING_CASE) --slice-views $(VIEW_TIMING_CASES)/early_moved --out $(VIEW_TIMING_CASES)/early_moved_run
	@grep -q 'problem, hold WNS -' $(VIEW_TIMING_CASES)/early_moved_run/func_FF.log
	@echo "check-faults-view-timing: the top's timing with the slice's views failed without the early view and on a moved one"

# Arrival of scan_en at every scan enable and clock gate test enable in shift mode, at the slice, the top and flat
SCAN_ENABLE_OUT ?= build/scan_enable_timing
SCAN_ENABLE_TIMING = SLICE_DIR=$(FLAT_SLICE) TOP_DIR=$(FLAT_TOP) MACRO_DIR=$(FLAT_PLATFORM) STAGE=$(FLAT_STAGE) \
  SLICE_SDC=$(SLICE_SDC) TOP_SDC=$(TOP_SDC) sta -no_init -no_splash -threads $(THREADS) -exit scripts/scan_enable_timing.tcl

.PHONY: scan-enable-timing check-faults-flat-shift

scan-enable-timing: $(FLAT_INPUTS) $(FLAT_SLICE)/views/mbin_slice_SS.lib
	@mkdir -p $(SCAN_ENABLE_OUT)
	@status=0; \
	for level in mbin_slice mbin_top flat; do \
	  echo "== scan enable timing, $$level, log $(SCAN_ENABLE_OUT)/$$level.log"; \
	  env SCAN_LEVEL=$$level REPORT_DIR=$(SCAN_ENABLE_OUT) $(SCAN_ENABLE_TIMING) > $(SCAN_ENABLE_OUT)/$$level.log 2>&1 || status=1; \
	  grep '^scan_enable_timing: ' $(SCAN_ENABLE_OUT)/$$level.log; \
	  grep -q "^scan_enable_timing: $$level: PASS" $(SCAN_ENABLE_OUT)/$$level.log || status=1; \
	done; \
	exit $$status

# Bad inputs for flat timing in shift mode and for the scan enable timing (need both levels' final views)
check-faults-flat-shift: $(FLAT_INPUTS) $(FLAT_SLICE)/views/mbin_slice_SS.lib
	@mkdir -p $(CASES)
	@echo "== flat timing in shift mode with the flush clock stopped at its gate (must fail)"
	@! scripts/flat_timing.sh --slice-netlist $(FLAT_SLICE)/$(FLAT_STAGE).v --top-netlist $(FLAT_TOP)/$(FLAT_STAGE).v \
	  --slice-spef $(FLAT_SLICE)/$(FLAT_STAGE).spef --top-spef $(FLAT_TOP)/$(FLAT_STAGE).spef \
	  --platform $(FLAT_PLATFORM) --sdc tests/cases/flush_clock_stopped.sdc --threads $(THREADS) \
	  --modes shift --corners SS --out $(CASES)/flat_flush_clock_stopped
	@grep -Eq '^flat_timing: shift SS: [1-9][0-9]* unconstrained endpoints$$' $(CASES)/flat_flush_clock_stopped/shift_SS.log
	@grep -q 'problem, timing setup incomplete' $(CASES)/flat_flush_clock_stopped/shift_SS.log
	@echo "== scan enable timing of the slice against a shift cycle of 2 ns (must fail)"
	@! env SCAN_LEVEL=mbin_slice SHIFT_CYCLE_PS=2000 REPORT_DIR=$(CASES)/scan_enable_short_cycle $(SCAN_ENABLE_TIMING) \
	  2>&1 | tee $(CASES)/scan_enable_short_cycle.log | grep '^scan_enable_timing: '
	@grep -q 'FAIL, worst arrival .* exceeds the budget of' $(CASES)/scan_enable_short_cycle.log
	@echo "check-faults-flat-shift: flat timing and the scan enable timing failed on their bad inputs"

# Placed netlists without parasitics and with ideal clocks give an estimate only
flat-timing-estimate: build/mbin_slice/place.v build/mbin_top/place.v
	scripts/flat_timing.sh --no-spef --slice-netlist build/mbin_slice/place.v --top-netlist build/mbin_top/place.v \
	  --out build/flat_timing/estimate

# Insertion delay and skew of each clock, one session a corner
report-clock-tree: report-clock-tree-mbin_slice

report-clock-tree-%: build/%/cts.odb
	env LEVEL=$* ODB=$< SDC_FILE=constraints/$*.sdc CORNER=SS $(OPENROAD) scripts/report_clock_tree.tcl \
	  | tee build/$*/clock_tree_SS.rpt
	env LEVEL=$* ODB=$< SDC_FILE=constraints/$*.sdc CORNER=FF $(OPENROAD) scripts/report_clock_tree.tcl \
	  | tee build/$*/clock_tree_FF.rpt

# Clock arrival of the routed top's regions at SS; SPREAD_SOURCE names another build
SPREAD_SOURCE ?= build
.PHONY: clock-spread
clock-spread:
	env LEVEL=mbin_top SDC_FILE=$(TOP_SDC) SPREAD_SOURCE=$(SPREAD_SOURCE) SLICE_VIEWS=$(SPREAD_SOURCE)/mbin_slice/views \
	  $(OPENROAD) scripts/clock_spread.tcl | tee build/clock_spread_SS.rpt

# Bad inputs for the checks above, each of which must fail for the stated reason
CASES := build/cases

check-faults-own:
	@mkdir -p $(CASES)
	@echo "== SLVT check on a netlist with 37.5% SLVT (must fail)"
	@! python3 scripts/check_slvt.py tests/cases/slvt_over_limit.v | tee $(CASES)/slvt_over_limit.log
	@grep -q 'FAIL, SLVT share 37.5% above' $(CASES)/slvt_over_limit.log
	@echo "== SLVT check on a netlist without cells (must fail)"
	@! python3 scripts/check_slvt.py tests/cases/no_cells.v | tee $(CASES)/no_cells.log
	@grep -q 'FAIL, no standard cells' $(CASES)/no_cells.log
	@echo "== SLVT check on a missing netlist (must fail)"
	@! python3 scripts/check_slvt.py $(CASES)/missing.v | tee $(CASES)/slvt_missing.log
	@grep -q 'FAIL, .* unreadable' $(CASES)/slvt_missing.log
	@echo "== macro-set check on a LEF naming the withdrawn macro (must fail)"
	@! scripts/check_macro_set.sh tests/cases/withdrawn_macro.lef | tee $(CASES)/withdrawn_lef.log
	@grep -q 'FAIL, tests/cases/withdrawn_macro.lef names fakeram_256x128' $(CASES)/withdrawn_lef.log
	@echo "== macro-set check on a GDS holding the withdrawn macro (must fail)"
	$${PYTHON_EXE:-python3} tests/cases/withdrawn_macro_gds.py $(CASES)/withdrawn_macro.gds
	@! scripts/check_macro_set.sh $(CASES)/withdrawn_macro.gds | tee $(CASES)/withdrawn_gds.log
	@grep -q 'holds a cell named fakeram_256x128' $(CASES)/withdrawn_gds.log
	@echo "== macro-set check on a slice netlist with seven macros (must fail)"
	@! scripts/check_macro_set.sh --slice tests/cases/slice_seven_macros.v | tee $(CASES)/seven_macros.log
	@grep -q 'fakeram_256x64     7, planned 8  FAIL' $(CASES)/seven_macros.log
	@echo "== idle-power check with idle cell power at 20.8% of full load (must fail)"
	@! python3 scripts/idle_power.py tests/cases/idle_power/full.json tests/cases/idle_power/idle_high.json 2>&1 | tee $(CASES)/idle_high.log
	@grep -q 'FAIL, idle power 20.8% of full load' $(CASES)/idle_high.log
	@echo "== idle-power check on a report without the macro figure (must fail)"
	@! python3 scripts/idle_power.py tests/cases/idle_power/full.json tests/cases/idle_power/idle_partial.json 2>&1 | tee $(CASES)/idle_partial.log
	@grep -q 'has no macro_power_mw' $(CASES)/idle_partial.log
	@echo "== reset-tree proof on a tree that releases its regions one edge apart (must fail)"
	@sed 's/region_rst_n <= rst_sync_n;/region_rst_n <= (i == 0) ? rst_sync_n : rst_out_n[(i == 0) ? 0 : i - 1];/' rtl/top/mbin_reset_tree.sv > $(CASES)/reset_tree_skewed.sv
	@! cmp -s rtl/top/mbin_reset_tree.sv $(CASES)/reset_tree_skewed.sv || { echo "check-faults-own: the skewed tree was not written"; exit 1; }
	@! scripts/prove_reset_tree.sh $(CASES)/reset_tree_skewed.sv | tee $(CASES)/reset_tree_skewed.log
	@grep -q 'prove_reset_tree: FAIL on' $(CASES)/reset_tree_skewed.log
	@echo "== receive FIFO head proof on a FIFO whose head registers miss the cycle's push (must fail)"
	@sed "s/if (push \&\& (read_ptr + 2'(k) == write_ptr)) begin/if (1'b0) begin/" rtl/top/mbin_rx_fifo.sv > $(CASES)/rx_fifo_no_bypass.sv
	@! cmp -s rtl/top/mbin_rx_fifo.sv $(CASES)/rx_fifo_no_bypass.sv || { echo "check-faults-own: the FIFO was not changed"; exit 1; }
	@! scripts/prove_rx_heads.sh $(CASES)/rx_fifo_no_bypass.sv | tee $(CASES)/rx_fifo_no_bypass.log
	@grep -q 'prove_rx_heads: FAIL on' $(CASES)/rx_fifo_no_bypass.log
	@echo "== intake proof on an intake that waits two cycles after an open (must fail)"
	@sed "s/OPEN_ROUND_TRIP = 2'd3;/OPEN_ROUND_TRIP = 2'd2;/" rtl/top/mbin_intake.sv > $(CASES)/intake_short_wait.sv
	@! cmp -s rtl/top/mbin_intake.sv $(CASES)/intake_short_wait.sv || { echo "check-faults-own: the intake was not changed"; exit 1; }
	@! scripts/prove_intake_table.sh $(CASES)/intake_short_wait.sv | tee $(CASES)/intake_short_wait.log
	@grep -q 'prove_intake_table: FAIL on' $(CASES)/intake_short_wait.log
	@echo "== intake proof on an intake that counts three context slots (must fail)"
	@sed "s/CONTEXT_SLOTS = 2'd2;/CONTEXT_SLOTS = 2'd3;/" rtl/top/mbin_intake.sv > $(CASES)/intake_three_slots.sv
	@! cmp -s rtl/top/mbin_intake.sv $(CASES)/intake_three_slots.sv || { echo "check-faults-own: the intake was not changed"; exit 1; }
	@! scripts/prove_intake_table.sh $(CASES)/intake_three_slots.sv | tee $(CASES)/intake_three_slots.log
	@grep -q 'prove_intake_table: FAIL on' $(CASES)/intake_three_slots.log
	@echo "check-faults-own: every check failed on its bad input"

# Proof that every region of the core reset tree leaves reset on the same edge
prove-reset-tree:
	scripts/prove_reset_tree.sh

# Proof that every batch open that reaches the east strip finds its table entry valid and its context slot free
prove-intake-table:
	scripts/prove_intake_table.sh

# Proof that the receive FIFOs' head registers hold the entries at the read pointer
prove-rx-heads:
	scripts/prove_rx_heads.sh

# Proof that the merger's order queue head registers and size copy hold the queue's slots and the batch's size
.PHONY: prove-order-queue check-faults-order-queue
ORDER_CASES := build/order_proof/cases

prove-order-queue:
	scripts/prove_order_queue.sh

# The order queue proof on merger copies that must fail it
check-faults-order-queue:
	@mkdir -p $(ORDER_CASES)
	@echo "== order queue proof on a merger whose second register misses the cycle's pushes (must fail)"
	@! cmp -s rtl/top/mbin_merge.sv tests/cases/merge_second_no_bypass.sv || { echo "check-faults-order-queue: the merger copy is not changed"; exit 1; }
	@! scripts/prove_order_queue.sh tests/cases/merge_second_no_bypass.sv | tee $(ORDER_CASES)/merge_second_no_bypass.log
	@grep -q 'prove_order_queue: FAIL on' $(ORDER_CASES)/merge_second_no_bypass.log
	@echo "== order queue proof on a merger without the second register's assertion (must fail)"
	@sed "/assert (order_second == order_slot\[order_read + 4'd1\]);/d" rtl/top/mbin_merge.sv > $(ORDER_CASES)/merge_assertion_removed.sv
	@! cmp -s rtl/top/mbin_merge.sv $(ORDER_CASES)/merge_assertion_removed.sv || { echo "check-faults-order-queue: the merger was not changed"; exit 1; }
	@! scripts/prove_order_queue.sh $(ORDER_CASES)/merge_assertion_removed.sv | tee $(ORDER_CASES)/merge_assertion_removed.log
	@grep -q 'prove_order_queue: FAIL on' $(ORDER_CASES)/merge_assertion_removed.log
	@echo "check-faults-order-queue: the order queue proof failed on every bad merger"

# Proof that a top built with mutant 95 of the batch context drives the AXI master exactly as the real top
.PHONY: prove-context-flag check-faults-context-flag
CONTEXT_FLAG_CASES := build/context_flag/cases

prove-context-flag:
	scripts/prove_context_flag.sh

# The context flag proof on context copies whose ready flag reaches the master, each of which must fail it
check-faults-context-flag:
	@mkdir -p $(CONTEXT_FLAG_CASES)
	@echo "== context flag proof on a context that sets the ready flag at the open (must fail)"
	@! cmp -s rtl/top/mbin_batch_context.sv tests/cases/context_flag_early_flag.sv || { echo "check-faults-context-flag: the context copy is not changed"; exit 1; }
	@! scripts/prove_context_flag.sh tests/cases/context_flag_early_flag.sv | tee $(CONTEXT_FLAG_CASES)/context_flag_early_flag.log
	@grep -q "prove_context_flag: FAIL on context_flag_early_flag, the changed context's outputs differ" $(CONTEXT_FLAG_CASES)/context_flag_early_flag.log
	@echo "== context flag proof on a context that never clears the ready flag of a reused slot (must fail)"
	@! cmp -s rtl/top/mbin_batch_context.sv tests/cases/context_flag_stale_flag.sv || { echo "check-faults-context-flag: the context copy is not changed"; exit 1; }
	@! scripts/prove_context_flag.sh tests/cases/context_flag_stale_flag.sv | tee $(CONTEXT_FLAG_CASES)/context_flag_stale_flag.log
	@grep -q "prove_context_flag: FAIL on context_flag_stale_flag, the changed context's outputs differ" $(CONTEXT_FLAG_CASES)/context_flag_stale_flag.log
	@echo "check-faults-context-flag: the context flag proof failed on both bad contexts"

# Proof that top mutant 14, the flush gate without its reset term, leaves the merger and the AXI master as they are out of reset
.PHONY: prove-flush-gate-reset check-faults-flush-gate
FLUSH_GATE_CASES := build/flush_gate_proof/cases

prove-flush-gate-reset:
	scripts/prove_flush_gate_reset.sh

# The flush gate proof on slice clock copies whose flush domain misses its reset or stops a cycle early, each of which must fail it
check-faults-flush-gate:
	@mkdir -p $(FLUSH_GATE_CASES)
	@echo "== flush gate proof on a gate that stays closed through reset (must fail)"
	@! cmp -s rtl/top/mbin_slice_clock.sv tests/cases/flush_gate_no_reset_edge.sv || { echo "check-faults-flush-gate: the slice clock copy is not changed"; exit 1; }
	@! scripts/prove_flush_gate_reset.sh tests/cases/flush_gate_no_reset_edge.sv | tee $(FLUSH_GATE_CASES)/flush_gate_no_reset_edge.log
	@grep -q "prove_flush_gate_reset: FAIL on flush_gate_no_reset_edge, the domains differ on the first cycle out of a reset" $(FLUSH_GATE_CASES)/flush_gate_no_reset_edge.log
	@echo "== flush gate proof on a gate that closes with the last context (must fail)"
	@! cmp -s rtl/top/mbin_slice_clock.sv tests/cases/flush_gate_no_hold.sv || { echo "check-faults-flush-gate: the slice clock copy is not changed"; exit 1; }
	@! scripts/prove_flush_gate_reset.sh tests/cases/flush_gate_no_hold.sv | tee $(FLUSH_GATE_CASES)/flush_gate_no_hold.log
	@grep -q "prove_flush_gate_reset: FAIL on flush_gate_no_hold, the domains part after one edge out of reset" $(FLUSH_GATE_CASES)/flush_gate_no_hold.log
	@echo "check-faults-flush-gate: the flush gate proof failed on both bad slice clocks"

# Proofs that top mutant 107 and slice mutants 9 and 105 of the encoder domain do not reach the slice's pins
.PHONY: prove-encoder-reset prove-encoder-gate check-faults-encoder-proofs
ENCODER_PROOF_CASES := build/encoder_proof/cases

prove-encoder-reset:
	scripts/prove_encoder_reset.sh

prove-encoder-gate:
	scripts/prove_encoder_gate.sh
	scripts/prove_encoder_gate.sh mutant_105

# The encoder proofs on changed copies and on a reset too short, each of which must fail them
check-faults-encoder-proofs:
	@mkdir -p $(ENCODER_PROOF_CASES)
	@echo "== encoder reset proof on an encoder whose count flag holds through reset (must fail)"
	@! cmp -s rtl/slice/mbin_run_encoder.sv tests/cases/encoder_reset_stale_count.sv || { echo "check-faults-encoder-proofs: the encoder copy is not changed"; exit 1; }
	@! scripts/prove_encoder_reset.sh tests/cases/encoder_reset_stale_count.sv | tee $(ENCODER_PROOF_CASES)/encoder_reset_stale_count.log
	@grep -q "prove_encoder_reset: FAIL on encoder_reset_stale_count, the domains differ" $(ENCODER_PROOF_CASES)/encoder_reset_stale_count.log
	@echo "== encoder reset proof on mutant 107 with a pin reset of one cycle (must fail)"
	@! RESET_CYCLES=1 scripts/prove_encoder_reset.sh | tee $(ENCODER_PROOF_CASES)/mutant_107_reset_1.log
	@grep -q "prove_encoder_reset: FAIL on mutant_107_reset_1, the domains differ" $(ENCODER_PROOF_CASES)/mutant_107_reset_1.log
	@echo "== encoder gate proof on a gate that opens one edge late (must fail)"
	@! cmp -s rtl/lib/mbin_clock_gate.sv tests/cases/encoder_gate_late_enable.sv || { echo "check-faults-encoder-proofs: the gate copy is not changed"; exit 1; }
	@! scripts/prove_encoder_gate.sh tests/cases/encoder_gate_late_enable.sv | tee $(ENCODER_PROOF_CASES)/encoder_gate_late_enable.log
	@grep -q "prove_encoder_gate: FAIL on encoder_gate_late_enable, the domains differ" $(ENCODER_PROOF_CASES)/encoder_gate_late_enable.log
	@echo "check-faults-encoder-proofs: the encoder proofs failed on all three bad inputs"

# Proof that the merger gives the outputs of a merger that selects on pair for its offset and push_b in every cycle
.PHONY: prove-merge-offset check-faults-merge-offset
MERGE_OFFSET_CASES := build/merge_offset_proof/cases

prove-merge-offset:
	scripts/prove_merge_offset.sh

# The offset proof on a merger that also adds tile b's length when tile a stands alone, which must fail it
check-faults-merge-offset:
	@mkdir -p $(MERGE_OFFSET_CASES)
	@echo "== merger offset proof on a merger that adds tile b's length to a last tile that stands alone (must fail)"
	@sed -e "s/assign len_b = pair ? len_head\[slice_b\] : 4'd0;/assign len_b = len_head[slice_b];/" \
	  rtl/top/mbin_merge.sv > $(MERGE_OFFSET_CASES)/merge_offset_unmasked.sv
	@grep -q "^  assign len_b = len_head\[slice_b\];$$" $(MERGE_OFFSET_CASES)/merge_offset_unmasked.sv || { echo "check-faults-merge-offset: len_b was not changed"; exit 1; }
	@! scripts/prove_merge_offset.sh $(MERGE_OFFSET_CASES)/merge_offset_unmasked.sv | tee $(MERGE_OFFSET_CASES)/merge_offset_unmasked.log
	@grep -q "prove_merge_offset: FAIL on merge_offset_unmasked, a counterexample from reset shows the outputs differ" $(MERGE_OFFSET_CASES)/merge_offset_unmasked.log
	@echo "check-faults-merge-offset: the merger offset proof failed with a counterexample on the bad merger"

# Directed port test of STATUS across closes, of prim_ready's bounds at opens and of csr_rdata between acknowledges
.PHONY: directed check-faults-directed
DIRECTED_CASES := build/directed

directed:
	tests/directed/run.sh

# The directed test on changed copies of the RTL, each of which must fail the check named
# The shortened open-to-open wait also opens batches on invalid entries, and the batch table's RTL assertion
# would stop that run first, so that case is built without the RTL's assertions.
# The unchanged test empties build/directed, so under make -j it runs first.
check-faults-directed: | directed
	@mkdir -p $(DIRECTED_CASES)
	@echo "== directed test with STATUS bit 8 one register short (must fail on STATUS)"
	@! tests/directed/run.sh status_early "s/open_status <= open_seen;/open_status <= open_flag;/" \
	  rtl/top/mbin_top.sv | tee $(DIRECTED_CASES)/status_early.log
	@grep -q '^DIRECTED FAIL' $(DIRECTED_CASES)/status_early.log
	@grep -q '^directed: [1-9][0-9]* of [0-9]* checked STATUS reads neither open nor flushing' $(DIRECTED_CASES)/status_early.log
	@echo "== directed test with STATUS bit 9 falling two edges early after a last write response (must fail on STATUS around the response)"
	@! tests/directed/run.sh flushing_early \
	  "s/assign status_flushing = context_flushing || slot_free || status_free;/assign status_flushing = context_flushing;/" \
	  rtl/top/mbin_top.sv | tee $(DIRECTED_CASES)/flushing_early.log
	@grep -q '^DIRECTED FAIL' $(DIRECTED_CASES)/flushing_early.log
	@grep -q '^directed: [1-9][0-9]* of [0-9]* STATUS reads around a last write response match no port state' $(DIRECTED_CASES)/flushing_early.log
	@echo "== directed test with the freed context slot counted a cycle early (must fail on the completion bound)"
	@! tests/directed/run.sh slot_early "s/+ {1'b0, slot_freed};/+ {1'b0, slot_free};/" \
	  rtl/top/mbin_intake.sv | tee $(DIRECTED_CASES)/slot_early.log
	@grep -q '^DIRECTED FAIL' $(DIRECTED_CASES)/slot_early.log
	@grep -q '^directed: [1-9][0-9]* of [0-9]* opens after a completion with prim_ready up below 4 edges' $(DIRECTED_CASES)/slot_early.log
	@echo "== directed test with a wait of two cycles after an open (must fail on the open-to-open bound)"
	@! env DIRECTED_ASSERTIONS=0 tests/directed/run.sh open_early "s/OPEN_ROUND_TRIP = 2'd3;/OPEN_ROUND_TRIP = 2'd2;/" \
	  rtl/top/mbin_intake.sv | tee $(DIRECTED_CASES)/open_early.log
	@grep -q '^DIRECTED FAIL' $(DIRECTED_CASES)/open_early.log
	@grep -q '^directed: [1-9][0-9]* of [0-9]* open pairs below 6 cycles apart' $(DIRECTED_CASES)/open_early.log
	@echo "== directed test with the west gate's enable tied high (must fail on the idle window)"
	@! tests/directed/run.sh west_open "s/assign west_enable = .*/assign west_enable = 1'b1;/" \
	  rtl/top/mbin_slice_clock.sv | tee $(DIRECTED_CASES)/west_open.log
	@grep -q '^DIRECTED FAIL' $(DIRECTED_CASES)/west_open.log
	@grep -q '^DIRECTED CHECK FAIL: west gate passed 500 edges in the idle window after the traffic' $(DIRECTED_CASES)/west_open.log
	@echo "== directed test with the east gate's enable tied high (must fail on the idle window)"
	@! tests/directed/run.sh east_open "s/assign east_enable = .*/assign east_enable = 1'b1;/" \
	  rtl/top/mbin_slice_clock.sv | tee $(DIRECTED_CASES)/east_open.log
	@grep -q '^DIRECTED FAIL' $(DIRECTED_CASES)/east_open.log
	@grep -q '^DIRECTED CHECK FAIL: east gate passed 500 edges in the idle window after the traffic' $(DIRECTED_CASES)/east_open.log
	@echo "== directed test with csr_rdata loaded at every reg_clk edge but the acknowledge's (must fail on csr_rdata between acknowledges)"
	@! tests/directed/run.sh rdata_unheld \
	  "s/if ((state == REQUEST) \&\& ack_sync) begin/if (!((state == REQUEST) \&\& ack_sync)) begin/" \
	  rtl/top/mbin_csr_bridge_reg.sv | tee $(DIRECTED_CASES)/rdata_unheld.log
	@grep -q '^DIRECTED FAIL' $(DIRECTED_CASES)/rdata_unheld.log
	@grep -q '^directed: [1-9][0-9]* of [0-9]* reg_clk edges with csr_rdata changed while csr_ack did not rise' $(DIRECTED_CASES)/rdata_unheld.log
	@echo "check-faults-directed: the directed test failed on each changed copy for the reason named"

# Every top clock gate's worst enable path at a stage, placement wires at SS and FF
GATE_STAGE ?= place
.PHONY: report-gate-enables
report-gate-enables:
	@mkdir -p build/gate_enables
	@env LEVEL=mbin_top SDC_FILE=$(TOP_SDC) STAGE=$(GATE_STAGE) $(OPENROAD) scripts/report_gate_enables.tcl \
	  > build/gate_enables/$(GATE_STAGE).log 2>&1; status=$$?; \
	  grep -E '^gate:|rror' build/gate_enables/$(GATE_STAGE).log; \
	  [ $$status -eq 0 ] && grep -q '^gate:' build/gate_enables/$(GATE_STAGE).log

# The directed test's port trace with the west and east gates held open, against the gated RTL and a changed copy
.PHONY: check-gates-transparent check-faults-gates-transparent
check-gates-transparent:
	tests/directed/transparent.sh

check-faults-gates-transparent:
	@mkdir -p $(DIRECTED_CASES)
	@echo "== port trace with the west gate's enable missing stage one (must differ)"
	@! tests/directed/transparent.sh stage_one_unseen \
	  "s/assign data_wake = pin_valid || !queue_empty || stage1_valid;/assign data_wake = pin_valid || !queue_empty;/" \
	  rtl/top/mbin_intake.sv | tee $(DIRECTED_CASES)/stage_one_unseen.log
	@grep -q '^transparent: FAIL, the port traces of stage_one_unseen and of the open gates differ' $(DIRECTED_CASES)/stage_one_unseen.log
	@echo "check-faults-gates-transparent: the port traces differed on the changed copy"

# Clock trunk trials on the placed top of a release run, the builder's tree against the trunk
clock-trunk-trial:
	RELEASE_BUILD=$(RELEASE_BUILD) THREADS=2 tests/clock_trunk/run.sh

check-faults-clock-trunk: build/mbin_top/place.odb
	@mkdir -p $(CASES)
	@echo "== clock trunk on a top whose slices close the centre channel (must fail)"
	@! env LEVEL=mbin_top TRIAL_INPUT=build/mbin_top/place.odb $(OPENROAD) tests/clock_trunk/closed_channel.tcl | tee $(CASES)/clock_trunk_closed_channel.log
	@grep -q 'a slice spans the middle of the core' $(CASES)/clock_trunk_closed_channel.log

# The RTL's assertions on the bench, each seen failing on a changed copy of the intake
check-faults-assertions: check-faults-assertions-entry_ignored check-faults-assertions-three_slots check-faults-assertions-head_unpopped check-faults-assertions-rx_head_unpopped check-faults-assertions-width_untaken
	@echo "check-faults-assertions: the bench failed an RTL assertion on both changed intakes, both changed mergers and the changed receive FIFO"

# Each changed copy builds a bench of its own, so that make -j runs them side by side
.PHONY: check-faults-assertions-entry_ignored check-faults-assertions-three_slots check-faults-assertions-head_unpopped check-faults-assertions-rx_head_unpopped check-faults-assertions-width_untaken

check-faults-assertions-entry_ignored:
	@mkdir -p $(CASES)
	@echo "== bench on an intake that ignores the table's entry flag (must fail an assertion)"
	@! tests/assertions/run.sh entry_ignored "s/assign open_allowed = enable_copy \&\& entry_seen \&\&/assign open_allowed = enable_copy \&\&/" \
	  rtl/top/mbin_intake.sv table | tee $(CASES)/assert_entry_ignored.log
	@grep -q 'an assertion failed on entry_ignored' $(CASES)/assert_entry_ignored.log

check-faults-assertions-three_slots:
	@mkdir -p $(CASES)
	@echo "== bench on an intake that counts three context slots (must fail an assertion)"
	@! tests/assertions/run.sh three_slots "s/CONTEXT_SLOTS = 2'd2;/CONTEXT_SLOTS = 2'd3;/" rtl/top/mbin_intake.sv \
	  workload short_batches | tee $(CASES)/assert_three_slots.log
	@grep -q 'an assertion failed on three_slots' $(CASES)/assert_three_slots.log

check-faults-assertions-head_unpopped:
	@mkdir -p $(CASES)
	@echo "== bench on a merger whose head register ignores the pop (must fail an assertion)"
	@! tests/assertions/run.sh head_unpopped "s/order_head <= order_ahead\[order_pop\];/order_head <= order_ahead[2'd0];/" \
	  rtl/top/mbin_merge.sv workload | tee $(CASES)/assert_head_unpopped.log
	@grep -q 'an assertion failed on head_unpopped' $(CASES)/assert_head_unpopped.log

check-faults-assertions-rx_head_unpopped:
	@mkdir -p $(CASES)
	@echo "== bench on a receive FIFO whose head register ignores the pop (must fail an assertion)"
	@! tests/assertions/run.sh rx_head_unpopped "s/head_held <= ahead\[pop_count\];/head_held <= ahead[2'd0];/" \
	  rtl/top/mbin_rx_fifo.sv workload | tee $(CASES)/assert_rx_head_unpopped.log
	@grep -q 'an assertion failed on rx_head_unpopped' $(CASES)/assert_rx_head_unpopped.log

check-faults-assertions-width_untaken:
	@mkdir -p $(CASES)
	@echo "== bench on a merger that never takes the batch's width (must fail an assertion)"
	@! tests/assertions/run.sh width_untaken "s/width_m1 <= merge_width_m1;/width_m1 <= 6'd0;/" \
	  rtl/top/mbin_merge.sv workload | tee $(CASES)/assert_width_untaken.log
	@grep -q 'an assertion failed on width_untaken' $(CASES)/assert_width_untaken.log

check-faults-layout: build/mbin_slice/place.odb build/mbin_slice/place.v build/mbin_top/place.v
	@mkdir -p $(CASES)
	@echo "== utilization check with a window above the placed slice (must fail)"
	@! env LEVEL=mbin_slice ODB=build/mbin_slice/place.odb UTILIZATION="60 70" ASPECT="$(ASPECT_mbin_slice)" \
	  $(OPENROAD) scripts/check_utilization.tcl | tee $(CASES)/utilization_window.log
	@grep -q 'FAIL, utilization .* outside 60% to 70%' $(CASES)/utilization_window.log
	@echo "== utilization check with the top's 2:1 outline on the slice (must fail)"
	@! env LEVEL=mbin_slice ODB=build/mbin_slice/place.odb UTILIZATION="$(UTILIZATION_mbin_slice)" ASPECT="$(ASPECT_mbin_top)" \
	  $(OPENROAD) scripts/check_utilization.tcl | tee $(CASES)/utilization_outline.log
	@grep -q 'FAIL, outline .* outside 1.95 to 2.05' $(CASES)/utilization_outline.log
	@echo "== clock tree report on the placed slice, which has no tree (must fail)"
	@! env LEVEL=mbin_slice ODB=build/mbin_slice/place.odb CORNER=SS $(OPENROAD) scripts/report_clock_tree.tcl \
	  | tee $(CASES)/clock_tree_place.log
	@grep -q 'FAIL, core_clk has no clock tree' $(CASES)/clock_tree_place.log
	@echo "== flat timing with a SPEF that does not exist (must fail)"
	@! scripts/flat_timing.sh --slice-netlist build/mbin_slice/place.v --top-netlist build/mbin_top/place.v \
	  --slice-spef $(CASES)/missing.spef --top-spef $(CASES)/missing.spef --modes func --corners SS --out $(CASES)/flat_missing_spef
	@grep -q 'FAIL, $(CASES)/missing.spef missing' $(CASES)/flat_missing_spef/func_SS.log
	@echo "== flat timing with u_slice3 cut from the top netlist (must fail)"
	awk '/^ *mbin_slice u_slice3 /{skip=1} !skip{print} skip&&/\);/{skip=0}' build/mbin_top/place.v > $(CASES)/top_three_slices.v
	@! grep -q 'mbin_slice u_slice3 ' $(CASES)/top_three_slices.v
	@! scripts/flat_timing.sh --no-spef --slice-netlist build/mbin_slice/place.v --top-netlist $(CASES)/top_three_slices.v \
	  --modes func --corners SS --out $(CASES)/flat_three_slices
	@grep -q 'problem, slice copies are {u_slice0 u_slice1 u_slice2}' $(CASES)/flat_three_slices/func_SS.log
	@echo "check-faults-layout: every layout check failed on its bad input"

# A top SPEF that annotates one net leaves the rest unannotated (needs both levels' final views)
check-faults-flat-spef: $(FLAT_INPUTS)
	@mkdir -p $(CASES)
	@echo "== flat timing with a top SPEF of one net (must fail)"
	@! scripts/flat_timing.sh --slice-netlist build/mbin_slice/$(FLAT_STAGE).v --top-netlist build/mbin_top/$(FLAT_STAGE).v \
	  --slice-spef build/mbin_slice/$(FLAT_STAGE).spef --top-spef tests/cases/top_one_net.spef \
	  --modes func --corners SS --out $(CASES)/flat_one_net
	@grep -q 'problem, [0-9]* drivers unannotated, among them' $(CASES)/flat_one_net/func_SS.log
	@echo "check-faults-flat-spef: flat timing failed on the partial SPEF"

# The final stage stops on a pin over its electrical limit: the routed slice against a slew limit of 150 ps
.PHONY: check-faults-electrical
check-faults-electrical: build/mbin_slice/eco.odb
	@rm -rf $(CASES)/electrical && mkdir -p $(CASES)/electrical/mbin_slice
	cp build/mbin_slice/eco.odb $(CASES)/electrical/mbin_slice/
	@echo "== final stage on the routed slice with tests/cases/electrical_tight_slew.sdc (must fail)"
	@! env LEVEL=mbin_slice BUILD_DIR=$(CASES)/electrical/mbin_slice SDC_FILE=tests/cases/electrical_tight_slew.sdc \
	  $(OPENROAD) flow/final.tcl > $(CASES)/electrical/final.log 2>&1
	@grep '^report: final .* electrical violations' $(CASES)/electrical/final.log
	@grep -q '^FLOW-ERROR: [0-9]* electrical violations on the final database' $(CASES)/electrical/final.log
	@echo "check-faults-electrical: the final stage stopped on the tightened slew limit"

# The ECO's choice of round on a routed level whose clock leaf nets break a tightened fanout limit (must fail)
# Each round is scored on its own extracted wires, and one that leaves a pin over a slew, capacitance or fanout limit
# is rejected; with every round rejected the ECO stops. The routed databases are read from ECO_FAULT_SOURCE as they
# stand and are not prerequisites, so that this check never starts a flow stage. It runs every ECO round of both
# levels, the slice's three taking about two hours on 4 threads, and is not part of make ci. The top's case has not
# yet run to its end (run Q, runs/top_margin.rst).
.PHONY: check-faults-eco-rounds check-faults-eco-rounds-mbin_slice check-faults-eco-rounds-mbin_top \
  check-faults-eco-rounds-mbin_top-fanout
ECO_FAULT_SOURCE ?= build

check-faults-eco-rounds: check-faults-eco-rounds-mbin_slice check-faults-eco-rounds-mbin_top

# $(1) level, $(2) ECO script, $(3) rounds, $(4) database that the case starts from, $(5) the case's SDC, $(6) the
# case's name after the level
# The slice's case starts from its routed database with a fanout limit that its clock leaf buffers break (run P,
# runs/top_margin.rst). The top's starts from its ECO's result with a slew limit that one scan output's wire breaks,
# so that its repair changes a few nets and each round is scored in about 35 minutes (runs/release_1_1_1.rst). The
# top's first case, from its routed database with the fanout limit, left 438 router violations after its first
# round's route and was stopped unscored after 1 h 33 min (run Q); it has not been seen to pass.
define eco_rounds_fault_rule
check-faults-eco-rounds-$(1)$(6): build/platform/install.done
	@rm -rf $$(CASES)/eco_rounds/$(1)$(6) && mkdir -p $$(CASES)/eco_rounds/$(1)$(6)
	cp $$(ECO_FAULT_SOURCE)/$(1)/$(4).odb $$(CASES)/eco_rounds/$(1)$(6)/route.odb
	@echo "== ECO of $(1) from its $(4).odb with $(5) (must fail)"
	@! env LEVEL=$(1) BUILD_DIR=$$(CASES)/eco_rounds/$(1)$(6) SDC_FILE=$(5) \
	  SLICE_VIEWS=$$(ECO_FAULT_SOURCE)/mbin_slice/views timeout $$(ROUTE_TIMEOUT) $$(OPENROAD) $(2) \
	  > $$(CASES)/eco_rounds/$(1)$(6).log 2>&1
	@grep '^report: eco round [0-9]* scores' $$(CASES)/eco_rounds/$(1)$(6).log
	@test $$$$(grep -c '^report: eco round [0-9]* scores .*, [1-9][0-9]* electrical violations$$$$' $$(CASES)/eco_rounds/$(1)$(6).log) = $(3) \
	  || { echo "check-faults-eco-rounds: $(1)$(6) did not score $(3) rounds with electrical violations"; exit 1; }
	@grep -q '^FLOW-ERROR: each of the $(3) ECO rounds left electrical violations' $$(CASES)/eco_rounds/$(1)$(6).log \
	  || { echo "check-faults-eco-rounds: $(1)$(6) did not stop on the rejected rounds"; exit 1; }
	@! test -e $$(CASES)/eco_rounds/$(1)$(6)/eco.odb || { echo "check-faults-eco-rounds: $(1)$(6) wrote eco.odb"; exit 1; }
	@echo "check-faults-eco-rounds: the ECO of $(1)$(6) rejected each of its $(3) rounds and stopped"
endef
$(eval $(call eco_rounds_fault_rule,mbin_slice,flow/eco.tcl,3,route,tests/cases/eco_tight_fanout_slice.sdc,))
$(eval $(call eco_rounds_fault_rule,mbin_top,flow/eco_keep.tcl,2,eco,tests/cases/eco_port_slew_top.sdc,))
$(eval $(call eco_rounds_fault_rule,mbin_top,flow/eco_keep.tcl,2,route,tests/cases/eco_tight_fanout_top.sdc,-fanout))

# Idle power against full load, standard cells only
# Sign-off's power check measures the bench's idle window (clocks running, no batch open) in a run of its own,
# and the level's whole run gives the full load.
.PHONY: idle-power idle-power-mbin_slice idle-power-mbin_top

idle-power: idle-power-mbin_slice idle-power-mbin_top

define idle_power_rule
idle-power-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only power -D power_window=idle -j $$(SIGNOFF_JOBS) --out build/signoff/$(1).idle
	python3 scripts/idle_power.py build/signoff/$(1)/report.json build/signoff/$(1).idle/report.json
endef
$(foreach level,mbin_slice mbin_top,$(eval $(call idle_power_rule,$(level))))

# Idle ratio of the whole block: the top flat over four slice copies, with the activity of one gate-level
# workload run. Point IDLE_SLICE, IDLE_TOP and IDLE_MACRO_LIBS at a stored database to measure it instead.
.PHONY: idle-ratio check-faults-idle-ratio

IDLE_STAGE ?= final
IDLE_SLICE ?= build/mbin_slice
IDLE_TOP ?= build/mbin_top
IDLE_MACRO_LIBS ?= build/platform/lib
IDLE_OUT ?= build/idle_ratio/run
IDLE_INPUTS = --slice-netlist $(IDLE_SLICE)/$(IDLE_STAGE).v --top-netlist $(IDLE_TOP)/$(IDLE_STAGE).v \
  --slice-spef $(IDLE_SLICE)/$(IDLE_STAGE).spef --top-spef $(IDLE_TOP)/$(IDLE_STAGE).spef --macro-libs $(IDLE_MACRO_LIBS)

idle-ratio:
	scripts/idle_ratio.sh $(IDLE_INPUTS) --jobs 3 --out $(IDLE_OUT)

# Activity files that annotate nothing in the design (must fail)
check-faults-idle-ratio:
	@mkdir -p $(CASES)
	@echo "== idle ratio with activity that annotates nothing (must fail)"
	@! scripts/idle_ratio.sh $(IDLE_INPUTS) --jobs 3 --activity tests/cases/idle_ratio \
	  --out $(CASES)/idle_ratio_no_activity | tee $(CASES)/idle_ratio_no_activity.log
	@grep -q 'idle_ratio: FAIL, workload window has no activity for port' $(CASES)/idle_ratio_no_activity.log
	@echo "check-faults-idle-ratio: the idle ratio failed without activity"

# Cells of the top by unit, synthesized with the hierarchy kept, for the unit table of the specification's sizes
# CELL_COMMIT synthesizes the rtl/ and flow/ of that commit instead of the checkout's, reading the files that the
# checkout lists, for example
#   make cell-accounting CELL_COMMIT=HEAD
# CELL_UNITS names a Tcl file that sets the unit list in place of the one in scripts/synth_units.tcl.
.PHONY: cell-accounting check-faults-cell-accounting

CELL_COMMIT ?=
CELL_OUT ?= build/cell_accounting
CELL_PLATFORM ?= build/platform
CELL_RTL ?= $(TOP_RTL)
CELL_TREE = $(if $(CELL_COMMIT),$(CELL_OUT)/tree,.)
CELL_ENV = LEVEL=mbin_top BUILD_DIR=$(abspath $(CELL_OUT)) MACRO_DIR=$(abspath $(CELL_PLATFORM)) RTL_FILES="$(CELL_RTL)" \
  $(if $(CELL_UNITS),UNITS_FILE=$(abspath $(CELL_UNITS)))

cell-accounting:
	@mkdir -p $(CELL_OUT)/flat
	@echo "== cells of mbin_top by unit$(if $(CELL_COMMIT), at $(CELL_COMMIT))"
	$(if $(CELL_COMMIT),rm -rf $(CELL_OUT)/tree && mkdir -p $(CELL_OUT)/tree/build && git archive $(CELL_COMMIT) rtl flow \
	  | tar -x -C $(CELL_OUT)/tree && ln -s $(abspath $(CELL_PLATFORM)) $(CELL_OUT)/tree/build/platform)
	$(if $(CELL_COMMIT),note="commit $$(git rev-parse --short $(CELL_COMMIT))" &&) cd $(CELL_TREE) && \
	  env $(CELL_ENV) $(if $(CELL_COMMIT),SOURCE_NOTE="$$note") $(YOSYS) -c $(abspath scripts/synth_units.tcl) 2>&1 \
	  | tee $(abspath $(CELL_OUT))/synth_units.log | grep -E '^(synth_units:|ERROR)'
	@cat $(CELL_OUT)/units.txt
	@echo "== the flow's flat synthesis of the same sources, for comparison"
	cd $(CELL_TREE) && env LEVEL=mbin_top BUILD_DIR=$(abspath $(CELL_OUT))/flat RTL_FILES="$(CELL_RTL)" \
	  $(YOSYS) -c flow/synth.tcl > $(abspath $(CELL_OUT))/flat/synth.log 2>&1 || { tail -20 $(CELL_OUT)/flat/synth.log; exit 1; }
	@grep '^synth:' $(CELL_OUT)/flat/synth.log

# A unit list that names an instance the top does not hold, and RTL without the merger (must fail)
check-faults-cell-accounting:
	@mkdir -p $(CASES)
	@echo "== cell accounting with a unit list naming a fifth receive FIFO (must fail)"
	@! $(MAKE) --no-print-directory cell-accounting CELL_UNITS=tests/cases/cell_units_fifth_fifo.tcl \
	  CELL_OUT=$(CASES)/cell_units_fifth_fifo 2>&1 | tee $(CASES)/cell_units_fifth_fifo.log
	@grep -q 'synth_units: FAIL, unit "receive data FIFOs, five" names u_merge.g_receive\[4\].u_data_fifo, which mbin_top does not hold' \
	  $(CASES)/cell_units_fifth_fifo.log
	@echo "== cell accounting on RTL without the merger (must fail)"
	@! $(MAKE) --no-print-directory cell-accounting CELL_RTL="$(filter-out rtl/top/mbin_merge.sv,$(TOP_RTL))" \
	  CELL_OUT=$(CASES)/cell_units_no_merger 2>&1 | tee $(CASES)/cell_units_no_merger.log
	@grep -q 'ERROR' $(CASES)/cell_units_no_merger.log
	@! test -e $(CASES)/cell_units_no_merger/units.txt
	@echo "check-faults-cell-accounting: the cell accounting failed on both bad inputs"
