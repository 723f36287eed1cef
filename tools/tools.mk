# Tool commands and the rules that run them

# Every run is pinned to CPUS and uses THREADS threads.
CPUS    ?= 0-7
THREADS ?= 8
PIN      = taskset -c $(CPUS)

SYNTH   = $(PIN) gatesyn
PNR     = $(PIN) laypnr -threads $(THREADS) -no_splash
SIM     = poppy sim
EQCHECK = $(PIN) eqcheck

# Routed timing repair, sourced by flow/eco.tcl
ECO_REPAIR = tools/eco_repair.tcl

# Timer settings of the worst-path reports, sourced by flow/paths.tcl
PATHS_TIMING = tools/paths_timing.tcl

SYNTH_VERSION   = $(shell gatesyn --version)
PNR_VERSION     = $(shell laypnr --version)
EQCHECK_VERSION = $(shell eqcheck --version)

# Content stamps
# A stamp holds the hash of its inputs' contents and settings, and is rewritten only when
# that hash changes, so a stage reruns on new content and never on a touched file.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL) $(SDC_FILES) tools/synth.tcl,$(TOP) $(TAPS_PER_CYCLE) \
	  $(SLOW_LIBS) $(MACRO_LIBS) '$(DONT_USE)' '$(SYNTH_VERSION)')

$(SYNTH_DIR)/$(TOP).synth.v: $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis of $(TOP), TAPS_PER_CYCLE=$(TAPS_PER_CYCLE), in $(SYNTH_DIR)"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_TOP=$(TOP) SYNTH_FILES='$(RTL)' SYNTH_PARAMS='TAPS_PER_CYCLE=$(TAPS_PER_CYCLE)' \
	  SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) SYNTH_THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) \
	  /usr/bin/time -f '%e s, %M kB' -o $(SYNTH_DIR)/time.txt \
	  $(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/cell_counts.txt

# Timing of the synthesized netlist
$(SYNTH_DIR)/timing/inputs.sha256: $(SYNTH_DIR)/$(TOP).synth.v FORCE
	$(call content_stamp,$< $(SDC_FILES) scripts/synth_timing.tcl,'$(UNITS)' '$(PNR_VERSION)')

$(SYNTH_DIR)/timing/summary.txt: $(SYNTH_DIR)/timing/inputs.sha256
	@TIMING_NETLIST=$(SYNTH_DIR)/$(TOP).synth.v TIMING_TOP=$(TOP) TIMING_SDC=$(FUNC_SDC) TIMING_DIR=$(@D) \
	  TIMING_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' TIMING_UNITS='$(UNITS)' \
	  $(PNR) -exit scripts/synth_timing.tcl > $(@D)/timing.log 2>&1 || { tail -20 $(@D)/timing.log; exit 1; }
	@cat $@

# Equivalence
# The scan outputs are rewired by stitching and scan_en holds the chains off, as in
# sign-off's functional comparison.
EQUIV_DIR ?= $(BUILD)/eqcheck/$(notdir $(basename $(NETLIST)))

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(NETLIST) $(RTL) tools/eqcheck.py,$(TOP) $(TAPS_PER_CYCLE) \
	  $(SLOW_LIBS) $(MACRO_LIBS) '$(SYNTH_VERSION)' '$(EQCHECK_VERSION)')

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence of $(NETLIST) with the RTL, in $(EQUIV_DIR)"
	@python3 tools/eqcheck.py --netlist $(NETLIST) --top $(TOP) --dir $(EQUIV_DIR)/run \
	  $(if $(wildcard $(SYNTH_DIR)/stages),--stages $(SYNTH_DIR)/stages) \
	  --param TAPS_PER_CYCLE=$(TAPS_PER_CYCLE) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --clock clk --clock ring_clk --hold scan_en=0 --remove-port scan_out \
	  --threads $(THREADS) --wall $(EQUIV_WALL) \
	  --synth '$(SYNTH)' --eqcheck '$(EQCHECK)' $(RTL) > $(EQUIV_DIR)/eqcheck.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/eqcheck.log; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/run/eqcheck.log
	@touch $@

.PHONY: FORCE
FORCE:

# Bench runs in the simulator, each plusarg set of design.json, four-state from X
SIM_DIR    ?= $(BUILD)/sim
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' 2>/dev/null)
# The bench runs at the first clock's period, as sign-off runs it
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
SIM_FILES  := -y $(SOURCE)/rtl -y sim $(SOURCE)/rtl/zre_pkg.sv sim/asap7_icg.sv $(SOURCE)/tb/zre_ref_model.sv \
  $(SOURCE)/tb/lewisia_zre_tb.sv

