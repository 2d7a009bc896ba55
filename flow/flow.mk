# Implementation flow of dir_slice

FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
FLOW_DIR      := $(BUILD)/flow
VIEWS_DIR     := $(BUILD)/views
LIB_DIR       := $(FLOW_DIR)/lib
LOG_DIR       := $(FLOW_DIR)/logs
REPORTS_DIR   := $(FLOW_DIR)/reports
FLOW_SCRIPTS  := flow/scripts

DESIGN_TOP    := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
DESIGN_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PTT_ENTRIES   ?= 16
# Last round of the detailed router, empty for the router's own bound
# A bounded run leaves a database whose markers show where routing stopped.
DRT_END_ITERATION ?=
CLOCK_PERIOD_PS := 1250

OPENROAD      := openroad -no_init -threads $(THREADS) -exit
FLOW_ENV      := FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) \
                 VIEWS_DIR=$(VIEWS_DIR) LIB_DIR=$(LIB_DIR) REPORTS_DIR=$(REPORTS_DIR) \
                 DESIGN_TOP=$(DESIGN_TOP) THREADS=$(THREADS) FLOW_SCRIPTS=$(FLOW_SCRIPTS)

.PHONY: views libs synth floorplan place cts grt route eco fill final gds layout check-floorplan check-floorplan-cases \
    check-supply check-supply-cases early ci-flow FORCE

# Content stamps
# A stamp is rewritten only when the content of its sources changes, so a stage
# is not redone for a fresh checkout whose files carry new dates.
STAMP_DIR := $(FLOW_DIR)/stamps
define write_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMP_DIR)/views: scripts/make_views.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/synth: design.json $(DESIGN_FILES) $(FLOW_SCRIPTS)/synth.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/floorplan: constraints/dir_slice_func.sdc $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/macros.tcl \
    $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/settings.tcl \
    $(FLOW_SCRIPTS)/load.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/place: $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/scan_procs.tcl scripts/layout_image.py FORCE
	$(write_stamp)

$(STAMP_DIR)/cts: $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/scan_enable.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/clock_trim.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/scan_procs.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/grt: $(FLOW_SCRIPTS)/grt.tcl $(FLOW_SCRIPTS)/scan_enable.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/route: $(FLOW_SCRIPTS)/drt.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/eco: $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_procs.tcl $(FLOW_SCRIPTS)/scan_enable.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/eco_swap.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/fill: $(FLOW_SCRIPTS)/fill.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/final: $(FLOW_SCRIPTS)/final.tcl FORCE
	$(write_stamp)

$(STAMP_DIR)/gds: scripts/layout_image.py FORCE
	$(write_stamp)

$(STAMP_DIR)/supply: scripts/check_supply.tcl $(FLOW_SCRIPTS)/settings.tcl FORCE
	$(write_stamp)

# Views and run-time libraries
views: $(VIEWS_DIR)/fakeregfile_128x64.lib

$(VIEWS_DIR)/fakeregfile_128x64.lib $(VIEWS_DIR)/fakeregfile_128x64.lef &: $(STAMP_DIR)/views
	tclsh scripts/make_views.tcl $(PLATFORM_DIR) $(VIEWS_DIR) fakeregfile_128x64
	touch $(VIEWS_DIR)/fakeregfile_128x64.lib $(VIEWS_DIR)/fakeregfile_128x64.lef

libs: $(LIB_DIR)/.done

$(LIB_DIR)/.done:
	mkdir -p $(LIB_DIR)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_{SS,FF,TT}_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(LIB_DIR)/$$name ;; *) cp $$lib $(LIB_DIR)/$$name ;; esac; \
	done
	touch $@

# Synthesis
synth: $(FLOW_DIR)/1_synth.v

# Rebuild the netlist when the parameters change
$(FLOW_DIR)/synth.params: FORCE
	@mkdir -p $(FLOW_DIR)
	@echo "PTT_ENTRIES=$(PTT_ENTRIES)" | cmp -s - $@ || echo "PTT_ENTRIES=$(PTT_ENTRIES)" > $@

$(FLOW_DIR)/1_synth.v: $(STAMP_DIR)/synth $(FLOW_DIR)/synth.params \
    $(VIEWS_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/.done
	mkdir -p $(LOG_DIR)
	TMPDIR=/tmp $(FLOW_ENV) DESIGN_FILES="$(DESIGN_FILES)" PTT_ENTRIES=$(PTT_ENTRIES) \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) ABC_SCRIPT=$(FLOW_HOME)/scripts/abc_speed.script \
	  SYNTH_NETLIST=$@ yosys -c $(FLOW_SCRIPTS)/synth.tcl -l $(LOG_DIR)/1_synth.log > /dev/null
	@grep "synthesis:" $(LOG_DIR)/1_synth.log

# Floorplan
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMP_DIR)/floorplan $(VIEWS_DIR)/fakeregfile_128x64.lef
	$(FLOW_ENV) SYNTH_NETLIST=$< SDC_FILE=constraints/dir_slice_func.sdc \
	  $(OPENROAD) -log $(LOG_DIR)/2_floorplan.log $(FLOW_SCRIPTS)/floorplan.tcl

