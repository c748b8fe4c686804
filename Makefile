# ----------------------------------------------------------------------------
# Makefile : Mistassini-DBF physical flow on SG13G2
# ----------------------------------------------------------------------------

LEVEL   ?= element_partition
THREADS ?= 4

export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    := /tmp
PYTHON_EXE ?= python3

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.NOTPARALLEL:
.SUFFIXES:

PARTITION := element_partition
TOP       := mistassini_dbf
CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# ============================================================================
# Level
# ============================================================================

ifeq ($(LEVEL),$(TOP))
  DESIGN_JSON := design.json
else ifeq ($(LEVEL),$(PARTITION))
  DESIGN_JSON := designs/$(PARTITION).json
else
  $(error LEVEL must be $(PARTITION) or $(TOP))
endif

BUILD     := build/$(LEVEL)
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps
PLATFORM  := build/tech/platform.tcl
SDC       := constraints/$(LEVEL).sdc
LEVEL_TCL := flow/$(LEVEL).tcl
# The set-up is built from the installed kit alone, so make tech reads no
# design file.
ifneq ($(MAKECMDGOALS),tech)
  RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
endif

VIEWS_DIR   := build/$(PARTITION)/views
VIEWS_FILES := $(VIEWS_DIR)/$(PARTITION).lef $(foreach c,$(CORNERS),$(VIEWS_DIR)/$(PARTITION)_$(c).lib)
PARTITION_GDS := build/$(PARTITION)/8_final.gds

LEVEL_VIEWS := $(BUILD)/views/$(LEVEL).lef $(foreach c,$(CORNERS),$(BUILD)/views/$(LEVEL)_$(c).lib)
FINAL_FILES := $(BUILD)/8_final.odb $(BUILD)/8_final.def $(BUILD)/8_final.gds $(BUILD)/8_final.v \
  $(foreach c,$(CORNERS),$(BUILD)/spef/$(c).spef) $(BUILD)/8_final_func.sdc $(BUILD)/8_final_shift.sdc

STAGE_ENV := LEVEL=$(LEVEL) BUILD=$(BUILD) THREADS=$(THREADS)
OPENROAD  := openroad -no_init -exit -threads $(THREADS)
STA       := sta -no_init -exit -threads $(THREADS)

# Run a tool with its log under build/<level>/logs, and show the tail on failure.
define run
@mkdir -p $(LOGS) $(BUILD)/reports
@echo "[$(LEVEL)] $(2)"
@$(1) > $(LOGS)/$(2).log 2>&1 || { tail -n 40 $(LOGS)/$(2).log; echo "[$(LEVEL)] $(2) failed, see $(LOGS)/$(2).log"; exit 1; }
endef

# An ECO round that stops with an error or a fault is run once more with
# sizing and pin swaps alone (flow/eco.tcl), and the first try's log is kept
# beside the round's own.
define run_eco
@mkdir -p $(LOGS) $(BUILD)/reports
@rm -f $(LOGS)/eco_$(1)_first.log
@echo "[$(LEVEL)] eco_$(1)"
@env $(STAGE_ENV) ECO_ROUND=$(1) $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_$(1).log 2>&1 || { \
  mv -f $(LOGS)/eco_$(1).log $(LOGS)/eco_$(1)_first.log; tail -n 20 $(LOGS)/eco_$(1)_first.log; \
  echo "[$(LEVEL)] eco_$(1) stopped, see $(LOGS)/eco_$(1)_first.log; repeated with sizing and pin swaps alone"; \
  env $(STAGE_ENV) ECO_ROUND=$(1) ECO_SIZING_ONLY=1 $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_$(1).log 2>&1 || { \
    tail -n 40 $(LOGS)/eco_$(1).log; echo "[$(LEVEL)] eco_$(1) failed, see $(LOGS)/eco_$(1).log"; exit 1; }; }
endef

# ============================================================================
# Content stamps
# ============================================================================

