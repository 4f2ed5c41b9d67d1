DESIGN := tarawa_pnc
RELEASE := 1.10
SIGNOFF_HOME := /opt/signoff
FLOW_THREADS ?= 8

# the part: OUTLINE, block for the released block at the specification's outline or compact for
# the area-recovery derivative (specification, section Compact outline), GRADE, base for clk at
# 941 ps or fast for the speed grade at 888 ps in the block's outline (specification, section Speed
# grade), and SRAM, regfile for the two-port register files or sp for the derivative with
# single-port SRAMs in the block's outline (specification, section Single-port SRAMs). Each part
# has its own flow configuration, build folder, sign-off configuration and views. Both outlines
# share the base grade's synthesized netlist; the speed grade and the single-port derivative have
# their own.
OUTLINE ?= block
GRADE ?= base
SRAM ?= regfile
ifeq ($(OUTLINE)-$(GRADE)-$(SRAM),block-base-regfile)
PART := block
else ifeq ($(OUTLINE)-$(GRADE)-$(SRAM),compact-base-regfile)
PART := compact
else ifeq ($(OUTLINE)-$(GRADE)-$(SRAM),block-fast-regfile)
PART := fast
else ifeq ($(OUTLINE)-$(GRADE)-$(SRAM),block-base-sp)
PART := sp
else
$(error the parts are OUTLINE=block or compact with GRADE=base, OUTLINE=block with GRADE=fast, and OUTLINE=block with GRADE=base and SRAM=sp, not '$(OUTLINE)' with '$(GRADE)' and '$(SRAM)')
endif
VARIANT := $(if $(filter block,$(PART)),$(DESIGN),$(DESIGN)_$(PART))
SYNTH_VARIANT := $(if $(filter fast sp,$(PART)),$(DESIGN)_$(PART),$(DESIGN))
BUILD := build/$(VARIANT)
STAMPS := $(BUILD)/stamps
FLOW_CONFIG := flow/$(subst $(DESIGN),config,$(VARIANT)).mk
FLOW_CONFIGS := $(sort flow/config.mk $(FLOW_CONFIG))
# every part is signed off and handed off as the ID register's metal-only change, first made in
# release 1.8, on its base layers of release 1.10 (specification, section Metal-only change of
# release 1.8), and the part's own configuration of its base layers serves the early checks
PART_SIGNOFF_CONFIG := signoff/$(VARIANT).toml
PART_SIGNOFF_OUT := build/$(subst $(DESIGN),signoff,$(VARIANT))
SIGNOFF_CONFIG := signoff/$(VARIANT)_id.toml
SIGNOFF_OUT := $(PART_SIGNOFF_OUT)_id
# clk's period in ps, which the constraints read from the environment (specification, sections
# Clocking and test and Speed grade)
CLK_PERIOD_PS_base := 941
CLK_PERIOD_PS_fast := 888
export TARAWA_CLK_PERIOD_PS := $(CLK_PERIOD_PS_$(GRADE))
# floorplan utilization that the floorplan check holds, from the specification's sections
# Floorplan, Compact outline, Speed grade and Single-port SRAMs
FLOORPLAN_UTILIZATION_block := 53
FLOORPLAN_UTILIZATION_compact := 60
FLOORPLAN_UTILIZATION_fast := 53
FLOORPLAN_UTILIZATION_sp := 57
# spare-cell clusters that the placement script's lattice gives in each outline (specification,
# sections Spare cells, Compact outline, Speed grade and Single-port SRAMs)
SPARE_CLUSTERS_block := 53
SPARE_CLUSTERS_compact := 51
SPARE_CLUSTERS_fast := 53
SPARE_CLUSTERS_sp := 47
include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# design, with the single-port derivative's own file list and SRAM
DESIGN_FILE := $(if $(filter sp,$(PART)),design_sp.json,design.json)
SRAM_MACRO := $(if $(filter sp,$(PART)),fakeram7_128x64,fakeregfile_128x64)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
FLOW_SDC := flow/constraints/tarawa_pnc_flow.sdc
CONSTRAINTS := $(FLOW_SDC) flow/constraints/tarawa_pnc_func.sdc flow/constraints/tarawa_pnc_shift.sdc

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS := AO INVBUF OA SIMPLE SEQ
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(LIB_DIR)/$(SRAM_MACRO).lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# flow
SYNTH_BUILD := build/$(SYNTH_VARIANT)/synth
SYNTHESIZED_NETLIST := $(SYNTH_BUILD)/$(DESIGN).v
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
# the single-port derivative's supply-pin ECO, a flow variant of its own on the routed database,
# completes that part's base layers
SUPPLY_ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/supply_pins
SUPPLY_ECO_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/supply_pins
# each part's base layers, the start of the ID register's metal-only change, which gives the
# part's final layout
START_RESULTS := $(if $(filter sp,$(PART)),$(SUPPLY_ECO_RESULTS),$(RESULTS))
ID_ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/id_register
ID_ECO_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/id_register
FINAL_RESULTS := $(ID_ECO_RESULTS)
FINAL_STAGE := make id-eco

# the part's design file with the ID register, and the RTL, netlist and spares of its change
ID_DESIGN_FILE := design$(if $(filter block,$(PART)),,_$(PART))_id.json
design_field = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))[sys.argv[2]]; \
	print(" ".join("%s=%s" % item for item in value.items()) if isinstance(value, dict) else " ".join(value))' $(1) $(2))
ID_RTL_FILES := $(call design_field,$(ID_DESIGN_FILE),files)
ID_DEFINES := $(call design_field,$(ID_DESIGN_FILE),defines)
ID_INCLUDES := $(call design_field,$(ID_DESIGN_FILE),inc)
ID_SYNTH_BUILD := $(BUILD)/synth_id
# the RTL change, a patch that is applied to a copy of the released AHB-Lite slave, shared by the parts
ID_RTL := build/id_rtl
ID_RTL_COPY := $(ID_RTL)/rtl/tarawa_ahb_slave.v $(ID_RTL)/rtl/tarawa_id.vh
ID_SYNTHESIZED_NETLIST := $(ID_SYNTH_BUILD)/$(DESIGN).v
ID_ECO := $(BUILD)/id_eco
# the final DEFs of the base layers of release 1.10, as the release runs wrote them (integration
# notes, section Views): release-1.10-block, release-1.10-compact, release-1.10-fast and release-1.10-sp
START_DEF_MD5_block := 119f91e82eeccf455df45544ef96a951
START_DEF_MD5_compact := 008a0138c8a7f9a08c4e8f4347685f27
START_DEF_MD5_fast := 1dd00d5d899797979335ddafdb1a0829
START_DEF_MD5_sp := a72856c81a8183291326a4267ea6d809
ID_SPARES_USED := flow/spares_used_$(PART).txt
# the change that took them, as the spare map names it
ID_CHANGE := the metal-only change of release 1.8
PATCH_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
	SYNTHESIZED_NETLIST=$(CURDIR)/$(SYNTHESIZED_NETLIST) NUM_CORES=$(FLOW_THREADS) $(PNR_ARGS)
FLOORPLAN_SCRIPTS := $(FLOW_CONFIGS) flow/floorplan.tcl flow/pins.tcl flow/pin_order.txt flow/scan_clock.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_CONFIGS) flow/place_fixed.tcl flow/slices.tcl flow/slice_registers.txt flow/spares.tcl \
	flow/scan_clock.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := $(FLOW_CONFIGS) flow/post_cts.tcl flow/sram_clock_trim.tcl
# the recovery at global route (specification, section Speed grade)
ROUTE_SCRIPTS := $(FLOW_CONFIGS) flow/recover_vt.tcl $(if $(filter fast,$(PART)),flow/recover_vt_fast.tcl)
FINISH_SCRIPTS := $(FLOW_CONFIGS) flow/power_layers_rc.tcl

FLOORPLAN_VIEW := $(BUILD)/floorplan/$(DESIGN).def
PLACED_DEF := $(BUILD)/place/$(DESIGN).def
PLACED_NETLIST := $(BUILD)/place/$(DESIGN).v

.PHONY: all synth floorplan place cts grt route finish signoff equivalence clean picture FORCE
.PHONY: ci ci-bench ci-early ci-floorplan ci-sram-gates ci-spares
.PHONY: ci-compact-place ci-compact-early ci-compact-floorplan ci-compact-spares
.PHONY: ci-fast-place ci-fast-equivalence ci-fast-early ci-fast-floorplan ci-fast-spares
.PHONY: ci-sp-bench ci-sp-place ci-sp-equivalence ci-sp-early ci-sp-floorplan ci-sp-sram-gates ci-sp-spares
.PHONY: ci-id-bench ci-compact-id-bench ci-fast-id-bench ci-sp-id-bench ci-id-patch ci-compact-id-patch ci-fast-id-patch ci-sp-id-patch

