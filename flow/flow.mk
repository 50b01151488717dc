FLOW_DIR = $(BUILD)/flow
FINAL_DIR = $(BUILD)/final
# the simulation of the chains may use fewer threads than the layout, whose results follow THREADS
SIM_THREADS ?= 4
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VIEW_SDC = constraints/$(TOP)_func.sdc
OPENROAD ?= openroad
KLAYOUT ?= klayout

# the stage that the final stage takes
FINAL_FROM ?= hold

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) FINAL_DIR=$(FINAL_DIR) \
  THREADS=$(THREADS) NETLIST=$(NETLIST) FLOW_SDC=$(FLOW_SDC) FINAL_FROM=$(FINAL_FROM) OPENROAD=$(OPENROAD)

# runs each script of a stage on the checkpoint of the one before, with its own log; a stage
# that fails after writing its checkpoint loses it, so that the next make runs it again
define run_scripts
	@mkdir -p $(FLOW_DIR)/logs
	for script in $(1); do \
	  $(FLOW_ENV) $(2) $(PNR) flow/$${script}.tcl > $(FLOW_DIR)/logs/$${script}$(3).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$${script}$(3).log; rm -f $@; exit 1; }; \
	done
endef

# an SDC line that matches nothing
define check_constraints
	! grep -E 'STA-036[0-9]|STA-0473' $(FLOW_DIR)/logs/$(1).log || { rm -f $@; exit 1; }
endef

# floorplan, scan flops and grid
$(FLOW_DIR)/floorplan.sha256: STAMP_INPUTS = $(NETLIST) $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl
$(FLOW_DIR)/floorplan.sha256: STAMP_WORDS = $(PNR) $(PLATFORM_DIR)
$(FLOW_DIR)/floorplan.sha256: $(NETLIST) FORCE
	$(STAMP)

$(FLOW_DIR)/pdn/$(TOP).odb: $(FLOW_DIR)/floorplan.sha256
	$(call run_scripts,floorplan scan_insert pdn)
	$(call check_constraints,floorplan)

# spare islands, placement, scan chains, repair and early power grid check
$(FLOW_DIR)/place.sha256: STAMP_INPUTS = $(FLOW_DIR)/pdn/$(TOP).odb $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/spare_cells.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_repair.tcl flow/ir_early.tcl
$(FLOW_DIR)/place.sha256: STAMP_WORDS = $(PNR) $(PLATFORM_DIR)
$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/pdn/$(TOP).odb FORCE
	$(STAMP)

$(FLOW_DIR)/place/$(TOP).odb: $(FLOW_DIR)/place.sha256
	$(call run_scripts,spare_cells place scan_stitch place_repair)
	$(call run_scripts,ir_early,IR_STAGE=place,_place)
	$(call check_constraints,place_repair)

# clock tree
$(FLOW_DIR)/cts.sha256: STAMP_INPUTS = $(FLOW_DIR)/place/$(TOP).odb $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/cts.tcl flow/macro_clock.tcl flow/ir_early.tcl
$(FLOW_DIR)/cts.sha256: STAMP_WORDS = $(PNR) $(PLATFORM_DIR)
$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/place/$(TOP).odb FORCE
	$(STAMP)

$(FLOW_DIR)/cts/$(TOP).odb: $(FLOW_DIR)/cts.sha256
	$(call run_scripts,cts)
	$(call run_scripts,ir_early,IR_STAGE=cts,_cts)