# Supply check of the grid and of the placed design
# A report is written only when its check passes. Placement waits for the grid check, which is
# order-only so that a change to the check alone does not make placement run again.
SUPPLY_CHECK = SETTINGS=$(FLOW_SCRIPTS)/settings.tcl DATABASE=$< $(OPENROAD)

$(REPORTS_DIR)/2_floorplan_supply.rpt: $(FLOW_DIR)/2_floorplan.odb $(STAMP_DIR)/supply
	@mkdir -p $(@D); rm -f $@
	STAGE=pdn $(SUPPLY_CHECK) -log $(LOG_DIR)/2_floorplan_supply.log scripts/check_supply.tcl
	grep -q "^supply check: [0-9]* passed, 0 failed" $(LOG_DIR)/2_floorplan_supply.log
	grep "^PASS\|^FAIL\|^supply check:" $(LOG_DIR)/2_floorplan_supply.log > $@

$(REPORTS_DIR)/3_place_supply.rpt: $(FLOW_DIR)/3_place.odb $(STAMP_DIR)/supply
	@mkdir -p $(@D); rm -f $@
	STAGE=place $(SUPPLY_CHECK) -log $(LOG_DIR)/3_place_supply.log scripts/check_supply.tcl
	grep -q "^supply check: [0-9]* passed, 0 failed" $(LOG_DIR)/3_place_supply.log
	grep "^PASS\|^FAIL\|^supply check:" $(LOG_DIR)/3_place_supply.log > $@

check-supply: $(REPORTS_DIR)/2_floorplan_supply.rpt $(REPORTS_DIR)/3_place_supply.rpt

# Placement
place: $(FLOW_DIR)/3_place.odb $(REPORTS_DIR)/3_place_supply.rpt

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMP_DIR)/place | $(REPORTS_DIR)/2_floorplan_supply.rpt
	$(FLOW_ENV) SDC_FILE=constraints/dir_slice_func.sdc \
	  $(OPENROAD) -log $(LOG_DIR)/3_place.log $(FLOW_SCRIPTS)/place.tcl
	klayout -zz -r scripts/layout_image.py -rd def=$(FLOW_DIR)/3_place.def -rd png=$(REPORTS_DIR)/3_place.png \
	  -rd platform=$(PLATFORM_DIR) -rd views=$(VIEWS_DIR)

# Clock tree
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(STAMP_DIR)/cts
	$(FLOW_ENV) SDC_FILE=constraints/dir_slice_func.sdc \
	  $(OPENROAD) -log $(LOG_DIR)/4_cts.log $(FLOW_SCRIPTS)/cts.tcl

# Global routing
grt: $(FLOW_DIR)/5_1_grt.odb

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(STAMP_DIR)/grt
	$(FLOW_ENV) SDC_FILE=constraints/dir_slice_func.sdc \
	  $(OPENROAD) -log $(LOG_DIR)/5_1_grt.log $(FLOW_SCRIPTS)/grt.tcl

# Detailed routing
route: $(FLOW_DIR)/5_2_route.odb

# Reroute when the bound on the router's rounds changes
$(FLOW_DIR)/route.params: FORCE
	@mkdir -p $(FLOW_DIR)
	@echo "DRT_END_ITERATION=$(DRT_END_ITERATION)" | cmp -s - $@ || echo "DRT_END_ITERATION=$(DRT_END_ITERATION)" > $@

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_grt.odb $(STAMP_DIR)/route $(FLOW_DIR)/route.params
	$(FLOW_ENV) DRT_END_ITERATION=$(DRT_END_ITERATION) $(OPENROAD) -log $(LOG_DIR)/5_2_route.log $(FLOW_SCRIPTS)/drt.tcl

# Timing ECO on the routed database
eco: $(FLOW_DIR)/5_3_eco.odb

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_route.odb $(STAMP_DIR)/eco
	$(FLOW_ENV) $(OPENROAD) -log $(LOG_DIR)/5_2_extract.log $(FLOW_SCRIPTS)/extract.tcl
	$(FLOW_ENV) SDC_FILE=constraints/dir_slice_func.sdc DRT_END_ITERATION=$(DRT_END_ITERATION) \
	  $(OPENROAD) -log $(LOG_DIR)/5_3_eco.log $(FLOW_SCRIPTS)/eco.tcl
	$(FLOW_ENV) DRT_END_ITERATION=$(DRT_END_ITERATION) \
	  $(OPENROAD) -log $(LOG_DIR)/5_3_eco_route.log $(FLOW_SCRIPTS)/eco_route.tcl
	$(FLOW_ENV) EXTRACT_STAGE=5_3_eco_route $(OPENROAD) -log $(LOG_DIR)/5_3_extract.log $(FLOW_SCRIPTS)/extract.tcl
	$(FLOW_ENV) SDC_FILE=constraints/dir_slice_func.sdc \
	  $(OPENROAD) -log $(LOG_DIR)/5_3_eco_swap.log $(FLOW_SCRIPTS)/eco_swap.tcl

