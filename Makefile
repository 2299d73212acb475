TOP := dundee_pur
BUILD := build/$(TOP)
SYNTH := $(BUILD)/synth
RESULTS := $(BUILD)/layout
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
FINAL := $(BUILD)/final

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
LEFS := $(TECH_LEF) $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SLOW_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIB)
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
CELL_LAYOUTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM).gds
SIGNAL_LAYERS := Metal2-Metal5

# RTL
# The file list comes from design.json; before it exists, every file in rtl/, packages first.
ifeq ($(wildcard design.json),)
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
else
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

SDC := constraints/func.sdc
# The block keeps the pins of its releases: a new layout of it copies them from flow/block_pins.def,
# written by scripts/released_pins.py from the floorplan of release 1.5.
ifeq ($(BUILD),build/$(TOP))
PIN_DEF_FILES ?= flow/block_pins.def
endif
# The files that the functional constraints read, and those that synthesis reads
SDC_FILES ?= $(SDC)
SYNTH_SDC_FILE ?= $(SDC)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

# FUNCTIONAL CONSTRAINTS
# The block's and the speed grade's functional constraints are written from one body and committed. The
# core period is their only setting, and the one-period bounds of the crossings and resets follow it.
SDC_BODY := constraints/func.sdc.in
CORE_PERIOD := 7.2727
G150_CORE_PERIOD := 6.6667
func_sdc = python3 scripts/func_sdc.py $(SDC_BODY) $(1) --period $(2)
.PHONY: func-sdc check-func-sdc

func-sdc:
	$(call func_sdc,constraints/func.sdc,$(CORE_PERIOD))
	$(call func_sdc,constraints/func_150.sdc,$(G150_CORE_PERIOD))

check-func-sdc:
	@status=0; \
	$(call func_sdc,constraints/func.sdc,$(CORE_PERIOD)) --check || status=1; \
	$(call func_sdc,constraints/func_150.sdc,$(G150_CORE_PERIOD)) --check || status=1; \
	exit $$status

export SRAM TOP THREADS PLATFORM_DIR LEFS SLOW_LIBS SDC RESULTS REPORTS SIGNAL_LAYERS FINAL

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final gds signoff project-checks early check-floorplan image ci FORCE

synth: $(SYNTH)/$(TOP).v
floorplan: $(RESULTS)/4_grid.odb
place: $(RESULTS)/7_place.def
cts: $(RESULTS)/8_cts.odb
route: $(RESULTS)/10_route.odb
final: $(FINAL)/$(TOP).def
gds: $(FINAL)/$(TOP).gds
image: $(BUILD)/layout.png

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage is
# redone for new content and never for a new date.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

run_layout = @mkdir -p $(RESULTS) $(REPORTS) $(LOGS); \
	echo "$(1)"; \
	$(2) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }

# SYNTHESIS
$(STAMPS)/synth.sum: $(RTL_FILES) tools/synth.tcl tools/check_log.sh $(SDC_FILES)
$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	SYNTH_DIR=$(SYNTH) TECH_LEF=$(TECH_LEF) SLOW_LIB=$(SLOW_LIB) SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) \
	    SYNTH_SDC=$(SYNTH_SDC_FILE) RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	$(CHECK_LOG) $(LOGS)/synth.log

# FLOORPLAN
# PART_SETTINGS names a part's settings file of the floorplan and decap stages, and PIN_ORDER_FILES a
# layout whose pin order along each edge the new pins take.
$(STAMPS)/floorplan.sum: $(SYNTH)/$(TOP).v flow/load.tcl flow/floorplan.tcl $(SDC_FILES) $(PIN_DEF_FILES) $(if $(PIN_DEF_FILES),flow/pins_from_def.tcl) \
    $(PIN_ORDER_FILES) $(if $(PIN_ORDER_FILES),flow/pin_order.tcl) $(PART_SETTINGS)
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,floorplan,NETLIST=$(SYNTH)/$(TOP).v WRITE_DEF=1 $(if $(PIN_DEF_FILES),PIN_DEF=$(PIN_DEF_FILES)) \
	    $(if $(PIN_ORDER_FILES),PIN_ORDER_DEF=$(PIN_ORDER_FILES)) $(if $(PART_SETTINGS),PART_SETTINGS=$(PART_SETTINGS)))

$(STAMPS)/scan_swap.sum: $(RESULTS)/1_floorplan.odb flow/load.tcl flow/scan_swap.tcl $(SDC_FILES)
$(RESULTS)/2_scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call run_layout,scan_swap,IN_DB=$(RESULTS)/1_floorplan.odb)

$(STAMPS)/taps.sum: $(RESULTS)/2_scan_swap.odb flow/load.tcl flow/taps.tcl $(SDC_FILES)
$(RESULTS)/3_taps.odb: $(STAMPS)/taps.sum
	$(call run_layout,taps,IN_DB=$(RESULTS)/2_scan_swap.odb)

$(STAMPS)/grid.sum: $(RESULTS)/3_taps.odb flow/load.tcl flow/grid.tcl $(SDC_FILES)
$(RESULTS)/4_grid.odb: $(STAMPS)/grid.sum
	$(call run_layout,grid,IN_DB=$(RESULTS)/3_taps.odb)

# PLACEMENT
$(STAMPS)/global_place.sum: $(RESULTS)/4_grid.odb flow/load.tcl flow/global_place.tcl $(SDC_FILES)
$(RESULTS)/5_global_place.odb: $(STAMPS)/global_place.sum
	$(call run_layout,global_place,IN_DB=$(RESULTS)/4_grid.odb)

$(STAMPS)/scan_stitch.sum: $(RESULTS)/5_global_place.odb flow/load.tcl flow/regions.tcl flow/scan_stitch.tcl $(SDC_FILES)
$(RESULTS)/6_scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call run_layout,scan_stitch,IN_DB=$(RESULTS)/5_global_place.odb)

$(STAMPS)/place.sum: $(RESULTS)/6_scan_stitch.odb flow/load.tcl flow/regions.tcl flow/routing_layers.tcl \
    flow/spares.tcl flow/spare_reach.tcl flow/place.tcl flow/shift_report.tcl $(SDC_FILES) constraints/shift.sdc
$(RESULTS)/7_place.def: $(STAMPS)/place.sum
	$(call run_layout,place,IN_DB=$(RESULTS)/6_scan_stitch.odb WRITE_DEF=1)
	$(call run_layout,shift_report,IN_DB=$(RESULTS)/7_place.odb SDC=constraints/shift.sdc)
	$(CHECK_LOG) $(LOGS)/place.log $(LOGS)/shift_report.log

# CLOCK TREE AND ROUTING
# From the tree on, every stage times both modes at the slow and the fast corner, and behind the tree the
# SDC propagates the clocks.
MODES := func $(SDC) shift constraints/shift.sdc
CORNERS_ENV = FAST_LIBS="$(FAST_LIBS)" MODES="$(MODES)"
TREE_ENV = $(CORNERS_ENV) CLOCK_TREE_BUILT=1

$(STAMPS)/cts.sum: $(RESULTS)/7_place.def flow/load.tcl flow/reports.tcl flow/cts.tcl $(SDC_FILES) constraints/shift.sdc
$(RESULTS)/8_cts.odb: $(STAMPS)/cts.sum
	$(call run_layout,cts,IN_DB=$(RESULTS)/7_place.odb $(CORNERS_ENV))
	$(CHECK_LOG) $(LOGS)/cts.log

$(STAMPS)/global_route.sum: $(RESULTS)/8_cts.odb flow/load.tcl flow/reports.tcl flow/routing_layers.tcl \
    flow/global_route.tcl $(SDC_FILES) constraints/shift.sdc
$(RESULTS)/9_global_route.odb: $(STAMPS)/global_route.sum
	$(call run_layout,global_route,IN_DB=$(RESULTS)/8_cts.odb $(TREE_ENV))

# The route stage reads its DEF back in the open tool, as sign-off does, and reroutes every net that
# extraction finds open.
OPEN_NETS_CHECK = $(OPENROAD) flow/open_nets.tcl

$(STAMPS)/route.sum: $(RESULTS)/9_global_route.odb $(RESULTS)/1_floorplan.def flow/load.tcl flow/decap.tcl flow/route.tcl \
    flow/open_nets.tcl $(SDC_FILES) constraints/shift.sdc $(PART_SETTINGS)
$(RESULTS)/10_route.odb: $(STAMPS)/route.sum
	$(call run_layout,route,IN_DB=$(RESULTS)/9_global_route.odb OPEN_NETS_CHECK="$(OPEN_NETS_CHECK)" $(TREE_ENV) \
	    $(if $(PART_SETTINGS),PART_SETTINGS=$(PART_SETTINGS)))

# FINAL VIEWS
# Fill, then the DEF, netlist, SDC and SPEF of the routed design, and its GDS from the kit's own cell and
# macro layouts.
# No DEF with a net that extraction finds open is handed on.
$(STAMPS)/final.sum: $(RESULTS)/10_route.odb flow/load.tcl flow/reports.tcl flow/final.tcl flow/open_nets.tcl $(SDC_FILES) \
    constraints/shift.sdc
$(FINAL)/$(TOP).def: $(STAMPS)/final.sum
	$(call run_layout,final,IN_DB=$(RESULTS)/10_route.odb WRITE_DEF=1 $(TREE_ENV))
	DEF=$@ OPEN_NETS=$(REPORTS)/final_open_nets.txt $(OPEN_NETS_CHECK) > $(LOGS)/final_open_nets.log 2>&1 \
	    || { tail -25 $(LOGS)/final_open_nets.log; exit 1; }