# routing
$(FLOW_DIR)/route.sha256: STAMP_INPUTS = $(FLOW_DIR)/cts/$(TOP).odb $(FLOW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/route.tcl
$(FLOW_DIR)/route.sha256: STAMP_WORDS = $(PNR) $(PLATFORM_DIR)
$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/cts/$(TOP).odb FORCE
	$(STAMP)

$(FLOW_DIR)/route/$(TOP).odb: $(FLOW_DIR)/route.sha256
	$(call run_scripts,route)

# routed repair
$(FLOW_DIR)/eco.sha256: STAMP_INPUTS = $(FLOW_DIR)/route/$(TOP).odb $(FLOW_SDC) $(wildcard tb/pending) flow/settings.tcl $(FLOW_SETTINGS) flow/eco.tcl flow/extract.tcl
$(FLOW_DIR)/eco.sha256: STAMP_WORDS = $(PNR) $(PLATFORM_DIR) $(OPENROAD)
$(FLOW_DIR)/eco.sha256: $(FLOW_DIR)/route/$(TOP).odb FORCE
	$(STAMP)

$(FLOW_DIR)/eco/$(TOP).odb: $(FLOW_DIR)/eco.sha256
	$(call run_scripts,eco)

# hold recovery
# the trace of every hold buffer in each mode at each corner on the routed repair, the removal of
# those whose endpoints keep the margin without them, and a repair in each mode's own constraints
HOLD_MODES = func capture shift
HOLD_SDC = $(foreach mode,$(HOLD_MODES),constraints/$(TOP)_$(mode).sdc)

$(FLOW_DIR)/hold.sha256: STAMP_INPUTS = $(FLOW_DIR)/eco/$(TOP).odb $(HOLD_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/hold_trim.tcl flow/hold_repair.tcl flow/extract.tcl scripts/trace_hold.tcl
$(FLOW_DIR)/hold.sha256: STAMP_WORDS = $(PNR) $(PLATFORM_DIR) $(OPENROAD)
$(FLOW_DIR)/hold.sha256: $(FLOW_DIR)/eco/$(TOP).odb FORCE
	$(STAMP)

$(FLOW_DIR)/hold/$(TOP).odb: $(FLOW_DIR)/hold.sha256
	rm -rf $(FLOW_DIR)/trim
	mkdir -p $(FLOW_DIR)/trim $(FLOW_DIR)/logs
	for mode in $(HOLD_MODES); do \
	  for corner in slow fast; do \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=1 TRACE_SETTINGS=flow/settings.tcl \
	      TRACE_DB=$(FLOW_DIR)/eco/$(TOP).odb TRACE_SPEF=$(FLOW_DIR)/eco/extracted.spef TRACE_CORNER=$$corner \
	      TRACE_MODE=$$mode TRACE_SDC=constraints/$(TOP)_$$mode.sdc TRACE_OUT=$(FLOW_DIR)/trim/hold_$${mode}_$$corner.tsv \
	      $(PNR_SINGLE) scripts/trace_hold.tcl > $(FLOW_DIR)/logs/trim_$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	[ $$status = 0 ] || { tail -n 5 $(FLOW_DIR)/logs/trim_*.log; exit 1; }
	$(call run_scripts,hold_trim)
	$(call run_scripts,hold_repair,HOLD_MODE=func HOLD_FROM=trim,_func)
	$(call run_scripts,hold_repair,HOLD_MODE=capture HOLD_FROM=hold,_capture)
	$(call run_scripts,hold_repair,HOLD_MODE=shift HOLD_FROM=hold,_shift)

# fill, views and layout
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
CELL_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(FLOW_DIR)/final.sha256: STAMP_INPUTS = $(FLOW_DIR)/$(FINAL_FROM)/$(TOP).odb $(VIEW_SDC) flow/settings.tcl $(FLOW_SETTINGS) flow/final.tcl flow/extract.tcl flow/timing_view.tcl flow/gds_merge.py flow/picture.tcl
$(FLOW_DIR)/final.sha256: STAMP_WORDS = $(PNR) $(PLATFORM_DIR) $(KLAYOUT) $(OPENROAD)
$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/$(FINAL_FROM)/$(TOP).odb FORCE
	$(STAMP)

$(FINAL_DIR)/$(TOP).def: $(FLOW_DIR)/final.sha256
	$(call run_scripts,final)
	$(call run_scripts,timing_view,VIEW_CORNER=slow VIEW_SDC=$(VIEW_SDC),_slow)
	$(call run_scripts,timing_view,VIEW_CORNER=fast VIEW_SDC=$(VIEW_SDC),_fast)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$@ PICTURE_PNG=$(FINAL_DIR)/$(TOP).png PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

FLOW_FINAL += $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).png
$(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).lef $(FINAL_DIR)/$(TOP).png: $(FINAL_DIR)/$(TOP).def

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).def flow/gds_merge.py
	$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(TOP) -rd in_def=$< \
	  -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd out_file=$@ \
	  -r flow/gds_merge.py > $(FLOW_DIR)/logs/gds_merge.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds_merge.log; exit 1; }