all: place

# runs each step whatever the others do, and counts them on its last line
define count_steps
	@passed=0; failed=0; \
	for step in $(1); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef


# a stage runs again only when the content of its inputs changes. Each stamp is a hash of the
# stage's input files, its settings and the command line's variables, and is rewritten only when
# that hash changes.
# Variables that never reach the flow are left out, so that naming a run for the hand-off views,
# or pointing a check at another file, does not start the flow again.
STAMP_FREE := VIEWS_RUN SIGNOFF_REPORT SIGNOFF_FLAGS STA STA_THREADS OUTLINE GRADE SRAM \
	CHECK_NETLIST CHECK_DEF CLOCK_TREE_DB CLOCK_TREE_PARASITICS OWN DROPIN_PART_LEF BENCH_SOURCES
define input_hash
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2) $(filter-out $(addsuffix =%,$(STAMP_FREE)),$(MAKEOVERRIDES)))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

# synthesis
synth: $(SYNTHESIZED_NETLIST)

SYNTH_STAMP := build/$(SYNTH_VARIANT)/stamps/synth.sum

$(SYNTH_STAMP): FORCE
	$(call input_hash,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(DONT_USE) clk $(TARAWA_CLK_PERIOD_PS))

$(SYNTHESIZED_NETLIST): $(SYNTH_STAMP)
	$(call synthesize,$(SYNTH_BUILD))

# floorplan, macros, taps, power grid, pins and scan swap
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sum: $(SYNTHESIZED_NETLIST) FORCE
	$(call input_hash,$(SYNTHESIZED_NETLIST) $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(SYNTHESIZED_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	mkdir -p $(dir $(FLOORPLAN_VIEW))
	$(FLOW) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
		ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(CURDIR)/$(FLOORPLAN_VIEW)

# slices, global placement, scan stitching, repair, detailed placement and the flow checks
place: $(PLACED_DEF)

$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call input_hash,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(FLOW) do-place

$(STAMPS)/checks.sum: $(RESULTS)/3_place.odb FORCE
	$(call input_hash,$(RESULTS)/3_place.odb $(CONSTRAINTS) flow/checks.tcl)

$(PLACED_DEF): $(STAMPS)/checks.sum
	mkdir -p $(@D)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks \
		CHECK_DEF=$(CURDIR)/$(PLACED_DEF).new CHECK_NETLIST=$(CURDIR)/$(PLACED_NETLIST)
	grep -q "^FLOW CHECKS PASSED" $(LOGS)/3_checks.log
	mv $(PLACED_DEF).new $(PLACED_DEF)

# clock tree, then timing repair against the constraints read again
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call input_hash,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(CTS_SCRIPTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(FLOW) do-cts

# global route
grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	$(call input_hash,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(ROUTE_SCRIPTS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(FLOW) do-5_1_grt

# detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(STAMPS)/route.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call input_hash,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(ROUTE_SCRIPTS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# metal fill, final report and GDS
finish: $(RESULTS)/6_final.gds

$(STAMPS)/finish.sum: $(RESULTS)/5_route.odb FORCE
	$(call input_hash,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FINISH_SCRIPTS))

$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum
	$(FLOW) do-finish do-gds

# equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/equivalence/passed

$(STAMPS)/equivalence.sum: $(PLACED_DEF) FORCE
	$(call input_hash,$(PLACED_NETLIST) $(RTL_FILES) tools/tools.mk)

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence.sum
	$(call equivalence_check,$(BUILD)/equivalence/run,$(PLACED_NETLIST),$(SYNTH_BUILD)/stages)
	touch $@

# equivalence of the final netlist, the one signed off, with the RTL
equivalence-final: $(BUILD)/equivalence_final/passed

$(STAMPS)/equivalence_final.sum: $(FINAL_RESULTS)/6_final.gds $(ID_SYNTHESIZED_NETLIST) FORCE
	$(call input_hash,$(FINAL_NETLIST) $(ID_RTL_FILES) $(ID_DESIGN_FILE) $(ID_RTL)/rtl/tarawa_id.vh tools/tools.mk)

$(BUILD)/equivalence_final/passed: private RTL_FILES = $(ID_RTL_FILES)
$(BUILD)/equivalence_final/passed: private SYNTH_DEFINES = $(ID_DEFINES)
$(BUILD)/equivalence_final/passed: private SYNTH_INCLUDES = $(ID_INCLUDES)
$(BUILD)/equivalence_final/passed: $(STAMPS)/equivalence_final.sum
	$(call equivalence_check,$(BUILD)/equivalence_final/run,$(FINAL_NETLIST),$(ID_SYNTH_BUILD)/stages)
	grep -h "Verdict" $(BUILD)/equivalence_final/run/equivalence.log
	touch $@

# sign-off runs outside CI: the command on the final layout, then the project's own checks on
# the final netlist and layout, each counted on the last line
FINAL_DEF := $(FINAL_RESULTS)/6_final.def
# the speed grade and the single-port derivative must also drop into the block's place
# (specification, sections Speed grade and Single-port SRAMs)
SIGNOFF_STEPS_fast := check-dropin
SIGNOFF_STEPS_sp := check-dropin
SIGNOFF_STEPS := signoff-run own-checks-final check-slices check-floorplan-final equivalence-final $(SIGNOFF_STEPS_$(PART))

.PHONY: signoff signoff-run own-checks-final check-slices check-floorplan-final equivalence-final check-dropin release

# a release is signed off against the release bars, with nothing pending, and then handed off
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory views

signoff: $(FINAL_RESULTS)/6_final.gds $(ID_SYNTHESIZED_NETLIST)
	$(call count_steps,$(SIGNOFF_STEPS))

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)_full

own-checks-final:
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF) \
		CLOCK_TREE_DB=$(FINAL_RESULTS)/6_final.odb SPARES_USED=$(ID_SPARES_USED)

check-slices:
	python3 signoff/check_slices.py $(FINAL_DEF)

floorplan_check = python3 signoff/check_floorplan.py $(1) --floorplan $(FLOORPLAN_VIEW) --config $(FLOW_CONFIG) \
	--utilization $(FLOORPLAN_UTILIZATION_$(PART)) --used-spares $(2)

check-floorplan-final:
	$(call floorplan_check,$(FINAL_DEF),$(ID_SPARES_USED))

# drop-in: the part's abstract against the released block's, each written from its final layout
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
DROPIN_REFERENCE := build/$(DESIGN)/views/$(DESIGN).lef
DROPIN_PART_LEF ?= $(BUILD)/views/$(DESIGN).lef

.PHONY: dropin-reference

dropin-reference:
	$(MAKE) --no-print-directory $(DROPIN_REFERENCE) OUTLINE=block GRADE=base SRAM=regfile

check-dropin: $(BUILD)/views/$(DESIGN).lef dropin-reference
	python3 signoff/check_dropin.py $(DROPIN_PART_LEF) --reference $(DROPIN_REFERENCE) --tech $(TECH_LEF)

# continuous integration runs every step and counts them on its last line
CI_STEPS := ci-bench place equivalence ci-early ci-floorplan ci-sram-gates ci-spares \
	ci-compact-place ci-compact-early ci-compact-floorplan ci-compact-spares \
	ci-fast-place ci-fast-equivalence ci-fast-early ci-fast-floorplan ci-fast-spares \
	ci-sp-bench ci-sp-place ci-sp-equivalence ci-sp-early ci-sp-floorplan ci-sp-sram-gates ci-sp-spares \
	ci-id-bench ci-compact-id-bench ci-fast-id-bench ci-sp-id-bench \
	ci-id-patch ci-compact-id-patch ci-fast-id-patch ci-sp-id-patch ci-part-id-faults

ci:
	$(call count_steps,$(CI_STEPS))

# the derivative in the compact outline, through global placement, from the same netlist
ci-compact-place:
	$(MAKE) --no-print-directory place OUTLINE=compact

ci-compact-early ci-compact-floorplan ci-compact-spares: ci-compact-%:
	$(MAKE) --no-print-directory ci-$* OUTLINE=compact

# the speed grade through global placement, from its own netlist synthesized at 888 ps
ci-fast-place ci-fast-equivalence:
	$(MAKE) --no-print-directory $(subst ci-fast-,,$@) GRADE=fast

ci-fast-early ci-fast-floorplan ci-fast-spares: ci-fast-%:
	$(MAKE) --no-print-directory ci-$* GRADE=fast

# the single-port derivative through global placement, from its own netlist, with its testbench
# runs on its RTL
ci-sp-place ci-sp-equivalence:
	$(MAKE) --no-print-directory $(subst ci-sp-,,$@) SRAM=sp

ci-sp-early ci-sp-floorplan ci-sp-sram-gates ci-sp-spares: ci-sp-%:
	$(MAKE) --no-print-directory ci-$* SRAM=sp

ci-sp-bench:
	signoff run signoff/$(DESIGN)_sp.toml -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_sp_ci

ci-bench:
	signoff run signoff/$(DESIGN).toml -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci

ci-early: $(PLACED_DEF)
	signoff run $(PART_SIGNOFF_CONFIG) -j $(FLOW_THREADS) --early $(PLACED_DEF) --out $(PART_SIGNOFF_OUT)_early

ci-floorplan: $(PLACED_DEF)
	$(call floorplan_check,$(PLACED_DEF),$(SPARES_USED))

ci-sram-gates: $(PLACED_DEF)
	python3 signoff/check_sram_gates.py $(SYNTHESIZED_NETLIST)
	python3 signoff/check_sram_gates.py $(PLACED_NETLIST)

ci-spares: $(PLACED_DEF)
	python3 signoff/check_spares.py $(PLACED_DEF) --chains $(SCAN_CHAINS) --clusters $(SPARE_CLUSTERS_$(PART)) \
		--used $(SPARES_USED)

clean:
	rm -rf $(BUILD)

FORCE:

# ECO stage: a functional change made on the routed database of this checkout, as release 1.1 was
# made on that of release 1.0. ECO_DESIGN names the design.json of the changed sources, with their
# paths from the project's root. The changed RTL is synthesized, eco/netlist_cones.py lists the
# registers whose input logic differs and writes the edits, and eco/eco.tcl makes them on the
# routed database and writes the flow variant eco.
ECO := build/eco
ECO_DESIGN ?=
ECO_SYNTH := $(ECO)/synth/$(DESIGN).v
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
ECO_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/eco
FAST_LIBS := $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib*))) \
	$(LIB_DIR)/$(SRAM_MACRO).lib