# A stamp holds the hashes of a stage's inputs and of its recipe, and is
# rewritten only when one of them changes, so a stage reruns on a change of
# content, not of date. Its inputs are prerequisites too, so earlier stages
# are built first.
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)  recipe"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# A recipe is the rule's lines in this file, from its target line to the
# next blank line, with the run macros and the tool commands that it uses.
# The thread count stays out of it, as a variable name.
RECIPE_TEXT = awk -v t='$(1)' 'index($$0, t) == 1 {p = 1} /^define run(_eco)?$$/ {d = 1} \
  d || p || /^(STAGE_ENV|OPENROAD|STA) / {print} /^endef$$/ {d = 0} p && /^$$/ {exit}' Makefile
recipe_hash = $(shell $(RECIPE_TEXT) | sha256sum | cut -c1-64)

TECH_INPUTS := tech/build_setup.tcl $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl \
  $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef)

SYNTH_INPUTS     := $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/synth_report.tcl $(SDC) $(PLATFORM)
SCAN_INPUTS      := $(BUILD)/1_synth.v flow/scan.tcl $(PLATFORM)
FLOORPLAN_INPUTS := $(BUILD)/2_scan.odb flow/floorplan.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
PDN_INPUTS       := $(BUILD)/3_floorplan.odb flow/pdn.tcl $(LEVEL_TCL) $(PLATFORM)
PLACE_INPUTS     := $(BUILD)/4_pdn.odb flow/place.tcl flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
CTS_INPUTS       := $(BUILD)/5_place.odb flow/cts.tcl flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
GRT_INPUTS       := $(BUILD)/6_cts.odb flow/grt.tcl flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
ROUTE_INPUTS     := $(BUILD)/7_grt.odb flow/route.tcl flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
ECO_INPUTS       := $(BUILD)/7_route.odb flow/eco.tcl flow/extract.tcl flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
ELECTRICAL_INPUTS := $(BUILD)/7_eco_4.odb flow/eco_pick.tcl flow/eco_electrical.tcl flow/extract.tcl flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
FINAL_INPUTS     := $(BUILD)/7_eco.odb flow/final.tcl flow/stream.py flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)
FILL_INPUTS      := $(BUILD)/8_final.gds flow/fill.py
VIEWS_INPUTS     := $(BUILD)/8_final.odb $(foreach c,$(CORNERS),$(BUILD)/spef/$(c).spef) \
  flow/views.tcl flow/pin_antennas.py flow/common.tcl $(LEVEL_TCL) $(SDC) $(PLATFORM)

# The top links the partition by its views.
ifeq ($(LEVEL),$(TOP))
  SCAN_INPUTS      += $(VIEWS_FILES)
  FLOORPLAN_INPUTS += $(VIEWS_FILES)
  PLACE_INPUTS     += $(VIEWS_FILES)
  CTS_INPUTS       += $(VIEWS_FILES)
  GRT_INPUTS       += $(VIEWS_FILES)
  ROUTE_INPUTS     += $(VIEWS_FILES)
  ECO_INPUTS       += $(VIEWS_FILES)
  ELECTRICAL_INPUTS += $(VIEWS_FILES) flow/eco_clock_pins.tcl
  FINAL_INPUTS     += $(VIEWS_FILES) $(PARTITION_GDS)
  VIEWS_INPUTS     += $(VIEWS_FILES)
endif

build/tech/stamps/tech.sha: $(TECH_INPUTS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(TECH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(call recipe_hash,$$(BUILD)/1_synth.v:)))
$(eval $(call stamp,scan,$(SCAN_INPUTS),$(call recipe_hash,$$(BUILD)/2_scan.odb:)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(call recipe_hash,$$(BUILD)/3_floorplan.odb:)))
$(eval $(call stamp,pdn,$(PDN_INPUTS),$(call recipe_hash,$$(BUILD)/4_pdn.odb:)))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(call recipe_hash,$$(BUILD)/5_place.odb:)))
$(eval $(call stamp,cts,$(CTS_INPUTS),$(call recipe_hash,$$(BUILD)/6_cts.odb:)))
$(eval $(call stamp,grt,$(GRT_INPUTS),$(call recipe_hash,$$(BUILD)/7_grt.odb:)))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(call recipe_hash,$$(BUILD)/7_route.odb:)))
$(eval $(call stamp,eco,$(ECO_INPUTS),$(call recipe_hash,$$(BUILD)/7_eco_4.odb:)))
$(eval $(call stamp,electrical,$(ELECTRICAL_INPUTS),$(call recipe_hash,$$(BUILD)/7_eco.odb:)))
$(eval $(call stamp,final,$(FINAL_INPUTS),$(call recipe_hash,$$(FINAL_FILES) &:)))
$(eval $(call stamp,fill,$(FILL_INPUTS),$(call recipe_hash,$$(BUILD)/8_filled.gds:)))
$(eval $(call stamp,views,$(VIEWS_INPUTS),$(call recipe_hash,$$(LEVEL_VIEWS) &:)))