# the chain file for the test controller comes from chain stitching in the placement stage
$(FINAL_DIR)/$(TOP).chains: $(FLOW_DIR)/place/$(TOP).odb

# stage names
.PHONY: floorplan place cts route eco hold final chains check-floorplan check-clocks check-cells spare-cells spare-cells-damaged spare-picture scan-shift scan-shift-damaged trace-clocks macro-windows-damaged broadcast-slack
floorplan: $(FLOW_DIR)/pdn/$(TOP).odb
place: $(FLOW_DIR)/place/$(TOP).odb
cts: $(FLOW_DIR)/cts/$(TOP).odb
route: $(FLOW_DIR)/route/$(TOP).odb
eco: $(FLOW_DIR)/eco/$(TOP).odb
hold: $(FLOW_DIR)/hold/$(TOP).odb
final: $(FLOW_FINAL)
chains: $(FINAL_DIR)/$(TOP).chains

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_DIR)/place/$(TOP).odb scripts/check_floorplan.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_PLACED_DEF=$(FLOW_DIR)/place/$(TOP).def \
	  CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/$(TOP).def CHECK_CHAINS=$(FINAL_DIR)/$(TOP).chains \
	  CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

# clock skew, insertion delay and utilization by scan group on the final layout
check-clocks: $(FINAL_DIR)/$(TOP).def scripts/check_clocks.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=$(THREADS) CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_FINAL_DB=$(FINAL_DIR)/$(TOP).odb CHECK_SDC=constraints/$(TOP)_func.sdc CHECK_PERIOD_NS=0.667 \
	  $(PNR) scripts/check_clocks.tcl

# SLVT share and hold buffer area on the final layout
check-cells: $(FINAL_DIR)/$(TOP).def scripts/check_cells.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_FINAL_DEF=$(FINAL_DIR)/$(TOP).def $(OPENROAD) -exit -no_splash scripts/check_cells.tcl

# spare cells on the final layout against the flow's plan
SPARE_FROM ?= $(FINAL_DIR)
SPARE_PLAN ?= $(FLOW_DIR)/spare/spare_cells.tsv
SPARE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SPARE_PLAN=$(SPARE_PLAN) SPARE_CHAINS=$(SPARE_FROM)/$(TOP).chains

spare-cells: $(SPARE_FROM)/$(TOP).def scripts/spare_cells.tcl
	$(SPARE_ENV) SPARE_DEF=$< $(OPENROAD) -exit -no_splash scripts/spare_cells.tcl

# the check must fail on a copy of the layout with one spare moved and another's input left open,
# and on one with a spare flip-flop removed, naming each fault
SPARE_DAMAGED = $(BUILD)/spare_damaged

spare-cells-damaged: $(SPARE_FROM)/$(TOP).def scripts/spare_cells.tcl scripts/spare_cells_damage.tcl
	rm -rf $(SPARE_DAMAGED)
	mkdir -p $(SPARE_DAMAGED)
	for damage in moved removed; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) DAMAGE=$$damage DAMAGE_FROM=$< DAMAGE_DIR=$(SPARE_DAMAGED) \
	    $(OPENROAD) -exit -no_splash scripts/spare_cells_damage.tcl > $(SPARE_DAMAGED)/$$damage.damage.log 2>&1 \
	    || { tail -20 $(SPARE_DAMAGED)/$$damage.damage.log; exit 1; }; \
	  if $(SPARE_ENV) SPARE_DEF=$(SPARE_DAMAGED)/$$damage.def $(OPENROAD) -exit -no_splash scripts/spare_cells.tcl \
	      > $(SPARE_DAMAGED)/$$damage.log 2>&1; then \
	    echo "the spare check passed with a spare $$damage"; exit 1; \
	  fi; \
	  while read -r expected; do \
	    grep -F -- "$$expected" $(SPARE_DAMAGED)/$$damage.log || { echo "no fault naming '$$expected'"; exit 1; }; \
	  done < $(SPARE_DAMAGED)/$$damage.expected; \
	done

