# Lewisia-ZRE build

TOP            := lewisia_zre
TAPS_PER_CYCLE ?= 2

# Revisions
# The base revision builds from the checkout. The final revision builds from a copy of its RTL,
# testbench and design.json with eco/final.patch applied (make final-source), in build/final.
# Each has a fast grade, built from a copy with eco/fast.patch (and eco/final_fast.patch) on top.
# Any target of another revision is reached as final-TARGET, fast-TARGET or final-fast-TARGET.
REVISION ?= base
ifeq ($(REVISION),base)
BUILD  := build
DESIGN := design.json
SOURCE := .
CONFIG := signoff/$(TOP).toml
else ifeq ($(REVISION),final)
BUILD  := build/final
DESIGN := $(BUILD)/design.json
SOURCE := $(BUILD)/source
CONFIG := signoff/$(TOP)_final.toml
else ifeq ($(REVISION),fast)
BUILD  := build/fast
DESIGN := $(BUILD)/design.json
SOURCE := $(BUILD)/source
CONFIG := signoff/$(TOP)_fast.toml
GRADE  := fast
else ifeq ($(REVISION),final_fast)
BUILD  := build/final_fast
DESIGN := $(BUILD)/design.json
SOURCE := $(BUILD)/source
CONFIG := signoff/$(TOP)_final_fast.toml
GRADE  := fast
else
$(error REVISION is base, final, fast or final_fast, not $(REVISION))
endif

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

# Kit views at the slow corner, macros last
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS    := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
                  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