# Filler cells
fill: $(FLOW_DIR)/5_4_fill.odb

$(FLOW_DIR)/5_4_fill.odb: $(FLOW_DIR)/5_3_eco.odb $(STAMP_DIR)/fill
	$(FLOW_ENV) $(OPENROAD) -log $(LOG_DIR)/5_4_fill.log $(FLOW_SCRIPTS)/fill.tcl

# Final database, netlist, DEF and parasitics
final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef &: \
    $(FLOW_DIR)/5_4_fill.odb $(STAMP_DIR)/final
	$(FLOW_ENV) SDC_FILE=constraints/dir_slice_func.sdc \
	  $(OPENROAD) -log $(LOG_DIR)/6_final.log $(FLOW_SCRIPTS)/final.tcl

# GDS streamed with the platform's layer map
# The fakeregfile has no layout, so its cell is allowed to stay empty.
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/klayout.lyt: $(VIEWS_DIR)/fakeregfile_128x64.lef
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(FLOW_DIR)/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(FLOW_DIR)/klayout_tech.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(VIEWS_DIR)/fakeregfile_128x64.lef \
	  --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt $(STAMP_DIR)/gds
	GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_DIR)/6_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }
	klayout -zz -r scripts/layout_image.py -rd def=$(FLOW_DIR)/6_final.def -rd png=$(REPORTS_DIR)/6_final.png \
	  -rd platform=$(PLATFORM_DIR) -rd views=$(VIEWS_DIR)

# Every layout stage to GDS
layout: gds

# Floorplan and scan check on the placed design
check-floorplan: $(FLOW_DIR)/3_place.odb
	DATABASE=$< SETTINGS=$(FLOW_SCRIPTS)/settings.tcl \
	  $(OPENROAD) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl

# The check must run and fail on each bad case
check-floorplan-cases: $(FLOW_DIR)/3_place.odb
	for case in tests/cases/floorplan_*.tcl; do \
	  log=$(LOG_DIR)/$$(basename $$case .tcl).log; \
	  echo "check-floorplan-cases: $$case must fail"; \
	  if DATABASE=$< SETTINGS=$(FLOW_SCRIPTS)/settings.tcl CASE=$$case \
	    $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-floorplan-cases: $$case passed the check"; exit 1; \
	  fi; \
	  grep -q "^floorplan check: .* [1-9][0-9]* failed" $$log || { echo "check-floorplan-cases: $$case did not run, see $$log"; exit 1; }; \
	  grep "^FAIL" $$log; \
	done

# The supply check must run and fail on each bad case with its own message
# A case named supply_pdn_* is applied to the grid database, supply_place_* to the placed one. The
# cases run side by side on one thread each.
SUPPLY_CASES := $(basename $(notdir $(wildcard tests/cases/supply_*.tcl)))
supply_pdn_bad_macro_pin_expect  := ^FAIL supply/macros: .*u_macro/VDD on no net
supply_pdn_bad_bank_grid_expect  := ^FAIL grid/VDD: .*vias, not connected in one piece
supply_place_bad_cell_pin_expect := ^FAIL supply/cells: .*/VDD on VSS
supply_place_bad_rail_expect     := ^FAIL grid/VSS: .*instance pins, not connected in one piece

check-supply-cases: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@for case in $(SUPPLY_CASES); do \
	  stage=$$(echo $$case | cut -d_ -f2); \
	  database=$(FLOW_DIR)/2_floorplan.odb; test $$stage = pdn || database=$(FLOW_DIR)/3_place.odb; \
	  echo "check-supply-cases: tests/cases/$$case.tcl must fail after $$stage"; \
	  rm -f $(LOG_DIR)/$$case.status; \
	  { SETTINGS=$(FLOW_SCRIPTS)/settings.tcl DATABASE=$$database STAGE=$$stage CASE=tests/cases/$$case.tcl \
	      openroad -no_init -threads 1 -exit scripts/check_supply.tcl > $(LOG_DIR)/$$case.log 2>&1; \
	    echo $$? > $(LOG_DIR)/$$case.status; } & \
	done; wait
	@judge() { \
	  log=$(LOG_DIR)/$$1.log; \
	  if test -z "$$2"; then echo "check-supply-cases: $$1 has no expected message"; return 1; fi; \
	  if test "$$(cat $(LOG_DIR)/$$1.status)" = 0; then echo "check-supply-cases: $$1 passed the check"; return 1; fi; \
	  grep -q "^supply check: .* [1-9][0-9]* failed" $$log && grep -E -q "$$2" $$log || \
	    { echo "check-supply-cases: $$1 failed for another reason, see $$log"; tail -3 $$log; return 1; }; \
	  grep "^case:\|^FAIL" $$log; \
	}; \
	status=0; \
	$(foreach case,$(SUPPLY_CASES),judge $(case) '$($(case)_expect)' || status=1;) \
	exit $$status

# Early sign-off check of the placed design
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/dir_slice.toml --early $< --out $(FLOW_DIR)/early

# Flow as run in CI
ci-flow: place check-supply check-floorplan check-floorplan-cases check-supply-cases early