FILL_MASTERS := $(foreach vt,L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))

.PHONY: eco eco-synth eco-edits eco-layout

eco: $(ECO_RESULTS)/6_final.gds

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
$(ECO_SYNTH): $(ECO_DESIGN) tools/synth.tcl tools/tools.mk
	@test -n "$(ECO_DESIGN)" || { echo "the ECO stage needs ECO_DESIGN, the design.json of the changed sources"; exit 1; }
	$(call synthesize,$(ECO)/synth)

eco-edits: $(ECO)/edits.tcl

$(ECO)/edits.tcl: $(SYNTHESIZED_NETLIST) $(ECO_SYNTH) eco/netlist_cones.py
	python3 eco/netlist_cones.py $(SYNTHESIZED_NETLIST) $(ECO_SYNTH) $@.new $(SLOW_LIBS) > $(ECO)/changed.txt
	cat $(ECO)/changed.txt
	mv $@.new $@

# the edits on the routed database, then the flow's final report and GDS as the variant eco
eco-layout: $(ECO_RESULTS)/6_1_fill.odb

$(STAMPS)/eco_layout.sum: $(RESULTS)/6_final.gds $(ECO)/edits.tcl FORCE
	$(call input_hash,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(SCAN_CHAINS) $(ECO)/edits.tcl eco/eco.tcl flow/scan_clock.tcl)

$(ECO_RESULTS)/6_1_fill.odb: ROUTER_SCRIPT_THREADS = $(FLOW_THREADS)
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco_layout.sum
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	ECO_START_DB=$(RESULTS)/6_final.odb ECO_START_SDC=$(RESULTS)/6_final.sdc ECO_START_CHAINS=$(SCAN_CHAINS) \
	ECO_SLOW_LIBS='$(SLOW_LIBS)' ECO_FAST_LIBS='$(FAST_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
	ECO_EDITS=$(ECO)/edits.tcl ECO_CHAINS=$(ECO_RESULTS)/scan_chains.txt ECO_OUT_DIR=$(ECO_LOGS) ECO_DB=$@.new \
	ECO_HOLD_TARGET=10 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_L ECO_FILL_CELLS='$(FILL_MASTERS)' \
		$(ROUTER_SCRIPT) eco/eco.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep -q "^eco DONE" $(ECO_LOGS)/6_0_eco.log
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco do-6_report do-gds

# supply-pin ECO: the single-port derivative's VSS strap ends on M9 made those of the block's
# abstract on its routed database of release 1.6, with the top rail's V8 vias removed where a strap
# becomes shorter (specification, section Single-port SRAMs), then the flow's final report and GDS
# as the variant supply_pins
.PHONY: supply-eco

supply-eco: $(SUPPLY_ECO_RESULTS)/6_final.gds

$(STAMPS)/supply_eco.sum: $(RESULTS)/6_final.gds FORCE
	@test "$(PART)" = sp || { echo "the supply-pin ECO is the single-port derivative's (SRAM=sp)"; exit 1; }
	$(MAKE) --no-print-directory $(DROPIN_REFERENCE) OUTLINE=block GRADE=base SRAM=regfile
	$(call input_hash,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(DROPIN_REFERENCE) eco/supply_pins.tcl)

