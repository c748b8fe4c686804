# ----------------------------------------------------------------------------
# clip_flags.mk : make rules of the release 1.4 functional ECO
# ----------------------------------------------------------------------------
# Kept as they ran in the Makefile of commit ca7304f, beside the scripts in
# this folder, and included by no build. Paths are those of that commit.

# Release 1.3 keeps its sources and its build folders, so the base above is
# the released design, built as it was. The change is a patch of the RTL,
# benches and model (eco/clip_flags.patch), applied to a copy of the
# sources, and a scripted patch of the base partition's routed database.
# The ECO's folder is laid out like the repository, with links to its
# scripts, so that its build/element_partition is the changed partition and
# its build/mistassini_dbf the top that holds it. The flow's scripts, which
# name those folders, then read the changed partition there unchanged (the
# links are absolute, since build/ may itself be a link). The top's
# database is the base's, and only its GDS, views and hand-off are made
# again. The sign-off configurations read the design descriptions that the
# first recipe below writes there, with the patched sources' paths.
ECO         := build/eco
ECO_PATCH   := eco/clip_flags.patch
ECO_SRC     := $(ECO)/src
ECO_PART    := $(ECO)/build/$(PARTITION)
ECO_TOP     := $(ECO)/build/$(TOP)
ECO_STAMPS  := $(ECO)/stamps
ECO_LOGS    := $(ECO)/logs
ECO_VIEWS   := $(ECO_PART)/views/$(PARTITION).lef $(foreach c,$(CORNERS),$(ECO_PART)/views/$(PARTITION)_$(c).lib)
ECO_FINAL   := $(ECO_PART)/8_final.odb $(ECO_PART)/8_final.def $(ECO_PART)/8_final.gds $(ECO_PART)/8_final.v \
  $(foreach c,$(CORNERS),$(ECO_PART)/spef/$(c).spef) $(ECO_PART)/8_final_func.sdc $(ECO_PART)/8_final_shift.sdc
ECO_TOP_VIEWS := $(ECO_TOP)/views/$(TOP).lef $(foreach c,$(CORNERS),$(ECO_TOP)/views/$(TOP)_$(c).lib)
ECO_ROOT_LINKS := flow scripts constraints tech signoff tests
ifneq ($(MAKECMDGOALS),tech)
  ECO_SOURCES := $(shell find rtl tb model tests designs design.json -type f | sort)
  ECO_RTL     := $(addprefix $(ECO_SRC)/,$(shell jq -r '.files[]' designs/$(PARTITION).json))
endif
BASE_PART   := build/$(PARTITION)
BASE_TOP    := build/$(TOP)
BASE_FINAL  := $(BASE_PART)/8_final.odb $(BASE_PART)/8_final.v $(BASE_PART)/8_final.def \
  $(foreach c,$(CORNERS),$(BASE_PART)/spef/$(c).spef)
BASE_TOP_FILES := 8_final.odb 8_final.def 8_final.v 8_final_physical.v 8_final_func.sdc 8_final_shift.sdc \
  $(foreach c,$(CORNERS),spef/$(c).spef) reports/scan_chains.txt

define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)  recipe"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; fi
endef

# A tool run with its log under build/eco/logs
define eco_run
@mkdir -p $(ECO_LOGS)
@echo "[eco] $(2)"
@( $(1) ) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -n 40 $(ECO_LOGS)/$(2).log; echo "[eco] $(2) failed, see $(ECO_LOGS)/$(2).log"; exit 1; }
endef