KLAYOUT = klayout -zz
$(STAMPS)/gds.sum: $(FINAL)/$(TOP).def flow/gds.py
$(FINAL)/$(TOP).gds: $(STAMPS)/gds.sum
	$(KLAYOUT) -rd def_file=$(FINAL)/$(TOP).def -rd out=$@ -rd top_name=$(TOP) -rd layer_map=$(LAYER_MAP) \
	    -rd lef="$(LEFS)" -rd gds="$(CELL_LAYOUTS)" -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail $(LOGS)/gds.log; exit 1; }

# KIT UPDATE AND ECO
# The updated kit is derived from the installed one at build time. The ECO starts from the baseline's
# routed database and writes its own layout, final views and GDS under build/dundee_pur_eco.
KIT_ECO := build/kit_eco
ECO := build/dundee_pur_eco
ECO_SLOW_LIBS := $(KIT_ECO)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)
ECO_FAST_LIBS := $(KIT_ECO)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
ECO_LEFS := $(KIT_ECO)/lef/sg13g2_tech.lef $(KIT_ECO)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef
ECO_ENV = RESULTS=$(ECO)/layout REPORTS=$(ECO)/reports FINAL=$(ECO)/final PLATFORM_DIR=$(KIT_ECO) \
    SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" LEFS="$(ECO_LEFS)" MODES="$(MODES)" CLOCK_TREE_BUILT=1
.PHONY: kit eco eco-final eco-gds

$(STAMPS)/kit.sum: flow/kit_update.py scripts/check_kit.py
$(KIT_ECO)/setRC.tcl: $(STAMPS)/kit.sum
	python3 flow/kit_update.py --platform $(PLATFORM_DIR) --out $(KIT_ECO)
	python3 scripts/check_kit.py --platform $(PLATFORM_DIR) --kit $(KIT_ECO)
kit: $(KIT_ECO)/setRC.tcl

# RC corners: max RC for the slow corner and min RC for the fast one, from each kit's nominal rules
RC_BASE := build/kit_base
RC_CORNER_RULES := $(RC_BASE)/rcx_patterns_max.rules $(RC_BASE)/rcx_patterns_min.rules \
    $(KIT_ECO)/rcx_patterns_max.rules $(KIT_ECO)/rcx_patterns_min.rules
rc_factor = $(if $(findstring _max,$(1)),1.12,0.88)
$(RC_BASE)/rcx_patterns_%.rules: $(PLATFORM_DIR)/rcx_patterns.rules flow/rc_corner_rules.py
	@mkdir -p $(@D)
	python3 flow/rc_corner_rules.py $< $@ $(call rc_factor,$@)
$(KIT_ECO)/rcx_patterns_%.rules: $(KIT_ECO)/setRC.tcl flow/rc_corner_rules.py
	python3 flow/rc_corner_rules.py $(KIT_ECO)/rcx_patterns.rules $@ $(call rc_factor,$@)
.PHONY: rc-corners
rc-corners: $(RC_CORNER_RULES)

# The RTL synthesized on the updated kit is the ECO's reference for equivalence.
$(STAMPS)/eco_synth.sum: $(RTL_FILES) tools/synth.tcl tools/check_log.sh $(SDC) $(KIT_ECO)/setRC.tcl
$(ECO)/synth/$(TOP).v: $(STAMPS)/eco_synth.sum
	@mkdir -p $(ECO)/logs
	SYNTH_DIR=$(ECO)/synth TECH_LEF=$(KIT_ECO)/lef/sg13g2_tech.lef SLOW_LIB=$(KIT_ECO)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    SRAM_SLOW_LIB=$(SRAM_SLOW_LIB) SYNTH_SDC=$(SDC) RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE) > $(ECO)/logs/synth.log 2>&1 \
	    || { tail -40 $(ECO)/logs/synth.log; exit 1; }
	$(CHECK_LOG) $(ECO)/logs/synth.log

# The frozen check's start: the baseline's routed DEF, its banned cells named by their replacements
$(ECO)/start.def: $(RESULTS)/10_route.odb flow/eco_start.py
	@mkdir -p $(@D)
	python3 flow/eco_start.py $(RESULTS)/10_route.def $@

$(STAMPS)/eco.sum: $(RESULTS)/10_route.odb $(KIT_ECO)/setRC.tcl flow/load.tcl flow/reports.tcl flow/eco.tcl \
    flow/routing_layers.tcl flow/open_nets.tcl $(SDC) constraints/shift.sdc
$(ECO)/layout/10_route.odb: $(STAMPS)/eco.sum
	@mkdir -p $(ECO)/layout $(ECO)/reports $(ECO)/logs
	@echo eco
	$(ECO_ENV) IN_DB=$(RESULTS)/10_route.odb OPEN_NETS_CHECK="$(OPEN_NETS_CHECK)" $(LAYOUT) flow/eco.tcl \
	    > $(ECO)/logs/eco.log 2>&1 || { tail -40 $(ECO)/logs/eco.log; exit 1; }
	cat $(ECO)/reports/eco_summary.txt
eco: $(ECO)/layout/10_route.odb

$(STAMPS)/eco_final.sum: $(ECO)/layout/10_route.odb flow/load.tcl flow/reports.tcl flow/final.tcl flow/open_nets.tcl
$(ECO)/final/$(TOP).def: $(STAMPS)/eco_final.sum
	@mkdir -p $(ECO)/final
	$(ECO_ENV) IN_DB=$(ECO)/layout/10_route.odb WRITE_DEF=1 $(LAYOUT) flow/final.tcl \
	    > $(ECO)/logs/final.log 2>&1 || { tail -40 $(ECO)/logs/final.log; exit 1; }
	$(ECO_ENV) DEF=$@ OPEN_NETS=$(ECO)/reports/final_open_nets.txt $(OPEN_NETS_CHECK) > $(ECO)/logs/final_open_nets.log 2>&1 \
	    || { tail -25 $(ECO)/logs/final_open_nets.log; exit 1; }
eco-final: $(ECO)/final/$(TOP).def

$(STAMPS)/eco_gds.sum: $(ECO)/final/$(TOP).def flow/gds.py
$(ECO)/final/$(TOP).gds: $(STAMPS)/eco_gds.sum
	$(KLAYOUT) -rd def_file=$(ECO)/final/$(TOP).def -rd out=$@ -rd top_name=$(TOP) -rd layer_map=$(LAYER_MAP) \
	    -rd lef="$(abspath $(ECO_LEFS))" -rd gds="$(CELL_LAYOUTS)" -r flow/gds.py > $(ECO)/logs/gds.log 2>&1 || { tail $(ECO)/logs/gds.log; exit 1; }
eco-gds: $(ECO)/final/$(TOP).gds $(ECO)/synth/$(TOP).v $(ECO)/start.def

# No banned cell, and the baseline's standard cells kept in place; START_DEF and ECO_DEF can name
# scratch copies.
START_DEF ?= $(RESULTS)/10_route.def
ECO_DEF ?= $(ECO)/final/$(TOP).def
.PHONY: eco-check
eco-check: $(ECO_DEF)
	python3 scripts/check_eco.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef \
	    --start $(START_DEF) --eco $(ECO_DEF)