$(SUPPLY_ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/supply_eco.sum
	mkdir -p $(SUPPLY_ECO_RESULTS) $(SUPPLY_ECO_LOGS)
	SUPPLY_ECO_START_DB=$(RESULTS)/6_final.odb SUPPLY_ECO_REFERENCE_LEF=$(DROPIN_REFERENCE) SUPPLY_ECO_LAYER=M9 \
	SUPPLY_ECO_DB=$@.new \
		$(ROUTER_SCRIPT) eco/supply_pins.tcl > $(SUPPLY_ECO_LOGS)/6_0_supply_eco.log 2>&1 \
		|| { tail -n 20 $(SUPPLY_ECO_LOGS)/6_0_supply_eco.log; exit 1; }
	grep -q "^supply eco DONE" $(SUPPLY_ECO_LOGS)/6_0_supply_eco.log
	grep -h "ECO-0111\|^supply eco:" $(SUPPLY_ECO_LOGS)/6_0_supply_eco.log
	cp $(RESULTS)/6_final.sdc $(SUPPLY_ECO_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(SUPPLY_ECO_RESULTS)/6_final.gds: $(SUPPLY_ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=supply_pins do-6_report do-gds

# the ID register, added to each part's base layers by a metal-only change through
# the spare cells (specification, section Metal-only change of release 1.8). The part's design file
# gives its code; the new RTL is synthesized whole for the equivalence checks, and its change, the
# ID's read term, is synthesized alone with the spare kinds of the layout and bound to free spares.

.PHONY: id-rtl id-synth id-patch id-eco ci-part-id-faults

id-rtl: $(ID_RTL)/rtl/tarawa_id.vh

# The part's ID settings held to the specification's table (section Identification): the design
# file's code, metal revision, bench part, flow configuration and SRAM against the part that
# OUTLINE, GRADE and SRAM select, the sign-off configuration's design file, BASE in the RTL, and
# the testbench's and the model's part tables. The synthesis of the ID and of its term waits on it.
part_id_check = python3 signoff/check_part_id.py --part $(PART) --design-file $(1) --flow-config $(FLOW_CONFIG) \
	--sram $(SRAM_MACRO) --signoff-config $(2) --spec doc/specification.rst --rtl-header $(ID_RTL)/rtl/tarawa_id.vh \
	--id-rtl $(ID_RTL)/rtl --bench $(3) --model $(4) --model-release $(MODEL_ID_RELEASE)
ID_PART_CHECKED := $(STAMPS)/id_part_checked
# the locked reference model's part table gives the words of release 1.8
MODEL_ID_RELEASE := 1.8

$(ID_PART_CHECKED): $(ID_DESIGN_FILE) $(SIGNOFF_CONFIG) doc/specification.rst $(ID_RTL)/rtl/tarawa_id.vh \
		tb/tarawa_pnc_tb.sv model/tarawa_model.py signoff/check_part_id.py Makefile
	mkdir -p $(@D)
	$(call part_id_check,$(ID_DESIGN_FILE),$(SIGNOFF_CONFIG),tb/tarawa_pnc_tb.sv,model/tarawa_model.py)
	touch $@

# The check seen to fail: the block's design file naming the compact derivative with its code, and
# the bench's and the model's tables each with one wrong code, each in a design file that names the
# altered copy. Each must fail with its own messages and no other.
PART_ID_FAULTS := $(BUILD)/part_id_faults
expect_part_id_fault = { $(call part_id_check,$(PART_ID_FAULTS)/design_$(1).json,$(PART_ID_FAULTS)/signoff_$(1).toml,$(2),$(3)) \
	> $(PART_ID_FAULTS)/$(1).log 2>&1; test $$? -eq 1; } && grep -qF '$(4)' $(PART_ID_FAULTS)/$(1).log \
	&& test $$(grep -c FAIL $(PART_ID_FAULTS)/$(1).log) -eq $(5) && grep FAIL $(PART_ID_FAULTS)/$(1).log \
	|| { cat $(PART_ID_FAULTS)/$(1).log; echo "the ID check did not fail with: $(4)"; exit 1; }
part_id_fault_files = sed 's|^design = .*|design = "$(PART_ID_FAULTS)/design_$(1).json"|' $(SIGNOFF_CONFIG) \
	> $(PART_ID_FAULTS)/signoff_$(1).toml; ! cmp -s $(ID_DESIGN_FILE) $(PART_ID_FAULTS)/design_$(1).json

ci-part-id-faults: $(ID_RTL)/rtl/tarawa_id.vh
	@test "$(PART)" = block || { echo "the faults are written on the block's files"; exit 1; }
	rm -rf $(PART_ID_FAULTS)
	mkdir -p $(PART_ID_FAULTS)
	sed -e 's/"TARAWA_PART_CODE": "1"/"TARAWA_PART_CODE": "2"/' -e 's/"PART_BLOCK"/"PART_COMPACT"/' \
		$(ID_DESIGN_FILE) > $(PART_ID_FAULTS)/design_part.json
	$(call part_id_fault_files,part)
	sed "s/PART_SINGLE_PORT = 32'h0000_0204;/PART_SINGLE_PORT = 32'h0000_0205;/" tb/tarawa_pnc_tb.sv > $(PART_ID_FAULTS)/tb.sv
	! cmp -s tb/tarawa_pnc_tb.sv $(PART_ID_FAULTS)/tb.sv
	sed 's|"tb/tarawa_pnc_tb.sv"|"$(PART_ID_FAULTS)/tb.sv"|' $(ID_DESIGN_FILE) > $(PART_ID_FAULTS)/design_bench.json
	$(call part_id_fault_files,bench)
	sed 's/"PART_SINGLE_PORT": 4}/"PART_SINGLE_PORT": 5}/' model/tarawa_model.py > $(PART_ID_FAULTS)/model.py
	! cmp -s model/tarawa_model.py $(PART_ID_FAULTS)/model.py
	sed 's|"model/tarawa_model.py"|"$(PART_ID_FAULTS)/model.py"|' $(ID_DESIGN_FILE) > $(PART_ID_FAULTS)/design_model.json
	$(call part_id_fault_files,model)
	@$(call expect_part_id_fault,part,tb/tarawa_pnc_tb.sv,model/tarawa_model.py,gives TARAWA_PART_CODE=2,2)
	@grep -qF 'names the part PART_COMPACT to the testbench' $(PART_ID_FAULTS)/part.log
	@$(call expect_part_id_fault,bench,$(PART_ID_FAULTS)/tb.sv,model/tarawa_model.py,gives PART_SINGLE_PORT 0x0000_0205,1)
	@$(call expect_part_id_fault,model,tb/tarawa_pnc_tb.sv,$(PART_ID_FAULTS)/model.py,model.py gives PART_SINGLE_PORT 0x00000005,1)

$(ID_RTL)/rtl/tarawa_id.vh: rtl/tarawa_ahb_slave.v eco/id_register.patch
	rm -rf $(ID_RTL)
	mkdir -p $(ID_RTL)/rtl
	cp rtl/tarawa_ahb_slave.v $(ID_RTL)/rtl/
	patch -s -p1 -d $(ID_RTL) < eco/id_register.patch
	test -s $@

id-synth: $(ID_SYNTHESIZED_NETLIST)

$(STAMPS)/id_synth.sum: $(ID_RTL)/rtl/tarawa_id.vh FORCE | $(ID_PART_CHECKED)
	$(call input_hash,$(ID_RTL_FILES) $(ID_RTL)/rtl/tarawa_id.vh $(ID_DESIGN_FILE) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(DONT_USE) clk $(TARAWA_CLK_PERIOD_PS) $(ID_DEFINES))

$(ID_SYNTHESIZED_NETLIST): private RTL_FILES = $(ID_RTL_FILES)
$(ID_SYNTHESIZED_NETLIST): private SYNTH_DEFINES = $(ID_DEFINES)
$(ID_SYNTHESIZED_NETLIST): private SYNTH_INCLUDES = $(ID_INCLUDES)
$(ID_SYNTHESIZED_NETLIST): $(STAMPS)/id_synth.sum
	$(call synthesize,$(ID_SYNTH_BUILD))

id-patch: $(ID_ECO)/patch.tcl

# the spare kinds, which the placed layout already holds as the final one does
$(ID_ECO)/dont_use.txt: $(PLACED_DEF) eco/spare_kinds.py | $(ID_PART_CHECKED)
	mkdir -p $(@D)
	python3 eco/spare_kinds.py $(PLACED_DEF) $(PATCH_LIBS) > $@.new
	mv $@.new $@

$(ID_ECO)/patch.v: eco/id_patch.v $(ID_RTL)/rtl/tarawa_id.vh $(ID_DESIGN_FILE) $(ID_ECO)/dont_use.txt
	$(call synthesize_patch,$(ID_ECO),eco/id_patch.v,tarawa_id_patch,$(ID_ECO)/dont_use.txt,$(ID_DEFINES),$(ID_INCLUDES))

$(ID_ECO)/patch.tcl: $(ID_ECO)/patch.v eco/patch_netlist.py
	python3 eco/patch_netlist.py $< --top tarawa_id_patch --output $@.new
	mv $@.new $@

# The change writes the spares that it takes, which must be the part's committed list, since the
# spare and scan checks read that list.
id-eco: $(ID_ECO_RESULTS)/6_final.gds

$(STAMPS)/id_eco.sum: $(START_RESULTS)/6_final.gds $(ID_ECO)/patch.tcl FORCE
	$(call input_hash,$(START_RESULTS)/6_final.odb $(ID_ECO)/patch.tcl eco/id_register.tcl $(ID_SPARES_USED) \
		$(SYNTH_BUILD)/registers.tsv,$(START_DEF_MD5_$(PART)))

$(ID_ECO_RESULTS)/6_1_fill.odb: ROUTER_SCRIPT_THREADS = $(FLOW_THREADS)
$(ID_ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/id_eco.sum
	test "$$(md5sum < $(START_RESULTS)/6_final.def | cut -d ' ' -f 1)" = $(START_DEF_MD5_$(PART)) \
		|| { echo "the start's final DEF is not the release's ($(START_DEF_MD5_$(PART)))"; exit 1; }
	mkdir -p $(ID_ECO_RESULTS) $(ID_ECO_LOGS)
	ID_ECO_START_DB=$(START_RESULTS)/6_final.odb ID_ECO_PATCH=$(ID_ECO)/patch.tcl ID_ECO_USED=$(ID_ECO)/spares_used.txt \
	ID_ECO_REGISTERS=$(SYNTH_BUILD)/registers.tsv \
	ID_ECO_OUT_DIR=$(ID_ECO_LOGS) ID_ECO_DB=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 \
		$(ROUTER_SCRIPT) eco/id_register.tcl > $(ID_ECO_LOGS)/6_0_id_eco.log 2>&1 \
		|| { tail -n 20 $(ID_ECO_LOGS)/6_0_id_eco.log; exit 1; }
	grep -q "^id eco DONE" $(ID_ECO_LOGS)/6_0_id_eco.log
	grep -h "^id eco:" $(ID_ECO_LOGS)/6_0_id_eco.log
	diff $(ID_ECO)/spares_used.txt $(ID_SPARES_USED) \
		|| { echo "the spares taken differ from $(ID_SPARES_USED), which the checks read"; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ID_ECO_RESULTS)/6_1_fill.sdc
	mv $@.new $@

$(ID_ECO_RESULTS)/6_final.gds: $(ID_ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=id_register do-6_report do-gds

# each part's testbench runs on its RTL with the ID register, with coverage and mutants
# on the block's, and the ID's term synthesized for each part with the spare kinds of its placed layout
ID_BENCH_CHECKS_block := lock,design,bench,coverage,mutants
ID_BENCH_CHECKS_default := lock,design,bench
ID_BENCH_CHECKS := $(or $(ID_BENCH_CHECKS_$(PART)),$(ID_BENCH_CHECKS_default))

ci-id-bench: $(ID_RTL)/rtl/tarawa_id.vh $(ID_PART_CHECKED)
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) --only $(ID_BENCH_CHECKS) --out $(SIGNOFF_OUT)_ci

ci-id-patch: $(ID_ECO)/patch.tcl

ci-compact-id-bench ci-compact-id-patch: ci-compact-%:
	$(MAKE) --no-print-directory ci-$* OUTLINE=compact

ci-fast-id-bench ci-fast-id-patch: ci-fast-%:
	$(MAKE) --no-print-directory ci-$* GRADE=fast

ci-sp-id-bench ci-sp-id-patch: ci-sp-%:
	$(MAKE) --no-print-directory ci-$* SRAM=sp

# the project's own checks, for what the sign-off command does not measure
OWN := $(BUILD)/own_checks
FINAL_NETLIST := $(FINAL_RESULTS)/6_final.v
SCAN_CHAINS := $(RESULTS)/scan_chains.txt
CHECK_NETLIST ?= $(PLACED_NETLIST)
# spares taken by a metal-only change: none in the base layers, the part's own list in its final layout
SPARES_USED ?= flow/spares_used.txt
CHECK_DEF ?= $(PLACED_DEF)
CLOCK_TREE_DB ?= $(RESULTS)/4_cts.odb
CLOCK_TREE_PARASITICS ?= extract
OWN_CHECKS := check-loop check-vt check-scan check-reset check-clocks check-sram-gates check-spares check-sram-access

.PHONY: own-checks own-checks-damaged $(OWN_CHECKS)

own-checks:
	$(call count_steps,$(OWN_CHECKS))

check-loop:
	python3 signoff/check_loop.py $(CHECK_NETLIST)

check-vt:
	python3 signoff/check_vt.py $(CHECK_DEF)

check-sram-gates:
	python3 signoff/check_sram_gates.py $(CHECK_NETLIST)

check-sram-access:
	python3 signoff/check_sram_access.py $(CHECK_DEF)

check-spares:
	python3 signoff/check_spares.py $(CHECK_DEF) --chains $(SCAN_CHAINS) --clusters $(SPARE_CLUSTERS_$(PART)) \
		--used $(SPARES_USED)

check-scan:
	python3 signoff/scan_shift.py $(CHECK_NETLIST) $(SCAN_CHAINS) $(OWN)/scan --used $(SPARES_USED)
	$(call gate_simulation,$(OWN)/scan/files.f,scan_shift_tb,$(OWN)/scan/simulation.log) \
		|| { tail -n 20 $(OWN)/scan/simulation.log; exit 1; }
	grep -h "^chain\|^scan shift" $(OWN)/scan/simulation.log
	grep -q "^scan shift PASS" $(OWN)/scan/simulation.log

# four-state reset check, on the synthesized netlist and on the final one once it exists
define reset_check
	python3 signoff/gate_cells.py --sram-shape $(1) $(2) signoff/reset_check_tb.sv
	$(call gate_simulation,$(2)/files.f,reset_check_tb,$(2)/simulation.log) \
		|| { tail -n 30 $(2)/simulation.log; exit 1; }
	grep -h "^read\|samples\|^reset check" $(2)/simulation.log
	grep -q "^reset check PASS" $(2)/simulation.log
endef

check-reset:
	$(call reset_check,$(SYNTHESIZED_NETLIST),$(OWN)/reset/synth)
	$(if $(wildcard $(FINAL_NETLIST)),$(call reset_check,$(FINAL_NETLIST),$(OWN)/reset/final),@echo "no final netlist, so the reset check ran on the synthesized one only")

check-clocks:
	@test -s $(CLOCK_TREE_DB) || { echo "clock tree FAIL: no database $(CLOCK_TREE_DB)"; exit 1; }
	mkdir -p $(OWN)/clocks
	for corner in SS FF; do \
		CLOCK_TREE_DB=$(abspath $(CLOCK_TREE_DB)) CLOCK_TREE_CORNER=$$corner CLOCK_TREE_PARASITICS=$(CLOCK_TREE_PARASITICS) \
		CLOCK_TREE_SDC=$(CURDIR)/flow/constraints/tarawa_pnc_func.sdc \
		$(ROUTER_SCRIPT) signoff/check_clock_tree.tcl > $(OWN)/clocks/$$corner.log 2>&1; \
		grep -q "^clock tree DONE" $(OWN)/clocks/$$corner.log \
			|| { grep -h "FAIL\|rror" $(OWN)/clocks/$$corner.log; echo "clock tree FAIL at $$corner"; exit 1; }; \
	done
	grep -h "^clock tree of\|^figures" $(OWN)/clocks/SS.log
	grep -h "^corner" $(OWN)/clocks/SS.log
	grep -h "^SS \|^FF " $(OWN)/clocks/SS.log $(OWN)/clocks/FF.log
	grep -h "^SRAM pin" $(OWN)/clocks/SS.log $(OWN)/clocks/FF.log

# each check must fail on a damaged copy of its input, made under build and never kept
DAMAGED := $(OWN)/damaged
# the speed grade's abstract with one stream pin moved by one M5 track
DROPIN_DAMAGED_fast := "check-dropin DROPIN_PART_LEF=$(DAMAGED)/pin_moved.lef"
# and the single-port derivative's abstract of release 1.6, before its supply-pin ECO
DROPIN_DAMAGED_sp := $(DROPIN_DAMAGED_fast) "check-dropin DROPIN_PART_LEF=$(DAMAGED)/release_1_6.lef"
# the clock gate of bank 0 whose enable is tied high: the read gate of the register file, the one
# gate of the single-port SRAM
SRAM_GATE_DAMAGED := $(if $(filter sp,$(PART)),u_ring_buffer.u_sram_0.u_gate.u_icg,u_ring_buffer.u_sram_0.u_read_gate.u_icg)
# the single-port derivative's bank 1 turned to MY, its pins then on its east edge, away from its channel
FLOORPLAN_DAMAGED_sp := "check-floorplan-final FINAL_DEF=$(DAMAGED)/sram_turned.def"

own-checks-damaged:
	rm -rf $(DAMAGED)
	mkdir -p $(DAMAGED)
	head -n 20000 $(CHECK_NETLIST) > $(DAMAGED)/truncated.v
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(CHECK_DEF) > $(DAMAGED)/all_slvt.def
	awk 'NR == FNR { if ($$1 == "-" && $$2 !~ /^spare_/ && $$3 ~ /_ASAP7_75t_(L|SL)$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/) \
			{ cells++; if ($$3 ~ /_SL$$/) slvt++ } next } \
		FNR == 1 { n = int(0.28 * cells) - slvt + 1; printf "%d of the function'"'"'s LVT cells made SLVT\n", n > "/dev/stderr" } \
		$$1 == "-" && $$2 !~ /^spare_/ && $$3 ~ /_ASAP7_75t_L$$/ && $$3 !~ /^(FILLER|DECAP|TAPCELL)/ && n > 0 \
		{ sub(/_ASAP7_75t_L$$/, "_ASAP7_75t_SL", $$3); n-- } { print }' $(CHECK_DEF) $(CHECK_DEF) > $(DAMAGED)/slvt_beside_spares.def
	awk '/^chain 2 /{ $$NF = $$NF - 1; print; skip = 1; next } skip { skip = 0; next } { print }' \
		$(SCAN_CHAINS) > $(DAMAGED)/scan_chains.txt
	sed 's/\.D(rst_n)/.D(1'"'"'b1)/' $(SYNTHESIZED_NETLIST) > $(DAMAGED)/no_reset.v
	sed '/$(subst .,\.,$(SRAM_GATE_DAMAGED)) /,/);/ s/\.ENA([^)]*)/.ENA(1'"'"'b1)/' $(CHECK_NETLIST) > $(DAMAGED)/sram_gate_open.v
	! cmp -s $(CHECK_NETLIST) $(DAMAGED)/sram_gate_open.v
	sed 's/ ( spare_03_nand2_0 A )//' $(CHECK_DEF) > $(DAMAGED)/spare_floating.def
	! cmp -s $(CHECK_DEF) $(DAMAGED)/spare_floating.def
	sed '/^ *- spare_05_[a-z0-9_]* [A-Za-z0-9_]* + FIXED /d' $(CHECK_DEF) > $(DAMAGED)/spare_cluster_removed.def
	! cmp -s $(CHECK_DEF) $(DAMAGED)/spare_cluster_removed.def
	awk '$$1 == "-" && $$2 == "u_ring_buffer.u_sram_1.u_macro" && $$5 == "FIXED" { x = $$7 + 20; y = $$8 + 1212 } \
		/^END NETS/ { print "- damaged_access ( PIN damaged ) + ROUTED M4 ( " x " " y " ) VIA45 ;" } { print }' \
		$(CHECK_DEF) > $(DAMAGED)/sram_access.def
	grep -q "^ *- damaged_access .* VIA45 ;" $(DAMAGED)/sram_access.def
	head -c 100000 $(CLOCK_TREE_DB) > $(DAMAGED)/truncated.odb
	$(if $(FLOORPLAN_DAMAGED_$(PART)),sed '/^ *- u_ring_buffer.u_sram_1.u_macro .* FIXED /s/ N ;$$/ FN ;/' $(CHECK_DEF) > $(DAMAGED)/sram_turned.def)
	$(if $(FLOORPLAN_DAMAGED_$(PART)),! cmp -s $(CHECK_DEF) $(DAMAGED)/sram_turned.def)
	$(if $(DROPIN_DAMAGED_$(PART)),$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN).lef)
	$(if $(DROPIN_DAMAGED_$(PART)),awk -v pitch="$$(awk '$$1 == "LAYER" { m5 = ($$2 == "M5") } m5 && $$1 == "PITCH" { print $$2; exit }' $(TECH_LEF))" \
		'$$1 == "PIN" || $$1 == "OBS" { moved = ($$2 == "m_axis_tdata[0]") } moved && $$1 == "RECT" { $$2 += pitch; $$4 += pitch } { print }' \
		$(BUILD)/views/$(DESIGN).lef > $(DAMAGED)/pin_moved.lef)
	$(if $(filter sp,$(PART)),VIEWS_DB=$(RESULTS)/6_final.odb VIEWS_LEF=$(DAMAGED)/release_1_6.lef \
		$(ROUTER_SCRIPT) flow/views_abstract.tcl > $(DAMAGED)/release_1_6.log 2>&1)
	DAMAGE_DB=$(abspath $(CLOCK_TREE_DB)) DAMAGE_OUT=$(abspath $(DAMAGED))/sram_ungated.odb \
		$(ROUTER_SCRIPT) signoff/damage_sram_clock.tcl > $(DAMAGED)/sram_ungated.log 2>&1
	grep -q "^damage DONE" $(DAMAGED)/sram_ungated.log
	@failed=0; \
	for check in "check-loop CHECK_NETLIST=$(DAMAGED)/truncated.v" \
		"check-vt CHECK_DEF=$(DAMAGED)/all_slvt.def" \
		"check-vt CHECK_DEF=$(DAMAGED)/slvt_beside_spares.def" \
		"check-sram-gates CHECK_NETLIST=$(DAMAGED)/sram_gate_open.v" \
		"check-spares CHECK_DEF=$(DAMAGED)/spare_floating.def" \
		"check-spares CHECK_DEF=$(DAMAGED)/spare_cluster_removed.def" \
		"check-sram-access CHECK_DEF=$(DAMAGED)/sram_access.def" \
		"check-reset SYNTHESIZED_NETLIST=$(DAMAGED)/sram_gate_open.v FINAL_NETLIST= OWN=$(DAMAGED)/run" \
		"check-scan SCAN_CHAINS=$(DAMAGED)/scan_chains.txt OWN=$(DAMAGED)/run" \
		"check-reset SYNTHESIZED_NETLIST=$(DAMAGED)/no_reset.v FINAL_NETLIST= OWN=$(DAMAGED)/run" \
		"check-clocks CLOCK_TREE_DB=$(DAMAGED)/truncated.odb OWN=$(DAMAGED)/run" \
		"check-clocks CLOCK_TREE_DB=$(DAMAGED)/sram_ungated.odb CLOCK_TREE_PARASITICS=placement OWN=$(DAMAGED)/run" \
		$(DROPIN_DAMAGED_$(PART)) $(FLOORPLAN_DAMAGED_$(PART)); do \
		echo "== $$check"; \
		if $(MAKE) --no-print-directory $$check; then failed=$$((failed + 1)); echo "== passed on a damaged input"; \
		else echo "== failed as it must"; fi; \
	done; \
	test $$failed -eq 0

# the testbench's runs on the RTL at the part's clk period, in the simulator. The sign-off command
# runs the testbench at design.json's 941 ps; the testbench counts the crossing bounds in the
# block's clk cycles, which at 888 ps are a cycle or two short of the interface's worst cases
# (interface, section Configuration and readback), so this run is a study, outside make signoff.
BENCH_PERIOD := $(BUILD)/bench_period
BENCH_SOURCES ?= $(RTL_FILES)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_PERIOD_NS := $(shell python3 -c 'print($(TARAWA_CLK_PERIOD_PS) / 1000)')

.PHONY: bench-period

bench-period:
	rm -rf $(BENCH_PERIOD)
	python3 signoff/gate_cells.py $(filter %/tarawa_clock_gate.v,$(BENCH_SOURCES)) $(BENCH_PERIOD) \
		$(filter-out %/tarawa_clock_gate.v,$(BENCH_SOURCES)) $(BENCH_FILES)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_PERIOD)/$${run#+}.log; \
		if $(call bench_simulation,$(BENCH_PERIOD)/files.f,tarawa_pnc_tb,$$run +period_ns=$(BENCH_PERIOD_NS),$$log) \
			&& [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
			&& grep -q "clk period $(BENCH_PERIOD_NS)" $$log; then echo "$$run PASS"; \
		else failed=$$((failed + 1)); echo "$$run FAIL"; tail -n 3 $$log; fi; \
		grep -h "bound" $$log | sort | uniq -c | sort -rn | head -n 3; \
	done; \
	echo "bench period: $(words $(BENCH_RUNS)) runs at $(BENCH_PERIOD_NS) ns, $$failed failed"; \
	test $$failed -eq 0

# the single-port rule: every testbench run on the derivative's RTL, the reset runs included, in
# which the SRAM wrapper reports a bank read and written on one edge outside scan shift and the
# simulator ends the run at that first error (specification, section Single-port SRAMs)
SRAM_PORT_RUN := $(BUILD)/sram_port
SRAM_PORT_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')

.PHONY: check-sram-port

check-sram-port:
	@test "$(PART)" = sp || { echo "check-sram-port is the single-port derivative's (SRAM=sp)"; exit 1; }
	rm -rf $(SRAM_PORT_RUN)
	python3 signoff/gate_cells.py $(filter %/tarawa_clock_gate.v,$(RTL_FILES)) $(SRAM_PORT_RUN) \
		$(filter-out %/tarawa_clock_gate.v,$(RTL_FILES)) $(BENCH_FILES)
	@failed=0; \
	for run in $(SRAM_PORT_RUNS); do \
		log=$(SRAM_PORT_RUN)/$${run#+test=}.log; \
		if $(call first_error_simulation,$(SRAM_PORT_RUN)/files.f,tarawa_pnc_tb,$$run,$$log) \
			&& grep -q "^BENCH PASS" $$log && ! grep -q "read and write on one edge" $$log; then echo "$$run PASS"; \
		else failed=$$((failed + 1)); echo "$$run FAIL, log in $$log"; \
			grep -h "read and write on one edge" $$log | head -n 3; tail -n 2 $$log; fi; \
	done; \
	echo "single-port rule: $(words $(SRAM_PORT_RUNS)) testbench runs on the derivative's RTL, $$failed failed"; \
	test $$failed -eq 0

# layout picture for the README, drawn from the final layout
picture: $(FINAL_RESULTS)/6_final.gds
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(CURDIR)/doc/images/$(VARIANT).png PICTURE_SRAM=$(SRAM_MACRO) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1

# hand-off views of the final layout
VIEW_RESULTS := $(FINAL_RESULTS)
VIEW_DEF := $(VIEW_RESULTS)/6_final.def
VIEW_CHAINS := $(SCAN_CHAINS)
VIEWS := $(BUILD)/views
VIEWS_LOGS := $(BUILD)/views_logs
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
FUNC_SDC := flow/constraints/tarawa_pnc_func.sdc
SLICE_FILES := flow/slices.tcl flow/slice_registers.txt signoff/check_slices.py signoff/layout_def.py
VIEW_NAMES := $(addprefix $(DESIGN),.gds .lef .v .spef _spares.txt $(foreach mode,$(VIEW_MODES),_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)) \
	pin_order.txt scan_chains.txt $(addprefix slices/,$(SLICE_FILES))
VIEW_FILES := $(addprefix $(VIEWS)/,$(VIEW_NAMES))
view_libs = $(foreach vt,LVT SLVT,$(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))) \
	$(LIB_DIR)/$(SRAM_MACRO).lib

# the run that the manifest names: by default the checkout's commit and whether its tree was clean
VIEWS_RUN ?= $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown commit), $(if $(shell git status --porcelain 2>/dev/null),modified,clean) tree

# the sign-off run whose figures the read-back must repeat
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)_full/report.json
SIGNOFF_RECORD := runs/signoff.csv

# the timer that reads the views back, as the chip's flow would
STA ?= sta
STA_THREADS ?= 4

.PHONY: views views-damaged

views: $(VIEWS_LOGS)/checked $(VIEWS_LOGS)/timing_checked

$(VIEWS)/$(DESIGN).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@

$(VIEWS)/$(DESIGN)_spares.txt: $(VIEW_RESULTS)/6_final.gds flow/views_spares.py signoff/layout_def.py $(ID_SPARES_USED)
	mkdir -p $(@D)
	python3 flow/views_spares.py $(VIEW_DEF) --design $(DESIGN) --taken $(ID_SPARES_USED) --change '$(ID_CHANGE)' > $@.new
	mv $@.new $@

$(VIEWS)/pin_order.txt: flow/pin_order.txt
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/scan_chains.txt: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(VIEW_CHAINS) $@

$(VIEWS)/slices/%: %
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN).lef: $(VIEW_RESULTS)/6_final.gds flow/views_abstract.tcl
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	VIEWS_DB=$(VIEW_RESULTS)/6_final.odb VIEWS_LEF=$@ \
		$(ROUTER_SCRIPT) flow/views_abstract.tcl > $(VIEWS_LOGS)/abstract.log 2>&1
	grep -q "^views abstract DONE" $(VIEWS_LOGS)/abstract.log

# The router's own extraction gave 12% more wire capacitance than the sign-off extraction of the
# same layout, so the hand-off SPEF is extracted by OpenROAD from the final DEF, as sign-off does.
$(VIEWS)/$(DESIGN).spef: $(VIEW_RESULTS)/6_final.gds flow/views_spef.tcl
	mkdir -p $(VIEWS) $(VIEWS_LOGS)
	VIEWS_LEFS='$(LEFS)' VIEWS_DEF=$(VIEW_DEF) VIEWS_SPEF=$@ VIEWS_RC_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		openroad -exit -no_init -no_splash -threads 4 flow/views_spef.tcl > $(VIEWS_LOGS)/spef.log 2>&1
	grep -q "^views spef DONE" $(VIEWS_LOGS)/spef.log

# each mode's constraints with the port delays resolved against the slow corner's tree, so that
# the hand-off file needs no sign-off helper
SDC_CORNER := SS

$(VIEWS)/$(DESIGN)_%.sdc: flow/constraints/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).spef flow/views_sdc.tcl
	mkdir -p $(VIEWS_LOGS)
	VIEWS_DB=$(VIEW_RESULTS)/6_final.odb VIEWS_LIBS='$(call view_libs,$(SDC_CORNER))' VIEWS_SPEF=$(VIEWS)/$(DESIGN).spef \
	VIEWS_MODE=$* VIEWS_MODE_SDC=$< VIEWS_OUT=$@ \
		$(ROUTER_SCRIPT) flow/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1
	grep -q "^views sdc $* DONE" $(VIEWS_LOGS)/sdc_$*.log

