# Hand-off views of dir_slice

HANDOFF_DB      ?= $(FLOW_DIR)/6_final.odb
HANDOFF_GDS     ?= $(HANDOFF_DB:.odb=.gds)
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_STAMPS  := $(HANDOFF_DIR)/stamps
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES   := func shift
CLOCK_PORTS     := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
HANDOFF_ENV     := $(FLOW_ENV) DATABASE=$(HANDOFF_DB) CLOCK_PORTS="$(CLOCK_PORTS)"

HANDOFF_LAYOUT  := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.v _pg.v .def .lef)
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(corner)/$(DESIGN_TOP).spef)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(corner)/$(DESIGN_TOP).lib)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)

.PHONY: handoff handoff-netlist handoff-lef handoff-gds handoff-spef handoff-liberty handoff-sdc \
    check-handoff check-handoff-cases

handoff: $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)
handoff-netlist handoff-lef: $(HANDOFF_LAYOUT)
handoff-gds: $(HANDOFF_DIR)/$(DESIGN_TOP).gds
handoff-spef: $(HANDOFF_SPEF)
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-sdc: $(HANDOFF_SDC)

# Content stamps of the view scripts
$(HANDOFF_STAMPS)/layout: $(HANDOFF_SCRIPTS)/layout.tcl $(FLOW_SCRIPTS)/settings.tcl FORCE
	$(write_stamp)

$(HANDOFF_STAMPS)/parasitics: $(HANDOFF_SCRIPTS)/parasitics.tcl $(HANDOFF_SCRIPTS)/libraries.tcl FORCE
	$(write_stamp)

$(HANDOFF_STAMPS)/liberty: $(HANDOFF_SCRIPTS)/liberty.tcl $(HANDOFF_SCRIPTS)/corner.tcl $(HANDOFF_SCRIPTS)/libraries.tcl FORCE
	$(write_stamp)

$(HANDOFF_STAMPS)/sdc: $(HANDOFF_SCRIPTS)/constraints.tcl $(HANDOFF_SCRIPTS)/corner.tcl $(HANDOFF_SCRIPTS)/libraries.tcl FORCE
	$(write_stamp)

# Netlists, DEF and LEF abstract
$(HANDOFF_LAYOUT) &: $(HANDOFF_DB) $(HANDOFF_STAMPS)/layout
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) OUT_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/layout.log $(HANDOFF_SCRIPTS)/layout.tcl > /dev/null
	@grep "^layout:" $(HANDOFF_LOGS)/layout.log

# Layout as streamed by the flow
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Parasitics of each corner
$(HANDOFF_SPEF) &: $(HANDOFF_DB) $(HANDOFF_STAMPS)/parasitics $(LIB_DIR)/.done $(VIEWS_DIR)/fakeregfile_128x64.lib
	mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) OUT_DIR=$(HANDOFF_DIR) CORNERS="$(HANDOFF_CORNERS)" \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/parasitics.log $(HANDOFF_SCRIPTS)/parasitics.tcl > /dev/null
	@grep "^parasitics:" $(HANDOFF_LOGS)/parasitics.log

# Timing model of each corner, in a session of its own
$(HANDOFF_DIR)/%/$(DESIGN_TOP).lib: $(HANDOFF_DIR)/%/$(DESIGN_TOP).spef constraints/$(DESIGN_TOP)_func.sdc \
    $(HANDOFF_STAMPS)/liberty
	$(HANDOFF_ENV) OUT_DIR=$(HANDOFF_DIR)/$* CORNER=$* SPEF_FILE=$< SDC_FILE=constraints/$(DESIGN_TOP)_func.sdc \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/liberty_$*.log $(HANDOFF_SCRIPTS)/liberty.tcl > /dev/null
	@grep "^$*:" $(HANDOFF_LOGS)/liberty_$*.log

# Constraints of each mode, resolved on the layout at the slow corner
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(HANDOFF_DIR)/slow/$(DESIGN_TOP).spef constraints/$(DESIGN_TOP)_%.sdc \
    $(HANDOFF_STAMPS)/sdc
	$(HANDOFF_ENV) MODE=$* CORNER=slow SPEF_FILE=$< SDC_FILE=constraints/$(DESIGN_TOP)_$*.sdc OUT_FILE=$@ \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/sdc_$*.log $(HANDOFF_SCRIPTS)/constraints.tcl > /dev/null
	@grep "^slow:\|^$*:\|^Warning\|WARNING" $(HANDOFF_LOGS)/sdc_$*.log