# METAL REVISION 1
# The revision's RTL, bench and model are the frozen sources with the patches of eco/rev1 applied, in a
# copy that also holds the test cases of the patched model and a design file of its own.
REV1 := build/dundee_pur_rev1
REV1_SRC := $(REV1)/src
REV1_PATCHES := $(sort $(wildcard eco/rev1/*.patch))
REV1_COPIED := design.json $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*.hex)
REV1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REV1)/design.json"))["files"]))')
.PHONY: rev1-source

$(STAMPS)/rev1_source.sum: $(REV1_COPIED) $(REV1_PATCHES) scripts/revision_design.py
$(REV1)/design.json: $(STAMPS)/rev1_source.sum
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp --parents $(REV1_COPIED) $(REV1_SRC)/
	for patch in $(REV1_PATCHES); do patch -s -p1 -d $(REV1_SRC) < $$patch || exit 1; done
	cd $(REV1_SRC) && python3 -m model.gen_cases > ../gen_cases.log
	python3 scripts/revision_design.py $(REV1_SRC) $@
rev1-source: $(REV1)/design.json

# The revision's function laid out anew on the updated kit at 137.5 MHz, in a make of its own on the
# revision's build folder, kit and RTL with the block's constraints, and with the kit-update part's pins, so
# that it is a drop-in replacement of that part. Its kit is the updated kit with its max-RC wires for the
# flow's estimates and extraction, as the speed grade's. The revision's earlier metal-only change of the
# 1.1 updated-kit layout (flow/rev1.tcl and its checks) is no longer built; it runs at 2a9e047.
REV1_KIT := $(REV1)/kit
REV1_VARS = BUILD=$(REV1) PLATFORM_DIR=$(abspath $(REV1_KIT)) RTL_FILES="$(REV1_RTL)" PIN_DEF_FILES=$(REV1)/released_pins.def
.PHONY: $(addprefix rev1-,kit synth place cts route final gds layout)

$(STAMPS)/rev1_kit.sum: $(KIT_ECO)/setRC.tcl $(KIT_ECO)/rcx_patterns_max.rules flow/scale_set_rc.py
$(REV1_KIT)/setRC.tcl: $(STAMPS)/rev1_kit.sum
	rm -rf $(REV1_KIT)
	mkdir -p $(REV1_KIT)
	ln -s $(abspath $(KIT_ECO))/lef $(abspath $(KIT_ECO))/lib $(REV1_KIT)/
	ln -s $(abspath $(KIT_ECO))/rcx_patterns_max.rules $(REV1_KIT)/rcx_patterns.rules
	ln -s $(LAYER_MAP) $(REV1_KIT)/sg13g2.map
	python3 flow/scale_set_rc.py $(KIT_ECO)/setRC.tcl $@ 1.12
rev1-kit: $(REV1_KIT)/setRC.tcl

# The revision's own make sees none of these rules, so that it never turns to the ECO's stages with the
# revision's settings.
ifneq ($(BUILD),$(REV1))
$(REV1)/released_pins.def: $(ECO)/final/$(TOP).def
	@mkdir -p $(@D)
	cp $< $@

$(addprefix rev1-,synth place cts route final gds): rev1-%: $(REV1)/design.json $(REV1_KIT)/setRC.tcl $(REV1)/released_pins.def
	$(MAKE) --no-print-directory $* $(REV1_VARS)
rev1-layout: rev1-gds
$(REV1)/final/$(TOP).gds $(REV1)/final/$(TOP).def $(REV1)/final/$(TOP).v $(REV1)/synth/$(TOP).v: rev1-layout ;
endif

# SPEED GRADE 150 AND ITS LOW-POWER LEVEL
# The metal revision's function, with the grade's own timing patches from grade150/, laid out anew on the
# updated kit with the core clock at 150 MHz. The layout runs the block's own stages in a make of its own
# on the grade's build folder, kit, RTL and constraints. The grade's kit is the updated kit with its
# max-RC wires for the flow's estimates and extraction (S1 of the plan review).
# GRADE names the part that these rules build: 150 for the grade, 150lp for the low-power level, which
# adds its power patches from lp150/ and is otherwise built and checked as the grade, and 150c for the
# compact part, the level's RTL laid out in a smaller outline. A make of one part hands every target of the
# others to a make with their GRADE.
GRADE ?= 150
GRADE_NAME := grade$(GRADE)
G150 := build/dundee_pur_$(GRADE)
G150_SRC := $(G150)/src
G150_KIT := $(G150)/kit
grade_PATCHES_150 := $(sort $(wildcard grade150/*.patch))
grade_PATCHES_150lp := $(grade_PATCHES_150) $(sort $(wildcard lp150/*.patch))
grade_PATCHES_150c := $(grade_PATCHES_150lp)
G150_PATCHES := $(grade_PATCHES_$(GRADE))
LP150 := build/dundee_pur_150lp
C150 := build/dundee_pur_150c
G150_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G150)/design.json"))["files"]))')
G150_SDC := constraints/func_150.sdc
G150_FLOW_SDC := constraints/func_150_flow.sdc
# The grade and the level take the released part's pins as they stand. The compact part takes its outline,
# matcher corner and decap target from its settings file, and its own released pins from
# flow/compact_pins.def, written by scripts/released_pins.py from its floorplan of release 1.5, which
# placed them on the same edges in the released part's order (flow/pin_order.tcl, PIN_ORDER_FILES).
grade_PINS_150 = PIN_DEF_FILES=$(G150)/released_pins.def
grade_PINS_150lp = $(grade_PINS_150)
grade_PINS_150c = PIN_DEF_FILES=flow/compact_pins.def PART_SETTINGS=flow/part_150c.tcl
G150_VARS = BUILD=$(G150) PLATFORM_DIR=$(abspath $(G150_KIT)) RTL_FILES="$(G150_RTL)" SDC=$(G150_FLOW_SDC) $(grade_PINS_$(GRADE)) \
    SDC_FILES="$(G150_FLOW_SDC) $(G150_SDC)" SYNTH_SDC_FILE=$(G150_SDC)
G150_LEFS := $(ECO_LEFS)
.PHONY: $(addprefix $(GRADE_NAME)-,source kit synth place cts route final gds image)

$(STAMPS)/g$(GRADE)_source.sum: $(REV1_COPIED) $(REV1_PATCHES) $(G150_PATCHES) scripts/grade_design.py $(G150_SDC)
$(G150)/design.json: $(STAMPS)/g$(GRADE)_source.sum
	rm -rf $(G150_SRC)
	mkdir -p $(G150_SRC)
	cp --parents $(REV1_COPIED) $(G150_SRC)/
	for patch in $(REV1_PATCHES) $(G150_PATCHES); do patch -s -p1 -d $(G150_SRC) < $$patch || exit 1; done
	cd $(G150_SRC) && python3 -m model.gen_cases > ../gen_cases.log
	python3 scripts/grade_design.py $(G150_SRC) $@ --clock clk_core=$(G150_CORE_PERIOD) --sdc $(G150_SDC)
$(GRADE_NAME)-source: $(G150)/design.json

# The outline that 62% utilization by the freeze rule gives the part's own synthesized netlist
.PHONY: $(GRADE_NAME)-outline
$(GRADE_NAME)-outline: $(GRADE_NAME)-synth
	UTILIZATION_TARGET=$(or $(grade_UTILIZATION_$(GRADE)),0.52) NETLIST=$(G150)/synth/$(TOP).v LEFS="$(ECO_LEFS)" \
	    $(OPENROAD) scripts/derive_outline.tcl > $(G150)/logs/outline.log 2>&1 || { tail -5 $(G150)/logs/outline.log; exit 1; }
	@grep -e '^cells with scan' -e '^core at' -e '^outline' $(G150)/logs/outline.log

$(STAMPS)/g$(GRADE)_kit.sum: $(KIT_ECO)/setRC.tcl $(KIT_ECO)/rcx_patterns_max.rules flow/scale_set_rc.py
$(G150_KIT)/setRC.tcl: $(STAMPS)/g$(GRADE)_kit.sum
	rm -rf $(G150_KIT)
	mkdir -p $(G150_KIT)
	ln -s $(abspath $(KIT_ECO))/lef $(abspath $(KIT_ECO))/lib $(G150_KIT)/
	ln -s $(abspath $(KIT_ECO))/rcx_patterns_max.rules $(G150_KIT)/rcx_patterns.rules
	ln -s $(LAYER_MAP) $(G150_KIT)/sg13g2.map
	python3 flow/scale_set_rc.py $(KIT_ECO)/setRC.tcl $@ 1.12
$(GRADE_NAME)-kit: $(G150_KIT)/setRC.tcl

# The released part's pins, from a copy of the 1.1 updated-kit DEF. The grade's own make sees no rule for
# it, so that it never turns to the ECO's stages with the grade's settings.
ifneq ($(BUILD),$(G150))
$(G150)/released_pins.def: $(ECO)/final/$(TOP).def
	@mkdir -p $(@D)
	cp $< $@
endif

$(addprefix $(GRADE_NAME)-,synth place cts route final gds image): $(GRADE_NAME)-%: \
    $(G150)/design.json $(G150_KIT)/setRC.tcl $(G150)/released_pins.def
	$(MAKE) --no-print-directory $* $(G150_VARS)

# The grade's layout files, made by its own make
.PHONY: $(GRADE_NAME)-layout
$(GRADE_NAME)-layout: $(GRADE_NAME)-gds
ifneq ($(BUILD),$(G150))
$(G150)/final/$(TOP).gds $(G150)/final/$(TOP).def $(G150)/final/$(TOP).v $(G150)/synth/$(TOP).v: $(GRADE_NAME)-layout ;
endif

# The level's targets and files, made by a make of the level
ifneq ($(GRADE),150lp)
grade150lp-%: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150lp
equivalence-grade150lp: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150lp
$(LP150)/final/$(TOP).gds $(LP150)/final/$(TOP).def $(LP150)/final/$(TOP).v $(LP150)/synth/$(TOP).v $(LP150)/design.json: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150lp
$(LP150)/views/%: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150lp
endif

# The compact part's targets and files, made by a make of the compact part
ifneq ($(GRADE),150c)
grade150c-%: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150c
equivalence-grade150c: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150c
$(C150)/final/$(TOP).gds $(C150)/final/$(TOP).def $(C150)/final/$(TOP).v $(C150)/synth/$(TOP).v $(C150)/design.json: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150c
$(C150)/views/%: FORCE
	$(MAKE) --no-print-directory $@ GRADE=150c
endif

# HAND-OFF VIEWS
# The routed design's GDS and netlist, its constraints with their reference pins written out, its
# abstract LEF, and a Liberty model and SPEF for each corner, each written in a session of its own from
# that corner's extraction.
VIEWS := $(BUILD)/views
TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_CORNERS := slow typ fast
slow_LIBS := $(SLOW_LIBS)
typ_LIBS := $(TYP_LIBS)
fast_LIBS := $(FAST_LIBS)
base_slow_RCX := $(RC_BASE)/rcx_patterns_max.rules
base_typ_RCX := $(PLATFORM_DIR)/rcx_patterns.rules
base_fast_RCX := $(RC_BASE)/rcx_patterns_min.rules
.PHONY: views

$(STAMPS)/views.sum: $(FINAL)/$(TOP).def flow/views.tcl $(SDC) $(foreach c,$(VIEW_CORNERS),$(base_$(c)_RCX))
$(VIEWS)/$(TOP)_%.lib: $(STAMPS)/views.sum
	@mkdir -p $(@D)
	VIEW_LIBS="$($*_LIBS)" CORNER=$* VIEW_LIB=$@ RCX_RULES=$(base_$*_RCX) VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef \
	    $(if $(filter slow,$*),VIEW_LEF=$(VIEWS)/$(TOP).lef) \
	    $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_slow.lib

views: $(FINAL)/$(TOP).gds $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(c).lib) $(VIEWS)/$(TOP).lef
	cp $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(VIEWS)/
	for mode in func shift; do \
	    VIEW_LIBS="$(slow_LIBS)" MODE_SDC=constraints/$$mode.sdc MODE_SPEF=$(VIEWS)/$(TOP)_slow.spef VIEW_SDC=$(VIEWS)/$(TOP)_$$mode.sdc \
	        $(OPENROAD) flow/resolve_sdc.tcl > $(LOGS)/views_$$mode.log 2>&1 || { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	TECH_LEF=$(TECH_LEF) VIEW_LEF=$(VIEWS)/$(TOP).lef VIEW_LIBS="$(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(c).lib)" \
	    $(OPENROAD) scripts/check_views.tcl

# The ECO's views, on the updated kit
ECO_VIEWS := $(ECO)/views
eco_slow_LIBS := $(ECO_SLOW_LIBS)
eco_typ_LIBS := $(KIT_ECO)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
eco_fast_LIBS := $(ECO_FAST_LIBS)
eco_slow_RCX := $(KIT_ECO)/rcx_patterns_max.rules
eco_typ_RCX := $(KIT_ECO)/rcx_patterns.rules
eco_fast_RCX := $(KIT_ECO)/rcx_patterns_min.rules
.PHONY: eco-views

$(STAMPS)/eco_views.sum: $(ECO)/final/$(TOP).def flow/views.tcl $(SDC) $(foreach c,$(VIEW_CORNERS),$(eco_$(c)_RCX))
$(ECO_VIEWS)/$(TOP)_%.lib: $(STAMPS)/eco_views.sum
	@mkdir -p $(@D)
	FINAL=$(ECO)/final LEFS="$(ECO_LEFS)" VIEW_LIBS="$(eco_$*_LIBS)" CORNER=$* VIEW_LIB=$@ \
	    RCX_RULES=$(eco_$*_RCX) VIEW_SPEF=$(ECO_VIEWS)/$(TOP)_$*.spef \
	    $(if $(filter slow,$*),VIEW_LEF=$(ECO_VIEWS)/$(TOP).lef) \
	    $(OPENROAD) flow/views.tcl > $(ECO)/logs/views_$*.log 2>&1 || { tail -20 $(ECO)/logs/views_$*.log; exit 1; }

$(ECO_VIEWS)/$(TOP).lef: $(ECO_VIEWS)/$(TOP)_slow.lib

eco-views: $(ECO)/final/$(TOP).gds $(foreach c,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(c).lib) $(ECO_VIEWS)/$(TOP).lef
	cp $(ECO)/final/$(TOP).gds $(ECO)/final/$(TOP).v $(ECO_VIEWS)/
	for mode in func shift; do \
	    FINAL=$(ECO)/final LEFS="$(ECO_LEFS)" VIEW_LIBS="$(eco_slow_LIBS)" MODE_SDC=constraints/$$mode.sdc \
	        MODE_SPEF=$(ECO_VIEWS)/$(TOP)_slow.spef VIEW_SDC=$(ECO_VIEWS)/$(TOP)_$$mode.sdc $(OPENROAD) flow/resolve_sdc.tcl > $(ECO)/logs/views_$$mode.log 2>&1 \
	        || { tail -20 $(ECO)/logs/views_$$mode.log; exit 1; }; \
	done
	TECH_LEF=$(KIT_ECO)/lef/sg13g2_tech.lef VIEW_LEF=$(ECO_VIEWS)/$(TOP).lef \
	    VIEW_LIBS="$(foreach c,$(VIEW_CORNERS),$(ECO_VIEWS)/$(TOP)_$(c).lib)" $(OPENROAD) scripts/check_views.tcl

# The metal revision's views, on the updated kit
REV1_VIEWS := $(REV1)/views
.PHONY: rev1-views

$(STAMPS)/rev1_views.sum: $(REV1)/final/$(TOP).def flow/views.tcl $(SDC) $(foreach c,$(VIEW_CORNERS),$(eco_$(c)_RCX))
$(REV1_VIEWS)/$(TOP)_%.lib: $(STAMPS)/rev1_views.sum
	@mkdir -p $(@D)
	FINAL=$(REV1)/final LEFS="$(ECO_LEFS)" VIEW_LIBS="$(eco_$*_LIBS)" CORNER=$* VIEW_LIB=$@ \
	    RCX_RULES=$(eco_$*_RCX) VIEW_SPEF=$(REV1_VIEWS)/$(TOP)_$*.spef \
	    $(if $(filter slow,$*),VIEW_LEF=$(REV1_VIEWS)/$(TOP).lef) \
	    $(OPENROAD) flow/views.tcl > $(REV1)/logs/views_$*.log 2>&1 || { tail -20 $(REV1)/logs/views_$*.log; exit 1; }

$(REV1_VIEWS)/$(TOP).lef: $(REV1_VIEWS)/$(TOP)_slow.lib

rev1-views: $(REV1)/final/$(TOP).gds $(foreach c,$(VIEW_CORNERS),$(REV1_VIEWS)/$(TOP)_$(c).lib) $(REV1_VIEWS)/$(TOP).lef
	cp $(REV1)/final/$(TOP).gds $(REV1)/final/$(TOP).v $(REV1_VIEWS)/
	for mode in func shift; do \
	    FINAL=$(REV1)/final LEFS="$(ECO_LEFS)" VIEW_LIBS="$(eco_slow_LIBS)" MODE_SDC=constraints/$$mode.sdc \
	        MODE_SPEF=$(REV1_VIEWS)/$(TOP)_slow.spef VIEW_SDC=$(REV1_VIEWS)/$(TOP)_$$mode.sdc $(OPENROAD) flow/resolve_sdc.tcl > $(REV1)/logs/views_$$mode.log 2>&1 \
	        || { tail -20 $(REV1)/logs/views_$$mode.log; exit 1; }; \
	done
	TECH_LEF=$(KIT_ECO)/lef/sg13g2_tech.lef VIEW_LEF=$(REV1_VIEWS)/$(TOP).lef \
	    VIEW_LIBS="$(foreach c,$(VIEW_CORNERS),$(REV1_VIEWS)/$(TOP)_$(c).lib)" $(OPENROAD) scripts/check_views.tcl

# The speed grade's views, on the updated kit, from the grade's constraints
G150_VIEWS := $(G150)/views
.PHONY: $(GRADE_NAME)-views

$(STAMPS)/g$(GRADE)_views.sum: $(G150)/final/$(TOP).def flow/views.tcl $(G150_SDC) $(foreach c,$(VIEW_CORNERS),$(eco_$(c)_RCX))
$(G150_VIEWS)/$(TOP)_%.lib: $(STAMPS)/g$(GRADE)_views.sum
	@mkdir -p $(@D) $(G150)/logs
	FINAL=$(G150)/final LEFS="$(ECO_LEFS)" SDC=$(G150_SDC) VIEW_LIBS="$(eco_$*_LIBS)" CORNER=$* VIEW_LIB=$@ \
	    RCX_RULES=$(eco_$*_RCX) VIEW_SPEF=$(G150_VIEWS)/$(TOP)_$*.spef \
	    $(if $(filter slow,$*),VIEW_LEF=$(G150_VIEWS)/$(TOP).lef) \
	    $(OPENROAD) flow/views.tcl > $(G150)/logs/views_$*.log 2>&1 || { tail -20 $(G150)/logs/views_$*.log; exit 1; }

$(G150_VIEWS)/$(TOP).lef: $(G150_VIEWS)/$(TOP)_slow.lib

$(GRADE_NAME)-views: $(G150)/final/$(TOP).gds $(foreach c,$(VIEW_CORNERS),$(G150_VIEWS)/$(TOP)_$(c).lib) $(G150_VIEWS)/$(TOP).lef
	cp $(G150)/final/$(TOP).gds $(G150)/final/$(TOP).v $(G150_VIEWS)/
	for mode in func shift; do \
	    sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(G150_SDC); \
	    FINAL=$(G150)/final LEFS="$(ECO_LEFS)" VIEW_LIBS="$(eco_slow_LIBS)" MODE_SDC=$$sdc \
	        MODE_SPEF=$(G150_VIEWS)/$(TOP)_slow.spef VIEW_SDC=$(G150_VIEWS)/$(TOP)_$$mode.sdc $(OPENROAD) flow/resolve_sdc.tcl > $(G150)/logs/views_$$mode.log 2>&1 \
	        || { tail -20 $(G150)/logs/views_$$mode.log; exit 1; }; \
	done
	TECH_LEF=$(KIT_ECO)/lef/sg13g2_tech.lef VIEW_LEF=$(G150_VIEWS)/$(TOP).lef \
	    VIEW_LIBS="$(foreach c,$(VIEW_CORNERS),$(G150_VIEWS)/$(TOP)_$(c).lib)" $(OPENROAD) scripts/check_views.tcl

# Each timing model against the flat routed block: the arrival of every output after its clock edge, at
# the model's smallest load, and the setup and hold slack of every input switching at the edge of each
# clock that captures it. TIMING_VIEWS can name a folder of scratch models with a fault put in.
STA = sta -threads $(THREADS) -no_init -no_splash -exit
MODEL_CHECK := $(BUILD)/model_check
base_FINAL := $(FINAL)
eco_FINAL := $(ECO)/final
base_VIEWS := $(VIEWS)
eco_VIEWS := $(ECO_VIEWS)
base_slow_LIBS := $(slow_LIBS)
base_typ_LIBS := $(typ_LIBS)
base_fast_LIBS := $(fast_LIBS)
rev1_FINAL := $(REV1)/final
rev1_VIEWS := $(REV1)/views
rev1_slow_LIBS := $(ECO_SLOW_LIBS)
rev1_typ_LIBS := $(eco_typ_LIBS)
rev1_fast_LIBS := $(ECO_FAST_LIBS)
g150_FINAL := $(G150)/final
g150_VIEWS := $(G150_VIEWS)
g150_slow_LIBS := $(ECO_SLOW_LIBS)
g150_typ_LIBS := $(eco_typ_LIBS)
g150_fast_LIBS := $(ECO_FAST_LIBS)
base_SDC := $(SDC)
eco_SDC := $(SDC)
rev1_SDC := $(SDC)
g150_SDC := $(G150_SDC)
lp150_SDC := $(G150_SDC)
lp150_FINAL := $(LP150)/final
lp150_VIEWS := $(LP150)/views
lp150_slow_LIBS := $(ECO_SLOW_LIBS)
lp150_typ_LIBS := $(eco_typ_LIBS)
lp150_fast_LIBS := $(ECO_FAST_LIBS)
c150_SDC := $(G150_SDC)
c150_FINAL := $(C150)/final
c150_VIEWS := $(C150)/views
c150_slow_LIBS := $(ECO_SLOW_LIBS)
c150_typ_LIBS := $(eco_typ_LIBS)
c150_fast_LIBS := $(ECO_FAST_LIBS)
MODEL_RUNS := $(foreach v,base eco rev1 g150 lp150 c150,$(foreach c,$(VIEW_CORNERS),$(v)_$(c)))
MODEL_LIBS := $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(c).lib $(ECO_VIEWS)/$(TOP)_$(c).lib $(REV1_VIEWS)/$(TOP)_$(c).lib \
    $(G150_VIEWS)/$(TOP)_$(c).lib $(LP150)/views/$(TOP)_$(c).lib $(C150)/views/$(TOP)_$(c).lib)
.PHONY: check-models $(addprefix $(MODEL_CHECK)/,$(MODEL_RUNS))

check-models: $(addprefix $(MODEL_CHECK)/,$(MODEL_RUNS))

$(MODEL_CHECK)/wrapper.v: $(FINAL)/$(TOP).v scripts/compare_models.py
	@mkdir -p $(@D)
	python3 scripts/compare_models.py wrapper $< $@

# The check reads the models alone, so it waits for them and not for the GDS and the other views.
$(addprefix $(MODEL_CHECK)/,$(MODEL_RUNS)): $(MODEL_CHECK)/%: $(MODEL_CHECK)/wrapper.v $(MODEL_LIBS)
	$(eval variant := $(word 1,$(subst _, ,$*)))
	$(eval corner := $(word 2,$(subst _, ,$*)))
	SDC=$($(variant)_SDC) ARRIVAL_LIBS="$($*_LIBS)" FLAT_NETLIST=$($(variant)_FINAL)/$(TOP).v FLAT_SPEF=$($(variant)_VIEWS)/$(TOP)_$(corner).spef \
	    ARRIVALS=$@_flat.txt INPUT_CHECKS=$@_flat_inputs.txt \
	    $(STA) scripts/model_arrivals.tcl > $@_flat.log 2>&1 || { tail $@_flat.log; exit 1; }
	SDC=$($(variant)_SDC) ARRIVAL_LIBS=$(or $(TIMING_VIEWS),$($(variant)_VIEWS))/$(TOP)_$(corner).lib WRAPPER=$< \
	    ARRIVALS=$@_model.txt INPUT_CHECKS=$@_model_inputs.txt \
	    $(STA) scripts/model_arrivals.tcl > $@_model.log 2>&1 || { tail $@_model.log; exit 1; }
	@echo "$* model:"
	python3 scripts/compare_models.py compare $@_flat.txt $@_model.txt $@_flat_inputs.txt $@_model_inputs.txt

# Setup and hold of scan_en switching between shift and capture, from the port into every scan-enable
# pin, for the baseline and the ECO at the slow and the fast corner. Every run goes on after a failure,
# and the target fails if any failed.
SCAN_ENABLE := $(BUILD)/scan_enable
scan_enable_run = TIMING_LIBS="$(5)" NETLIST=$(2) SPEF=$(3) CORNER=$(4) \
	    $(STA) scripts/scan_enable_timing.tcl > $(SCAN_ENABLE)/$(1).log 2>&1 || status=1; \
	echo "$(1):"; grep -e '^FAIL' -e '^setup' -e '^hold' -e '^SCAN ENABLE' $(SCAN_ENABLE)/$(1).log || tail -5 $(SCAN_ENABLE)/$(1).log;
.PHONY: scan-enable-timing

scan-enable-timing: $(foreach c,slow fast,$(VIEWS)/$(TOP)_$(c).lib $(ECO_VIEWS)/$(TOP)_$(c).lib $(REV1_VIEWS)/$(TOP)_$(c).lib \
    $(G150_VIEWS)/$(TOP)_$(c).lib $(LP150)/views/$(TOP)_$(c).lib $(C150)/views/$(TOP)_$(c).lib)
	@mkdir -p $(SCAN_ENABLE); status=0; \
	$(call scan_enable_run,base_slow,$(FINAL)/$(TOP).v,$(VIEWS)/$(TOP)_slow.spef,slow,$(SLOW_LIBS)) \
	$(call scan_enable_run,base_fast,$(FINAL)/$(TOP).v,$(VIEWS)/$(TOP)_fast.spef,fast,$(FAST_LIBS)) \
	$(call scan_enable_run,eco_slow,$(ECO)/final/$(TOP).v,$(ECO_VIEWS)/$(TOP)_slow.spef,slow,$(ECO_SLOW_LIBS)) \
	$(call scan_enable_run,eco_fast,$(ECO)/final/$(TOP).v,$(ECO_VIEWS)/$(TOP)_fast.spef,fast,$(ECO_FAST_LIBS)) \
	$(call scan_enable_run,rev1_slow,$(REV1)/final/$(TOP).v,$(REV1_VIEWS)/$(TOP)_slow.spef,slow,$(ECO_SLOW_LIBS)) \
	$(call scan_enable_run,rev1_fast,$(REV1)/final/$(TOP).v,$(REV1_VIEWS)/$(TOP)_fast.spef,fast,$(ECO_FAST_LIBS)) \
	$(call scan_enable_run,g150_slow,$(G150)/final/$(TOP).v,$(G150_VIEWS)/$(TOP)_slow.spef,slow,$(ECO_SLOW_LIBS)) \
	$(call scan_enable_run,g150_fast,$(G150)/final/$(TOP).v,$(G150_VIEWS)/$(TOP)_fast.spef,fast,$(ECO_FAST_LIBS)) \
	$(call scan_enable_run,lp150_slow,$(LP150)/final/$(TOP).v,$(LP150)/views/$(TOP)_slow.spef,slow,$(ECO_SLOW_LIBS)) \
	$(call scan_enable_run,lp150_fast,$(LP150)/final/$(TOP).v,$(LP150)/views/$(TOP)_fast.spef,fast,$(ECO_FAST_LIBS)) \
	$(call scan_enable_run,c150_slow,$(C150)/final/$(TOP).v,$(C150)/views/$(TOP)_slow.spef,slow,$(ECO_SLOW_LIBS)) \
	$(call scan_enable_run,c150_fast,$(C150)/final/$(TOP).v,$(C150)/views/$(TOP)_fast.spef,fast,$(ECO_FAST_LIBS)) \
	exit $$status

# CHECKS AND VIEWS
# CHECK_DEF names another layout, such as a scratch copy with a fault put in, to see the check fail.
CHECK_DEF ?= $(RESULTS)/7_place.def
check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) LEFS="$(LEFS)" $(OPENROAD) scripts/check_floorplan.tcl

early: $(RESULTS)/7_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $<

include tools/equivalence.mk
include tools/mutant_proofs.mk

# The picture of the routed design; doc/layout.png is a copy of it.
$(STAMPS)/image.sum: $(FINAL)/$(TOP).def flow/image.tcl
$(BUILD)/layout.png: $(STAMPS)/image.sum
	IN_DEF=$(FINAL)/$(TOP).def IMAGE=$@ LEFS="$(LEFS)" $(OPENROAD) flow/image.tcl > $(LOGS)/image.log 2>&1 || { tail $(LOGS)/image.log; exit 1; }

# The spare groups and the decap over the floorplan; doc/spares_decap.png is a copy of it.
.PHONY: spare-decap-map
spare-decap-map: $(FINAL)/$(TOP).def
	python3 scripts/spare_decap_map.py $< $(BUILD)/spares_decap.png $(LEFS)

# CONTINUOUS INTEGRATION
# The generated functional constraints against their body, then sign-off's source checks, of the frozen
# design, of the metal revision's patched copy on the derived kit and of the speed grade's copy at its
# clock, then the flow through placement with its own checks, the early sign-off of the placed design
# and the equivalence of its netlist with the RTL.
ci:
	$(MAKE) check-func-sdc
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) reg-reset-sim
	$(MAKE) kit rc-corners rev1-source
	$(SIGNOFF) run signoff/$(TOP)_rev1.toml --only lock,design,bench,mutants -j 8
	$(MAKE) grade150-source
	$(SIGNOFF) run signoff/$(TOP)_150.toml --only lock,design,bench -j 8
	$(MAKE) grade150lp-source
	$(SIGNOFF) run signoff/$(TOP)_150lp.toml --only lock,design,bench -j 8
	$(MAKE) grade150lp-occupancy-sim
	$(MAKE) grade150c-source
	$(SIGNOFF) run signoff/$(TOP)_150c.toml --only lock,design,bench -j 8
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equivalence

# SIMULATION AND TARGET CHECKS
# GATE_NETLIST defaults to the routed netlist once it exists. GATE_NETLIST, RTL_FILES, CHECK_DEF and
# CLOCK_DB can name a scratch copy with a fault put in, to see a check fail.
VERIFY := $(BUILD)/verify
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(RESULTS)/7_place.v)
FREEZE_DEF ?= $(RESULTS)/1_floorplan.def
CLOCK_DB ?= $(RESULTS)/8_cts.odb
BENCH_DIR ?= tb
.PHONY: scan-sim xprop-sim check-targets

scan-sim:
	@mkdir -p $(VERIFY)
	tclsh scripts/scan_chains.tcl $(GATE_NETLIST) $(VERIFY)/scan_chains.args $(USED_SPARES)
	$(call SIMULATE,scan_shift_tb) tests/scan_shift_tb.sv $(GATE_NETLIST) $(CELL_MODELS) $$(cat $(VERIFY)/scan_chains.args) \
	    > $(VERIFY)/scan_sim.log 2>&1 || { tail -30 $(VERIFY)/scan_sim.log; exit 1; }
	@grep -e 'bits wrong' -e '^SCAN' $(VERIFY)/scan_sim.log
	@grep -q '^SCAN PASS' $(VERIFY)/scan_sim.log

xprop-sim:
	@mkdir -p $(VERIFY)
	$(call SIMULATE,xprop_tb) tests/xprop_tb.sv $(RTL_FILES) $(CELL_MODELS) \
	    > $(VERIFY)/xprop_sim.log 2>&1 || { tail -30 $(VERIFY)/xprop_sim.log; exit 1; }
	@grep '^XPROP' $(VERIFY)/xprop_sim.log
	@grep -q '^XPROP PASS' $(VERIFY)/xprop_sim.log

# The counter rule, which the pins cannot show: a check bound into the register block, on the directed
# case that makes every counter's reads and clears meet its increments.
.PHONY: counter-sim
counter-sim:
	@mkdir -p $(VERIFY)
	$(call SIMULATE,dundee_pur_tb) $(BENCH_DIR)/dundee_pur_tb.sv $(BENCH_DIR)/pur_counter_check.sv $(RTL_FILES) $(CELL_MODELS) +test=counters \
	    > $(VERIFY)/counter_sim.log 2>&1 || { tail -30 $(VERIFY)/counter_sim.log; exit 1; }
	@grep -e '^counter ' -e 'BENCH' $(VERIFY)/counter_sim.log
	@! grep -q -e '^ERROR' -e '^%Error' $(VERIFY)/counter_sim.log
	@grep -q '^BENCH PASS' $(VERIFY)/counter_sim.log

# Register writes that meet a core reset: the reset falls at every core cycle from the request to past
# reg_ack, short and long, and then 0 to 25 ns after the edge that raised reg_ack for 0.5 to 12 ns. Each
# write must read back as the reset rules of the interface say.
# REG_RESET_PERIOD is the core clock's period in ns.
REG_RESET_PERIOD ?= 7.2727
.PHONY: reg-reset-sim
reg-reset-sim:
	@mkdir -p $(VERIFY)
	$(call SIMULATE,reg_reset_tb) tests/reg_reset_tb.sv $(RTL_FILES) $(CELL_MODELS) +core_period=$(REG_RESET_PERIOD) \
	    > $(VERIFY)/reg_reset_sim.log 2>&1 || { tail -30 $(VERIFY)/reg_reset_sim.log; exit 1; }
	@grep -e '^ERROR' -e '^REGRESET' $(VERIFY)/reg_reset_sim.log | head -25
	@grep -q '^REGRESET PASS' $(VERIFY)/reg_reset_sim.log

# Every check runs, and the target fails if any of them fails.
check-targets:
	@status=0; \
	FREEZE_DEF=$(FREEZE_DEF) DEF=$(CHECK_DEF) LEFS="$(LEFS)" $(OPENROAD) scripts/check_utilization.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	CLOCK_DB=$(CLOCK_DB) $(LAYOUT) scripts/check_port_clocks.tcl || status=1; \
	exit $$status

# The stricter antenna deck on the GDS; it takes about ten minutes. ANTENNA_GDS and ANTENNA_TOP can name
# a layout with a fault put in (tests/faults/antenna_fault.py writes one).
ANTENNA_GDS ?= $(FINAL)/$(TOP).gds
ANTENNA_TOP ?= $(TOP)
.PHONY: antenna-strict
antenna-strict: $(ANTENNA_GDS)
	sh scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOP) $(VERIFY)/antenna

# SIGN-OFF
# From a clean checkout: the baseline and the ECO to GDS, the whole sign-off run of each, then the
# project's own checks. More checks join by name in PROJECT_CHECKS. Every part runs, and any failing
# fails the target.
SIGNOFF_OUT ?= build/signoff/full
# THE METAL REVISION'S CHECKS
# The block's checks run on the revision's layout in its own make; the four-state, counter, list-full and
# register-reset checks run on the patched RTL and bench. Its layout and netlists must be free of banned
# cells.
REV1_CHECKS := rev1-check-targets rev1-scan-sim rev1-xprop-sim rev1-counter-sim rev1-flag-sim rev1-reg-reset-sim \
    rev1-banned-cells equivalence-rev1 rev1-antenna-strict
REV1_SIGNOFF_OUT ?= build/signoff/rev1
.PHONY: $(REV1_CHECKS)

# THE SPEED GRADE'S CHECKS
# The block's checks run on the grade in its own make, where they find the grade's layout, RTL and kit. The
# list-full check runs on the grade's RTL and bench. Every layout and netlist of the grade must be free of
# banned cells, and the hand-off SDC must time the routed grade as the project's constraints do.
G150_CHECKS := $(addprefix $(GRADE_NAME)-,check-targets scan-sim xprop-sim counter-sim flag-sim reg-reset-sim antenna-strict \
    banned-cells handoff-sdc) equivalence-$(GRADE_NAME)
G150_SIGNOFF_OUT ?= build/signoff/g$(GRADE)
.PHONY: $(G150_CHECKS)

# THE LOW-POWER LEVEL'S CHECKS
# The grade's checks, each run in a make of the level, and the occupancy check of its banks. The power
# grid of every part laid out anew in the block's outline must equal the baseline's.
LP150_CHECKS := $(patsubst %grade150,%grade150lp,$(patsubst grade150-%,grade150lp-%,$(G150_CHECKS))) grade150lp-occupancy-sim
LP150_SIGNOFF_OUT ?= build/signoff/g150lp

# THE COMPACT PART'S CHECKS
# The level's checks, each run in a make of the compact part, with the utilization at 62% of its own freeze
# floorplan, and its own grid figures in place of the comparison with the baseline's grid.
C150_CHECKS := $(patsubst %grade150lp,%grade150c,$(patsubst grade150lp-%,grade150c-%,$(LP150_CHECKS))) grade150c-grid-figures
C150_SIGNOFF_OUT ?= build/signoff/g150c

# The compact part's grid against the grid's own figures: rails on every row edge, the core stripes' width
# and pitch, Metal5 over the macros only, the supply pins on the core stripes and a full via stack at each
# crossing. GRID_FIGURES_DEF can name a scratch copy with a fault put in (tests/faults/grid_fault.py).
.PHONY: grade150c-grid-figures
grade150c-grid-figures: $(C150)/final/$(TOP).def
	python3 scripts/check_grid_figures.py --macro-lef $(SRAM_DIR)/lef/$(SRAM).lef --macro $(SRAM) \
	    $(or $(GRID_FIGURES_DEF),$(C150)/final/$(TOP).def)

PROJECT_CHECKS ?= check-targets scan-sim xprop-sim counter-sim reg-reset-sim antenna-strict eco-check eco-scan-sim check-models \
    scan-enable-timing current-density $(REV1_CHECKS) $(G150_CHECKS) $(LP150_CHECKS) $(C150_CHECKS) grid-check
project-checks: $(PROJECT_CHECKS)


rev1-check-targets: rev1-cts $(RESULTS)/1_floorplan.odb
	@status=0; \
	FREEZE_DEF=$(RESULTS)/1_floorplan.def DEF=$(REV1)/layout/7_place.def LEFS="$(LEFS)" \
	    $(OPENROAD) scripts/check_utilization.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(REV1_VARS) || status=1; \
	CLOCK_DB=$(REV1)/layout/8_cts.odb PLATFORM_DIR=$(abspath $(REV1_KIT)) SLOW_LIBS="$(ECO_SLOW_LIBS)" SDC=$(SDC) \
	    RESULTS=$(REV1)/layout REPORTS=$(REV1)/reports $(LAYOUT) scripts/check_port_clocks.tcl || status=1; \
	exit $$status

rev1-scan-sim: rev1-layout
	$(MAKE) --no-print-directory scan-sim $(REV1_VARS)

rev1-xprop-sim: $(REV1)/design.json
	$(MAKE) --no-print-directory xprop-sim RTL_FILES="$(REV1_RTL)" VERIFY=$(REV1)/verify

rev1-counter-sim: $(REV1)/design.json
	$(MAKE) --no-print-directory counter-sim RTL_FILES="$(REV1_RTL)" BENCH_DIR=$(REV1_SRC)/tb VERIFY=$(REV1)/verify

rev1-reg-reset-sim: $(REV1)/design.json
	$(MAKE) --no-print-directory reg-reset-sim RTL_FILES="$(REV1_RTL)" VERIFY=$(REV1)/verify

# The list-full rule, which the pins show only where a set happens to meet a clear: a check bound into the
# register block on the registers run, whose clears are aimed at the flag's sets.
rev1-flag-sim: $(REV1)/design.json
	@mkdir -p $(REV1)/verify
	$(call SIMULATE,dundee_pur_tb) $(REV1_SRC)/tb/dundee_pur_tb.sv $(REV1_SRC)/tb/pur_flag_check.sv $(or $(FLAG_RTL),$(REV1_RTL)) \
	    $(CELL_MODELS) +test=registers > $(REV1)/verify/flag_sim.log 2>&1 || { tail -30 $(REV1)/verify/flag_sim.log; exit 1; }
	@grep -e '^list_full ' -e 'BENCH' $(REV1)/verify/flag_sim.log
	@! grep -q -e '^ERROR' -e '^%Error' $(REV1)/verify/flag_sim.log
	@grep -q '^BENCH PASS' $(REV1)/verify/flag_sim.log

# BANNED_FILES can name a layout with a banned cell put in.
rev1-banned-cells: rev1-layout
	python3 scripts/check_banned.py --lef $(KIT_ECO)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	    $(or $(BANNED_FILES),$(REV1)/synth/$(TOP).v $(REV1)/layout/7_place.def $(REV1)/final/$(TOP).def $(REV1)/final/$(TOP).v)

equivalence-rev1: rev1-place
	$(MAKE) --no-print-directory equivalence $(REV1_VARS)

rev1-antenna-strict: $(REV1)/final/$(TOP).gds
	sh scripts/antenna_strict.sh $(REV1)/final/$(TOP).gds $(TOP) $(REV1)/verify/antenna

# The grade and the level keep the outline that the block's RTL freeze fixed, so their utilization at
# freeze is read from the block's own floorplan, with the installed kit's cell LEF, which also defines every
# cell of the grade. The compact part's outline is its own, at 62% of its own freeze floorplan.
# G150_FREEZE_DEF can name another floorplan, such as the block's, to see the compact part's check fail.
grade_FREEZE_150 := $(RESULTS)/1_floorplan.def
grade_FREEZE_150lp := $(RESULTS)/1_floorplan.def
grade_FREEZE_150c := $(G150)/layout/1_floorplan.def
grade_UTILIZATION_150c := 0.62
G150_FREEZE_DEF ?= $(grade_FREEZE_$(GRADE))
$(GRADE_NAME)-check-targets: $(GRADE_NAME)-cts $(if $(filter 150c,$(GRADE)),,$(RESULTS)/1_floorplan.odb)
	@status=0; \
	FREEZE_DEF=$(G150_FREEZE_DEF) DEF=$(G150)/layout/7_place.def LEFS="$(LEFS)" \
	    $(if $(grade_UTILIZATION_$(GRADE)),UTILIZATION_TARGET=$(grade_UTILIZATION_$(GRADE))) \
	    $(OPENROAD) scripts/check_utilization.tcl || status=1; \
	$(MAKE) --no-print-directory check-floorplan $(G150_VARS) || status=1; \
	CLOCK_DB=$(G150)/layout/8_cts.odb PLATFORM_DIR=$(abspath $(G150_KIT)) SLOW_LIBS="$(ECO_SLOW_LIBS)" SDC=$(G150_SDC) \
	    RESULTS=$(G150)/layout REPORTS=$(G150)/reports $(LAYOUT) scripts/check_port_clocks.tcl || status=1; \
	exit $$status

$(addprefix $(GRADE_NAME)-,scan-sim xprop-sim antenna-strict): $(GRADE_NAME)-%: $(GRADE_NAME)-layout
	$(MAKE) --no-print-directory $* $(G150_VARS)

$(GRADE_NAME)-counter-sim: $(G150)/design.json
	$(MAKE) --no-print-directory counter-sim RTL_FILES="$(G150_RTL)" BENCH_DIR=$(G150_SRC)/tb VERIFY=$(G150)/verify

$(GRADE_NAME)-reg-reset-sim: $(G150)/design.json
	$(MAKE) --no-print-directory reg-reset-sim RTL_FILES="$(G150_RTL)" VERIFY=$(G150)/verify REG_RESET_PERIOD=$(G150_CORE_PERIOD)

$(GRADE_NAME)-flag-sim: $(G150)/design.json
	@mkdir -p $(G150)/verify
	$(call SIMULATE,dundee_pur_tb) $(G150_SRC)/tb/dundee_pur_tb.sv $(G150_SRC)/tb/pur_flag_check.sv $(or $(FLAG_RTL),$(G150_RTL)) \
	    $(CELL_MODELS) +test=registers > $(G150)/verify/flag_sim.log 2>&1 || { tail -30 $(G150)/verify/flag_sim.log; exit 1; }
	@grep -e '^list_full ' -e 'BENCH' $(G150)/verify/flag_sim.log
	@! grep -q -e '^ERROR' -e '^%Error' $(G150)/verify/flag_sim.log
	@grep -q '^BENCH PASS' $(G150)/verify/flag_sim.log

# BANNED_FILES can name a layout with a banned cell put in.
$(GRADE_NAME)-banned-cells: $(GRADE_NAME)-layout
	python3 scripts/check_banned.py --lef $(KIT_ECO)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef \
	    $(or $(BANNED_FILES),$(G150)/synth/$(TOP).v $(G150)/layout/7_place.def $(G150)/final/$(TOP).def $(G150)/final/$(TOP).v)

equivalence-$(GRADE_NAME): $(GRADE_NAME)-place
	$(MAKE) --no-print-directory equivalence $(G150_VARS)

# The hand-off SDC of each mode against the project's constraints, on the routed grade at the slow corner:
# every path group's worst slack and every endpoint's slack must agree, in any order, within 0.5 ps, since
# two timing runs of the same files were seen to differ by 0.1 ps in the fourth decimal. Both are timed in OpenROAD, as
# sign-off times them, because the helper that finds the reference pins leaves the macros out only there.
# HANDOFF_SDC_DIR can name a folder of hand-off SDC files with a fault put in.
sdc_figures = TIMING_LIBS="$(ECO_SLOW_LIBS)" LEFS="$(ECO_LEFS)" NETLIST=$(G150)/final/$(TOP).v SPEF=$(G150_VIEWS)/$(TOP)_slow.spef MODE_SDC=$(2) \
	    $(OPENROAD) scripts/sdc_figures.tcl > $(G150)/handoff_sdc/$(1).txt 2>&1; \
	grep -q '^SDC FIGURES DONE' $(G150)/handoff_sdc/$(1).txt || { tail -5 $(G150)/handoff_sdc/$(1).txt; status=1; };
$(GRADE_NAME)-handoff-sdc: $(GRADE_NAME)-views
	@mkdir -p $(G150)/handoff_sdc; status=0; \
	$(call sdc_figures,func_project,$(G150_SDC)) \
	$(call sdc_figures,func_handoff,$(or $(HANDOFF_SDC_DIR),$(G150_VIEWS))/$(TOP)_func.sdc) \
	$(call sdc_figures,shift_project,constraints/shift.sdc) \
	$(call sdc_figures,shift_handoff,$(or $(HANDOFF_SDC_DIR),$(G150_VIEWS))/$(TOP)_shift.sdc) \
	for mode in func shift; do \
	    grep -e worst -e endpoint $(G150)/handoff_sdc/$${mode}_project.txt | LC_ALL=C sort > $(G150)/handoff_sdc/$${mode}_project.lines; \
	    grep -e worst -e endpoint $(G150)/handoff_sdc/$${mode}_handoff.txt | LC_ALL=C sort > $(G150)/handoff_sdc/$${mode}_handoff.lines; \
	    python3 scripts/compare_sdc_figures.py $(G150)/handoff_sdc/$${mode}_project.lines \
	        $(G150)/handoff_sdc/$${mode}_handoff.lines --mode $$mode || status=1; \
	    grep worst $(G150)/handoff_sdc/$${mode}_project.lines; \
	done; \
	exit $$status

.PHONY: eco-scan-sim
eco-scan-sim: $(ECO)/final/$(TOP).def
	$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(ECO)/final/$(TOP).v VERIFY=$(ECO)/verify

# Current density of every grid segment and via in both drop analyses, against each layout's own kit
.PHONY: current-density
current-density:
	status=0; \
	python3 scripts/check_current_density.py --def $(FINAL)/$(TOP).def --lef $(LEFS) \
	    --current $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv || status=1; \
	python3 scripts/check_current_density.py --def $(ECO)/final/$(TOP).def --lef $(ECO_LEFS) \
	    --current $(ECO_SIGNOFF_OUT)/ir/VDD.current.csv $(ECO_SIGNOFF_OUT)/ir/VSS.current.csv || status=1; \
	python3 scripts/check_current_density.py --def $(REV1)/final/$(TOP).def --lef $(ECO_LEFS) \
	    --current $(REV1_SIGNOFF_OUT)/ir/VDD.current.csv $(REV1_SIGNOFF_OUT)/ir/VSS.current.csv || status=1; \
	python3 scripts/check_current_density.py --def $(G150)/final/$(TOP).def --lef $(ECO_LEFS) \
	    --current $(G150_SIGNOFF_OUT)/ir/VDD.current.csv $(G150_SIGNOFF_OUT)/ir/VSS.current.csv || status=1; \
	python3 scripts/check_current_density.py --def $(LP150)/final/$(TOP).def --lef $(ECO_LEFS) \
	    --current $(LP150_SIGNOFF_OUT)/ir/VDD.current.csv $(LP150_SIGNOFF_OUT)/ir/VSS.current.csv || status=1; \
	python3 scripts/check_current_density.py --def $(C150)/final/$(TOP).def --lef $(ECO_LEFS) \
	    --current $(C150_SIGNOFF_OUT)/ir/VDD.current.csv $(C150_SIGNOFF_OUT)/ir/VSS.current.csv || status=1; \
	exit $$status

# The drop analysis feeds each supply where the chip's TopMetal2 straps cross the block's stripes. The
# points are generated from the final DEF and committed.
signoff/$(TOP).power.toml: $(FINAL)/$(TOP).def flow/power_sources.py
	python3 flow/power_sources.py $< $@
signoff/$(TOP)_150c.power.toml: $(C150)/final/$(TOP).def flow/power_sources.py
	python3 flow/power_sources.py $< $@

ECO_SIGNOFF_OUT ?= build/signoff/eco

# The six sign-off runs go side by side, SIGNOFF_SIDE_BY_SIDE at a time on SIGNOFF_THREADS threads each,
# while one make runs the project checks that do not read a sign-off run. The current density, which
# reads the drop analyses, runs once every sign-off has ended. Each run's output is in its folder's .log.
SIGNOFF_THREADS := 4
SIGNOFF_SIDE_BY_SIDE ?= 3
SIGNOFF_RUNS = $(SIGNOFF_CONFIG):$(SIGNOFF_OUT) signoff/$(TOP)_eco.toml:$(ECO_SIGNOFF_OUT) \
    signoff/$(TOP)_rev1.toml:$(REV1_SIGNOFF_OUT) signoff/$(TOP)_150.toml:$(G150_SIGNOFF_OUT) \
    signoff/$(TOP)_150lp.toml:$(LP150_SIGNOFF_OUT) signoff/$(TOP)_150c.toml:$(C150_SIGNOFF_OUT)
signoff: $(FINAL)/$(TOP).gds signoff/$(TOP).power.toml $(RC_CORNER_RULES) $(ECO)/final/$(TOP).gds $(ECO)/synth/$(TOP).v $(ECO)/start.def \
    $(REV1)/final/$(TOP).gds $(REV1)/synth/$(TOP).v $(REV1)/design.json $(G150)/final/$(TOP).gds $(G150)/design.json \
    $(LP150)/final/$(TOP).gds $(LP150)/design.json $(C150)/final/$(TOP).gds $(C150)/design.json signoff/$(TOP)_150c.power.toml
	@mkdir -p build/signoff; status=0; \
	printf '%s\n' $(SIGNOFF_RUNS) | xargs -P $(SIGNOFF_SIDE_BY_SIDE) -I RUN sh -c \
	    'config=$${1%%:*}; out=$${1#*:}; $(SIGNOFF) run $$config -j $(SIGNOFF_THREADS) --out $$out > $$out.log 2>&1; \
	     code=$$?; echo "$$(tail -1 $$out.log)"; exit $$code' sh RUN & runs=$$!; \
	$(MAKE) -k $(filter-out current-density,$(PROJECT_CHECKS)) || status=1; \
	wait $$runs || status=1; \
	$(MAKE) -k current-density || status=1; \
	exit $$status

# POWER BREAKDOWN
# The power check's figures by class, its instance table summed by unit and the macros' power by access
# count, for speed grade 150 and the low-power level from their sign-off runs, and one macro's weighting
# of its enables at three duties.
POWER_BREAKDOWN := build/power_breakdown
MACRO_TYP_LIB := $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_BREAKDOWN); status=0; \
	for part in g150:$(G150_SIGNOFF_OUT):$(G150) lp150:$(LP150_SIGNOFF_OUT):$(LP150); do \
	    name=$${part%%:*}; rest=$${part#*:}; out=$${rest%%:*}; build=$${rest#*:}; \
	    python3 scripts/power_breakdown.py --signoff $$out --netlist $$build/final/$(TOP).v \
	        --csv $(POWER_BREAKDOWN)/$${name}_units.csv > $(POWER_BREAKDOWN)/$$name.txt || status=1; \
	    python3 scripts/macro_energy.py --signoff $$out --liberty $(MACRO_TYP_LIB) >> $(POWER_BREAKDOWN)/$$name.txt || status=1; \
	    echo "$$name:"; cat $(POWER_BREAKDOWN)/$$name.txt; \
	done; \
	for duty in 0.25 0.5 1.0; do \
	    OUT=$(POWER_BREAKDOWN) DUTY=$$duty MACRO_LIB=$(MACRO_TYP_LIB) $(STA) scripts/macro_when_weighting.tcl \
	        > $(POWER_BREAKDOWN)/weighting_$$duty.log 2>&1 || status=1; \
	    grep -e '^duty' $(POWER_BREAKDOWN)/weighting_$$duty.log || { tail -5 $(POWER_BREAKDOWN)/weighting_$$duty.log; status=1; }; \
	done; \
	exit $$status

# POWER GRID
# Every part laid out anew must keep the baseline's grid: special wiring, grid vias and supply pins.
# GRID_FILES can name a scratch copy with a fault put in (tests/faults/grid_fault.py writes one).
GRID_FILES ?= $(ECO)/final/$(TOP).def $(G150)/final/$(TOP).def $(LP150)/final/$(TOP).def
.PHONY: grid-check
grid-check: $(FINAL)/$(TOP).def $(GRID_FILES)
	python3 scripts/check_grid.py --reference $(FINAL)/$(TOP).def $(GRID_FILES)

# OCCUPANCY
# The level's banks may skip only words that hold zero, which the pins show only where a skipped word
# held a count, and clock the read capture only after a read, which only power shows: a check bound into
# every bank, on every run of the bench. OCCUPANCY_RTL can name the RTL with a fault put in
# (tests/faults/occupancy_fault.py and capture_gate_fault.py write one each).
ifneq ($(filter 150lp 150c,$(GRADE)),)
OCCUPANCY_TESTS := workload random1 random2 contention framing edges vertex registers resets row63 ties saturate
.PHONY: $(GRADE_NAME)-occupancy-sim
$(GRADE_NAME)-occupancy-sim: $(G150)/design.json
	@mkdir -p $(G150)/verify/occupancy
	@status=0; for test in $(OCCUPANCY_TESTS); do \
	    log=$(G150)/verify/occupancy/$$test.log; \
	    $(call SIMULATE,dundee_pur_tb) $(G150_SRC)/tb/dundee_pur_tb.sv tests/pur_occupancy_check.sv \
	        $(or $(OCCUPANCY_RTL),$(G150_RTL)) $(CELL_MODELS) +test=$$test +period_ns=6.6667 \
	        > $$log 2>&1 || { tail -30 $$log; status=1; }; \
	    grep -e '^occupancy ' -e 'BENCH' $$log | sed "s/^/$$test: /"; \
	    ! grep -q -e '^ERROR' -e '^%Error' $$log || status=1; \
	    grep -q '^BENCH PASS' $$log || status=1; \
	    test $$(grep -c '^occupancy ' $$log) -eq 4 || status=1; \
	done; exit $$status
endif

# HAND-OFF
# The six view sets in the order of hand-off, the update records of the ECO and of the metal revision and
# the records of the speed grade, the low-power part and the compact part from the sign-off reports, and a manifest with each file's checksum, kit
# and commit.
HANDOFF := build/handoff
.PHONY: handoff
handoff: views eco-views rev1-views grade150-views grade150lp-views grade150c-views
	python3 scripts/handoff.py --out $(HANDOFF) --base-views $(VIEWS) --eco-views $(ECO_VIEWS) \
	    --rev1-views $(REV1_VIEWS) --rev1-def $(REV1)/final/$(TOP).def --rev1-report $(REV1_SIGNOFF_OUT)/report.json \
	    --g150-views $(G150_VIEWS) --g150-def $(G150)/final/$(TOP).def --g150-report $(G150_SIGNOFF_OUT)/report.json \
	    --lp150-views $(LP150)/views --lp150-def $(LP150)/final/$(TOP).def --lp150-report $(LP150_SIGNOFF_OUT)/report.json \
	    --c150-views $(C150)/views --c150-def $(C150)/final/$(TOP).def --c150-report $(C150_SIGNOFF_OUT)/report.json \
	    --base-kit $(LEFS) $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(foreach c,$(VIEW_CORNERS),$(base_$(c)_RCX)) \
	    --eco-kit $(ECO_LEFS) $(ECO_SLOW_LIBS) $(eco_typ_LIBS) $(ECO_FAST_LIBS) $(foreach c,$(VIEW_CORNERS),$(eco_$(c)_RCX)) \
	    --base-lef $(LEFS) --eco-lef $(ECO_LEFS) --base-def $(FINAL)/$(TOP).def --eco-def $(ECO_DEF) \
	    --base-report $(SIGNOFF_OUT)/report.json --eco-report $(ECO_SIGNOFF_OUT)/report.json \
	    --eco-summary $(ECO)/reports/eco_summary.txt

# The capacitance of the decap cells and of the cells' own static load between the rails, by AC
# simulation of the kit's cell netlists, which the design plan's decap figure rests on
.PHONY: decap-capacitance
# DECAP_NETLIST can name another part's routed netlist, such as the compact part's.
DECAP_NETLIST ?= $(FINAL)/$(TOP).v
decap-capacitance:
	python3 scripts/decap_capacitance.py --build build/decap --netlist $(DECAP_NETLIST)

# The spare cell table, generated from the routed layout and committed.
.PHONY: spare-table
spare-table: $(FINAL)/$(TOP).def
	python3 scripts/spare_table.py $(RESULTS)/1_floorplan.def $< doc/spares.rst

# The table of the speed grade's run record, the 137.5 MHz revision against the grade, generated from both
# sign-off runs and layouts, and committed.
.PHONY: grade150-table
grade150-table:
	python3 scripts/grade_comparison.py runs/speed_grade_150_table.rst

# The table of the power recovery's run record, speed grade 150 against the low-power part, generated from
# both sign-off runs and layouts, and committed.
.PHONY: grade150lp-table
grade150lp-table:
	python3 scripts/grade_comparison.py runs/power_recovery_table.rst --rev1-signoff $(G150_SIGNOFF_OUT) \
	    --g150-signoff $(LP150_SIGNOFF_OUT) --rev1-def $(G150)/final/$(TOP).def --g150-def $(LP150)/final/$(TOP).def \
	    --names "Speed grade 150" "the low-power part" --power-detail --liberty $(MACRO_TYP_LIB)

# The table of the compact part's run record, the low-power part against the compact part, generated from
# both sign-off runs and layouts, and committed. Each part's outline log comes from its outline target.
.PHONY: grade150c-table
grade150c-table: grade150lp-outline grade150c-outline
	python3 scripts/grade_comparison.py runs/compact_outline_table.rst --rev1-signoff $(LP150_SIGNOFF_OUT) \
	    --g150-signoff $(C150_SIGNOFF_OUT) --rev1-def $(LP150)/final/$(TOP).def --g150-def $(C150)/final/$(TOP).def \
	    --names "the low-power part" "the compact part" --power-detail --layout-detail --liberty $(MACRO_TYP_LIB)

# The pin table of the integration notes, generated from the abstract and committed.
.PHONY: pin-table
pin-table: views
	python3 scripts/pin_table.py $(VIEWS)/$(TOP).lef doc/pins.rst

# The compact part's pin table, from its own abstract
.PHONY: grade150c-pin-table
grade150c-pin-table: $(C150)/views/$(TOP).lef
	python3 scripts/pin_table.py $< doc/pins_150c.rst
