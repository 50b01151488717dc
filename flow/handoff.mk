# views for integration
HANDOFF_FROM ?= $(FINAL_DIR)
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast
HANDOFF_COPIES = $(TOP).gds $(TOP).chains $(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
HANDOFF_WRITTEN = $(TOP).lef $(TOP).bumps $(TOP).v
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES) $(HANDOFF_WRITTEN) $(HANDOFF_SDC))

.PHONY: handoff check-handoff check-handoff-damaged pin-table

handoff: $(HANDOFF_VIEWS)

# the final stage writes the database, timing models and parasitics along with its DEF
ifeq ($(abspath $(HANDOFF_FROM)),$(abspath $(FINAL_DIR)))
$(addprefix $(FINAL_DIR)/$(TOP),.odb $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef)): $(FINAL_DIR)/$(TOP).def
endif

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COPIES)): $(HANDOFF_DIR)/%: $(HANDOFF_FROM)/%
	@mkdir -p $(@D)
	cp $< $@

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

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_SDC)): $(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_REFERENCES)/%.tsv flow/handoff_sdc.tcl
	HANDOFF_MODE=$(firstword $(subst _, ,$*)) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_REFERENCES=$< \
	  HANDOFF_LAYOUT="$(HANDOFF_FROM)/$(TOP).def (sha256 $$(sha256sum $(HANDOFF_FROM)/$(TOP).def | cut -c1-16))" HANDOFF_SDC=$@ \
	  $(TCLSH) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; exit 1; }

# abstract with the M8 and M9 straps as supply pins, bump sites, and the netlist with supplies
$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_WRITTEN)) &: $(HANDOFF_FROM)/$(TOP).odb flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_FROM=$(HANDOFF_FROM) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/views.log; rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_WRITTEN)); exit 1; }

# the pin table of the documents, generated from the abstract
pin-table: $(HANDOFF_DIR)/$(TOP).lef scripts/handoff_pins.py
	$(PYTHON) scripts/handoff_pins.py $< doc/pins.rst

# read-backs
# a read-back fails on its tool's exit status and on any warning or error in its log, so the
# scripts suppress the kit's own known messages by number
READBACK_DIR ?= $(HANDOFF_DIR)
READBACK_LOGS = $(READBACK_DIR)/logs
READBACK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_DIR) THREADS=$(THREADS) SEQ_LIB_DIR=$(HANDOFF_LIBS) \
  READBACK_DESIGN=$(TOP) READBACK_NETLIST=$(READBACK_DIR)/$(TOP).v
READBACK_CHECKS = check-handoff-lef check-handoff-gds check-handoff-pins check-handoff-corners \
  $(addprefix check-handoff-lib-,$(HANDOFF_CORNERS)) $(addprefix check-handoff-sdc-,$(HANDOFF_MODES))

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
	$(call readback,lef,$(READBACK_ENV) READBACK_KIT_LEFS="$(LAYOUT_LEFS)" READBACK_LEF=$(READBACK_DIR)/$(TOP).lef \
	  $(OPENROAD) -exit -no_splash flow/readback_abstract.tcl)

# timing models against the netlist's ports
$(addprefix check-handoff-lib-,$(HANDOFF_CORNERS)): check-handoff-lib-%:
	$(call readback,lib_$*,$(READBACK_ENV) READBACK_LIBERTY=$(READBACK_DIR)/$(TOP)_$*.lib $(STA) flow/readback_liberty.tcl)

# the fast model's delay arcs below the slow model's, so that neither model was written with the
# other corner's delays loaded
check-handoff-corners:
	$(call readback,corners,$(PYTHON) scripts/view_corners.py $(READBACK_DIR)/$(TOP)_slow.lib $(READBACK_DIR)/$(TOP)_fast.lib)

# constraints of each mode on the netlist and parasitics of each corner, sourcing nothing, and
# port slack against the same layout timed with the sign-off constraints

$(addprefix check-handoff-sdc-,$(HANDOFF_MODES)): check-handoff-sdc-%:
	$(call readback,sdc_$*_slow,$(READBACK_ENV) READBACK_SDC=$(READBACK_DIR)/$(TOP)_$*_slow.sdc READBACK_CORNER=slow READBACK_SPEF=$(READBACK_DIR)/$(TOP)_slow.spef \
	  READBACK_SIGNOFF=$(HANDOFF_REFERENCES)/$*_slow.tsv $(STA) flow/readback_sdc.tcl)
	$(call readback,sdc_$*_fast,$(READBACK_ENV) READBACK_SDC=$(READBACK_DIR)/$(TOP)_$*_fast.sdc READBACK_CORNER=fast READBACK_SPEF=$(READBACK_DIR)/$(TOP)_fast.spef \
	  READBACK_SIGNOFF=$(HANDOFF_REFERENCES)/$*_fast.tsv $(STA) flow/readback_sdc.tcl)
	@cat $(foreach corner,$(HANDOFF_CORNERS),$(READBACK_LOGS)/sdc_$*_$(corner).log) | grep -E '^(group|ing|egr|scan) '

# layout against the abstract
check-handoff-gds:
	$(call readback,gds,$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd design=$(TOP) \
	  -rd gds=$(READBACK_DIR)/$(TOP).gds -rd lef=$(READBACK_DIR)/$(TOP).lef -r flow/readback_gds.py)

# the committed pin table against the abstract
check-handoff-pins:
	@mkdir -p $(READBACK_LOGS)
	$(PYTHON) scripts/handoff_pins.py $(READBACK_DIR)/$(TOP).lef $(READBACK_LOGS)/pins.rst
	diff -u doc/pins.rst $(READBACK_LOGS)/pins.rst

# every read-back must fail on a copy of the views with one of them damaged
DAMAGED_DIR = $(HANDOFF_DIR)/damaged

check-handoff-damaged: handoff
	rm -rf $(DAMAGED_DIR)
	for damage in lef lib corners sdc delay gds; do \
	  mkdir -p $(DAMAGED_DIR)/$$damage; ln -s $(abspath $(HANDOFF_VIEWS)) $(DAMAGED_DIR)/$$damage/; \
	done
	rm $(DAMAGED_DIR)/lef/$(TOP).lef
	sed '/^  PIN scan_out\[3\]$$/,/^  END scan_out\[3\]$$/d' $(HANDOFF_DIR)/$(TOP).lef > $(DAMAGED_DIR)/lef/$(TOP).lef
	! cmp -s $(HANDOFF_DIR)/$(TOP).lef $(DAMAGED_DIR)/lef/$(TOP).lef
	rm $(DAMAGED_DIR)/lib/$(TOP)_slow.lib
	sed 's/pin("egr_ready")/pin("egr_readx")/' $(HANDOFF_DIR)/$(TOP)_slow.lib > $(DAMAGED_DIR)/lib/$(TOP)_slow.lib
	! cmp -s $(HANDOFF_DIR)/$(TOP)_slow.lib $(DAMAGED_DIR)/lib/$(TOP)_slow.lib
	rm $(DAMAGED_DIR)/corners/$(TOP)_fast.lib
	sed 's/^library ($(TOP)_slow)/library ($(TOP)_fast)/' $(HANDOFF_DIR)/$(TOP)_slow.lib > $(DAMAGED_DIR)/corners/$(TOP)_fast.lib
	! cmp -s $(HANDOFF_DIR)/$(TOP)_fast.lib $(DAMAGED_DIR)/corners/$(TOP)_fast.lib
	rm $(DAMAGED_DIR)/sdc/$(TOP)_func_slow.sdc
	sed 's/{ing_valid ing_first/{ing_valdi ing_first/' $(HANDOFF_DIR)/$(TOP)_func_slow.sdc > $(DAMAGED_DIR)/sdc/$(TOP)_func_slow.sdc
	! cmp -s $(HANDOFF_DIR)/$(TOP)_func_slow.sdc $(DAMAGED_DIR)/sdc/$(TOP)_func_slow.sdc
	rm $(DAMAGED_DIR)/delay/$(TOP)_func_slow.sdc
	sed 's/-max 270 $$ingress_inputs$$/-max 370 $$ingress_inputs/' $(HANDOFF_DIR)/$(TOP)_func_slow.sdc > $(DAMAGED_DIR)/delay/$(TOP)_func_slow.sdc
	! cmp -s $(HANDOFF_DIR)/$(TOP)_func_slow.sdc $(DAMAGED_DIR)/delay/$(TOP)_func_slow.sdc
	rm $(DAMAGED_DIR)/gds/$(TOP).gds
	$(KLAYOUT) -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd gds=$(HANDOFF_DIR)/$(TOP).gds \
	  -rd out_file=$(DAMAGED_DIR)/gds/$(TOP).gds -r flow/readback_shift_outline.py
	# the views are built by now, so the inner runs leave them as they stand
	status=0; \
	for run in lef:lef lef:pins lib:lib-slow corners:corners sdc:sdc-func delay:sdc-func gds:gds; do \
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