# Time the block's own netlist and parasitics at each corner, for the model check
$(HANDOFF_DIR)/%/block_check.txt: $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/%/$(DESIGN_TOP).spef
	log=$(HANDOFF_LOGS)/check_block_$*.log; \
	$(FLOW_ENV) CORNER=$* NETLIST=$< SPEF_FILE=$(word 2,$^) FIGURES=$@.new \
	  sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty.tcl > $$log 2>&1; \
	grep "^$* \|^FAIL" $$log; \
	grep -q "^liberty check: $*, 0 failed" $$log || { echo "check-handoff: $* block timing failed or did not run, see $$log"; exit 1; }
	mv $@.new $@

HANDOFF_BLOCK_FIGURES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(corner)/block_check.txt)

# Check the abstract's pins and each timing model
# Each corner's clock-to-output is compared with the corner before it, so the slow corner comes
# first, and every arc with the block's own timing at that corner.
check-handoff: $(HANDOFF_LAYOUT) $(HANDOFF_LIBERTY) $(HANDOFF_BLOCK_FIGURES)
	python3 $(HANDOFF_SCRIPTS)/check_lef_pins.py --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  --def $(HANDOFF_DIR)/$(DESIGN_TOP).def --spec doc/integration.rst
	reference=; for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/check_liberty_$$corner.log; \
	  env CORNER=$$corner LIB_FILE=$(HANDOFF_DIR)/$$corner/$(DESIGN_TOP).lib DESIGN_TOP=$(DESIGN_TOP) \
	    FIGURES=$(HANDOFF_DIR)/$$corner/model_check.txt $${reference:+REFERENCE=$$reference} \
	    BLOCK_FIGURES=$(HANDOFF_DIR)/$$corner/block_check.txt \
	    sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty.tcl > $$log 2>&1; \
	  grep -v "^OpenSTA\|^License\|^This \|^under\|^$$" $$log; \
	  grep -q "^liberty check: $$corner, 0 failed" $$log || { echo "check-handoff: $$corner model failed or did not run, see $$log"; exit 1; }; \
	  reference=$(HANDOFF_DIR)/$$corner/model_check.txt; \
	done

# The checks must run and fail on each bad abstract and model
check-handoff-cases: $(HANDOFF_LAYOUT) $(HANDOFF_LIBERTY) $(HANDOFF_BLOCK_FIGURES)
	for case in tests/cases/lef_*.case; do \
	  log=$(HANDOFF_LOGS)/$$(basename $$case .case).log; \
	  echo "check-handoff-cases: $$case must fail"; \
	  if python3 $(HANDOFF_SCRIPTS)/check_lef_pins.py --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	    --def $(HANDOFF_DIR)/$(DESIGN_TOP).def --spec doc/integration.rst --case $$case > $$log 2>&1; then \
	    echo "check-handoff-cases: $$case passed the check"; exit 1; \
	  fi; \
	  grep -q "could not run" $$log && { echo "check-handoff-cases: $$case did not run, see $$log"; exit 1; }; \
	  grep -q "^lef check: [0-9]* passed, [1-9][0-9]* failed" $$log || { echo "check-handoff-cases: $$case did not run, see $$log"; exit 1; }; \
	  grep "^FAIL" $$log; \
	done
	for case in tests/cases/liberty_*.tcl; do \
	  log=$(HANDOFF_LOGS)/$$(basename $$case .tcl).log; \
	  echo "check-handoff-cases: $$case must fail"; \
	  env CORNER=slow LIB_FILE=$(HANDOFF_DIR)/slow/$(DESIGN_TOP).lib DESIGN_TOP=$(DESIGN_TOP) \
	    FIGURES=$(HANDOFF_LOGS)/case_slow.txt sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty.tcl > $$log 2>&1; \
	  if env CORNER=fast LIB_FILE=$(HANDOFF_DIR)/fast/$(DESIGN_TOP).lib DESIGN_TOP=$(DESIGN_TOP) \
	    FIGURES=$(HANDOFF_LOGS)/case_fast.txt REFERENCE=$(HANDOFF_LOGS)/case_slow.txt CASE=$$case \
	    BLOCK_FIGURES=$(HANDOFF_DIR)/fast/block_check.txt \
	    sta -no_init -exit $(HANDOFF_SCRIPTS)/check_liberty.tcl >> $$log 2>&1; then \
	    echo "check-handoff-cases: $$case passed the check"; exit 1; \
	  fi; \
	  grep -q "^liberty check: fast, [1-9][0-9]* failed" $$log || { echo "check-handoff-cases: $$case did not run, see $$log"; exit 1; }; \
	  grep "^FAIL" $$log; \
	done
