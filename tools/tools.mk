GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis
SYNTHESIS_THREADS ?= 4
SYNTHESIS_EFFORT ?= medium

# SLVT may take at most 28% of the cells, and repair after the clock tree adds some. A price
# of 0.3 on the leaky twins left 25% after placement but 29% in the final layout; 0.45 left 22%
# there, with setup 7 ps better (run slvt-leak-price)
SYNTHESIS_LEAK_PRICE ?= 0.45

define synthesize
	mkdir -p $(1)
	SYNTH_TOP='$(DESIGN)' SYNTH_OUT='$(abspath $(1))' SYNTH_THREADS='$(SYNTHESIS_THREADS)' \
	SYNTH_EFFORT='$(SYNTHESIS_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTHESIS_LEAK_PRICE)' \
	SYNTH_FILES='$(RTL_FILES)' SYNTH_DEFINES='$(SYNTH_DEFINES)' SYNTH_INCLUDES='$(SYNTH_INCLUDES)' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(LEFS)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_SDC='$(FLOW_SDC)' SYNTH_SDC_DIR='$(SIGNOFF_HOME)' \
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synthesis.log 2>&1
	@grep -h "FLOW-040" $(1)/synthesis.log
endef

# a metal-only change's logic, synthesized with the given cells left out: $(1) folder, $(2) source,
# $(3) top, $(4) file of the cells not to use, $(5) defines, $(6) include folders
define synthesize_patch
	mkdir -p $(1)
	$(GATESYN) --top $(3) $(foreach lib,$(PATCH_LIBS),--lib $(lib)) $$(sed 's/^/--dont-use /' $(4)) \
		$(foreach define,$(5),-D $(define)) $(foreach folder,$(6),-I $(folder)) --same-polarity \
		-o $(1)/patch.v $(2) > $(1)/patch_synthesis.log 2>&1 \
		|| { tail -n 20 $(1)/patch_synthesis.log; exit 1; }
	@grep -h "FLOW-040" $(1)/patch_synthesis.log
endef

# the flow runs the router's binary in place of its own
PNR_EXE := $(shell command -v $(LAYPNR))
PNR_ARGS = OPENROAD_EXE=$(PNR_EXE)

# simulation
SIMULATE = $(POPPY) sim
GATE_SIMULATION_THREADS ?= 4

# gate-level run in four states from X, without the cells' timing: $(1) file list, $(2) top, $(3) log
define gate_simulation
	$(POPPY) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 \
		--threads $(GATE_SIMULATION_THREADS) --build-threads $(GATE_SIMULATION_THREADS) > $(3) 2>&1
endef

# one run of the testbench on the RTL, with plusargs: $(1) file list, $(2) top, $(3) plusargs, $(4) log
define bench_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(GATE_SIMULATION_THREADS) \
		--build-threads $(GATE_SIMULATION_THREADS) $(3) > $(4) 2>&1
endef

# the same, ended by the first $error, for a rule that the RTL reports
define first_error_simulation
	$(POPPY) sim -f $(1) --top $(2) --seed 1 --threads $(GATE_SIMULATION_THREADS) \
		--build-threads $(GATE_SIMULATION_THREADS) --stop-after-errors 1 $(3) > $(4) 2>&1
endef

# an OpenROAD script run by the router, with its settings in the environment
ROUTER_SCRIPT_THREADS ?= 4
ROUTER_SCRIPT = $(LAYPNR) -exit -no_init -threads $(ROUTER_SCRIPT_THREADS)

# the equivalence check takes the scan outputs off the reference and the netlist, and holds scan_en low
EQUIVALENCE_BUDGET ?= 1500
EQUIVALENCE_THREADS ?= 4

define equivalence_check
	rm -rf $(1)
	mkdir -p $(1)/inputs
	$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(1)/inputs/findings.txt \
		$(foreach define,$(SYNTH_DEFINES),-D $(define)) $(foreach folder,$(SYNTH_INCLUDES),-I $(folder)) \
		-o $(1)/inputs/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1
	python3 flow/remove_port.py scan_out $(2) > $(1)/inputs/netlist.v
	cp -r $(3) $(1)/inputs/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['inputs/reference.v', 'inputs/reference.v.boxes']" \
		"  - ['inputs/netlist.v', 'inputs/reference.v.boxes']" \
		"verilog_design1_top: '$(DESIGN)'" \
		"verilog_design2_top: '$(DESIGN)'" \
		"liberty_files: [$(call quoted_list,$(SLOW_LIBS))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk, hclk]" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"hints: ['inputs/stages']" \
		"threads: $(EQUIVALENCE_THREADS)" \
		"budget_wall_s: $(EQUIVALENCE_BUDGET)" \
		"report_json: report.json" \
		> $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > equivalence.log 2>&1
endef

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))