# the timing views are written from the func constraints without set_driving_cell, so that no arc
# carries the driver of the clock port
$(VIEWS_LOGS)/$(DESIGN)_views.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef $(VIEWS_LOGS)/$(DESIGN)_views.sdc flow/views_timing.tcl
	VIEWS_DB=$(VIEW_RESULTS)/6_final.odb VIEWS_CORNER=$* VIEWS_LIBS='$(call view_libs,$*)' \
	VIEWS_SDC=$(VIEWS_LOGS)/$(DESIGN)_views.sdc VIEWS_SPEF=$(VIEWS)/$(DESIGN).spef \
	VIEWS_CELL=$(DESIGN) VIEWS_LIB=$@ \
		$(ROUTER_SCRIPT) flow/views_timing.tcl > $(VIEWS_LOGS)/timing_$*.log 2>&1
	grep -q "^views timing $* DONE" $(VIEWS_LOGS)/timing_$*.log

# manifest, rewritten only when its text changes
# Files of an earlier set are removed first, so that the folder holds exactly the listed views. The
# parts share the cell name and the views' file names, so the manifest names the part and gives each
# view's md5.
PART_NAME_block := $(DESIGN), the block at $(CLK_PERIOD_PS_base) ps
PART_NAME_compact := $(DESIGN)_compact, the compact outline at $(CLK_PERIOD_PS_base) ps
PART_NAME_fast := $(DESIGN)_fast, the speed grade at $(CLK_PERIOD_PS_fast) ps
PART_NAME_sp := $(DESIGN)_sp, the single-port SRAMs at $(CLK_PERIOD_PS_base) ps
manifest_line = printf '%-38s %-40s %-44s %s\n' '$(1)' '$(2)' '$(3)' "$$(md5sum < $(VIEWS)/$(1) | cut -d ' ' -f 1)" >> $@.new;

