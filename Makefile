# S2AC build

SHELL := /bin/bash
.DELETE_ON_ERROR:

YOSYS ?= yosys
OPENROAD ?= openroad
BUILD := build
export QT_QPA_PLATFORM := offscreen
LEVELS := s2ac_bank s2ac_top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
run_openroad = S2AC_LEVEL=$(1) S2AC_BUILD=$(BUILD)/$(1) $(3) $(OPENROAD) -no_init -exit flow/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
	|| { tail -n 40 $(BUILD)/$(1)/logs/$(2)$(4).log; exit 1; }; \
	grep -E '^[a-z]+: ' $(BUILD)/$(1)/logs/$(2)$(4).log || true

.PHONY: all model flow ci-flow clean-flow $(LEVELS) FORCE
all: flow

# Protocol models
model:
	bash model/protocol/run.sh

# Content stamps
# A stage reruns only when the hash of one of its inputs changes, so a touched
# file with the same content rebuilds nothing.
define stamp
$(BUILD)/$(1)/stamps/$(2).sum: FORCE $(3)
	@mkdir -p $$(@D)
	@sha256sum $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/libs.tcl flow/common.tcl

# The top is built on the routed partition's views
BANK_VIEWS := $(addprefix $(BUILD)/s2ac_bank/s2ac_bank,.lef _slow.lib _fast.lib _typical.lib)
PARTITION_VIEWS_s2ac_top := $(BANK_VIEWS)
PARTITION_GDS_s2ac_top := $(BUILD)/s2ac_bank/6_final.gds
# The top reads only the partition's SS clock latency from its final report,
# so its stages follow that line and not the rest of the report
PARTITION_REPORT_s2ac_top := flow/partition.tcl $(BUILD)/s2ac_bank/reports/partition_latency.txt

# A level whose settings turn on the ECO stage finishes the ECO database
$(foreach level,$(LEVELS),$(eval ROUTED_$(level) := $(if $(shell grep -s '^set eco_stage 1' flow/$(level).settings.tcl),$(if $(shell grep -s '^set eco_rounds 2' flow/$(level).settings.tcl),5_4_eco.odb,5_3_eco.odb),5_2_route.odb)))

# Stage inputs
define level_stamps
$(call stamp,$(1),synth,flow/synth.tcl flow/libs.tcl flow/$(1).settings.tcl designs/$(1).json $(call design_files,$(1)))
$(call stamp,$(1),floorplan,flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/1_synth.v $(PARTITION_VIEWS_$(1)))
$(call stamp,$(1),pdn,flow/pdn.tcl $(FLOW_COMMON) flow/$(1).settings.tcl $(BUILD)/$(1)/2_floorplan.odb)
$(call stamp,$(1),global,flow/place.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/3_pdn.odb $(PARTITION_REPORT_$(1)))
$(call stamp,$(1),place,flow/place.tcl flow/scan.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/4_1_global.odb $(PARTITION_REPORT_$(1)))
$(call stamp,$(1),cts,flow/cts.tcl flow/clock_pad.tcl flow/clock_gates.tcl flow/hold.tcl flow/repair.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/4_place.odb $(PARTITION_REPORT_$(1)))
$(call stamp,$(1),route,flow/route.tcl flow/routing_layers.tcl flow/hold.tcl flow/repair.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/5_1_cts.odb)
$(call stamp,$(1),eco,flow/eco.tcl flow/routing_layers.tcl flow/repair.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/5_2_route.odb)
$(call stamp,$(1),eco2,flow/eco.tcl flow/routing_layers.tcl flow/repair.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/5_3_eco.odb)
$(call stamp,$(1),finish,flow/finish.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/$(ROUTED_$(1)))
$(call stamp,$(1),report,flow/finish.tcl flow/shift_case.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef)
$(call stamp,$(1),gds,$(BUILD)/$(1)/6_final.def $(PARTITION_GDS_$(1)) $(PARTITION_VIEWS_$(1)))
$(call stamp,$(1),abstract,flow/abstract.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef)
$(call stamp,$(1),check,flow/check.tcl flow/shift_case.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(BUILD)/$(1)/4_1_global.odb)
endef
$(foreach level,$(LEVELS),$(eval $(call level_stamps,$(level))))

