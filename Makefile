THREADS ?= 8
TOP = kochab_gmd
PYTHON ?= python3

# configuration: the released block, or NAME=kochab_gmd_x4 for the four-lane derivative, whose
# make include gives its own design file, build folder and flow settings
NAME ?= kochab_gmd
CONFIG = signoff/$(NAME).toml
DESIGN_JSON = design.json
BUILD = build
FLOW_SETTINGS =
SIGNOFF_CORES = $(THREADS)
-include flow/$(NAME).mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DEFAULT_GOAL = synth
.PHONY: synth equiv bench bench-sim warp-cases fifo-check early flow xcheck signoff ci ci-released ci-derivative ci-configuration power-sources check-power-sources sram-rates sram-rates-damaged sram-views FORCE

include tools/tools.mk

# sources in the order that the design file gives, and its defines
RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DEFINES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("defines") or []))')
export DESIGN_JSON BUILD FLOW_SETTINGS

# A stamp holds the hash of its inputs' content and is rewritten only when that changes,
# so a stage reruns after an edit and not after a checkout or a touch.
define STAMP
	@mkdir -p $(@D)
	@{ echo '$(STAMP_WORDS)'; sha256sum $(STAMP_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v
FLOW_SDC = constraints/$(TOP)_flow.sdc

$(SYNTH_DIR)/inputs.sha256: STAMP_INPUTS = $(DESIGN_JSON) $(RTL) $(FLOW_SDC) $(SYNTH_SCRIPT) tools/tools.mk
$(SYNTH_DIR)/inputs.sha256: STAMP_WORDS = $(SYNTH) $(TOP)
$(SYNTH_DIR)/inputs.sha256: FORCE
	$(STAMP)

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	SYNTH_DEFINES="$(DEFINES)" $(SYNTH) $(TOP) $(SYNTH_DIR) $(THREADS) $(FLOW_SDC) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# place and route
FLOW_FINAL = $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).v
-include flow/flow.mk

# views for integration and their read-backs
include flow/handoff.mk

flow: $(FLOW_FINAL)

# the last netlist of the flow against the RTL, by way of the synthesized netlist
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(NETLIST))

equiv: $(EQUIV_NETLIST) $(NETLIST)
	EQUIV_DEFINES="$(addprefix -D ,$(DEFINES))" $(EQUIV) $(EQUIV_NETLIST) $(NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equiv $(RTL) 2>&1 | tee $(BUILD)/equiv.log

# sign-off's power files, one for each workload, hold the grid's feed points and each SRAM kind's
# power, which is the specification's figure at one access a cycle scaled by the busiest
# instance's access rate inside the workload's power window
POWER_FILES = signoff/$(NAME)_power_func.toml signoff/$(NAME)_power_shift.toml
RATES_DIR = $(BUILD)/sram_rates

sram-rates:
	$(SRAM_RATES) $(RATES_DIR) workload shift

power-sources: $(FLOW_DIR)/pdn/$(TOP).odb sram-rates
	for mode in func shift; do \
	  $(PYTHON) scripts/power_files.py $(FLOW_DIR)/pdn/power_sources.toml $(RATES_DIR) $$mode signoff/$(NAME)_power_$$mode.toml; \
	done

check-power-sources: $(FLOW_DIR)/pdn/$(TOP).odb sram-rates
	for mode in func shift; do \
	  $(PYTHON) scripts/power_files.py $(FLOW_DIR)/pdn/power_sources.toml $(RATES_DIR) $$mode $(RATES_DIR)/power_$$mode.toml; \
	  cmp $(RATES_DIR)/power_$$mode.toml signoff/$(NAME)_power_$$mode.toml; \
	done

# the shift run with the macros' enables left ungated in shift must fail the idle assertion
sram-rates-damaged:
	rm -rf $(RATES_DIR)/damaged
	mkdir -p $(RATES_DIR)/damaged
	sed 's/\.ce_in(enable \& ~hold)/.ce_in(enable)/' rtl/gmd_sram_256x64.sv > $(RATES_DIR)/damaged/gmd_sram_256x64.sv
	! cmp -s rtl/gmd_sram_256x64.sv $(RATES_DIR)/damaged/gmd_sram_256x64.sv
	sed 's#rtl/gmd_sram_256x64.sv#$(RATES_DIR)/damaged/gmd_sram_256x64.sv#' $(DESIGN_JSON) > $(RATES_DIR)/damaged/design.json
	if DESIGN_JSON=$(RATES_DIR)/damaged/design.json $(SRAM_RATES) $(RATES_DIR)/damaged shift; then \
	  echo "the idle assertion passed with ungated enables"; exit 1; \
	fi
	grep -m 3 'shift window' $(RATES_DIR)/damaged/shift.log

# SRAM views for sign-off, without the kit's placeholder energy tables
SRAM_VIEWS = build/views/fakeram_256x64.lib build/views/fakeram7_2048x39.lib

build/views/%.lib: scripts/sram_power_view.py
	mkdir -p $(@D)
	$(PYTHON) scripts/sram_power_view.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

sram-views: $(SRAM_VIEWS)

# sign-off
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench: $(SRAM_VIEWS)
	signoff run $(CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_ci

EARLY_DESIGN ?= $(firstword $(wildcard $(BUILD)/flow/place/$(TOP).def) $(NETLIST))

early: $(EARLY_DESIGN) $(SRAM_VIEWS)
	signoff run $(CONFIG) -j $(THREADS) --early $(EARLY_DESIGN)

# four-state run from an unknown start: no control output may stay unknown after reset
xcheck:
	$(XCHECK)

# the model's warp against cases worked through AV1's block warp process
warp-cases:
	$(PYTHON) tests/warp_cases.py

# the queue's assertions from an unknown start, and one of them firing on a bad pop after reset
fifo-check:
	$(FIFO_CHECK)

# every bench run in the four-state simulator
bench-sim:
	$(BENCH_SIM)

# the command first, then the project's own checks, and every failure counts
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
signoff: flow $(SRAM_VIEWS)
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(CONFIG) -D workload=shift --only power,ir -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_shift || status=1; \
	for check in xcheck check-floorplan check-clocks check-cells spare-cells scan-shift trace-clocks; do $(MAKE) $$check || status=1; done; \
	exit $$status

# the two configurations side by side, each step a fresh make, so that it sees the files of the
# step before; both blocks then read back their hand-off views, sharing six jobs, and are checked
# together as one library
ci:
	$(MAKE) warp-cases
	$(MAKE) fifo-check
	$(MAKE) sram-views
	$(MAKE) -j 2 ci-released ci-derivative
	$(MAKE) -j 6 check-handoff x4-check-handoff
	$(MAKE) -j 2 check-library

ci-released:
	$(MAKE) ci-configuration

ci-derivative:
	$(MAKE) NAME=kochab_gmd_x4 ci-configuration

ci-configuration:
	$(MAKE) bench
	$(MAKE) bench-sim
	$(MAKE) flow
	$(MAKE) check-power-sources
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) spare-cells

# the four-lane derivative's targets, each run in its own build folder
x4-%: FORCE
	$(MAKE) NAME=kochab_gmd_x4 $*

FORCE:
