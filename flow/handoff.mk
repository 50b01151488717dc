# views for integration
HANDOFF_FROM ?= $(FINAL_DIR)
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast
# the views carry the configuration's name, so that both blocks can sit in one library
HANDOFF_NAME ?= $(NAME)
HANDOFF_COPIES = $(HANDOFF_NAME).gds $(HANDOFF_NAME).chains $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib $(HANDOFF_NAME)_$(corner).spef)
HANDOFF_WRITTEN = $(HANDOFF_NAME).lef $(HANDOFF_NAME).bumps $(HANDOFF_NAME).v
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN) $(HANDOFF_SDC) $(HANDOFF_NAME).spares)

.PHONY: handoff check-handoff check-handoff-damaged pin-table chain-reference

handoff: $(HANDOFF_VIEWS)

# the final stage writes the database, timing models and parasitics along with its DEF
ifeq ($(abspath $(HANDOFF_FROM)),$(abspath $(FINAL_DIR)))
$(addprefix $(FINAL_DIR)/$(TOP),.odb $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)): $(FINAL_DIR)/$(TOP).def
endif

# the chain file names no block
$(HANDOFF_DIR)/$(HANDOFF_NAME).chains: $(HANDOFF_FROM)/$(TOP).chains
	@mkdir -p $(@D)
	cp $< $@

ifeq ($(HANDOFF_NAME),$(TOP))
$(addprefix $(HANDOFF_DIR)/,$(filter-out %.chains,$(HANDOFF_COPIES))): $(HANDOFF_DIR)/%: $(HANDOFF_FROM)/%
	@mkdir -p $(@D)
	cp $< $@
else
# The final stage names its views after the top module, and its scripts are inputs of the layout,
# so the renamed views are copies. Each rename must change exactly the lines that name the block.
$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_FROM)/$(TOP)_%.lib
	@mkdir -p $(@D)
	sed -e 's/^library ($(TOP)_$*) {$$/library ($(HANDOFF_NAME)_$*) {/' \
	  -e 's/^  cell ("$(TOP)") {$$/  cell ("$(HANDOFF_NAME)") {/' $< > $@.new
	test $$(grep -c -e '^library ($(HANDOFF_NAME)_$*) {$$' -e '^  cell ("$(HANDOFF_NAME)") {$$' $@.new) = 2
	mv $@.new $@

$(HANDOFF_DIR)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_FROM)/$(TOP)_%.spef
	@mkdir -p $(@D)
	sed '1,20s/^\*DESIGN "$(TOP)"$$/*DESIGN "$(HANDOFF_NAME)"/' $< > $@.new
	head -20 $@.new | grep -q '^\*DESIGN "$(HANDOFF_NAME)"$$'
	mv $@.new $@

# the top cell, and the cells that the merge made from the DEF's vias, which take the block's prefix
$(HANDOFF_DIR)/$(HANDOFF_NAME).gds: $(HANDOFF_FROM)/$(TOP).gds flow/handoff_gds.py
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(KLAYOUT) -zz -rd gds=$< -rd design=$(HANDOFF_NAME) -rd prefix=$(HANDOFF_NAME)_ -rd cell_gds="$(CELL_GDS)" \
	  -rd out_file=$@ -r flow/handoff_gds.py > $(HANDOFF_LOGS)/gds.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/gds.log
endif

# run-time copies of the kit's sequential libraries
# OpenSTA passes no clock edge through an ICG whose enable or test enable is held at 1, which leaves
# the registers behind the held-open gates untimed. The copies drop that condition from the gate arcs.
HANDOFF_LIBS = $(HANDOFF_DIR)/liberty
SEQ_COPIES = $(foreach flavor,R L SL,$(foreach process,SS FF,$(HANDOFF_LIBS)/asap7sc7p5t_SEQ_$(flavor)VT_$(process)_nldm_220123.lib))

$(SEQ_COPIES): $(HANDOFF_LIBS)/%: $(PLATFORM_DIR)/lib/NLDM/%
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@
	! cmp -s $< $@

# clock references and port slack with the sign-off constraints, one mode and corner a session
# each session runs on one thread, so that make -j can run them side by side
HANDOFF_REFERENCES = $(HANDOFF_DIR)/references
REFERENCE_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REFERENCES)/$(mode)_$(corner).tsv))

$(REFERENCE_FILES): $(HANDOFF_REFERENCES)/%.tsv: $(HANDOFF_FROM)/$(TOP).def $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FROM)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)_$(mode).sdc) $(SEQ_COPIES) flow/handoff_references.tcl flow/port_slack.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=1 SEQ_LIB_DIR=$(HANDOFF_LIBS) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_REFERENCES=$@ \
	  $(OPENROAD) -exit -no_splash -threads 1 flow/handoff_references.tcl > $(HANDOFF_LOGS)/references_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/references_$*.log; rm -f $@; exit 1; }

# plain constraints for each mode and corner, with the clock references written out
TCLSH ?= tclsh

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC)): $(HANDOFF_DIR)/$(HANDOFF_NAME)_%.sdc: $(HANDOFF_REFERENCES)/%.tsv flow/handoff_sdc.tcl
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_REFERENCES=$< \
	  HANDOFF_LAYOUT="$(HANDOFF_FROM)/$(TOP).def (sha256 $$(sha256sum $(HANDOFF_FROM)/$(TOP).def | cut -c1-16))" HANDOFF_SDC=$@ \
	  $(TCLSH) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; exit 1; }

# abstract with the M8 and M9 straps as supply pins, bump sites, and the netlist with supplies
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_WRITTEN)) &: $(HANDOFF_FROM)/$(TOP).odb flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(HANDOFF_NAME) $(PNR) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views.log; rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_WRITTEN)); exit 1; }

# spare cells as placed, for metal-only changes
$(HANDOFF_DIR)/$(HANDOFF_NAME).spares: $(HANDOFF_FROM)/$(TOP).odb flow/handoff_spares.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_SPARES=$@ $(PNR_SINGLE) flow/handoff_spares.tcl > $(HANDOFF_LOGS)/spares.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/spares.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/spares.log

# the pin table of the documents, generated from the abstract
PIN_TABLE ?= doc/pins.rst
PIN_TABLE_TARGET ?= pin-table

pin-table: $(HANDOFF_DIR)/$(HANDOFF_NAME).lef scripts/handoff_pins.py
	$(PYTHON) scripts/handoff_pins.py $< $(PIN_TABLE) "make $(PIN_TABLE_TARGET)"

# read-backs
# a read-back fails on its tool's exit status and on any warning or error in its log, so the
# scripts suppress the kit's own known messages by number
READBACK_DIR ?= $(HANDOFF_DIR)
READBACK_LOGS = $(READBACK_DIR)/logs
READBACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=$(THREADS) SEQ_LIB_DIR=$(HANDOFF_LIBS) \
  READBACK_DESIGN=$(HANDOFF_NAME) READBACK_NETLIST=$(READBACK_DIR)/$(HANDOFF_NAME).v
READBACK_CHECKS = check-handoff-lef check-handoff-gds check-handoff-pins check-handoff-corners check-handoff-spares \
  check-handoff-chains $(addprefix check-handoff-lib-,$(HANDOFF_CORNERS)) $(addprefix check-handoff-sdc-,$(HANDOFF_MODES))

.PHONY: $(READBACK_CHECKS)

define readback
	@mkdir -p $(READBACK_LOGS)
	$(2) > $(READBACK_LOGS)/$(1).log 2>&1 || { tail -20 $(READBACK_LOGS)/$(1).log; exit 1; }
	! grep -E 'Warning|Error|WARNING|ERROR' $(READBACK_LOGS)/$(1).log
	@tail -1 $(READBACK_LOGS)/$(1).log
endef

check-handoff: $(READBACK_CHECKS)