# Stages
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth.sum
	@mkdir -p $(BUILD)/$*/logs
	@echo "synth: $*"
	@S2AC_LEVEL=$* S2AC_BUILD=$(BUILD)/$* S2AC_FILES="$(call design_files,$*)" $(YOSYS) -c flow/synth.tcl > $(BUILD)/$*/logs/synth.log 2>&1 \
		|| { tail -n 40 $(BUILD)/$*/logs/synth.log; exit 1; }
	@grep -E '^(synth: |placed_cells|macros|vt_|unit )' $(BUILD)/$*/logs/synth.log

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan.sum
	@echo "floorplan: $*"
	@$(call run_openroad,$*,floorplan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/pdn.sum
	@echo "pdn: $*"
	@$(call run_openroad,$*,pdn)

$(BUILD)/%/4_1_global.odb: $(BUILD)/%/stamps/global.sum
	@echo "global placement: $*"
	@$(call run_openroad,$*,place,S2AC_STEP=global,_global)

$(BUILD)/%/4_place.odb: $(BUILD)/%/stamps/place.sum
	@echo "placement: $*"
	@$(call run_openroad,$*,place,S2AC_STEP=detail)

$(BUILD)/%/5_1_cts.odb: $(BUILD)/%/stamps/cts.sum
	@echo "clock tree: $*"
	@$(call run_openroad,$*,cts)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/stamps/route.sum
	@echo "routing: $*"
	@$(call run_openroad,$*,route)

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/stamps/eco.sum
	@echo "eco: $*"
	@$(call run_openroad,$*,eco,S2AC_STEP=extract,_extract)
	@$(call run_openroad,$*,eco)

# A second ECO round starts from the first one's database and routes only
# what it changes
$(BUILD)/%/5_4_eco.odb: $(BUILD)/%/stamps/eco2.sum
	@echo "eco, second round: $*"
	@$(call run_openroad,$*,eco,S2AC_STEP=extract S2AC_ECO_START=$(BUILD)/$*/5_3_eco.odb,_round2_extract)
	@$(call run_openroad,$*,eco,S2AC_ECO_START=$(BUILD)/$*/5_3_eco.odb S2AC_ECO_OUTPUT=5_4_eco,_round2)

$(BUILD)/%/6_final.odb: $(BUILD)/%/stamps/finish.sum
	@echo "finish: $*"
	@$(call run_openroad,$*,finish,S2AC_STEP=fill)
$(addprefix $(BUILD)/%/6_final,.def .v .spef .sdc): $(BUILD)/%/6_final.odb
	@test -f $@

$(BUILD)/%/reports/final.txt: $(BUILD)/%/stamps/report.sum
	@echo "final timing: $*"
	@$(call run_openroad,$*,finish,S2AC_STEP=report S2AC_MODE=func,_report_func)
	@$(call run_openroad,$*,finish,S2AC_STEP=report S2AC_MODE=shift,_report_shift)
	@cat $(BUILD)/$*/logs/finish_report_func.log $(BUILD)/$*/logs/finish_report_shift.log | grep '^final: ' > $@

$(BUILD)/%/reports/partition_latency.txt: $(BUILD)/%/reports/final.txt
	@grep '^final: func core_clk ss latency' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS
# The cells stay instances of the kit's layouts. The SRAM models have no
# layout, so their empty cells are allowed.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
CELL_GDS = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
MACRO_LEFS_s2ac_bank = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LEFS_s2ac_top = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(BUILD)/s2ac_bank/s2ac_bank.lef

# Stream a level's DEF: folder, design, partition GDS, macro LEFs
define stream_gds
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(4) --reference-dir $(abspath $(1)) > $(1)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(abspath $(1)/6_final.def) \
		-rd in_files="$(CELL_GDS) $(3)" -rd seal_file="" -rd out_file=$(abspath $(1)/6_final.gds) \
		-rd tech_file=$(abspath $(1)/klayout.lyt) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/gds.log 2>&1 \
		|| { tail -n 40 $(1)/logs/gds.log; exit 1; }
	@grep -E 'ERROR|WARNING' $(1)/logs/gds.log | head -n 20 || true
	@echo "gds: wrote $(1)/6_final.gds"
endef

$(BUILD)/%/6_final.gds: $(BUILD)/%/stamps/gds.sum
	@echo "gds: $*"
	$(call stream_gds,$(BUILD)/$*,$*,$(PARTITION_GDS_$*),$(MACRO_LEFS_$*))

# Partition views, one corner a session
$(BUILD)/s2ac_bank/s2ac_bank.lef: $(BUILD)/s2ac_bank/stamps/abstract.sum
	@echo "views: s2ac_bank"
	@$(call run_openroad,s2ac_bank,abstract,S2AC_CORNER=ss,_ss)
	@$(call run_openroad,s2ac_bank,abstract,S2AC_CORNER=ff,_ff)
	@$(call run_openroad,s2ac_bank,abstract,S2AC_CORNER=tt,_tt)
$(filter %.lib,$(BANK_VIEWS)): $(BUILD)/s2ac_bank/s2ac_bank.lef

$(BUILD)/%/reports/check.txt: $(BUILD)/%/stamps/check.sum
	@echo "check: $*"
	@$(call run_openroad,$*,check,S2AC_MODE=func,_func)
	@$(call run_openroad,$*,check,S2AC_MODE=shift,_shift)
	@cat $(BUILD)/$*/logs/check_func.log $(BUILD)/$*/logs/check_shift.log | grep '^check: ' > $@

# Levels
s2ac_bank: $(BUILD)/s2ac_bank/6_final.gds $(BUILD)/s2ac_bank/reports/final.txt $(BANK_VIEWS)
s2ac_top: $(BUILD)/s2ac_top/6_final.gds $(BUILD)/s2ac_top/reports/final.txt
flow: s2ac_bank s2ac_top

# CI: the partition through global placement, with its checks
ci-flow: $(BUILD)/s2ac_bank/reports/check.txt

# The placement check must fail on registers that no clock edge reaches
# With scan_en held at the port, every register behind a clock gate is left
# without a rising edge. The run reads the partition's placement from a folder
# of its own, so that its reports stay apart.
UNCLOCKED_FAULT := $(BUILD)/checks/unclocked
check-unclocked-fault: $(BUILD)/s2ac_bank/4_1_global.odb
	@mkdir -p $(UNCLOCKED_FAULT)
	@ln -sf $(abspath $(BUILD)/s2ac_bank/4_1_global.odb) $(UNCLOCKED_FAULT)/4_1_global.odb
	@if S2AC_LEVEL=s2ac_bank S2AC_BUILD=$(UNCLOCKED_FAULT) S2AC_MODE=shift S2AC_SHIFT_CASE_PORT=1 \
		$(OPENROAD) -no_init -exit flow/check.tcl > $(UNCLOCKED_FAULT)/check.log 2>&1; then \
		echo "the placement check passed registers behind clock gates held by scan_en"; exit 1; fi
	@grep -E '^(shift|check): ' $(UNCLOCKED_FAULT)/check.log
	@grep -q '^check: [1-9][0-9]* of [0-9]* registers unclocked' $(UNCLOCKED_FAULT)/check.log
	@echo "the placement check rejects unclocked registers"

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) eco)

# ECO revision sources
# The ECO revision is built from a copy of the sources with the patches of
# eco/ applied, so that the frozen RTL and bench stay as they are. Patches
# apply with patch -p1 in the byte order of their names. A name begins with
# its revision, so every patch of revision A1 (a1_) applies before any patch
# of B0 (b0_), and a B0 patch to a file that an A1 patch also changes is made
# against the file with A1 applied. A patch that does not apply exactly
# stops the build. Set ECO_PATCHES to build the copy with fewer patches.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_INPUTS := $(shell find $(ECO_COPIED) -type f | sort)