# ============================================================================
# Stages
# ============================================================================

.PHONY: all tech synth scan floorplan pdn place cts grt route eco final fill views handoff signoff ci-flow clean FORCE
FORCE:

# The partition is built and its views written before the top reads them.
all:
	$(MAKE) views LEVEL=$(PARTITION) THREADS=$(THREADS)
	$(MAKE) final LEVEL=$(TOP) THREADS=$(THREADS)

tech: $(PLATFORM)
synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb
fill: $(BUILD)/8_filled.gds
views: $(LEVEL_VIEWS)

ifeq ($(LEVEL),$(TOP))
$(VIEWS_FILES) $(PARTITION_GDS) &: FORCE
	$(MAKE) views LEVEL=$(PARTITION) THREADS=$(THREADS)
endif

$(PLATFORM): build/tech/stamps/tech.sha
	@echo "[tech] build_setup"
	@tclsh tech/build_setup.tcl > build/tech/build_setup.log 2>&1 || { cat build/tech/build_setup.log; exit 1; }

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha
	$(call run,env $(STAGE_ENV) RTL_FILES="$(RTL_FILES)" yosys -c flow/synth.tcl,synth)
	$(call run,env $(STAGE_ENV) $(STA) flow/synth_report.tcl,synth_report)
	@cat $(BUILD)/reports/synth_cells.txt

$(BUILD)/2_scan.odb: $(STAMPS)/scan.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/scan.tcl,scan)

$(BUILD)/3_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/5_place.odb: $(STAMPS)/place.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/place.tcl,place)

$(BUILD)/6_cts.odb: $(STAMPS)/cts.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/cts.tcl,cts)
	@cat $(BUILD)/reports/cts.txt

$(BUILD)/7_grt.odb: $(STAMPS)/grt.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/grt.tcl,grt)
	@cat $(BUILD)/reports/grt.txt

$(BUILD)/7_route.odb: $(STAMPS)/route.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/route.tcl,route)
	@cat $(BUILD)/reports/route.txt

# Repair on the routed database's own extraction, in four rounds. A round
# that finds nothing to repair keeps its wires and costs a few minutes.

$(BUILD)/7_eco_4.odb: $(STAMPS)/eco.sha
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_route.odb SPEF_DIR=$(BUILD)/eco/spef_1 $(OPENROAD) flow/extract.tcl,eco_1_extract)
	$(call run_eco,1)
	@cat $(BUILD)/reports/eco_1.txt
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_eco_1.odb SPEF_DIR=$(BUILD)/eco/spef_2 $(OPENROAD) flow/extract.tcl,eco_2_extract)
	$(call run_eco,2)
	@cat $(BUILD)/reports/eco_2.txt
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_eco_2.odb SPEF_DIR=$(BUILD)/eco/spef_3 $(OPENROAD) flow/extract.tcl,eco_3_extract)
	$(call run_eco,3)
	@cat $(BUILD)/reports/eco_3.txt
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_eco_3.odb SPEF_DIR=$(BUILD)/eco/spef_4 $(OPENROAD) flow/extract.tcl,eco_4_extract)
	$(call run_eco,4)
	@cat $(BUILD)/reports/eco_4.txt