$(READBACK_CHECKS): handoff

# abstract and netlist linked with the kit's LEF views
check-handoff-lef:
	$(call readback,lef,$(READBACK_ENV) READBACK_KIT_LEFS="$(LAYOUT_LEFS)" READBACK_LEF=$(READBACK_DIR)/$(HANDOFF_NAME).lef \
	  $(OPENROAD) -exit -no_splash flow/readback_abstract.tcl)

# timing models against the netlist's ports
$(addprefix check-handoff-lib-,$(HANDOFF_CORNERS)): check-handoff-lib-%:
	$(call readback,lib_$*,$(READBACK_ENV) READBACK_LIBERTY=$(READBACK_DIR)/$(HANDOFF_NAME)_$*.lib $(STA) flow/readback_liberty.tcl)

# the fast model's delay arcs below the slow model's, so that neither model was written with the
# other corner's delays loaded
check-handoff-corners:
	$(call readback,corners,$(PYTHON) scripts/view_corners.py $(READBACK_DIR)/$(HANDOFF_NAME)_slow.lib $(READBACK_DIR)/$(HANDOFF_NAME)_fast.lib)

# constraints of each mode on the netlist and parasitics of each corner, sourcing nothing, and
# port slack against the same layout timed with the sign-off constraints

$(addprefix check-handoff-sdc-,$(HANDOFF_MODES)): check-handoff-sdc-%:
	$(call readback,sdc_$*_slow,$(READBACK_ENV) READBACK_SDC=$(READBACK_DIR)/$(HANDOFF_NAME)_$*_slow.sdc READBACK_CORNER=slow READBACK_SPEF=$(READBACK_DIR)/$(HANDOFF_NAME)_slow.spef \
	  READBACK_SIGNOFF=$(HANDOFF_REFERENCES)/$*_slow.tsv $(STA) flow/readback_sdc.tcl)
	$(call readback,sdc_$*_fast,$(READBACK_ENV) READBACK_SDC=$(READBACK_DIR)/$(HANDOFF_NAME)_$*_fast.sdc READBACK_CORNER=fast READBACK_SPEF=$(READBACK_DIR)/$(HANDOFF_NAME)_fast.spef \
	  READBACK_SIGNOFF=$(HANDOFF_REFERENCES)/$*_fast.tsv $(STA) flow/readback_sdc.tcl)
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_LOGS)/sdc_$*_$(corner).log) | grep -E '^(group|ing|egr|scan) '

# layout against the abstract
check-handoff-gds:
	$(call readback,gds,$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(HANDOFF_NAME) \
	  -rd gds=$(READBACK_DIR)/$(HANDOFF_NAME).gds -rd lef=$(READBACK_DIR)/$(HANDOFF_NAME).lef -r flow/readback_gds.py)

# the committed pin table against the abstract
check-handoff-pins:
	@mkdir -p $(READBACK_LOGS)
	$(PYTHON) scripts/handoff_pins.py $(READBACK_DIR)/$(HANDOFF_NAME).lef $(READBACK_LOGS)/pins.rst "make $(PIN_TABLE_TARGET)"
	diff -u $(PIN_TABLE) $(READBACK_LOGS)/pins.rst

# the spare-cell list against the layout
check-handoff-spares:
	$(call readback,spares,READBACK_KIT_LEFS="$(LAYOUT_LEFS)" READBACK_LAYOUT=$(HANDOFF_FROM)/$(TOP).def \
	  READBACK_SPARES=$(READBACK_DIR)/$(HANDOFF_NAME).spares $(OPENROAD) -exit -no_splash flow/readback_spares.tcl)

# what moved in the chains since release 2.0, against a digest of its chain file, because patterns
# made from that file hold only for chains whose members, order and inversion are unchanged
CHAIN_RELEASE = 2.0
CHAIN_REFERENCE = runs/chains/$(HANDOFF_NAME)_$(CHAIN_RELEASE).tsv