$(VIEWS)/MANIFEST.txt: $(VIEW_FILES) FORCE
	mkdir -p $(@D)
	@for file in $$(cd $(VIEWS) && find . -type f ! -name MANIFEST.txt | sed 's|^\./||'); do \
		case " $(VIEW_NAMES) " in *" $$file "*) ;; \
		*) echo "removed $$file, which is no view of this set"; rm -f $(VIEWS)/$$file ;; esac; \
	done
	@printf '%s\n%s\n\n' 'run: $(VIEWS_RUN), release $(RELEASE), outline $(OUTLINE)' 'part: $(PART_NAME_$(PART))' > $@.new
	@printf '%-38s %-40s %-44s %s\n' file 'built by' from md5 >> $@.new
	@$(call manifest_line,$(DESIGN).gds,$(FINAL_STAGE) (copy),$(notdir $(FINAL_RESULTS))/6_final.gds)
	@$(call manifest_line,$(DESIGN).v,$(FINAL_STAGE) (copy),$(notdir $(FINAL_RESULTS))/6_final.v)
	@$(call manifest_line,$(DESIGN).lef,flow/views_abstract.tcl,6_final.odb)
	@$(call manifest_line,$(DESIGN).spef,flow/views_spef.tcl,6_final.def and rcx_patterns.rules)
	@$(foreach corner,$(VIEW_CORNERS),$(call manifest_line,$(DESIGN)_$(corner).lib,flow/views_timing.tcl at $(corner),6_final.odb$(comma) $(DESIGN).spef and $(FUNC_SDC)))
	@$(foreach mode,$(VIEW_MODES),$(call manifest_line,$(DESIGN)_$(mode).sdc,flow/views_sdc.tcl at $(SDC_CORNER),6_final.odb$(comma) $(DESIGN).spef and flow/constraints/$(DESIGN)_$(mode).sdc))
	@$(call manifest_line,$(DESIGN)_spares.txt,flow/views_spares.py,6_final.def)
	@$(call manifest_line,pin_order.txt,copy,flow/pin_order.txt)
	@$(call manifest_line,scan_chains.txt,flow/scan_stitch.tcl (copy),scan_chains.txt)
	@$(foreach file,$(SLICE_FILES),$(call manifest_line,slices/$(file),copy,$(file)))
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views_check = python3 signoff/check_views.py $(1) --def $(VIEW_DEF) --gds $(VIEW_RESULTS)/6_final.gds \
	$(foreach mode,$(VIEW_MODES),--sdc $(mode)=flow/constraints/$(DESIGN)_$(mode).sdc) \
	--pin-order flow/pin_order.txt $(foreach file,$(SLICE_FILES),--slice-file $(file)) --spare-map $(DESIGN)_spares.txt \
	--part $(VARIANT) --clk-period-ps $(TARAWA_CLK_PERIOD_PS)