# Two electrical rounds on the extraction of the ECO round whose result
# times best (flow/eco_pick.tcl), each routing only the nets that it
# changes. A clean database passes through unchanged. At the top, the
# partition clock pin drivers and the trunk stages ahead of them are then
# sized twice, each time on the extraction of the result before it
# (flow/eco_clock_pins.tcl).
$(BUILD)/7_eco.odb: $(STAMPS)/electrical.sha
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_eco_4.odb SPEF_DIR=$(BUILD)/eco/spef_5 $(OPENROAD) flow/extract.tcl,eco_5_extract)
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/eco_pick.tcl,eco_pick)
	@cat $(BUILD)/reports/eco_pick.txt
	$(call run,env $(STAGE_ENV) ELECTRICAL_ROUND=1 INPUT_ODB=$(BUILD)/7_eco_picked.odb OUTPUT_ODB=$(BUILD)/7_eco_5.odb SPEF_DIR=$(BUILD)/eco/spef_picked $(OPENROAD) flow/eco_electrical.tcl,eco_electrical_1)
	@cat $(BUILD)/reports/eco_electrical_1.txt
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_eco_5.odb SPEF_DIR=$(BUILD)/eco/spef_6 $(OPENROAD) flow/extract.tcl,eco_6_extract)
	$(call run,env $(STAGE_ENV) ELECTRICAL_ROUND=2 INPUT_ODB=$(BUILD)/7_eco_5.odb OUTPUT_ODB=$(BUILD)/7_eco_6.odb SPEF_DIR=$(BUILD)/eco/spef_6 $(OPENROAD) flow/eco_electrical.tcl,eco_electrical_2)
	@cat $(BUILD)/reports/eco_electrical_2.txt
ifeq ($(LEVEL),$(TOP))
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_eco_6.odb SPEF_DIR=$(BUILD)/eco/spef_7 $(OPENROAD) flow/extract.tcl,eco_7_extract)
	$(call run,env $(STAGE_ENV) PIN_ROUND=1 INPUT_ODB=$(BUILD)/7_eco_6.odb OUTPUT_ODB=$(BUILD)/7_eco_7.odb SPEF_DIR=$(BUILD)/eco/spef_7 $(OPENROAD) flow/eco_clock_pins.tcl,eco_clock_pins_1)
	@cat $(BUILD)/reports/eco_clock_pins_1.txt
	$(call run,env $(STAGE_ENV) ODB=$(BUILD)/7_eco_7.odb SPEF_DIR=$(BUILD)/eco/spef_8 $(OPENROAD) flow/extract.tcl,eco_8_extract)
	$(call run,env $(STAGE_ENV) PIN_ROUND=2 INPUT_ODB=$(BUILD)/7_eco_7.odb OUTPUT_ODB=$(BUILD)/7_eco_8.odb SPEF_DIR=$(BUILD)/eco/spef_8 $(OPENROAD) flow/eco_clock_pins.tcl,eco_clock_pins_2)
	@cat $(BUILD)/reports/eco_clock_pins_2.txt
	@cp $(BUILD)/7_eco_8.odb $@
else
	@cp $(BUILD)/7_eco_6.odb $@
endif

$(FINAL_FILES) &: $(STAMPS)/final.sha
	$(call run,env $(STAGE_ENV) $(OPENROAD) flow/final.tcl,final)
	@cat $(BUILD)/reports/final.txt

# Metal and Activ fill go into a copy of the final GDS alone, so the
# database, extraction and views stay unfilled.
$(BUILD)/8_filled.gds: $(STAMPS)/fill.sha
	$(call run,env THREADS=$(THREADS) $(PYTHON_EXE) flow/fill.py $(BUILD)/8_final.gds $@,fill)
	@grep '^fill:' $(LOGS)/fill.log

# Each timing view is written in a session with only its own corner loaded.
# With several loaded, the fast view takes the slow clock-to-output.
$(LEVEL_VIEWS) &: $(STAMPS)/views.sha
	$(call run,env $(STAGE_ENV) CORNER=slow_1p08V_125C $(OPENROAD) flow/views.tcl,views_slow_1p08V_125C)
	$(call run,env $(STAGE_ENV) CORNER=typ_1p20V_25C $(OPENROAD) flow/views.tcl,views_typ_1p20V_25C)
	$(call run,env $(STAGE_ENV) CORNER=fast_1p32V_m40C $(OPENROAD) flow/views.tcl,views_fast_1p32V_m40C)
	@ls $(LEVEL_VIEWS) > /dev/null