$(eval $(call eco_stamp,src,$(ECO_PATCH) $(ECO_SOURCES),$(call recipe_hash,$$(ECO_SRC)/applied:)))
$(eval $(call eco_stamp,synth,$(ECO_RTL) flow/synth.tcl constraints/$(PARTITION).sdc $(PLATFORM),$(call recipe_hash,$$(ECO_PART)/1_synth.v:)))
$(eval $(call eco_stamp,patch,$(BASE_FINAL) $(ECO_PART)/1_synth.v flow/eco_patch.py flow/eco_functional.tcl flow/eco_routed.tcl flow/extract.tcl flow/common.tcl flow/$(PARTITION).tcl constraints/$(PARTITION).sdc $(PLATFORM),$(call recipe_hash,$$(ECO_PART)/7_eco.odb:)))
$(eval $(call eco_stamp,final,$(ECO_PART)/7_eco.odb flow/final.tcl flow/stream.py flow/common.tcl flow/$(PARTITION).tcl constraints/$(PARTITION).sdc $(PLATFORM),$(call recipe_hash,$$(ECO_FINAL) &:)))
$(eval $(call eco_stamp,views,$(ECO_FINAL) flow/views.tcl flow/pin_antennas.py flow/common.tcl flow/$(PARTITION).tcl constraints/$(PARTITION).sdc $(PLATFORM),$(call recipe_hash,$$(ECO_VIEWS) &:)))
$(eval $(call eco_stamp,top,$(addprefix $(BASE_TOP)/,$(BASE_TOP_FILES)) $(ECO_VIEWS) $(ECO_PART)/8_final.gds flow/stream_top.tcl flow/stream.py $(PLATFORM),$(call recipe_hash,$$(ECO_TOP)/8_final.gds:)))
$(eval $(call eco_stamp,top_views,$(ECO_TOP)/8_final.gds $(ECO_VIEWS) flow/views.tcl flow/pin_antennas.py flow/common.tcl flow/$(TOP).tcl constraints/$(TOP).sdc $(PLATFORM),$(call recipe_hash,$$(ECO_TOP_VIEWS) &:)))
$(eval $(call eco_stamp,top_fill,$(ECO_TOP)/8_final.gds flow/fill.py,$(call recipe_hash,$$(ECO_TOP)/8_filled.gds:)))

.PHONY: eco eco-src eco-partition eco-top
eco-src: $(ECO_SRC)/applied
eco-partition: $(ECO_VIEWS)
eco-top: $(ECO_TOP_VIEWS) $(ECO_TOP)/8_filled.gds

# The base is built first, through its own rules.
eco:
	$(MAKE) views LEVEL=$(PARTITION) THREADS=$(THREADS)
	$(MAKE) views LEVEL=$(TOP) THREADS=$(THREADS)
	$(MAKE) eco-partition eco-top THREADS=$(THREADS)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC) $(ECO_LOGS)
	@cp -r rtl tb model tests designs design.json $(ECO_SRC)/
	$(call eco_run,patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -i $(CURDIR)/$(ECO_PATCH),patch_sources)
	@for pair in $(PARTITION):designs/$(PARTITION).json $(TOP):design.json; do \
	  jq --arg prefix $(ECO_SRC)/ '.files |= map($$prefix + .) | .bench.files |= map($$prefix + .) | .bench.data |= map($$prefix + .) | .model = $$prefix + .model' \
	    $(ECO_SRC)/$${pair#*:} > $(ECO)/$${pair%%:*}.json; \
	done
	@for link in $(ECO_ROOT_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO)/$$link; done
	@mkdir -p $(ECO)/build && ln -sfn $(CURDIR)/build/tech $(ECO)/build/tech
	@touch $@

$(ECO_RTL): $(ECO_SRC)/applied

$(ECO_PART)/1_synth.v: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_PART)/reports
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) THREADS=$(THREADS) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl,synth)
	@tail -n 3 $(ECO_PART)/reports/synth_stat.txt