# One simulator run of the bench: plusargs, log, name in the verdict line. It passes on exit 0
# with BENCH PASS as the last line and no BENCH FAIL. A failure adds one to the shell variable
# failed.
define bench_run
test -n "$(BENCH_PERIOD)" || { echo "no clock period in $(DESIGN)"; exit 1; }; \
$(SIM) $(SIM_FILES) --top lewisia_zre_tb --seed 1 $(1) +period_ns=$(BENCH_PERIOD) > $(2) 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then \
  echo "pass $(3)"; \
else \
  echo "FAIL $(3) (exit $$status, $(2))"; failed=$$((failed + 1)); \
fi
endef

.PHONY: sim-bench
sim-bench:
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr ',=' '_-').log; \
	  $(call bench_run,$$(echo $$run | tr , ' '),$$log,$$run); \
	done; \
	echo "simulator bench runs: $$failed failed"; \
	[ $$failed -eq 0 ]

# Beats held back by the correction units of the final revision's fast grade, counted over one
# bench run (TEST, the stalls run unless given). It fails if a channel never held a beat back.
.PHONY: correction-hold
correction-hold:
	@mkdir -p $(SIM_DIR)
	@test -n "$(BENCH_PERIOD)" || { echo "no clock period in $(DESIGN)"; exit 1; }
	@$(SIM) $(SIM_FILES) checks/correction_hold.sv --top lewisia_zre_tb --top correction_hold --seed 1 \
	  +test=$(or $(TEST),stalls) +period_ns=$(BENCH_PERIOD) > $(SIM_DIR)/correction_hold.log 2>&1; \
	status=$$?; grep 'correction hold' $(SIM_DIR)/correction_hold.log; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/correction_hold.log \
	  && grep -q 'correction hold: passed' $(SIM_DIR)/correction_hold.log

# One bench run over a list of seeds, e.g. make sim-seeds TEST=resets SEEDS="$(seq 1 20)"
.PHONY: sim-seeds
sim-seeds:
	@if [ -z "$(strip $(TEST))" ] || [ -z "$(strip $(SEEDS))" ]; then \
	  echo "sim-seeds needs TEST and SEEDS"; exit 1; \
	fi
	@mkdir -p $(SIM_DIR)
	@failed=0; \
	for seed in $(strip $(SEEDS)); do \
	  $(call bench_run,+test=$(TEST) +seed=$$seed,$(SIM_DIR)/test-$(TEST)_seed-$$seed.log,+test=$(TEST) +seed=$$seed); \
	done; \
	echo "simulator runs of $(TEST) over $(words $(SEEDS)) seeds: $$failed failed"; \
	[ $$failed -eq 0 ]

# Four-state reset check of a netlist, with the kit's cell models
# The kit ships RVT models only, so the LVT and SLVT cells get renamed run-time copies,
# without the shared primitives. Tap and filler cells get empty modules.
CELL_MODEL_DIR := build/cells
STDCELL_DIR    := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    := $(addprefix $(CELL_MODEL_DIR)/,asap7_R.v asap7_L.v asap7_SL.v physical.v)
RESET_DIR      ?= $(BUILD)/reset_check/$(notdir $(basename $(NETLIST)))

$(CELL_MODEL_DIR)/asap7_R.v:
	@mkdir -p $(@D)
	cat $(STDCELL_DIR)/asap7sc7p5t_*_RVT_*.v > $@

$(CELL_MODEL_DIR)/asap7_%.v: $(CELL_MODEL_DIR)/asap7_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > $@

PHYSICAL_CELLS := TAPCELL_ASAP7_75t_R $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(CELL_MODEL_DIR)/physical.v:
	@mkdir -p $(@D)
	printf 'module %s;\nendmodule\n' $(PHYSICAL_CELLS) > $@

# One simulation of NETLIST with the cell models: bench file, top, log, pass line
define netlist_sim
	@mkdir -p $(dir $(3))
	@$(SIM) -nospecify $(CELL_MODELS) sim/fakeram_256x128.sv sim/fakeram7_64x256.sv $(NETLIST) \
	  $(1) --top $(2) > $(3) 2>&1; \
	status=$$?; grep -E '^chain|^(reset check|scan flush):' $(3); \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(3))" = "$(4)" ]
endef

.PHONY: reset-check
reset-check: $(CELL_MODELS) $(NETLIST)
	$(call netlist_sim,checks/reset_x_tb.sv,reset_x_tb,$(RESET_DIR)/reset_check.log,reset check: passed)

# Scan flush of a stitched netlist in shift mode, with the kit's cell models
SCAN_DIR ?= $(BUILD)/scan_flush/$(notdir $(basename $(NETLIST)))

.PHONY: scan-flush
scan-flush: $(CELL_MODELS) $(NETLIST)
	$(call netlist_sim,checks/scan_flush_tb.sv,scan_flush_tb,$(SCAN_DIR)/scan_flush.log,scan flush: passed)