# ============================================================================
# Hand-off
# ============================================================================

# GDS, abstract, Liberty and SPEF per corner, netlist and SDC per mode, for
# the block and for the partition inside it. The block's GDS is the filled
# one, with the partitions merged.
HANDOFF  := build/handoff
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# The chip times scan shift on the block, whose case analysis differs from
# func, so the top also gets a shift-mode view at every corner. The top's
# abstract gets the partitions' supply straps as pins (flow/handoff_lef.tcl).
# The copied timing views get the on-chip variation in their setup and hold
# figures, and an early copy each for min analysis (flow/handoff_models.tcl).
# The flow's own views stay as they are, since the top derates the
# partition's arcs itself.
handoff:
	$(MAKE) views LEVEL=$(PARTITION) THREADS=$(THREADS)
	$(MAKE) views LEVEL=$(TOP) THREADS=$(THREADS)
	$(MAKE) fill LEVEL=$(TOP) THREADS=$(THREADS)
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/logs
	@echo "[handoff] top abstract"
	@env BUILD=build/$(TOP) INPUT=build/$(TOP)/views/$(TOP).lef OUTPUT=$(HANDOFF)/$(TOP)/$(TOP).lef \
	  $(OPENROAD) flow/handoff_lef.tcl > $(HANDOFF)/logs/handoff_lef.log 2>&1 \
	  || { tail -n 20 $(HANDOFF)/logs/handoff_lef.log; exit 1; }
	@for level in $(TOP) $(PARTITION); do \
	  for corner in $(CORNERS); do \
	    echo "[handoff] shift view $$level $$corner"; \
	    env LEVEL=$$level BUILD=build/$$level CORNER=$$corner OUTPUT=$(HANDOFF)/$$level/lib/$${level}_shift_$$corner.lib \
	      $(OPENROAD) flow/shift_view.tcl > $(HANDOFF)/logs/shift_view_$${level}_$$corner.log 2>&1 \
	      || { tail -n 20 $(HANDOFF)/logs/shift_view_$${level}_$$corner.log; exit 1; }; \
	  done; \
	done
	@for level in $(TOP) $(PARTITION); do \
	  mkdir -p $(HANDOFF)/$$level/spef $(HANDOFF)/$$level/lib $(HANDOFF)/$$level/sdc; \
	  gds=build/$$level/8_final.gds; [ $$level != $(TOP) ] || gds=build/$$level/8_filled.gds; \
	  cp $$gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/8_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/8_final_physical.v $(HANDOFF)/$$level/$${level}_power.v; \
	  [ $$level = $(TOP) ] || cp build/$$level/views/$$level.lef $(HANDOFF)/$$level/$$level.lef; \
	  for corner in $(CORNERS); do \
	    cp build/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/lib/; \
	    cp build/$$level/spef/$$corner.spef $(HANDOFF)/$$level/spef/$${level}_$$corner.spef; \
	    for mode in func shift; do \
	      name=$$level; [ $$mode = func ] || name=$${level}_$$mode; \
	      [ $$mode = func ] || [ -f $(HANDOFF)/$$level/lib/$${name}_$$corner.lib ] || continue; \
	      echo "[handoff] variation in $${name}_$$corner"; \
	      env LEVEL=$$level MODE=$$mode CORNER=$$corner THREADS=$(THREADS) \
	        INPUT=$(HANDOFF)/$$level/lib/$${name}_$$corner.lib OUTPUT=$(HANDOFF)/$$level/lib/$${name}_$$corner.lib \
	        EARLY=$(HANDOFF)/$$level/lib/$${name}_early_$$corner.lib REPORT=$(HANDOFF)/logs/models/$${name}_$$corner.txt \
	        $(STA) flow/handoff_models.tcl > $(HANDOFF)/logs/handoff_models_$${name}_$$corner.log 2>&1 \
	        || { tail -n 20 $(HANDOFF)/logs/handoff_models_$${name}_$$corner.log; exit 1; }; \
	    done; \
	    revision=$$(sed -n 's/.*\$$Revision: *\([0-9.]*\).*/\1/p' $(KIT_LIBS)/sg13g2_stdcell_$$corner.lib); \
	    [ -n "$$revision" ] || { echo "no revision in the kit Liberty at $$corner"; exit 1; }; \
	    for lib in $(HANDOFF)/$$level/lib/*_$$corner.lib; do \
	      mode=$$(case $$lib in *_shift_*) echo shift;; *) echo func;; esac); \
	      sed -i "s|^\(  comment *: \)\"\";|\1\"$$level, $$mode, $$corner, SG13G2 standard cells of Liberty revision $$revision\";|" $$lib; \
	      grep -q "Liberty revision $$revision\";" $$lib || { echo "no comment written in $$lib"; exit 1; }; \
	    done; \
	  done; \
	  for mode in func shift; do \
	    cp build/$$level/8_final_$$mode.sdc $(HANDOFF)/$$level/sdc/$${level}_$$mode.sdc; \
	  done; \
	done
	@cd $(HANDOFF) && find . -type f ! -path './logs/*' ! -name SHA256SUMS | sort | xargs sha256sum > ../handoff_sums.tmp && mv ../handoff_sums.tmp SHA256SUMS
	@find $(HANDOFF) -type f | sort

# ============================================================================
# Sign-off
# ============================================================================

# Both levels to GDS and views, the sign-off command on each, then the
# project's own scripts. The partition's checks (scripts/level_checks.sh)
# run while the top is built, since the top only reads the partition's
# views. The top's checks need the top built and the partition's sign-off
# passed, whatever its own scripts found. Every other step runs, and the
# recipe fails at the end if any failed.
# The setup correlation names the path result (partition only) and each
# level's margin result apart by its exit status, and a run that could not
# measure fails under its own name.
signoff:
	$(MAKE) views LEVEL=$(PARTITION) THREADS=$(THREADS)
	@failed=""; \
	echo "[signoff] $(PARTITION) checks in the background, log build/$(PARTITION)/level_checks.log"; \
	OPENROAD="$(OPENROAD)" bash scripts/level_checks.sh $(PARTITION) > build/$(PARTITION)/level_checks.log 2>&1 & \
	checks=$$!; \
	$(MAKE) views LEVEL=$(TOP) THREADS=$(THREADS) || failed="$$failed build:$(TOP)"; \
	wait $$checks || failed="$$failed checks:$(PARTITION)"; \
	cat build/$(PARTITION)/level_checks.log; \
	if [[ "$$failed" != *build:* ]] && ! grep -q 'signoff:' build/$(PARTITION)/level_checks_failed.txt; then \
	  OPENROAD="$(OPENROAD)" bash scripts/level_checks.sh $(TOP) || failed="$$failed checks:$(TOP)"; \
	  THREADS=$(THREADS) $(STA) scripts/flat_timing.tcl || failed="$$failed flat_timing"; \
	fi; \
	for level in $(PARTITION) $(TOP); do \
	  LEVEL=$$level $(OPENROAD) scripts/correlate_setup.tcl; \
	  case $$? in \
	    0) ;; \
	    2) failed="$$failed setup_correlation";; \
	    4) failed="$$failed setup_margins_before_eco_$$level";; \
	    6) failed="$$failed setup_correlation setup_margins_before_eco_$$level";; \
	    *) failed="$$failed correlate_setup_$$level";; \
	  esac; \
	done; \
	repeated=$$(cd build && ls */logs/eco_*_first.log 2>/dev/null | sed 's|/logs/eco_\([0-9]*\)_first.log| round \1|' | tr '\n' ',' | sed 's/,$$//'); \
	echo "make signoff: ECO rounds repeated with sizing alone after a fault: $${repeated:-none}"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# ============================================================================
# Continuous integration
# ============================================================================

# place.tcl stops with an error on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply, so a
# passing run leaves 5_place.odb and a failing one leaves nothing.
ci-flow:
	$(MAKE) place LEVEL=$(PARTITION) THREADS=$(THREADS)

clean:
	rm -rf $(BUILD)