# the spare islands over the cells and macros of the final layout
spare-picture: $(FINAL_DIR)/$(TOP).def flow/spare_picture.py
	$(KLAYOUT) -zz -rd in_def=$< -rd out_png=$(FINAL_DIR)/$(TOP)_spares.png -rd width_px=1200 \
	  -rd lef_files="$(filter %.lef,$(LAYOUT_LEFS))" -r flow/spare_picture.py

# every chain flushed on the final netlist
scan-shift: $(FINAL_DIR)/$(TOP).v
	PLATFORM_DIR=$(PLATFORM_DIR) tclsh scripts/scan_shift.tcl $< $(FINAL_DIR)/$(TOP).chains $(BUILD)/scan_shift $(SIM_THREADS)

# the flush must fail on a copy of the netlist with one macro enabled in shift
SHIFT_DAMAGED = $(BUILD)/scan_shift_damaged

scan-shift-damaged: $(FINAL_DIR)/$(TOP).v
	mkdir -p $(SHIFT_DAMAGED)
	sed "0,/\.ce_in([^)]*)/s//.ce_in(1'b1)/" $< > $(SHIFT_DAMAGED)/$(TOP).v
	! cmp -s $< $(SHIFT_DAMAGED)/$(TOP).v
	if PLATFORM_DIR=$(PLATFORM_DIR) tclsh scripts/scan_shift.tcl $(SHIFT_DAMAGED)/$(TOP).v $(FINAL_DIR)/$(TOP).chains \
	    $(SHIFT_DAMAGED)/work $(SIM_THREADS) > $(SHIFT_DAMAGED)/run.log 2>&1; then \
	  echo "the flush passed with a macro enabled in shift"; exit 1; \
	fi
	grep -m 2 '^macros:' $(SHIFT_DAMAGED)/run.log

# slack of the fetch's row register, which feeds every lane, and where the lanes lie, on the placed design
broadcast-slack: $(FLOW_DIR)/place/$(TOP).odb scripts/broadcast_slack.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=$(THREADS) TRACE_SETTINGS=flow/settings.tcl FLOW_SDC=$(FLOW_SDC) \
	  $(PNR) scripts/broadcast_slack.tcl 2>&1 | tee $(FLOW_DIR)/reports/broadcast_slack.txt | grep -E '^(row|into|out_of|fetch|lane)'

# what each hold buffer serves, which sinks set each group's skew, and each macro's clock arrival
# and slack, on the final layout
TRACE_DIR = $(BUILD)/trace
hold_setting = $(lastword $(shell sed -n 's/^set $(1) //p' flow/settings.tcl $(FLOW_SETTINGS)))
HOLD_MARGINS = $(call hold_setting,hold_keep_margin) $(call hold_setting,hold_extraction_allowance) $(call hold_setting,hold_macro_allowance)
TRACE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=$(THREADS) TRACE_SETTINGS=flow/settings.tcl \
  TRACE_DB=$(FINAL_DIR)/$(TOP).odb

# each macro's clock window, from its input hold at FF and its writes at SS without the hold
# buffers' delay, against the block's setup bar
WINDOW_MARGINS = $(call hold_setting,hold_keep_margin) $(call hold_setting,hold_macro_allowance)
MACRO_SETUP_BAR = $(call hold_setting,hold_repair_setup_bar)
TRACE_RUN = $(NAME) at commit $(shell git describe --always --dirty 2>/dev/null || echo unknown) \
  (make $(if $(filter-out kochab_gmd,$(NAME)),NAME=$(NAME) )trace-clocks)