# The patch is taken from the base's final netlist and the new synthesis,
# and made on the base's final database. Its route is then extracted and
# the change's endpoints repaired on that, in a session of its own.
$(ECO_PART)/7_eco.odb: $(ECO_STAMPS)/patch.sha
	@mkdir -p $(ECO_PART)/reports $(ECO_PART)/logs
	$(call eco_run,$(PYTHON_EXE) flow/eco_patch.py --liberty $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	  --base $(BASE_PART)/8_final.v --base-def $(BASE_PART)/8_final.def --new $(ECO_PART)/1_synth.v \
	  --tcl $(ECO_PART)/eco_patch.tcl --report $(ECO_PART)/reports/eco_patch.txt,eco_patch)
	@sed -n '1,/^gates copied/p' $(ECO_PART)/reports/eco_patch.txt
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) BASE=$(BASE_PART) THREADS=$(THREADS) $(OPENROAD) flow/eco_functional.tcl,eco_functional)
	@cat $(ECO_PART)/reports/eco_functional.txt
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) ODB=$(ECO_PART)/7_eco_routed.odb SPEF_DIR=$(ECO_PART)/eco/spef_routed $(OPENROAD) flow/extract.tcl,eco_routed_extract)
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) THREADS=$(THREADS) $(OPENROAD) flow/eco_routed.tcl,eco_routed)
	@cat $(ECO_PART)/reports/eco_functional_routed.txt

$(ECO_FINAL) &: $(ECO_STAMPS)/final.sha
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) THREADS=$(THREADS) $(OPENROAD) flow/final.tcl,final)
	@cat $(ECO_PART)/reports/final.txt

$(ECO_VIEWS) &: $(ECO_STAMPS)/views.sha
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) THREADS=$(THREADS) CORNER=slow_1p08V_125C $(OPENROAD) flow/views.tcl,views_slow_1p08V_125C)
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) THREADS=$(THREADS) CORNER=typ_1p20V_25C $(OPENROAD) flow/views.tcl,views_typ_1p20V_25C)
	$(call eco_run,env LEVEL=$(PARTITION) BUILD=$(ECO_PART) THREADS=$(THREADS) CORNER=fast_1p32V_m40C $(OPENROAD) flow/views.tcl,views_fast_1p32V_m40C)
	@ls $(ECO_VIEWS) > /dev/null

# The top's final files are the base's, and its GDS holds the changed
# partition. Its tools run in the ECO's folder.
$(ECO_TOP)/8_final.gds: $(ECO_STAMPS)/top.sha
	@mkdir -p $(ECO_TOP)/spef $(ECO_TOP)/reports $(ECO_TOP)/logs
	@for file in $(BASE_TOP_FILES); do cp $(BASE_TOP)/$$file $(ECO_TOP)/$$file; done
	$(call eco_run,cd $(ECO) && env LEVEL=$(TOP) BUILD=build/$(TOP) $(OPENROAD) flow/stream_top.tcl,stream_top)

$(ECO_TOP_VIEWS) &: $(ECO_STAMPS)/top_views.sha
	$(call eco_run,cd $(ECO) && env LEVEL=$(TOP) BUILD=build/$(TOP) THREADS=$(THREADS) CORNER=slow_1p08V_125C $(OPENROAD) flow/views.tcl,top_views_slow_1p08V_125C)
	$(call eco_run,cd $(ECO) && env LEVEL=$(TOP) BUILD=build/$(TOP) THREADS=$(THREADS) CORNER=typ_1p20V_25C $(OPENROAD) flow/views.tcl,top_views_typ_1p20V_25C)
	$(call eco_run,cd $(ECO) && env LEVEL=$(TOP) BUILD=build/$(TOP) THREADS=$(THREADS) CORNER=fast_1p32V_m40C $(OPENROAD) flow/views.tcl,top_views_fast_1p32V_m40C)
	@ls $(ECO_TOP_VIEWS) > /dev/null

$(ECO_TOP)/8_filled.gds: $(ECO_STAMPS)/top_fill.sha
	$(call eco_run,env THREADS=$(THREADS) $(PYTHON_EXE) flow/fill.py $(ECO_TOP)/8_final.gds $@,top_fill)
	@grep '^fill:' $(ECO_LOGS)/top_fill.log