check-handoff-chains:
	@mkdir -p $(READBACK_LOGS)
	$(PYTHON) flow/readback_chains.py compare $(READBACK_DIR)/$(HANDOFF_NAME).chains $(CHAIN_REFERENCE) 2>&1 | tee $(READBACK_LOGS)/chains.log

# the digest of a released chain file, written once at its release
chain-reference: $(HANDOFF_FROM)/$(TOP).chains flow/readback_chains.py
	layout=$$(sha256sum $(HANDOFF_FROM)/$(TOP).def | cut -c1-12); \
	$(PYTHON) flow/readback_chains.py digest $< "$(HANDOFF_NAME).chains of release $(CHAIN_RELEASE), routed DEF sha256 $$layout" > $(CHAIN_REFERENCE)

# every read-back must fail on a copy of the views with one of them damaged
DAMAGED_DIR = $(HANDOFF_DIR)/damaged
VIEW = $(HANDOFF_DIR)/$(HANDOFF_NAME)

# the other block's name, which no view of this one may carry
OTHER_NAME = $(if $(filter $(TOP),$(HANDOFF_NAME)),kochab_gmd_x4,$(TOP))

check-handoff-damaged: handoff
	rm -rf $(DAMAGED_DIR)
	for damage in lef module lib corners sdc delay spef gds spares chains; do \
	  mkdir -p $(DAMAGED_DIR)/$$damage; ln -s $(abspath $(HANDOFF_VIEWS)) $(DAMAGED_DIR)/$$damage/; \
	done
	rm $(DAMAGED_DIR)/lef/$(HANDOFF_NAME).lef
	sed '/^  PIN scan_out\[3\]$$/,/^  END scan_out\[3\]$$/d' $(VIEW).lef > $(DAMAGED_DIR)/lef/$(HANDOFF_NAME).lef
	! cmp -s $(VIEW).lef $(DAMAGED_DIR)/lef/$(HANDOFF_NAME).lef
	rm $(DAMAGED_DIR)/module/$(HANDOFF_NAME).v
	sed '1s/^module $(HANDOFF_NAME) (/module $(OTHER_NAME) (/' $(VIEW).v > $(DAMAGED_DIR)/module/$(HANDOFF_NAME).v
	! cmp -s $(VIEW).v $(DAMAGED_DIR)/module/$(HANDOFF_NAME).v
	rm $(DAMAGED_DIR)/lib/$(HANDOFF_NAME)_slow.lib
	sed 's/pin("egr_ready")/pin("egr_readx")/' $(VIEW)_slow.lib > $(DAMAGED_DIR)/lib/$(HANDOFF_NAME)_slow.lib
	! cmp -s $(VIEW)_slow.lib $(DAMAGED_DIR)/lib/$(HANDOFF_NAME)_slow.lib
	rm $(DAMAGED_DIR)/corners/$(HANDOFF_NAME)_fast.lib
	sed 's/^library ($(HANDOFF_NAME)_slow)/library ($(HANDOFF_NAME)_fast)/' $(VIEW)_slow.lib > $(DAMAGED_DIR)/corners/$(HANDOFF_NAME)_fast.lib
	! cmp -s $(VIEW)_fast.lib $(DAMAGED_DIR)/corners/$(HANDOFF_NAME)_fast.lib
	rm $(DAMAGED_DIR)/sdc/$(HANDOFF_NAME)_func_slow.sdc
	sed 's/{ing_valid ing_first/{ing_valdi ing_first/' $(VIEW)_func_slow.sdc > $(DAMAGED_DIR)/sdc/$(HANDOFF_NAME)_func_slow.sdc
	! cmp -s $(VIEW)_func_slow.sdc $(DAMAGED_DIR)/sdc/$(HANDOFF_NAME)_func_slow.sdc
	rm $(DAMAGED_DIR)/delay/$(HANDOFF_NAME)_func_slow.sdc
	sed 's/-max 270 $$ingress_inputs$$/-max 370 $$ingress_inputs/' $(VIEW)_func_slow.sdc > $(DAMAGED_DIR)/delay/$(HANDOFF_NAME)_func_slow.sdc
	! cmp -s $(VIEW)_func_slow.sdc $(DAMAGED_DIR)/delay/$(HANDOFF_NAME)_func_slow.sdc
	rm $(DAMAGED_DIR)/spef/$(HANDOFF_NAME)_slow.spef
	sed '1,20s/^\*DESIGN .*/*DESIGN "$(OTHER_NAME)"/' $(VIEW)_slow.spef > $(DAMAGED_DIR)/spef/$(HANDOFF_NAME)_slow.spef
	! cmp -s $(VIEW)_slow.spef $(DAMAGED_DIR)/spef/$(HANDOFF_NAME)_slow.spef
	rm $(DAMAGED_DIR)/spares/$(HANDOFF_NAME).spares
	awk -F '\t' -v OFS='\t' '!/^#/ && !done { $$3 += 1; done = 1 } 1' $(VIEW).spares > $(DAMAGED_DIR)/spares/$(HANDOFF_NAME).spares
	! cmp -s $(VIEW).spares $(DAMAGED_DIR)/spares/$(HANDOFF_NAME).spares
	rm $(DAMAGED_DIR)/chains/$(HANDOFF_NAME).chains
	sed '0,/^cell /{/^cell /d}' $(VIEW).chains > $(DAMAGED_DIR)/chains/$(HANDOFF_NAME).chains
	! cmp -s $(VIEW).chains $(DAMAGED_DIR)/chains/$(HANDOFF_NAME).chains
	rm $(DAMAGED_DIR)/gds/$(HANDOFF_NAME).gds
	$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds=$(VIEW).gds \
	  -rd out_file=$(DAMAGED_DIR)/gds/$(HANDOFF_NAME).gds -r flow/readback_shift_outline.py
	# the views are built by now, so the inner runs leave them as they stand
	status=0; \
	for run in lef:lef lef:pins module:lef lib:lib-slow corners:corners sdc:sdc-func delay:sdc-func spef:sdc-func gds:gds \
	    spares:spares chains:chains; do \
	  damage=$${run%%:*}; check=check-handoff-$${run#*:}; \
	  if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o handoff $$check READBACK_DIR=$(DAMAGED_DIR)/$$damage \
	      > $(DAMAGED_DIR)/$$damage/$$check.out 2>&1; then \
	    echo "$$check passed on the damaged $$damage view"; status=1; \
	  else \
	    echo "$$check failed on the damaged $$damage view, as it must:"; \
	    grep -v -E '^make|^$$' $(DAMAGED_DIR)/$$damage/$$check.out | tail -5 | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$status

# both blocks in one library, from the hand-off folders of make handoff and make x4-handoff as they
# stand: no GDS cell, macro, timing library or timing cell may be defined differently by the two
LIBRARY_DIR = build/library
LIBRARY_BLOCKS = build/handoff/kochab_gmd build/x4/handoff/kochab_gmd_x4
LIBRARY_TECH_LEF = $(firstword $(LAYOUT_LEFS))

.PHONY: check-library check-library-gds check-library-timing check-library-damaged

check-library: check-library-gds check-library-timing

check-library-gds check-library-timing: READBACK_LOGS = $(LIBRARY_DIR)/logs

check-library-gds:
	ls $(addsuffix .gds,$(LIBRARY_BLOCKS)) > /dev/null
	$(call readback,gds,$(KLAYOUT) -zz -rd blocks="$(LIBRARY_BLOCKS)" -r flow/library_gds.py)

check-library-timing:
	ls $(foreach block,$(LIBRARY_BLOCKS),$(block).lef $(block)_slow.lib $(block)_fast.lib) > /dev/null
	$(call readback,timing,LIBRARY_TECH_LEF=$(LIBRARY_TECH_LEF) LIBRARY_BLOCKS="$(LIBRARY_BLOCKS)" \
	  $(OPENROAD) -exit -no_splash flow/library_timing.tcl)

# The joint check must fail on the derivative's views under the old name, as the final stage writes
# them, and on its GDS renamed but with the merge's cells left under their own names.
LIBRARY_DAMAGED = $(LIBRARY_DIR)/damaged
LIBRARY_RELEASED = $(firstword $(LIBRARY_BLOCKS))
LIBRARY_DERIVATIVE = $(lastword $(LIBRARY_BLOCKS))
DERIVATIVE_FINAL = build/x4/final

check-library-damaged:
	rm -rf $(LIBRARY_DAMAGED)
	mkdir -p $(LIBRARY_DAMAGED)/unrenamed $(LIBRARY_DAMAGED)/vias
	ln -s $(abspath $(addprefix $(DERIVATIVE_FINAL)/$(TOP),.gds _slow.lib _fast.lib)) $(LIBRARY_DAMAGED)/unrenamed/
	sed -e 's/^MACRO $(notdir $(LIBRARY_DERIVATIVE))$$/MACRO $(TOP)/' -e 's/^  FOREIGN $(notdir $(LIBRARY_DERIVATIVE)) /  FOREIGN $(TOP) /' \
	  -e 's/^END $(notdir $(LIBRARY_DERIVATIVE))$$/END $(TOP)/' $(LIBRARY_DERIVATIVE).lef > $(LIBRARY_DAMAGED)/unrenamed/$(TOP).lef
	grep -q '^MACRO $(TOP)$$' $(LIBRARY_DAMAGED)/unrenamed/$(TOP).lef
	$(KLAYOUT) -zz -rd gds=$(DERIVATIVE_FINAL)/$(TOP).gds -rd design=$(notdir $(LIBRARY_DERIVATIVE)) -rd prefix= \
	  -rd cell_gds="$(CELL_GDS)" -rd out_file=$(LIBRARY_DAMAGED)/vias/$(notdir $(LIBRARY_DERIVATIVE)).gds -r flow/handoff_gds.py
	status=0; \
	for run in unrenamed/$(TOP):gds unrenamed/$(TOP):timing vias/$(notdir $(LIBRARY_DERIVATIVE)):gds; do \
	  block=$(LIBRARY_DAMAGED)/$${run%%:*}; check=check-library-$${run#*:}; \
	  if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check LIBRARY_BLOCKS="$(LIBRARY_RELEASED) $$block" \
	      LIBRARY_DIR=$$(dirname $$block) > $$block.$$check.out 2>&1; then \
	    echo "$$check passed with $$block"; status=1; \
	  else \
	    echo "$$check failed with $$block, as it must:"; \
	    grep -v -E '^make|^$$' $$block.$$check.out | tail -5 | sed 's/^/  /'; \
	  fi; \
	done; \
	exit $$status

# shift timing at the scan ports for the test controller, one corner a session
SCAN_TIMES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/scan_times_$(corner).txt)

$(SCAN_TIMES): $(HANDOFF_DIR)/scan_times_%.txt: $(HANDOFF_FROM)/$(TOP).def $(HANDOFF_FROM)/$(TOP)_%.spef constraints/$(TOP)_shift.sdc \
  $(SEQ_COPIES) scripts/scan_port_times.tcl flow/handoff_references.tcl flow/settings.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=1 SEQ_LIB_DIR=$(HANDOFF_LIBS) LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_MODE=shift HANDOFF_CORNER=$* HANDOFF_REFERENCES=$(HANDOFF_DIR)/scan_times_$*.references \
	  SCAN_TIMES=$@ $(OPENROAD) -exit -no_splash -threads 1 scripts/scan_port_times.tcl > $(HANDOFF_LOGS)/scan_times_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/scan_times_$*.log; rm -f $@; exit 1; }

.PHONY: scan-port-times
scan-port-times: $(SCAN_TIMES)
	cat $^