# The platform's barred cells (DONT_USE_CELLS in its config.mk), and DFFHQx4, which has no
# scan twin. Only inferred clock gates are barred: the one that zre_clock_gate places stays.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# Constraints
# The fast grade's mode files set its clk period and read the 1.2288 GHz grade's, so that
# grade's files are inputs of both.
ifeq ($(GRADE),fast)
SDC_STEM          := constraints/$(TOP)_fast
GRADE_CONSTRAINTS := $(wildcard constraints/$(TOP)_fast.*.sdc)
FUNC_SDC          := constraints/$(TOP)_fast.func.sdc
LAYOUT_SDC        := constraints/$(TOP)_fast.layout.sdc
REPORT_SDC        := $(FUNC_SDC)
CHECK_SDCS        := $(LAYOUT_SDC) $(REPORT_SDC) constraints/$(TOP)_fast.shift.sdc
else
SDC_STEM          := constraints/$(TOP)
GRADE_CONSTRAINTS :=
FUNC_SDC          := constraints/$(TOP).func.sdc
endif
SDC_FILES       := $(filter-out constraints/$(TOP)_fast.%,$(wildcard constraints/*.sdc)) $(GRADE_CONSTRAINTS)
SIGNOFF_SDC_DIR := /opt/signoff

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
UNITS     := u_capture u_history u_trigger u_channel0 u_channel1 u_ring

# Equivalence
NETLIST      ?= $(SYNTH_DIR)/$(TOP).synth.v
EQUIV_WALL ?= 3600

include tools/tools.mk
-include flow/layout.mk

.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.PHONY: synth synth-timing synth-taps equiv early validate model signoff

synth: $(SYNTH_DIR)/$(TOP).synth.v

synth-timing: $(SYNTH_DIR)/timing/summary.txt

# Trial sizes, side by side on cores of their own, eight threads in all
synth-taps:
	@$(MAKE) --no-print-directory -j3 synth-taps-1 synth-taps-2 synth-taps-4
	@for taps in 1 2 4; do \
	  awk -v taps=$$taps '$$1 == "cells" { print "TAPS_PER_CYCLE=" taps ": " $$2 " cells, " $$3 " um2" }' \
	    build/synth_taps/$$taps/reports/cell_counts.txt; \
	done

synth-taps-1: CPUS = 0-1
synth-taps-1: THREADS = 2
synth-taps-2: CPUS = 2-4
synth-taps-2: THREADS = 3
synth-taps-4: CPUS = 5-7
synth-taps-4: THREADS = 3
synth-taps-%:
	@$(MAKE) --no-print-directory synth TAPS_PER_CYCLE=$* SYNTH_DIR=build/synth_taps/$* \
	  CPUS=$(CPUS) THREADS=$(THREADS)

# Any netlist of this RTL: synthesized, or the last of the layout flow
equiv: $(EQUIV_DIR)/passed

# Constraints and taps before routing, on the synthesized netlist
early: $(SYNTH_DIR)/$(TOP).synth.v
	$(PIN) signoff run $(CONFIG) --early $< --out $(BUILD)/signoff/early -j $(THREADS)

validate:
	signoff validate $(CONFIG)

# The level to GDS, the sign-off command and our own checks (SIGNOFF_RECORD=1 records the figures)
signoff:
	scripts/signoff.sh

# Hand-off views of every revision, from their signed-off layouts
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory final-handoff-views
	$(MAKE) --no-print-directory fast-handoff-views
	$(MAKE) --no-print-directory final-fast-handoff-views

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Patched copies
# Each configuration but the base builds from a copy of the sources it derives from, with its
# patch applied: sources' folder, patch, the copy's build folder. The copy is made afresh
# whenever those sources or the patch change. Paths in the copy's design.json are given from the
# checkout's root, as sign-off reads them.
BASE_SOURCES := design.json scripts/source_design.py $(shell git ls-files rtl tb 2>/dev/null)

define patched_copy
	rm -rf $(3)/source
	mkdir -p $(3)/source
	cp -r $(addprefix $(1)/,rtl tb design.json) $(3)/source/
	patch -d $(3)/source -p1 --no-backup-if-mismatch --quiet < $(2)
	python3 scripts/source_design.py $(3)/source $(3)/design.json
endef

# Final revision
FINAL_INPUTS := eco/final.patch $(BASE_SOURCES)

.PHONY: final-source
final-source: build/final/design.json

build/final/design.json: $(FINAL_INPUTS)
	$(call patched_copy,.,eco/final.patch,build/final)

# After an edit of a copy, its difference from the sources it was made from becomes the patch
# again: original folder, copy, patch.
define source_patch
	rm -rf $(dir $(2))patch
	mkdir -p $(dir $(2))patch/a $(dir $(2))patch/b
	cp -r $(addprefix $(1)/,rtl tb design.json) $(dir $(2))patch/a/
	cp -r $(addprefix $(2)/,rtl tb design.json) $(dir $(2))patch/b/
	cd $(dir $(2))patch && { diff -ruN a b > raw.patch; test $$? -le 1; }
	sed -E '/^(---|\+\+\+) /s/\t.*$$$$//' $(dir $(2))patch/raw.patch > $(3)
endef

.PHONY: final-patch
final-patch:
	$(call source_patch,.,build/final/source,eco/final.patch)

# Fast grade: the base revision's function at 1.47456 GHz, so that the released revisions'
# sources stay as they are
FAST_INPUTS := eco/fast.patch $(BASE_SOURCES)

build/fast/design.json: $(FAST_INPUTS)
	$(call patched_copy,.,eco/fast.patch,build/fast)

.PHONY: fast-source fast-patch
fast-source: build/fast/design.json

fast-patch:
	$(call source_patch,.,build/fast/source,eco/fast.patch)

fast-%: build/fast/design.json
	@$(MAKE) --no-print-directory REVISION=fast $*

# Fast grade of the final revision: the final revision's source with the fast grade's changes
# (eco/fast.patch) and then those that the final revision's own logic needs at 678.1 ps
# (eco/final_fast.patch)
FINAL_FAST_INPUTS := eco/fast.patch eco/final_fast.patch build/final/design.json

build/final_fast/design.json: $(FINAL_FAST_INPUTS)
	$(call patched_copy,build/final/source,eco/fast.patch,build/final_fast)
	patch -d build/final_fast/source -p1 --no-backup-if-mismatch --quiet < eco/final_fast.patch
	python3 scripts/source_design.py build/final_fast/source $@

.PHONY: final-fast-source final-fast-patch
final-fast-source: build/final_fast/design.json

# The final-fast patch is the copy's difference from the final revision's source with the fast
# grade's patch applied.
final-fast-patch:
	rm -rf build/final_fast/stacked
	mkdir -p build/final_fast/stacked
	cp -r $(addprefix build/final/source/,rtl tb design.json) build/final_fast/stacked/
	patch -d build/final_fast/stacked -p1 --no-backup-if-mismatch --quiet < eco/fast.patch
	$(call source_patch,build/final_fast/stacked,build/final_fast/source,eco/final_fast.patch)

final-fast-%: build/final_fast/design.json
	@$(MAKE) --no-print-directory REVISION=final_fast $*

final-%: build/final/design.json
	@$(MAKE) --no-print-directory REVISION=final $*