# The stamp also holds the list of patches, so a change of the list redoes the copy
$(ECO_DIR)/stamps/src.sum: FORCE $(ECO_INPUTS) $(ECO_PATCHES)
	@mkdir -p $(@D)
	@{ echo "patches $(ECO_PATCHES)"; sha256sum $(ECO_INPUTS) $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The manifest lists the patched files with their hashes
$(ECO_DIR)/src.manifest: $(ECO_DIR)/stamps/src.sum
	@rm -f $@
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@echo "eco: copying $(ECO_COPIED) to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for file in $(ECO_PATCHES); do \
		echo "eco: applying $$file"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$file \
			|| { echo "eco: FAIL $$file does not apply to $(ECO_SRC)"; exit 1; }; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "eco: FAIL rejected hunks in $(ECO_SRC)"; exit 1; fi
	@cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum > $(CURDIR)/$@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied"

eco-src: $(ECO_DIR)/src.manifest

# Every file of the copy is written by the manifest's recipe
$(ECO_SRC)/%: $(ECO_DIR)/src.manifest
	@test -f $@

# Protocol models of the ECO revision, outside CI
eco-model: $(ECO_DIR)/src.manifest
	cd $(ECO_SRC) && bash model/protocol/run.sh

# ECO revision synthesis
# Each level of the ECO revision is synthesized by the same script into its
# own folder, from the files that designs/LEVEL_eco.json names.
ECO_SYNTH := $(foreach level,$(LEVELS),$(ECO_DIR)/$(level)/1_synth.v)
$(foreach level,$(LEVELS),$(eval $(call stamp,eco/$(level),synth,flow/synth.tcl flow/libs.tcl flow/$(level).settings.tcl designs/$(level)_eco.json $(call design_files,$(level)_eco))))

$(ECO_SYNTH): $(ECO_DIR)/%/1_synth.v: $(ECO_DIR)/%/stamps/synth.sum
	@mkdir -p $(ECO_DIR)/$*/logs
	@echo "synth: $* (ECO revision)"
	@S2AC_LEVEL=$* S2AC_BUILD=$(ECO_DIR)/$* S2AC_FILES="$(call design_files,$*_eco)" $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/$*/logs/synth.log 2>&1 \
		|| { tail -n 40 $(ECO_DIR)/$*/logs/synth.log; exit 1; }
	@grep -E '^(synth: |placed_cells|macros|vt_|unit )' $(ECO_DIR)/$*/logs/synth.log

eco-synth: $(ECO_SYNTH)

# ECO layouts
# Each ECO is a script on its base level's final database. The ECO stage
# applies it, repairs timing and routes what changed, in the level's ECO
# folder, which is then finished, streamed and abstracted like the base.
# The top's ECO revision takes the ECO partition's views and GDS.
ECO_SCRIPT_s2ac_bank := eco/s2ac_bank_eco_a.tcl
ECO_SCRIPT_s2ac_top := eco/s2ac_top_eco_b.tcl
# ECO B copies logic from the ECO revision's synthesis in its build folder
ECO_INPUTS_s2ac_top := $(ECO_DIR)/s2ac_top/1_synth.v
ECO_BANK_VIEWS := $(addprefix $(ECO_DIR)/s2ac_bank/s2ac_bank,.lef _slow.lib _fast.lib _typical.lib)
ECO_PARTITION_s2ac_top := S2AC_PARTITION_DIR=$(ECO_DIR)/s2ac_bank
ECO_PARTITION_GDS_s2ac_top := $(ECO_DIR)/s2ac_bank/6_final.gds
ECO_MACRO_LEFS_s2ac_bank = $(MACRO_LEFS_s2ac_bank)
ECO_MACRO_LEFS_s2ac_top = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(ECO_DIR)/s2ac_bank/s2ac_bank.lef
ECO_VIEWS_s2ac_top := $(ECO_BANK_VIEWS)
run_eco_openroad = S2AC_LEVEL=$(1) S2AC_BUILD=$(ECO_DIR)/$(1) S2AC_ECO_BUILD=1 $(ECO_PARTITION_$(1)) $(3) \
	$(OPENROAD) -no_init -exit flow/$(2).tcl > $(ECO_DIR)/$(1)/logs/$(2)$(4).log 2>&1 \
	|| { tail -n 40 $(ECO_DIR)/$(1)/logs/$(2)$(4).log; exit 1; }; \
	grep -E '^[a-z]+: ' $(ECO_DIR)/$(1)/logs/$(2)$(4).log || true

define eco_level
$(call stamp,eco/$(1),eco,flow/eco.tcl flow/routing_layers.tcl flow/repair.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(ECO_SCRIPT_$(1)) $(ECO_INPUTS_$(1)) $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(ECO_VIEWS_$(1)))
$(call stamp,eco/$(1),finish,flow/finish.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc $(ECO_DIR)/$(1)/5_3_eco.odb)
$(call stamp,eco/$(1),report,flow/finish.tcl flow/shift_case.tcl $(FLOW_COMMON) flow/$(1).settings.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(ECO_DIR)/$(1)/6_final.odb $(ECO_DIR)/$(1)/6_final.spef)
$(call stamp,eco/$(1),gds,$(ECO_DIR)/$(1)/6_final.def $(ECO_PARTITION_GDS_$(1)) $(ECO_VIEWS_$(1)))

$(ECO_DIR)/$(1)/5_3_eco.odb: $(ECO_DIR)/$(1)/stamps/eco.sum
	@mkdir -p $(ECO_DIR)/$(1)/logs
	@echo "eco: $(1) with $(ECO_SCRIPT_$(1))"
	@$(call run_eco_openroad,$(1),eco,S2AC_ECO_START=$(BUILD)/$(1)/6_final.odb S2AC_ECO_SPEF=$(BUILD)/$(1)/6_final.spef S2AC_ECO_EDIT=$(ECO_SCRIPT_$(1)))

$(ECO_DIR)/$(1)/6_final.odb: $(ECO_DIR)/$(1)/stamps/finish.sum
	@echo "finish: $(1) (ECO revision)"
	@$(call run_eco_openroad,$(1),finish,S2AC_STEP=fill)
$(addprefix $(ECO_DIR)/$(1)/6_final,.def .v .spef .sdc): $(ECO_DIR)/$(1)/6_final.odb
	@test -f $$@

$(ECO_DIR)/$(1)/reports/final.txt: $(ECO_DIR)/$(1)/stamps/report.sum
	@echo "final timing: $(1) (ECO revision)"
	@$(call run_eco_openroad,$(1),finish,S2AC_STEP=report S2AC_MODE=func,_report_func)
	@$(call run_eco_openroad,$(1),finish,S2AC_STEP=report S2AC_MODE=shift,_report_shift)
	@cat $(ECO_DIR)/$(1)/logs/finish_report_func.log $(ECO_DIR)/$(1)/logs/finish_report_shift.log | grep '^final: ' > $$@

$(ECO_DIR)/$(1)/6_final.gds: $(ECO_DIR)/$(1)/stamps/gds.sum
	@echo "gds: $(1) (ECO revision)"
	$(call stream_gds,$(ECO_DIR)/$(1),$(1),$(ECO_PARTITION_GDS_$(1)),$(ECO_MACRO_LEFS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# ECO partition views, one corner a session
$(eval $(call stamp,eco/s2ac_bank,abstract,flow/abstract.tcl $(FLOW_COMMON) flow/s2ac_bank.settings.tcl constraints/s2ac_bank.func.sdc $(ECO_DIR)/s2ac_bank/6_final.odb $(ECO_DIR)/s2ac_bank/6_final.spef))
$(ECO_DIR)/s2ac_bank/s2ac_bank.lef: $(ECO_DIR)/s2ac_bank/stamps/abstract.sum
	@echo "views: s2ac_bank (ECO revision)"
	@$(call run_eco_openroad,s2ac_bank,abstract,S2AC_CORNER=ss,_ss)
	@$(call run_eco_openroad,s2ac_bank,abstract,S2AC_CORNER=ff,_ff)
	@$(call run_eco_openroad,s2ac_bank,abstract,S2AC_CORNER=tt,_tt)
$(filter %.lib,$(ECO_BANK_VIEWS)): $(ECO_DIR)/s2ac_bank/s2ac_bank.lef

eco-s2ac_bank: $(ECO_DIR)/s2ac_bank/6_final.gds $(ECO_DIR)/s2ac_bank/reports/final.txt $(ECO_BANK_VIEWS)
eco-s2ac_top: $(ECO_DIR)/s2ac_top/6_final.gds $(ECO_DIR)/s2ac_top/reports/final.txt
eco-flow: eco-s2ac_bank eco-s2ac_top

# SRAM placement and power grid of an ECO database against its base
check-eco-floorplan: $(ECO_DIR)/$(LEVEL)/6_final.odb $(BUILD)/$(LEVEL)/6_final.odb
	S2AC_BASE_ODB=$(BUILD)/$(LEVEL)/6_final.odb S2AC_ODB=$(ECO_DIR)/$(LEVEL)/6_final.odb $(OPENROAD) -no_init -exit scripts/check_frozen.tcl

# The frozen floorplan check must reject a moved SRAM and a lost strap
check-eco-floorplan-fault: $(BUILD)/s2ac_bank/6_final.odb
	@mkdir -p $(BUILD)/checks/eco_floorplan
	@S2AC_ODB=$(BUILD)/s2ac_bank/6_final.odb S2AC_DAMAGED=$(BUILD)/checks/eco_floorplan/damaged.odb \
		$(OPENROAD) -no_init -exit tests/cases/damaged_eco_floorplan.tcl > $(BUILD)/checks/eco_floorplan/damage.log 2>&1
	@grep '^damage: ' $(BUILD)/checks/eco_floorplan/damage.log
	@if S2AC_BASE_ODB=$(BUILD)/s2ac_bank/6_final.odb S2AC_ODB=$(BUILD)/checks/eco_floorplan/damaged.odb \
		$(OPENROAD) -no_init -exit scripts/check_frozen.tcl > $(BUILD)/checks/eco_floorplan/check.log 2>&1; then \
		echo "the frozen floorplan check passed a moved SRAM"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/checks/eco_floorplan/check.log
	@grep -q '^FAIL 1 of 5 macros missing or moved' $(BUILD)/checks/eco_floorplan/check.log
	@grep -q '^FAIL power grid: 1 of' $(BUILD)/checks/eco_floorplan/check.log
	@echo "the frozen floorplan check rejects a moved SRAM and a lost strap"

.PHONY: eco-src eco-model eco-synth eco-flow eco-s2ac_bank eco-s2ac_top check-eco-floorplan check-eco-floorplan-fault

# Floorplan and scan targets of a placed or routed level
# The partition's utilization is judged only on its routed database
# (STAGE=6_final); at placement it is reported.
LEVEL ?= s2ac_bank
STAGE ?= 4_place
check-floorplan: $(BUILD)/$(LEVEL)/$(STAGE).odb
	S2AC_LEVEL=$(LEVEL) S2AC_ODB=$(BUILD)/$(LEVEL)/$(STAGE).odb $(OPENROAD) -no_init -exit scripts/check_targets.tcl

# The target check must reject a damaged partition
check-floorplan-fault: $(BUILD)/s2ac_bank/4_place.odb
	@mkdir -p $(BUILD)/checks
	S2AC_ODB=$(BUILD)/s2ac_bank/4_place.odb S2AC_DAMAGED=$(BUILD)/checks/damaged.odb $(OPENROAD) -no_init -exit tests/cases/damaged_floorplan.tcl
	@if S2AC_LEVEL=s2ac_bank S2AC_ODB=$(BUILD)/checks/damaged.odb $(OPENROAD) -no_init -exit scripts/check_targets.tcl > $(BUILD)/checks/damaged.log 2>&1; then \
		echo "the target check passed a damaged partition"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/checks/damaged.log
	@grep -q 'u_tag0.u_macro R0: pins face west' $(BUILD)/checks/damaged.log
	@grep -q 'has no output net' $(BUILD)/checks/damaged.log
	@echo "the target check rejects the damaged partition"

# The target check must reject a routed partition over its utilization
check-utilization-fault: $(BUILD)/s2ac_bank/6_final.odb
	@mkdir -p $(BUILD)/checks
	S2AC_ODB=$(BUILD)/s2ac_bank/6_final.odb S2AC_DAMAGED=$(BUILD)/checks/crowded.odb $(OPENROAD) -no_init -exit tests/cases/crowded_partition.tcl
	@if S2AC_LEVEL=s2ac_bank S2AC_ODB=$(BUILD)/checks/crowded.odb $(OPENROAD) -no_init -exit scripts/check_targets.tcl > $(BUILD)/checks/crowded.log 2>&1; then \
		echo "the target check passed a crowded partition"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/checks/crowded.log
	@grep -q 'routed utilization .* outside 45.0% to 47.0%' $(BUILD)/checks/crowded.log
	@echo "the target check rejects a routed partition over its utilization"

# The target check must reject a top whose landing flop is cut off from its
# scan port
check-landing-fault: $(BUILD)/s2ac_top/4_place.odb
	@mkdir -p $(BUILD)/checks
	S2AC_ODB=$(BUILD)/s2ac_top/4_place.odb S2AC_DAMAGED=$(BUILD)/checks/unlanded.odb $(OPENROAD) -no_init -exit tests/cases/unlanded_top.tcl
	@if S2AC_LEVEL=s2ac_top S2AC_ODB=$(BUILD)/checks/unlanded.odb $(OPENROAD) -no_init -exit scripts/check_targets.tcl > $(BUILD)/checks/unlanded.log 2>&1; then \
		echo "the target check passed a top with a landing flop off its chain"; exit 1; fi
	@grep -E '^FAIL' $(BUILD)/checks/unlanded.log
	@grep -q '^FAIL 31 of the partitions. 32 scan pins reach top-level ports' $(BUILD)/checks/unlanded.log
	@echo "the target check rejects a top with a landing flop off its chain"

# Own checks
check-reset:
	scripts/reset_xcheck --out $(BUILD)/checks/reset_xcheck

# Run the reset check on a faulty copy of the RTL, which must end in the
# bench's own verdict with the named output unknown
define reset_fault
@if scripts/reset_xcheck --patch tests/cases/$(1).patch --out $(BUILD)/checks/$(1) > $(BUILD)/checks/$(1).log 2>&1; then \
	echo "the reset check passed $(2)"; exit 1; fi
@grep -E '^xcheck: $(3) is x' $(BUILD)/checks/$(1).log && grep -E '^XCHECK FAIL: [0-9]+ unknown samples' $(BUILD)/checks/$(1).log \
	|| { tail -n 20 $(BUILD)/checks/$(1).log; echo "the reset check failed $(2) without an unknown $(3)"; exit 1; }
@echo "the reset check rejects $(2)"
endef

check-reset-fault:
	@mkdir -p $(BUILD)/checks
	$(call reset_fault,reset_xcheck_deferred_kept,a fabric state that its reset keeps,ahb_hreadyout)
	$(call reset_fault,reset_xcheck_port_valid,port buffers without a reset of their valid bits,req0_ready)

# The register slave leaves a deferred power-up state in both resets, in
# each revision's sources
check-power-up:
	scripts/power_up
	scripts/power_up --hready-loop --out $(BUILD)/checks/power_up_loop

check-power-up-eco: $(ECO_DIR)/src.manifest
	scripts/power_up --src $(ECO_SRC) --out $(BUILD)/checks/power_up_eco

check-power-up-fault:
	@mkdir -p $(BUILD)/checks
	@if scripts/power_up --patch tests/cases/power_up_reset_deferred.patch --trials 2 --out $(BUILD)/checks/power_up_reset_deferred > $(BUILD)/checks/power_up_fault.log 2>&1; then \
		echo "the power-up check passed a slave that serves its held access after the reset"; exit 1; fi
	@grep -E 'read of (CONTROL|SCRATCH) gave' $(BUILD)/checks/power_up_fault.log
	@grep -q 'read of CONTROL gave 00000000' $(BUILD)/checks/power_up_fault.log
	@grep -q 'read of SCRATCH gave' $(BUILD)/checks/power_up_fault.log
	@echo "the power-up check rejects a slave that serves its held access after the reset"

# Faults of the RTL that the sign-off command's draw of mutants can miss,
# each with the bench run and error that must catch it
check-bench-fault:
	scripts/bench_fault --patch tests/cases/miss_merge_owed_kept.patch --run +test=core_reset \
		--expect 'WALKS after entries made stale before their walks: read of 018 gave' \
		--out $(BUILD)/checks/bench_fault_owed

# The same build and run without a patch passes, and a patch that changes no
# logic is not taken as caught; both outside CI
check-bench-fault-control:
	scripts/bench_fault --run +test=core_reset --out $(BUILD)/checks/bench_fault_control

check-bench-fault-reject:
	@mkdir -p $(BUILD)/checks
	@if scripts/bench_fault --patch tests/cases/miss_merge_comment.patch --run +test=core_reset \
		--expect 'WALKS after entries made stale before their walks' --out $(BUILD)/checks/bench_fault_comment \
		> $(BUILD)/checks/bench_fault_reject.log 2>&1; then \
		echo "the fault run took a patch that changes no logic as caught"; exit 1; fi
	@grep 'the bench passed the RTL with' $(BUILD)/checks/bench_fault_reject.log
	@echo "the fault run rejects a patch that the bench can't see"

# Every reset synchronizer is followed by two plain retiming flops
check-reset-retime: $(BUILD)/s2ac_top/1_synth.v
	scripts/reset_retime $(BUILD)/s2ac_top/1_synth.v --top s2ac_top --out $(BUILD)/checks/reset_retime/s2ac_top

check-reset-retime-fault:
	@mkdir -p $(BUILD)/checks
	@if scripts/reset_retime tests/cases/reset_retime_raw.v --top reset_raw --out $(BUILD)/checks/reset_retime/raw > $(BUILD)/checks/reset_retime_fault.log 2>&1; then \
		echo "the retiming check passed a synchronizer that resets logic directly"; exit 1; fi
	@grep -E 'FAIL second_stage_reg' $(BUILD)/checks/reset_retime_fault.log
	@echo "the retiming check rejects a synchronizer that resets logic directly"

check-reset-retime-final: $(BUILD)/s2ac_top/6_final.v
	scripts/reset_retime $(BUILD)/s2ac_top/6_final.v --top s2ac_top --out $(BUILD)/checks/reset_retime/s2ac_top_final

check-scan: $(BUILD)/s2ac_bank/4_place.v
	scripts/scan_shift $(BUILD)/s2ac_bank/4_place.v

check-scan-fault: $(BUILD)/s2ac_bank/4_place.v
	@mkdir -p $(BUILD)/checks/scan_cut
	awk -f tests/cases/scan_shift_cut_chain.awk $(BUILD)/s2ac_bank/4_place.v > $(BUILD)/checks/scan_cut/4_place.v
	@if scripts/scan_shift $(BUILD)/checks/scan_cut/4_place.v --out $(BUILD)/checks/scan_shift/cut_chain; then \
		echo "the scan check passed a cut chain"; exit 1; fi
	@echo "the scan check rejects a cut chain"

check-slvt: $(BUILD)/s2ac_bank/4_place.odb $(BUILD)/s2ac_top/4_place.odb
	scripts/slvt_share $(BUILD)/s2ac_bank/4_place.odb
	scripts/slvt_share $(BUILD)/s2ac_top/4_place.odb --block $(BUILD)/s2ac_bank/4_place.odb

check-slvt-fault:
	@if scripts/slvt_share tests/cases/slvt_share_too_many.v; then \
		echo "the SLVT check passed too many SLVT cells"; exit 1; fi
	@echo "the SLVT check rejects too many SLVT cells"

# Flat timing of both levels, one corner a session
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
check-flat: $(BUILD)/s2ac_bank/6_final.spef $(BUILD)/s2ac_top/6_final.spef
	@status=0; for run in $(FLAT_RUNS); do \
		S2AC_MODE=$${run%_*} S2AC_CORNER=$${run#*_} sta -no_init -exit scripts/flat_timing.tcl \
			> $(BUILD)/checks/flat_$$run.log 2>&1 || status=1; \
		grep '^flat: ' $(BUILD)/checks/flat_$$run.log; \
	done; exit $$status

# Run the flat check on a bad input: settings, log, the input, the failure it must show
define flat_fault
	@if $(1) S2AC_FLAT_OUT=$(BUILD)/checks/flat_timing_fault \
		sta -no_init -exit scripts/flat_timing.tcl > $(BUILD)/checks/$(2).log 2>&1; then \
		echo "the flat check passed $(3)"; exit 1; fi
	@grep '^flat: ' $(BUILD)/checks/$(2).log
	@grep -q '$(4)' $(BUILD)/checks/$(2).log
	@echo "the flat check rejects $(3)"
endef

# The flat check must fail on a period that the layout can't meet, a copy
# without parasitics, and registers that no clock edge reaches
check-flat-fault: $(BUILD)/s2ac_bank/6_final.spef $(BUILD)/s2ac_top/6_final.spef
	@mkdir -p $(BUILD)/checks
	$(call flat_fault,S2AC_MODE=func S2AC_CORNER=ss S2AC_FLAT_PERIOD=600,flat_fault,a 600 ps period,FAIL negative setup slack)
	$(call flat_fault,S2AC_MODE=func S2AC_CORNER=ff S2AC_FLAT_DROP_SPEF=u_bank2,flat_fault_spef,a partition copy without parasitics,FAIL [0-9]* nets without parasitics)
	$(call flat_fault,S2AC_MODE=shift S2AC_CORNER=ff S2AC_SHIFT_CASE_PORT=1,flat_fault_case,registers behind clock gates held by scan_en,FAIL [1-9][0-9]* of [0-9]* registers unclocked)

# First global-route pass of a level's tree stage, with its congestion map
report-global-route: $(BUILD)/$(LEVEL)/5_1_cts.odb
	@mkdir -p $(BUILD)/reports_global_route/$(LEVEL)
	@S2AC_LEVEL=$(LEVEL) S2AC_BUILD=$(BUILD)/$(LEVEL) S2AC_ODB=$(BUILD)/$(LEVEL)/5_1_cts.odb S2AC_REPORT_OUT=$(BUILD)/reports_global_route/$(LEVEL) \
		$(OPENROAD) -no_init -exit scripts/global_route_report.tcl > $(BUILD)/reports_global_route/$(LEVEL)/report.log 2>&1 \
		|| { tail -n 20 $(BUILD)/reports_global_route/$(LEVEL)/report.log; exit 1; }
	@grep -A12 'Final congestion report' $(BUILD)/reports_global_route/$(LEVEL)/report.log
	@grep '^global route report' $(BUILD)/reports_global_route/$(LEVEL)/report.log

# Static IR drop of each level against its share, and of both levels together
# The partition runs first, because the top adds the partition's worst drop to
# its own drop at the partition pins.
check-ir: $(BUILD)/s2ac_bank/6_final.odb $(BUILD)/s2ac_top/6_final.odb $(BUILD)/s2ac_bank/s2ac_bank_typical.lib
	@status=0; for level in s2ac_bank s2ac_top; do \
		mkdir -p $(BUILD)/checks/ir_$$level; \
		S2AC_LEVEL=$$level S2AC_ODB=$(BUILD)/$$level/6_final.odb S2AC_IR_OUT=$(BUILD)/checks/ir_$$level \
			S2AC_IR_PARTITION=$(BUILD)/checks/ir_s2ac_bank/result.txt \
			$(OPENROAD) -no_init -exit scripts/ir_split.tcl > $(BUILD)/checks/ir_$$level/ir.log 2>&1 || status=1; \
		grep -E '^(ir: |IR SPLIT )' $(BUILD)/checks/ir_$$level/ir.log || tail -n 20 $(BUILD)/checks/ir_$$level/ir.log; \
	done; exit $$status

# The IR check must fail on a partition whose supply enters on one strap in four
IR_FAULT_ODB ?= $(BUILD)/s2ac_bank/6_final.odb
check-ir-fault: $(IR_FAULT_ODB)
	@mkdir -p $(BUILD)/checks/ir_fault
	@S2AC_ODB=$(IR_FAULT_ODB) S2AC_DAMAGED=$(BUILD)/checks/ir_fault/few_pins.odb $(OPENROAD) -no_init -exit tests/cases/ir_few_pins.tcl \
		> $(BUILD)/checks/ir_fault/damage.log 2>&1 || { tail -n 20 $(BUILD)/checks/ir_fault/damage.log; exit 1; }
	@grep '^damage: ' $(BUILD)/checks/ir_fault/damage.log
	@if S2AC_LEVEL=s2ac_bank S2AC_ODB=$(BUILD)/checks/ir_fault/few_pins.odb S2AC_IR_OUT=$(BUILD)/checks/ir_fault \
		$(OPENROAD) -no_init -exit scripts/ir_split.tcl > $(BUILD)/checks/ir_fault/ir.log 2>&1; then \
		echo "the IR check passed a partition fed on one strap in four"; exit 1; fi
	@grep -E '^(ir: (pass|FAIL) |IR SPLIT )' $(BUILD)/checks/ir_fault/ir.log
	@grep -q '^ir: FAIL s2ac_bank VDD worst drop' $(BUILD)/checks/ir_fault/ir.log
	@grep -q '^ir: FAIL s2ac_bank VSS worst drop' $(BUILD)/checks/ir_fault/ir.log
	@echo "the IR check rejects a partition fed on one strap in four"

# Hand-off
# The views of both revisions are collected into build/handoff with a
# manifest. A build folder named by HANDOFF_BUILD is read as it stands and
# never rebuilt, so the commit that built it must be given as HANDOFF_COMMIT.
HANDOFF_BUILD ?= $(BUILD)
REVISIONS ?= base eco
HANDOFF_OWN := $(filter $(BUILD),$(HANDOFF_BUILD))
HANDOFF_COMMIT ?= $(if $(HANDOFF_OWN),$(shell git describe --always --dirty --abbrev=12))
HANDOFF_LEVELS_base := s2ac_bank s2ac_top
HANDOFF_LEVELS_eco := eco-s2ac_bank eco-s2ac_top
HANDOFF_VIEWS_base := $(BANK_VIEWS)
HANDOFF_VIEWS_eco := $(ECO_BANK_VIEWS)
handoff_run = python3 scripts/handoff $(1) --build $(HANDOFF_BUILD) --commit "$(HANDOFF_COMMIT)" --revisions "$(REVISIONS)" --out $(2)

handoff: $(if $(HANDOFF_OWN),$(foreach revision,$(REVISIONS),$(HANDOFF_LEVELS_$(revision))))
	$(call handoff_run,collect,$(BUILD)/handoff)

# Refresh the committed partition abstracts, which sign-off compares with the rebuilt ones
handoff-abstracts: $(if $(HANDOFF_OWN),$(foreach revision,$(REVISIONS),$(HANDOFF_VIEWS_$(revision))))
	$(call handoff_run,abstracts,handoff)

# The hand-off must take a complete stand-in build and refuse one without a view
# The stand-in folders hold only the deliverables, so the script reads them
# without make's stage rules.
HANDOFF_FAULT := $(BUILD)/checks/handoff
check-handoff-fault:
	@rm -rf $(HANDOFF_FAULT)
	@bash tests/cases/handoff_build.sh $(HANDOFF_FAULT)/complete
	@python3 scripts/handoff collect --build $(HANDOFF_FAULT)/complete --commit stand-in --out $(HANDOFF_FAULT)/out \
		> $(HANDOFF_FAULT)/complete.log 2>&1 || { cat $(HANDOFF_FAULT)/complete.log; echo "the hand-off refused a complete build"; exit 1; }
	@tail -n 1 $(HANDOFF_FAULT)/complete.log
	@bash tests/cases/handoff_build.sh $(HANDOFF_FAULT)/missing eco/s2ac_bank/s2ac_bank_fast.lib
	@if python3 scripts/handoff collect --build $(HANDOFF_FAULT)/missing --commit stand-in --out $(HANDOFF_FAULT)/out \
		> $(HANDOFF_FAULT)/missing.log 2>&1; then \
		echo "the hand-off passed a build without the ECO partition's fast Liberty"; exit 1; fi
	@grep FAIL $(HANDOFF_FAULT)/missing.log
	@grep -q '^handoff: FAIL eco/s2ac_bank/s2ac_bank_fast.lib: missing' $(HANDOFF_FAULT)/missing.log
	@test ! -e $(HANDOFF_FAULT)/out/manifest.txt || { echo "the hand-off left the earlier manifest in place"; exit 1; }
	@echo "the hand-off refuses a build without a view"

.PHONY: handoff handoff-abstracts check-handoff-fault

# Full sign-off from a clean checkout
# The partition is built first. Its sign-off run and checks then go beside the
# top's flow, then the ECO partition and its sign-off. The top's sign-off run
# goes beside the ECO top and the checks that need both levels, so that the
# machine's 15 cores stay busy without oversubscription. Each level's flow keeps
# the thread count of its settings, and the ECO layouts take 6.
SIGNOFF_JOBS ?= 6
TOP_SIGNOFF_JOBS ?= 8
ECO_THREADS ?= 6
BANK_CHECKS := check-floorplan-bank check-floorplan-fault check-unclocked-fault check-utilization-fault check-reset check-reset-fault check-power-up check-power-up-fault check-reset-retime-fault check-scan-fault check-slvt-fault
TOP_CHECKS := check-floorplan-top check-landing-fault check-reset-retime-final check-ir check-ir-fault \
	check-scan-final check-slvt-final check-flat check-flat-fault
ECO_CHECKS := check-eco-floorplan-bank check-eco-floorplan-top check-eco-floorplan-fault check-scan-eco check-power-up-eco
SIGNOFF_CHECKS := $(BANK_CHECKS) $(TOP_CHECKS) $(ECO_CHECKS)

# Run one sign-off configuration, then print its verdict and time
define signoff_run
start=$$SECONDS; \
signoff run signoff/$(1).toml -j $(2) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1 || status=1; \
grep -E '^SIGNOFF ' $(BUILD)/signoff/$(1).log || { echo "signoff: $(1) gave no verdict"; status=1; }; \
echo "signoff: $(1) took $$((SECONDS - start)) s"
endef

# Run a list of own checks, one after another, each to its end
define check_run
for check in $(1); do \
	start=$$SECONDS; \
	if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then result=passed; else result=FAILED; status=1; fi; \
	echo "signoff: $$check $$result in $$((SECONDS - start)) s"; \
done
endef

# Build one ECO level; a failed ECO layout leaves its sign-off run without files, which fails it
define eco_run
start=$$SECONDS; \
S2AC_THREADS=$(ECO_THREADS) $(MAKE) $(1) > $(BUILD)/signoff/flow_$(1).log 2>&1 || status=1; \
echo "signoff: $(1) flow took $$((SECONDS - start)) s"
endef

signoff:
	$(MAKE) clean-flow
	@mkdir -p $(BUILD)/signoff
	@start=$$SECONDS; $(MAKE) s2ac_bank > $(BUILD)/signoff/flow_s2ac_bank.log 2>&1 \
		|| { tail -n 40 $(BUILD)/signoff/flow_s2ac_bank.log; exit 1; }; \
		echo "signoff: s2ac_bank flow took $$((SECONDS - start)) s"
	@status=0; \
	( start=$$SECONDS; $(MAKE) s2ac_top > $(BUILD)/signoff/flow_s2ac_top.log 2>&1; code=$$?; \
		echo "signoff: s2ac_top flow ended with $$code after $$((SECONDS - start)) s"; exit $$code ) & top_flow=$$!; \
	$(call signoff_run,s2ac_bank,$(SIGNOFF_JOBS)); \
	$(call check_run,$(BANK_CHECKS)); \
	$(MAKE) eco-synth > $(BUILD)/signoff/eco_synth.log 2>&1 || status=1; \
	$(call eco_run,eco-s2ac_bank); \
	$(call signoff_run,s2ac_bank_eco,$(SIGNOFF_JOBS)); \
	wait $$top_flow || { tail -n 40 $(BUILD)/signoff/flow_s2ac_top.log; exit 1; }; \
	( status=0; $(call signoff_run,s2ac_top,$(TOP_SIGNOFF_JOBS)); exit $$status ) & top_signoff=$$!; \
	$(call eco_run,eco-s2ac_top); \
	$(call signoff_run,s2ac_top_eco,$(SIGNOFF_JOBS)); \
	$(call check_run,$(TOP_CHECKS) $(ECO_CHECKS)); \
	wait $$top_signoff || status=1; \
	exit $$status

check-floorplan-bank:
	$(MAKE) --no-print-directory check-floorplan LEVEL=s2ac_bank STAGE=6_final
check-eco-floorplan-bank:
	$(MAKE) --no-print-directory check-eco-floorplan LEVEL=s2ac_bank
check-eco-floorplan-top:
	$(MAKE) --no-print-directory check-eco-floorplan LEVEL=s2ac_top

# Scan shift through the ECO top, whose new flops join existing chains
check-scan-eco: $(ECO_DIR)/s2ac_bank/6_final.v $(ECO_DIR)/s2ac_top/6_final.v
	scripts/scan_shift $(ECO_DIR)/s2ac_top/6_final.v --block $(ECO_DIR)/s2ac_bank/6_final.v --out $(BUILD)/checks/scan_shift/s2ac_top_eco
check-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan LEVEL=s2ac_top

# Scan and SLVT checks on the routed levels
check-scan-final: $(BUILD)/s2ac_bank/6_final.v $(BUILD)/s2ac_top/6_final.v
	scripts/scan_shift $(BUILD)/s2ac_bank/6_final.v --out $(BUILD)/checks/scan_shift/s2ac_bank_final
	scripts/scan_shift $(BUILD)/s2ac_top/6_final.v --block $(BUILD)/s2ac_bank/6_final.v --out $(BUILD)/checks/scan_shift/s2ac_top_final

check-slvt-final: $(BUILD)/s2ac_bank/6_final.odb $(BUILD)/s2ac_top/6_final.odb
	scripts/slvt_share $(BUILD)/s2ac_bank/6_final.odb
	scripts/slvt_share $(BUILD)/s2ac_top/6_final.odb --block $(BUILD)/s2ac_bank/6_final.odb

# CI and the README's test command
ci test:
	bash scripts/ci.sh

.PHONY: signoff check-flat check-flat-fault check-floorplan-bank check-floorplan-top check-eco-floorplan-bank check-eco-floorplan-top check-scan-eco check-scan-final check-slvt-final
.PHONY: check-reset-retime check-reset-retime-fault check-reset-retime-final
.PHONY: check-power-up check-power-up-eco check-power-up-fault check-bench-fault check-bench-fault-control check-bench-fault-reject
.PHONY: check-floorplan check-floorplan-fault check-landing-fault check-utilization-fault check-reset check-reset-fault check-scan check-scan-fault check-slvt check-slvt-fault ci test
.PHONY: check-ir check-ir-fault report-global-route check-unclocked-fault