trace-clocks: $(FINAL_DIR)/$(TOP).def scripts/trace_skew.tcl scripts/trace_hold.tcl scripts/trace_hold_table.tcl scripts/macro_clocks.tcl \
    scripts/macro_windows.tcl scripts/macro_window_table.tcl
	mkdir -p $(TRACE_DIR)
	for corner in slow fast; do \
	  $(TRACE_ENV) TRACE_CORNER=$$corner TRACE_SDC=constraints/$(TOP)_func.sdc $(PNR) scripts/trace_skew.tcl \
	    > $(TRACE_DIR)/skew_$$corner.log 2>&1 || { tail -20 $(TRACE_DIR)/skew_$$corner.log; exit 1; }; \
	done
	for mode in func capture shift; do \
	  for corner in slow fast; do \
	    $(TRACE_ENV) TRACE_CORNER=$$corner TRACE_MODE=$$mode TRACE_SDC=constraints/$(TOP)_$$mode.sdc \
	      TRACE_OUT=$(TRACE_DIR)/hold_$${mode}_$$corner.tsv $(PNR) scripts/trace_hold.tcl \
	      > $(TRACE_DIR)/hold_$${mode}_$$corner.log 2>&1 || { tail -20 $(TRACE_DIR)/hold_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	for corner in slow fast; do \
	  $(TRACE_ENV) TRACE_CORNER=$$corner TRACE_SDC=constraints/$(TOP)_func.sdc $(PNR) scripts/macro_clocks.tcl \
	    > $(TRACE_DIR)/macros_$$corner.log 2>&1 || { tail -20 $(TRACE_DIR)/macros_$$corner.log; exit 1; }; \
	  grep -E '^(group|macro|u_)' $(TRACE_DIR)/macros_$$corner.log > $(TRACE_DIR)/macros_$$corner.tsv; \
	done
	tclsh scripts/trace_hold_table.tcl $(TRACE_DIR) $(HOLD_MARGINS) | tee $(TRACE_DIR)/hold_table.txt
	for corner in slow fast; do \
	  rm -f $(TRACE_DIR)/windows_$$corner.tsv; \
	  $(TRACE_ENV) TRACE_CORNER=$$corner TRACE_SDC=constraints/$(TOP)_func.sdc TRACE_OUT=$(TRACE_DIR)/windows_$$corner.tsv \
	    $(PNR) scripts/macro_windows.tcl > $(TRACE_DIR)/windows_$$corner.log 2>&1 || { tail -20 $(TRACE_DIR)/windows_$$corner.log; exit 1; }; \
	done
	tclsh scripts/macro_window_table.tcl $(TRACE_DIR)/windows_slow.tsv $(TRACE_DIR)/windows_fast.tsv \
	  $(WINDOW_MARGINS) $(MACRO_SETUP_BAR) "$(TRACE_RUN)" $(TRACE_DIR)/macro_windows.rst

# the window table must refuse a trace with one macro left out
WINDOWS_DAMAGED = $(TRACE_DIR)/windows_damaged

macro-windows-damaged: $(TRACE_DIR)/windows_slow.tsv $(TRACE_DIR)/windows_fast.tsv scripts/macro_window_table.tcl
	mkdir -p $(WINDOWS_DAMAGED)
	tclsh scripts/macro_window_table.tcl $(TRACE_DIR)/windows_slow.tsv $(TRACE_DIR)/windows_fast.tsv \
	  $(WINDOW_MARGINS) $(MACRO_SETUP_BAR) "$(TRACE_RUN)" $(WINDOWS_DAMAGED)/intact.rst
	awk -F '\t' '$$1 == "macro" && $$2 != "name" && !done { done = 1; next } 1' $(TRACE_DIR)/windows_fast.tsv \
	  > $(WINDOWS_DAMAGED)/windows_fast.tsv
	! cmp -s $(TRACE_DIR)/windows_fast.tsv $(WINDOWS_DAMAGED)/windows_fast.tsv
	if tclsh scripts/macro_window_table.tcl $(TRACE_DIR)/windows_slow.tsv $(WINDOWS_DAMAGED)/windows_fast.tsv \
	    $(WINDOW_MARGINS) $(MACRO_SETUP_BAR) "$(TRACE_RUN)" $(WINDOWS_DAMAGED)/damaged.rst > $(WINDOWS_DAMAGED)/run.log 2>&1; then \
	  echo "the window table was written with a macro missing"; exit 1; \
	fi
	cat $(WINDOWS_DAMAGED)/run.log