$(VIEWS_LOGS)/checked: $(VIEW_FILES) $(VIEWS)/MANIFEST.txt signoff/check_views.py signoff/layout_def.py
	$(call views_check,$(VIEWS)) | tee $(VIEWS_LOGS)/check.log
	touch $@

# The spare-map check seen to fail: a copy of the views in which the map calls the first taken
# spare's outputs open, with the manifest's md5 made to match, must fail that check and no other.
VIEWS_FAULT := $(BUILD)/views_fault
.PHONY: views-fault

views-fault: $(VIEWS_LOGS)/checked
	rm -rf $(VIEWS_FAULT)
	mkdir -p $(VIEWS_FAULT)
	cp -r $(VIEWS)/. $(VIEWS_FAULT)/
	awk '/^#/ || $$1 == "instance" || done || $$6 == "open" || $$6 == "ties" { print; next } \
		{ $$6 = "open"; print; done = 1 }' $(VIEWS)/$(DESIGN)_spares.txt > $(VIEWS_FAULT)/$(DESIGN)_spares.txt
	test $$(diff $(VIEWS)/$(DESIGN)_spares.txt $(VIEWS_FAULT)/$(DESIGN)_spares.txt | grep -c '^>') -eq 1
	awk -v md5=$$(md5sum < $(VIEWS_FAULT)/$(DESIGN)_spares.txt | cut -d ' ' -f 1) \
		'$$1 == "$(DESIGN)_spares.txt" { sub(/[0-9a-f]+$$/, md5) } { print }' $(VIEWS)/MANIFEST.txt > $(VIEWS_FAULT)/MANIFEST.txt
	{ $(call views_check,$(VIEWS_FAULT)) > $(VIEWS_LOGS)/fault.log; test $$? -eq 1; }
	grep "^spare map .*FAIL.*outputs are called open" $(VIEWS_LOGS)/fault.log
	test $$(grep -c FAIL $(VIEWS_LOGS)/fault.log) -eq 2

# read-back: each mode's hand-off SDC in a fresh timing session per corner, on the final netlist
# and the views' SPEF, held to the sign-off run's figures
READBACKS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_LOGS)/readback_$(mode)_$(corner).log))

# The kit's ICG cells give their clock arc a 'when' condition, and with scan_en holding SE high the
# timer passed no clock through them, which left 5,035 endpoints untimed in shift mode. The
# read-back takes copies of the sequential libraries without that condition on the clock arc.
seq_libs = $(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))
readback_libs = $(filter-out $(call seq_libs,$(1)),$(call view_libs,$(1))) \
	$(addprefix $(VIEWS_LOGS)/liberty/,$(notdir $(call seq_libs,$(1))))
READBACK_LIBS := $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS_LOGS)/liberty/,$(notdir $(call seq_libs,$(corner)))))

$(VIEWS_LOGS)/liberty/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '/^ *(timing|internal_power) *\(/ { type = "" } /timing_type :/ { type = $$3 } \
		/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";/ && type ~ /^combinational/ { next } { print }' $< > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $<) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@)

readback_run = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS='$(call readback_libs,$(2))' \
	VIEWS_NETLIST=$(VIEWS)/$(DESIGN).v VIEWS_CELL=$(DESIGN) VIEWS_SPEF=$(VIEWS)/$(DESIGN).spef VIEWS_SDC=$(3) \
	$(STA) -no_init -no_splash -threads $(STA_THREADS) -exit flow/views_readback.tcl > $(4) 2>&1

$(VIEWS_LOGS)/readback_%.log: $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(VIEWS)/$(DESIGN).v \
		$(VIEWS)/$(DESIGN).spef $(READBACK_LIBS) flow/views_readback.tcl
	$(call readback_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEWS)/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc,$@.new) \
		|| { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

timing_check = python3 signoff/check_views_timing.py $(1) --report $(2) --record $(SIGNOFF_RECORD) --design $(DESIGN) \
	--record-name $(basename $(notdir $(SIGNOFF_CONFIG))) \
	--def $(VIEW_DEF) $(foreach mode,$(VIEW_MODES),--sdc flow/constraints/$(DESIGN)_$(mode).sdc)

$(VIEWS_LOGS)/timing_checked: $(READBACKS) signoff/check_views_timing.py $(SIGNOFF_RECORD) $(wildcard $(SIGNOFF_REPORT))
	$(call timing_check,$(READBACKS),$(SIGNOFF_REPORT)) | tee $(VIEWS_LOGS)/timing_check.log
	touch $@

# The read-back comparison must fail on a moved port delay, an unconstrained endpoint, an unparsed
# figure, a missing read-back and a missing report, and the views check on a view that differs from
# its md5, a manifest of another part and a func SDC at another period. The damaged files are made under build and
# removed afterwards.
VIEWS_DAMAGED := $(VIEWS_LOGS)/damaged

views-damaged: $(VIEWS_LOGS)/timing_checked
	rm -rf $(VIEWS_DAMAGED)
	mkdir -p $(VIEWS_DAMAGED)
	sed 's/^set_input_delay 0\.0000 \(-clock \[get_clocks {hclk}\] -min\)/set_input_delay -25.0000 \1/' \
		$(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS_DAMAGED)/$(DESIGN)_func.sdc
	grep -c '^set_input_delay -25' $(VIEWS_DAMAGED)/$(DESIGN)_func.sdc | sed 's/$$/ hclk input delays moved from 0 to -25 ps/'
	$(call readback_run,func,FF,$(VIEWS_DAMAGED)/$(DESIGN)_func.sdc,$(VIEWS_DAMAGED)/readback_func_FF.log)
	grep -v '^set_output_delay .*\[get_ports {m_axis_tdata\[0\]}\]$$' $(VIEWS)/$(DESIGN)_func.sdc > $(VIEWS_DAMAGED)/unconstrained.sdc
	$(call readback_run,func,SS,$(VIEWS_DAMAGED)/unconstrained.sdc,$(VIEWS_DAMAGED)/readback_func_SS.log)
	sed 's/setup_slack_ns [^ ]*/setup_slack_ns unknown/' $(VIEWS_LOGS)/readback_shift_FF.log > $(VIEWS_DAMAGED)/readback_shift_FF.log
	@failed=0; \
	for case in "damaged SDC|$(filter-out %/readback_func_FF.log,$(READBACKS)) $(VIEWS_DAMAGED)/readback_func_FF.log|$(SIGNOFF_REPORT)" \
		"unconstrained endpoint|$(filter-out %/readback_func_SS.log,$(READBACKS)) $(VIEWS_DAMAGED)/readback_func_SS.log|$(SIGNOFF_REPORT)" \
		"unparsed figure|$(filter-out %/readback_shift_FF.log,$(READBACKS)) $(VIEWS_DAMAGED)/readback_shift_FF.log|$(SIGNOFF_REPORT)" \
		"missing read-back|$(filter-out %/readback_shift_TT.log,$(READBACKS))|$(SIGNOFF_REPORT)" \
		"missing report|$(READBACKS)|$(VIEWS_DAMAGED)/report.json"; do \
		IFS='|' read -r name logs report <<< "$$case"; \
		echo "== $$name"; \
		if $(call timing_check,$$logs,$$report) > $(VIEWS_DAMAGED)/check.log 2>&1; then \
			failed=$$((failed + 1)); echo "== passed on a damaged input"; \
		else grep "FAIL" $(VIEWS_DAMAGED)/check.log; echo "== failed as it must"; fi; \
	done; \
	for case in "md5|/^$(DESIGN)\.lef /s/[0-9a-f]\{32\}$$/00000000000000000000000000000000/" \
		"part|s/^part: $(VARIANT),/part: $(DESIGN)_other,/" "period|/^create_clock -name clk /s/-period [0-9.]*/-period 999.0000/"; do \
		IFS='|' read -r name edit <<< "$$case"; \
		echo "== views $$name"; \
		rm -rf $(VIEWS_DAMAGED)/views; cp -r $(VIEWS) $(VIEWS_DAMAGED)/views; \
		sed -i "$$edit" $(VIEWS_DAMAGED)/views/MANIFEST.txt $(VIEWS_DAMAGED)/views/$(DESIGN)_func.sdc; \
		if $(call views_check,$(VIEWS_DAMAGED)/views) > $(VIEWS_DAMAGED)/check.log 2>&1; then \
			failed=$$((failed + 1)); echo "== passed on a damaged input"; \
		else grep "FAIL" $(VIEWS_DAMAGED)/check.log; echo "== failed as it must"; fi; \
	done; \
	rm -rf $(VIEWS_DAMAGED); \
	test $$failed -eq 0
