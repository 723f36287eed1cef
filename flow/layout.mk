# Layout rules, included by the top-level Makefile; the router is $(PNR) from tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_DIR ?= $(BUILD)/layout
LAYOUT_NETLIST ?= $(SYNTH_DIR)/lewisia_zre.synth.v
LAYOUT_SDC ?= constraints/lewisia_zre.layout.sdc
REPORT_SDC ?= constraints/lewisia_zre.func.sdc
CHECK_SDCS ?= $(LAYOUT_SDC) $(REPORT_SDC) constraints/lewisia_zre.shift.sdc
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= 7-14
OPENROAD ?= openroad
KLAYOUT ?= klayout
DESIGN_GDS ?= lewisia_zre.gds

LAYOUT_STAGES := floorplan pdn scan place detail clock route eco
CLASSES_STAGE ?= detail
LAYOUT_CONSTRAINTS := $(filter-out constraints/lewisia_zre_fast.%,$(wildcard constraints/*.sdc)) $(GRADE_CONSTRAINTS)

layout_env = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) \
  LAYOUT_SDC=$(LAYOUT_SDC) REPORT_SDC=$(REPORT_SDC) LAYOUT_THREADS=$(LAYOUT_THREADS) ECO_REPAIR=$(ECO_REPAIR) \
  PATHS_TIMING=$(PATHS_TIMING) CHECK_REVISION=$(REVISION) LAYOUT_REVISION=$(REVISION) LAYOUT_GRADE=$(or $(GRADE),base) SDC_STEM=$(SDC_STEM)

# Each stage's inputs
floorplan_inputs := flow/setup.tcl flow/floorplan.tcl flow/lewisia_zre.pins.csv $(LAYOUT_NETLIST)
pdn_inputs := flow/setup.tcl flow/pdn.tcl $(LAYOUT_DIR)/floorplan.odb
scan_inputs := flow/setup.tcl flow/scan.tcl $(LAYOUT_DIR)/pdn.odb
place_inputs := flow/setup.tcl flow/place.tcl flow/spares.tcl flow/stitch.tcl $(LAYOUT_DIR)/scan.odb $(LAYOUT_CONSTRAINTS)
detail_inputs := flow/setup.tcl flow/detail.tcl $(LAYOUT_DIR)/place.odb $(LAYOUT_CONSTRAINTS)
clock_inputs := flow/setup.tcl flow/clock.tcl $(LAYOUT_DIR)/detail.odb $(LAYOUT_CONSTRAINTS)
route_inputs := flow/setup.tcl flow/route.tcl $(LAYOUT_DIR)/clock.odb $(LAYOUT_CONSTRAINTS)
eco_inputs := flow/setup.tcl flow/eco.tcl $(ECO_REPAIR) $(LAYOUT_DIR)/route.odb $(LAYOUT_CONSTRAINTS)
finish_inputs := flow/setup.tcl flow/finish.tcl $(LAYOUT_DIR)/eco.odb $(LAYOUT_CONSTRAINTS)

# A stage reruns when the content of its inputs changes, not their dates: the sum file is
# rewritten only when the checksums differ.
$(LAYOUT_DIR)/%.sum: FORCE | $(LAYOUT_DIR)
	@sha256sum $($*_inputs) > $@.new
	@$(if $($*_settings),echo '$($*_settings)' >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Earlier stages are order-only: their content reaches the next stage through its sum.
$(LAYOUT_DIR)/floorplan.sum: | $(LAYOUT_NETLIST)
$(LAYOUT_DIR)/pdn.sum: | $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/scan.sum: | $(LAYOUT_DIR)/pdn.odb
$(LAYOUT_DIR)/place.sum: | $(LAYOUT_DIR)/scan.odb
$(LAYOUT_DIR)/detail.sum: | $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/clock.sum: | $(LAYOUT_DIR)/detail.odb
$(LAYOUT_DIR)/route.sum: | $(LAYOUT_DIR)/clock.odb
$(LAYOUT_DIR)/eco.sum: | $(LAYOUT_DIR)/route.odb
$(LAYOUT_DIR)/finish.sum: | $(LAYOUT_DIR)/eco.odb

.SECONDARY: $(foreach stage,$(LAYOUT_STAGES) finish,$(LAYOUT_DIR)/$(stage).sum)

$(foreach stage,$(LAYOUT_STAGES),$(eval $(LAYOUT_DIR)/$(stage).odb: $(LAYOUT_DIR)/$(stage).sum))

$(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage).odb): $(LAYOUT_DIR)/%.odb:
	$(layout_env) /usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/$*.time \
	  $(PNR) -exit flow/$*.tcl > $(LAYOUT_DIR)/$*.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$*.log; exit 1; }

$(LAYOUT_DIR):
	mkdir -p $@

# Router runs on their own cores, beside synthesis on the first eight
layout_runs := $(foreach stage,$(LAYOUT_STAGES),$(LAYOUT_DIR)/$(stage).odb) $(LAYOUT_DIR)/reports/done \
  $(LAYOUT_DIR)/hold_trial.def layout-ci-checks $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/$(DESIGN_GDS) \
  layout-clock-check $(LAYOUT_DIR)/views/done $(LAYOUT_DIR)/reports/paths.txt $(LAYOUT_DIR)/reports/capture.txt handoff-views views-check
$(layout_runs): THREADS = $(LAYOUT_THREADS)
$(layout_runs): CPUS = $(LAYOUT_CPUS)

# Reports and checks after placement
$(LAYOUT_DIR)/reports/done: $(LAYOUT_DIR)/detail.odb flow/setup.tcl flow/report.tcl $(LAYOUT_CONSTRAINTS)
	mkdir -p $(LAYOUT_DIR)/reports
	$(layout_env) $(PNR) -exit flow/report.tcl > $(LAYOUT_DIR)/report.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/report.log; exit 1; }
	touch $@

$(LAYOUT_DIR)/hold_trial.def: $(LAYOUT_DIR)/detail.odb flow/setup.tcl flow/hold_trial.tcl $(LAYOUT_CONSTRAINTS)
	$(layout_env) $(PNR) -exit flow/hold_trial.tcl > $(LAYOUT_DIR)/hold_trial.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/hold_trial.log; exit 1; }

layout_check = $(layout_env) $(3) CHECK_DEF=$(1) CHECK_SCAN_DEF=$(LAYOUT_DIR)/scan.def \
  $(OPENROAD) -exit checks/floorplan_check.tcl > $(2) 2>&1; status=$$?; grep -E '^(ok|FAIL|MISS|note|floorplan|region|  )' $(2); exit $$status

.PHONY: layout layout-floorplan layout-place layout-report layout-check layout-picture layout-ci \
  layout-ci-checks layout-clean layout-route layout-final layout-final-check layout-clock-check layout-routed-picture layout-views \
  layout-paths layout-capture handoff-views views-check pin-table

layout-floorplan: $(LAYOUT_DIR)/pdn.odb
layout-place: $(LAYOUT_DIR)/detail.odb
layout-report: $(LAYOUT_DIR)/reports/done
layout-check: $(LAYOUT_DIR)/detail.odb $(LAYOUT_DIR)/hold_trial.def
	$(call layout_check,$(LAYOUT_DIR)/detail.def,$(LAYOUT_DIR)/check_detail.log)
	$(call layout_check,$(LAYOUT_DIR)/hold_trial.def,$(LAYOUT_DIR)/check_hold_trial.log)

layout: layout-report layout-check

# Pictures for the documents, one set for each revision
picture = doc/layout_$(1)$(if $(filter final final_fast,$(REVISION)),_final)$(if $(filter fast final_fast,$(REVISION)),_fast).png

layout-picture: $(LAYOUT_DIR)/detail.odb flow/placement_picture.py
	$(PIN) $(KLAYOUT) -zz -r flow/placement_picture.py -rd platform=$(abspath $(PLATFORM_DIR)) \
	  -rd def_file=$(LAYOUT_DIR)/detail.def -rd out_file=$(call picture,placed)

.PHONY: layout-spares-picture
layout-spares-picture: $(LAYOUT_DIR)/detail.odb flow/placement_picture.py
	$(PIN) $(KLAYOUT) -zz -r flow/placement_picture.py -rd platform=$(abspath $(PLATFORM_DIR)) \
	  -rd def_file=$(LAYOUT_DIR)/detail.def -rd spares=1 -rd out_file=$(call picture,spares)

# CI subset: through global placement on four threads, into its own folder
CI_LAYOUT_THREADS ?= 4
CI_LAYOUT_CPUS ?= 11-14
ci_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(BUILD)/layout_ci LAYOUT_THREADS=$(CI_LAYOUT_THREADS) \
  LAYOUT_CPUS=$(CI_LAYOUT_CPUS)
layout-ci:
	$(ci_make) $(BUILD)/layout_ci/place.odb
	$(ci_make) layout-ci-checks

layout-ci-checks:
	for sdc in $(CHECK_SDCS); do \
	  log=$(LAYOUT_DIR)/constraints_$$(basename $$sdc .sdc).log; \
	  $(layout_env) CHECK_SDC=$$sdc $(PNR) -exit flow/constraints_check.tcl > $$log 2>&1 \
	    || { tail -n 40 $$log; exit 1; }; \
	  tail -n 1 $$log; \
	done
	$(call layout_check,$(LAYOUT_DIR)/place.def,$(LAYOUT_DIR)/check_place.log)
	@echo "placed DEF for the early sign-off: $(LAYOUT_DIR)/place.def"

layout-clean:
	rm -rf $(LAYOUT_DIR)

# Pin assignment table, from the final DEF of the layout that fixed the pins (PIN_TABLE_DEF), which
# for release 1.0 is the base revision's build/layout/final.def of make signoff at c4b957d
PIN_TABLE_SOURCE ?= the base revision's final DEF at release 1.0 (commit c4b957d)
pin-table:
	test -n "$(PIN_TABLE_DEF)"
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --source "$(PIN_TABLE_SOURCE)" --out flow/lewisia_zre.pins.csv

# Clock tree, routing and the final views

layout-route: $(LAYOUT_DIR)/route.odb

# Fillers, final checks and views, with the timing in reports/final_*.rpt
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/finish.sum
	$(layout_env) /usr/bin/time -f '%e s, %M kB' -o $(LAYOUT_DIR)/finish.time \
	  $(PNR) -exit flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/finish.log; exit 1; }

# The cells keep their own layout from the platform's libraries, as instances
$(LAYOUT_DIR)/$(DESIGN_GDS): $(LAYOUT_DIR)/final.def flow/stream_gds.py
	$(PIN) $(KLAYOUT) -zz -r flow/stream_gds.py -rd platform=$(abspath $(PLATFORM_DIR)) \
	  -rd def_file=$(abspath $<) -rd out_file=$(abspath $@) > $(LAYOUT_DIR)/stream.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/stream.log; exit 1; }

layout-clock-check: $(LAYOUT_DIR)/final.def
	$(layout_env) CHECK_DEF=$< CHECK_ROUTED=1 $(PIN) $(OPENROAD) -exit checks/clock_check.tcl \
	  > $(LAYOUT_DIR)/check_clock.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|clock|slow|fast|      )' $(LAYOUT_DIR)/check_clock.log; exit $$status

# A revision's placement and class reports are renewed with its own layout, so that none stands
# stale beside a newer layout of another configuration.
layout-final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/$(DESIGN_GDS) layout-clock-check \
  $(LAYOUT_DIR)/reports/done $(LAYOUT_DIR)/reports/classes_$(CLASSES_STAGE).txt

# Floorplan, utilization, SLVT, pin and layer check of the routed layout, regions reported
layout-final-check: $(LAYOUT_DIR)/final.def
	$(call layout_check,$(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/check_final.log,CHECK_ROUTED=1)

# Hand-off views: the abstract and a timing model for each corner, each in a session of its own
VIEW_CORNERS := slow typical fast
$(LAYOUT_DIR)/views/done: $(LAYOUT_DIR)/final.def flow/setup.tcl flow/views.tcl $(LAYOUT_CONSTRAINTS)
	mkdir -p $(@D)
	for corner in $(VIEW_CORNERS); do \
	  $(layout_env) VIEW_CORNER=$$corner $(PNR) -exit flow/views.tcl > $(@D)/$$corner.log 2>&1 \
	    || { tail -n 30 $(@D)/$$corner.log; exit 1; }; \
	done
	touch $@

layout-views: $(LAYOUT_DIR)/views/done

layout-routed-picture: $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< \
	  PICTURE_PNG=$(call picture,routed) $(OPENROAD) -exit flow/picture.tcl

# Worst paths of the final layout on the sign-off's extracted wires: func and shift at the slow
# corner, func at the fast one, each in a session of its own
PATHS_SPEF_DIR ?= $(BUILD)/signoff/full/parasitics
PATHS_RUNS := func:slow:SS shift:slow:SS func:fast:FF
$(LAYOUT_DIR)/reports/paths.txt: $(LAYOUT_DIR)/final.def flow/setup.tcl flow/paths.tcl $(PATHS_TIMING) scripts/path_summary.py \
  $(LAYOUT_CONSTRAINTS) $(wildcard $(PATHS_SPEF_DIR)/*.spef)
	for run in $(PATHS_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); mode=$$1; corner=$$2; view=$$3; \
	  $(layout_env) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_SPEF=$(PATHS_SPEF_DIR)/$$view.spef \
	    $(PNR) -exit flow/paths.tcl > $(LAYOUT_DIR)/paths_$${mode}_$$view.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/paths_$${mode}_$$view.log; exit 1; }; \
	done
	python3 scripts/path_summary.py $(foreach run,$(PATHS_RUNS),$(LAYOUT_DIR)/reports/paths_$(word 1,$(subst :, ,$(run)))_$(word 3,$(subst :, ,$(run))).rpt) > $@
	cat $@

layout-paths: $(LAYOUT_DIR)/reports/paths.txt

# Capture interface of the final layout on the sign-off's extracted wires: setup at the slow
# corner, hold at the fast one, each in a session of its own
CAPTURE_RUNS := slow:SS fast:FF
$(LAYOUT_DIR)/reports/capture.txt: $(LAYOUT_DIR)/final.def flow/setup.tcl flow/capture_report.tcl \
  scripts/capture_summary.py $(LAYOUT_CONSTRAINTS) $(wildcard $(PATHS_SPEF_DIR)/*.spef)
	for run in $(CAPTURE_RUNS); do \
	  corner=$${run%:*}; view=$${run#*:}; \
	  $(layout_env) CAPTURE_CORNER=$$corner CAPTURE_SPEF=$(PATHS_SPEF_DIR)/$$view.spef \
	    $(PNR) -exit flow/capture_report.tcl > $(LAYOUT_DIR)/capture_$$view.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/capture_$$view.log; exit 1; }; \
	done
	python3 scripts/capture_summary.py $(REVISION)=$(LAYOUT_DIR)/reports > $@
	cat $@

layout-capture: $(LAYOUT_DIR)/reports/capture.txt

# Hand-off views of the revision in one folder, with a manifest that ties them to the sign-off
# run of the same layout
HANDOFF_DIR ?= build/handoff/$(REVISION)
SIGNOFF_OUT ?= $(BUILD)/signoff/full
HANDOFF_VIEWS := lewisia_zre.lef lewisia_zre_SS.lib lewisia_zre_TT.lib lewisia_zre_FF.lib lewisia_zre.v \
  lewisia_zre_physical.v

handoff-views: $(LAYOUT_DIR)/views/done $(LAYOUT_DIR)/$(DESIGN_GDS) flow/handoff_sdc.tcl scripts/handoff_manifest.py
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_DIR)/$(DESIGN_GDS) $(addprefix $(LAYOUT_DIR)/views/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	for view in SS TT FF; do cp $(SIGNOFF_OUT)/parasitics/$$view.spef $(HANDOFF_DIR)/lewisia_zre_$$view.spef || exit 1; done
	for mode in func shift; do \
	  $(layout_env) HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	    $(PNR) -exit flow/handoff_sdc.tcl \
	    > $(LAYOUT_DIR)/handoff_$$mode.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/handoff_$$mode.log; exit 1; }; \
	done
	python3 scripts/handoff_manifest.py --revision $(REVISION) --report $(SIGNOFF_OUT)/report.json \
	  --layout $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/$(DESIGN_GDS) --folder $(HANDOFF_DIR)

# Read-back of the hand-off views: abstract, GDS, every pin against the pin assignment table, the
# final revision's pins against the base, and each corner's timing view in a small top against
# the flat sign-off timing. The tolerance is derived in the integration notes (Hand-off views).
VIEWS_TOLERANCE_NS := 0.040
views-check:
	python3 checks/views_check.py --lef $(HANDOFF_DIR)/lewisia_zre.lef --def $(LAYOUT_DIR)/final.def \
	  --gds $(HANDOFF_DIR)/$(DESIGN_GDS) --pins flow/lewisia_zre.pins.csv \
	  $(if $(filter-out base,$(REVISION)),--other build/handoff/base/lewisia_zre.lef)
	for view in SS TT FF; do \
	  $(PIN) python3 checks/views_timing.py --lib $(HANDOFF_DIR)/lewisia_zre_$$view.lib \
	    --lef $(HANDOFF_DIR)/lewisia_zre.lef --netlist $(HANDOFF_DIR)/lewisia_zre.v \
	    --table $(SIGNOFF_OUT)/timing/func/$$view/sta.tsv \
	    --kit-lib $$(ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$${view}_nldm_*.lib*) \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --tolerance $(VIEWS_TOLERANCE_NS) \
	    --work $(BUILD)/views_check/$$view --openroad $(OPENROAD) || exit 1; \
	done

# Late endpoints by class at one stage (CLASSES_STAGE, default detail), down to CLASSES_MARGIN ps
CLASSES_STAGE ?= detail
CLASSES_MARGIN ?= 0
$(LAYOUT_DIR)/reports/classes_$(CLASSES_STAGE).txt: $(LAYOUT_DIR)/$(CLASSES_STAGE).odb flow/setup.tcl flow/path_classes.tcl \
  scripts/path_classes.py $(LAYOUT_CONSTRAINTS)
	mkdir -p $(@D)
	$(layout_env) CLASSES_STAGE=$(CLASSES_STAGE) CLASSES_MARGIN=$(CLASSES_MARGIN) CLASSES_OUT=$(@D)/classes_$(CLASSES_STAGE) \
	  $(PNR) -exit flow/path_classes.tcl > $(LAYOUT_DIR)/classes_$(CLASSES_STAGE).log 2>&1 \
	  || { tail -n 30 $(LAYOUT_DIR)/classes_$(CLASSES_STAGE).log; exit 1; }
	python3 scripts/path_classes.py $(@D)/classes_$(CLASSES_STAGE) > $@
	cat $@

.PHONY: layout-classes
layout-classes: $(LAYOUT_DIR)/reports/classes_$(CLASSES_STAGE).txt

# Port slack in the router's timer on the sign-off's wires, beside sign-off's own, by port group
.PHONY: layout-port-compare
layout-port-compare: $(LAYOUT_DIR)/final.def flow/setup.tcl flow/port_timing.tcl $(PATHS_TIMING) scripts/port_slack.py
	for run in slow:SS fast:FF; do \
	  corner=$${run%:*}; view=$${run#*:}; folder=$(LAYOUT_DIR)/reports/router_ports/timing/func/$$view; \
	  mkdir -p $$folder; \
	  $(layout_env) PORTS_CORNER=$$corner PORTS_SPEF=$(PATHS_SPEF_DIR)/$$view.spef PORTS_TABLE=$$folder/sta.tsv \
	    $(PNR) -exit flow/port_timing.tcl > $(LAYOUT_DIR)/ports_$$view.log 2>&1 \
	    || { tail -n 30 $(LAYOUT_DIR)/ports_$$view.log; exit 1; }; \
	done
	python3 scripts/port_slack.py router=$(LAYOUT_DIR)/reports/router_ports signoff=$(SIGNOFF_OUT)
