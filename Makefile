# ==========================================================================
# Makefile  Build of polcalock from RTL to routed layout
# ==========================================================================

include tools/tools.mk

OPENROAD ?= openroad
PYTHON   ?= python3

LAYOUT_DIR     := $(BUILD)/layout
LOG_DIR        := $(LAYOUT_DIR)/logs
FINAL          := $(LAYOUT_DIR)/final
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= constraints/func.sdc
export LAYOUT_NETLIST LAYOUT_SDC

FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/layer_rc.tcl flow/extract.tcl $(LAYOUT_HOOKS)
CONSTRAINTS := $(LAYOUT_SDC) $(filter-out $(LAYOUT_SDC),$(wildcard constraints/*.tcl constraints/*.sdc))

.PHONY: layout floorplan scan pdn place stitch dplace cts route timing-report clock-report \
        picture clock-picture check-floorplan check-floorplan-fault clean-layout FORCE

.DEFAULT_GOAL := layout
layout: route

# ==========================================================================
# Stages
# ==========================================================================

# Each stage runs again when the content of its inputs changes, not their
# dates: its hash file is written anew only when the hash differs.
define input_hash
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sed 's/ .*//' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage script, keep its log and print its report and runtime
define run_stage
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	$(LAYOUT_RUN) $(1) > $(LOG_DIR)/$(2).log 2>&1 || { tail -30 $(LOG_DIR)/$(2).log; exit 1; }; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/$(2).log
	@sed -n '/^=== /,$$p' $(LOG_DIR)/$(2).log
	@grep -h "GPL-1019\|GRT-9011" $(LOG_DIR)/$(2).log || true
endef

$(LAYOUT_DIR)/1_floorplan.hash: flow/floorplan.tcl $(FLOW_COMMON) $(LAYOUT_NETLIST) FORCE
	$(input_hash)
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.hash
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_scan.hash: flow/scan_insert.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/2_scan.odb: $(LAYOUT_DIR)/2_scan.hash
	$(call run_stage,flow/scan_insert.tcl,2_scan)

$(LAYOUT_DIR)/3_pdn.hash: flow/pdn.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/2_scan.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/3_pdn.odb: $(LAYOUT_DIR)/3_pdn.hash
	$(call run_stage,flow/pdn.tcl,3_pdn)

$(LAYOUT_DIR)/4_place.hash: flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/3_pdn.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.hash
	$(call run_stage,flow/place.tcl,4_place)

$(LAYOUT_DIR)/5_stitch.hash: flow/scan_stitch.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/4_place.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/5_stitch.odb: $(LAYOUT_DIR)/5_stitch.hash
	$(call run_stage,flow/scan_stitch.tcl,5_stitch)

$(LAYOUT_DIR)/6_detail_place.hash: flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/5_stitch.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/6_detail_place.odb: $(LAYOUT_DIR)/6_detail_place.hash
	$(call run_stage,flow/detail_place.tcl,6_detail_place)

$(LAYOUT_DIR)/7_cts.hash: flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/6_detail_place.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/7_cts.hash
	$(call run_stage,flow/cts.tcl,7_cts)

$(LAYOUT_DIR)/8_route.hash: flow/route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/7_cts.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/8_route.hash
	$(call run_stage,flow/route.tcl,8_route)

# Files that a stage writes beside its database
$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/5_stitch.odb ;
$(LAYOUT_DIR)/6_detail_place.def $(LAYOUT_DIR)/6_detail_place.v: $(LAYOUT_DIR)/6_detail_place.odb ;

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan:      $(LAYOUT_DIR)/2_scan.odb
pdn:       $(LAYOUT_DIR)/3_pdn.odb
place:     $(LAYOUT_DIR)/4_place.odb
stitch:    $(LAYOUT_DIR)/5_stitch.odb
dplace:    $(LAYOUT_DIR)/6_detail_place.odb
cts:       $(LAYOUT_DIR)/7_cts.odb
route:     $(LAYOUT_DIR)/8_route.odb timing-report clock-report

# ==========================================================================
# Reports of the routed layout
# ==========================================================================

$(LAYOUT_DIR)/timing.hash: flow/final_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/8_route.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/reports/timing_summary.txt: $(LAYOUT_DIR)/timing.hash
	$(call run_stage,flow/final_report.tcl,timing_report)

$(LAYOUT_DIR)/clock.hash: scripts/clock_report.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/8_route.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/clock_report.txt: $(LAYOUT_DIR)/clock.hash
	$(call run_stage,scripts/clock_report.tcl,clock_report)
	@cat $@

$(LAYOUT_DIR)/clear.hash: flow/clear_paths.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(LAYOUT_DIR)/8_route.odb FORCE
	$(input_hash)
$(LAYOUT_DIR)/reports/clear_paths.txt: $(LAYOUT_DIR)/clear.hash
	$(call run_stage,flow/clear_paths.tcl,clear_paths)

timing-report: $(LAYOUT_DIR)/reports/timing_summary.txt
clock-report:  $(LAYOUT_DIR)/clock_report.txt
clear-paths:   $(LAYOUT_DIR)/reports/clear_paths.txt

# The same report with the clears left untimed must find no path.
.PHONY: clear-paths clear-paths-fault
clear-paths-fault: $(LAYOUT_DIR)/8_route.odb
	@mkdir -p $(LOG_DIR)
	@if CLEAR_PATHS_FAULT=1 $(LAYOUT_RUN) flow/clear_paths.tcl > $(LOG_DIR)/clear_paths_fault.log 2>&1; then \
		tail -5 $(LOG_DIR)/clear_paths_fault.log; echo "the report passed untimed clears"; exit 1; fi
	grep "a source has no path through the clears in functional mode" $(LOG_DIR)/clear_paths_fault.log

# ==========================================================================
# Picture and checks
# ==========================================================================

$(LAYOUT_DIR)/picture.hash: flow/picture.tcl flow/settings.tcl $(LAYOUT_DIR)/8_route.odb FORCE
	$(input_hash)
doc/layout.png: $(LAYOUT_DIR)/picture.hash
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/picture.log; exit 1; }

picture: doc/layout.png

# Clock wires and buffers over the macros and pads
doc/clock_tree.png: flow/clock_picture.py $(FINAL).def
	$(KLAYOUT) -zz -r flow/clock_picture.py -rd def_file=$(FINAL).def -rd lef_files="$(GDS_LEFS)" \
		-rd png_file=$@ > $(LOG_DIR)/clock_picture.log 2>&1 || { tail -20 $(LOG_DIR)/clock_picture.log; exit 1; }
	@cat $(LOG_DIR)/clock_picture.log

clock-picture: doc/clock_tree.png

FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl

check-floorplan: $(LAYOUT_DIR)/6_detail_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(LAYOUT_DIR)/2_scan.def \
		--placed $(LAYOUT_DIR)/6_detail_place.def --chains $(LAYOUT_DIR)/scan_chains.txt

# A macro turned to E and chains 10% apart must both be caught, and so
# must an outline other than the frozen one.
FAULT_CASE := tests/cases/floorplan
check-floorplan-fault:
	@mkdir -p $(LOG_DIR)
	@if $(FLOORPLAN_CHECK) --floorplan $(FAULT_CASE)/placed.def --placed $(FAULT_CASE)/placed.def \
		--chains $(FAULT_CASE)/scan_chains.txt > $(LOG_DIR)/floorplan_fault.log 2>&1; then \
		cat $(LOG_DIR)/floorplan_fault.log; echo "the check passed a faulty floorplan"; exit 1; fi
	grep "FAIL orientation" $(LOG_DIR)/floorplan_fault.log
	grep "FAIL chain_lengths" $(LOG_DIR)/floorplan_fault.log
	sed 's/^set core_rows .*/set core_rows           520/' flow/settings.tcl > $(LOG_DIR)/outline_fault_settings.tcl
	@if $(FLOORPLAN_CHECK) --settings $(LOG_DIR)/outline_fault_settings.tcl --floorplan $(FAULT_CASE)/placed.def \
		--placed $(FAULT_CASE)/placed.def --chains $(FAULT_CASE)/scan_chains.txt > $(LOG_DIR)/outline_fault.log 2>&1; then \
		cat $(LOG_DIR)/outline_fault.log; echo "the check passed a changed outline"; exit 1; fi
	grep "FAIL outline" $(LOG_DIR)/outline_fault.log

clean-layout:
	rm -rf $(LAYOUT_DIR)

FORCE:

# ==========================================================================
# Continuous integration
# ==========================================================================

# The flow through placement, the function checks of sign-off and the
# project's own checks of the placed design. Each check fails on its own
# planted fault too.
SIGNOFF    ?= signoff
SIGNOFF_CI := lock,design,bench,coverage,mutants
PLACED     := $(LAYOUT_DIR)/6_detail_place

# Pinned to the 15 cores of the CI machine
SIGNOFF_CI_THREADS := 15

.PHONY: ci model-test signoff-ci check-placed check-placed-fault early equivalence-placed

model-test:
	$(PYTHON) model/test_model.py

signoff-ci:
	@mkdir -p $(BUILD)
	@$(SIGNOFF) run signoff/polcalock.toml --only $(SIGNOFF_CI) -j $(SIGNOFF_CI_THREADS) \
		--out $(BUILD)/signoff_ci > $(BUILD)/signoff_ci.log 2>&1; status=$$?; \
	cat $(BUILD)/signoff_ci.log; \
	test $$status -eq 0

check-placed: $(PLACED).odb
	$(LAYOUT_RUN) scripts/check_placed.tcl > $(LOG_DIR)/check_placed.log 2>&1 \
		|| { grep -E "FAIL|Error" $(LOG_DIR)/check_placed.log; exit 1; }
	grep "CHECK PASS" $(LOG_DIR)/check_placed.log

# Bank 1 moved onto bank 0 and a ground pin left open must both be caught.
check-placed-fault: $(PLACED).odb
	@if CHECK_FAULT=tests/cases/placed/faults.tcl $(LAYOUT_RUN) scripts/check_placed.tcl \
		> $(LOG_DIR)/check_placed_fault.log 2>&1; then \
		cat $(LOG_DIR)/check_placed_fault.log; echo "the check passed a faulty layout"; exit 1; fi
	grep "FAIL macros .*overlap" $(LOG_DIR)/check_placed_fault.log
	grep "FAIL .*/VSS has no net" $(LOG_DIR)/check_placed_fault.log

early: $(PLACED).odb
	$(SIGNOFF) run signoff/polcalock.toml --early $(PLACED).def --out $(BUILD)/signoff_early

equivalence-placed: $(PLACED).odb
	$(MAKE) equivalence-scan NETLIST=$(PLACED).v

# Routed netlist against the synthesis reference, scan_en at 0
.PHONY: equivalence-final
equivalence-final: $(FINAL).v
	$(MAKE) equivalence-scan NETLIST=$(FINAL).v

# The activity run's hold on the bench verdict, on the netlist that CI has.
# The planted bench failure ends the run at once, so any netlist serves.
.PHONY: activity-fault-placed
activity-fault-placed: $(PLACED).odb
	@$(MAKE) --no-print-directory activity-fault ACTIVITY_NETLIST=$(PLACED).v

# The mutant run takes longest, so it comes last, after every quicker check.
ci: model-test dplace check-placed check-placed-fault check-floorplan check-floorplan-fault \
    check-pads-fault bist-report-fault early equivalence-placed scan-capture-sim-fault latency-check \
    latency-fault sim-fault gate-duty-fault clock-gates-check clock-gates-check-fault activity-fault-placed \
    engine-scramble signoff-ci

# ==========================================================================
# GDS, density and full DRC
# ==========================================================================

KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_KLAYOUT  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: gds density drc handoff pads layout-checksums

# The routing stage writes the final views beside its database.
$(FINAL).def $(FINAL).odb $(FINAL).v: $(LAYOUT_DIR)/8_route.odb ;

# The platform holds the LEF of two of the three macros, the kit all of
# them. Every layout is the kit's, except the bond pad's.
macro_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(KIT)/sg13g2_sram/lef/$(1).lef)
GDS_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach macro,$(MACROS),$(call macro_lef,$(macro)))
GDS_CELLS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds) \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds
GDS_DEF   ?= $(FINAL).def
GDS_FILE  ?= $(FINAL).gds

# The seal ring's PCell needs the kit's technology loaded.
$(GDS_FILE): flow/gds.py $(GDS_DEF)
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 $(KLAYOUT) -n sg13g2 -zz -r flow/gds.py \
		-rd def_file=$(GDS_DEF) -rd gds_file=$@.part \
		-rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(GDS_LEFS)" -rd cell_files="$(GDS_CELLS)" > $(LOG_DIR)/gds.log 2>&1 \
		|| { grep -v "Box.destroy" $(LOG_DIR)/gds.log | tail -20; exit 1; }; \
	mv $@.part $@; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/gds.log
	@grep "^\[\|^runtime" $(LOG_DIR)/gds.log
	@echo "$@: $$(( $$(stat -c %s $@) / 1000000 )) MB"

gds: $(GDS_FILE)

# Checksums of the final DEF and GDS, with the GDS dates zeroed, so that a
# later rebuild can be compared with a recorded one
layout-checksums: $(FINAL).def $(GDS_FILE)
	$(PYTHON) scripts/layout_checksums.py $(FINAL).def $(GDS_FILE)

# The kit's decks, the density deck alone and the main rules apart from
# density. The extra rules run on one core for over an hour at this size:
# make drc DRC_OPTIONS=--mp=8 adds them.
DRC_DECKS   := $(KIT_KLAYOUT)/tech/drc
DENSITY_DIR := $(LAYOUT_DIR)/density
DRC_DIR     := $(LAYOUT_DIR)/drc
DRC_OPTIONS ?= --mp=8 --disable_extra_rules

density: $(GDS_FILE)
	rm -rf $(DENSITY_DIR)
	@start=$$(date +%s); \
	$(PYTHON) $(DRC_DECKS)/run_drc.py --path=$(abspath $(GDS_FILE)) --topcell=$(TOP) --density_only \
		--density_thr=4 --run_dir=$(abspath $(DENSITY_DIR)) > $(LOG_DIR)/density.log 2>&1; \
	echo "runtime $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/density.log
	$(PYTHON) scripts/drc_summary.py --density $(DENSITY_DIR)

drc: $(GDS_FILE)
	rm -rf $(DRC_DIR)
	@start=$$(date +%s); \
	$(PYTHON) $(DRC_DECKS)/run_drc.py --path=$(abspath $(GDS_FILE)) --topcell=$(TOP) --no_density \
		$(DRC_OPTIONS) --run_dir=$(abspath $(DRC_DIR)) > $(LOG_DIR)/drc.log 2>&1; \
	echo "runtime $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/drc.log
	$(PYTHON) scripts/drc_summary.py $(DRC_DIR)

# ==========================================================================
# Sign-off
# ==========================================================================

# The layout rebuilt to GDS, the project's own checks of it (equivalence
# with the RTL, scan shift and capture, four-state reset, chain balance,
# utilization, pad ring, skew and insertion, clock gate duties) and the
# whole sign-off run
SIGNOFF_OUT     ?= $(BUILD)/signoff/polcalock
SIGNOFF_OPTIONS ?=

.PHONY: signoff
signoff: gds check-floorplan check-pads clock-report timing-report clear-paths clear-paths-fault \
         gate-duty clock-gates-check equivalence-final search-count engine-scramble \
         engine-scramble-fault
	$(MAKE) scan-sim xprop-sim scan-capture-sim SIM_NETLIST=$(FINAL).v
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@$(SIGNOFF) run signoff/polcalock.toml -j 14 --out $(SIGNOFF_OUT) $(SIGNOFF_OPTIONS) \
		> $(SIGNOFF_OUT).log 2>&1; status=$$?; \
	grep -h -A1 "^FAIL" $(SIGNOFF_OUT).log; \
	grep -h "^SIGNOFF" $(SIGNOFF_OUT).log || echo "$(SIGNOFF_OUT).log: no verdict"; \
	test $$status -eq 0
	$(MAKE) correlation correlation-fault

# The flow's routed slack against sign-off's, endpoint by endpoint
CORRELATION_DIR := $(BUILD)/correlation

.PHONY: correlation correlation-fault layer-rc
correlation:
	@mkdir -p $(CORRELATION_DIR)
	$(PYTHON) scripts/correlate_timing.py --flow $(LAYOUT_DIR)/reports --signoff $(SIGNOFF_OUT)/timing \
		--table $(CORRELATION_DIR)/polcalock.tsv

# Flow slacks 0.05 ns better than they are must fail.
correlation-fault:
	@mkdir -p $(CORRELATION_DIR)
	@if $(PYTHON) scripts/correlate_timing.py --flow $(LAYOUT_DIR)/reports --signoff $(SIGNOFF_OUT)/timing \
		--shift 0.05 > $(CORRELATION_DIR)/fault.log 2>&1; then \
		cat $(CORRELATION_DIR)/fault.log; echo "the correlation passed slacks 0.05 ns off"; exit 1; fi
	grep "^CORRELATION FAIL: 0 of 8" $(CORRELATION_DIR)/fault.log

# Wire values per layer for the estimates, fitted to the nominal extraction
# of a routed layout: make layer-rc LAYER_RC_DEF=FILE
LAYER_RC_DEF ?= $(FINAL).def
LAYER_RC_SOURCE ?= $(LAYER_RC_DEF)
LAYER_RC_DIR := $(BUILD)/layer_rc

layer-rc: $(LAYER_RC_DEF)
	@mkdir -p $(LAYER_RC_DIR)
	EXTRACT_DEF=$(LAYER_RC_DEF) EXTRACT_SPEF=$(LAYER_RC_DIR)/nominal.spef \
		$(OPENROAD) -no_splash -exit flow/extract.tcl > $(LAYER_RC_DIR)/extract.log 2>&1
	$(PYTHON) scripts/fit_layer_rc.py --def $(LAYER_RC_DEF) --spef $(LAYER_RC_DIR)/nominal.spef \
		--source "$(LAYER_RC_SOURCE)" -o flow/layer_rc.tcl

# ==========================================================================
# Hand-off views
# ==========================================================================

# Each corner's timing view and parasitics come from a session of its own,
# since with several corners loaded a view takes the slow corner's delays.
# The timing reports read the views back, one session for each corner.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LAYOUT  ?= $(LAYOUT_DIR)
HANDOFF_DB      ?= $(HANDOFF_LAYOUT)/final.odb
HANDOFF_NETLIST ?= $(HANDOFF_LAYOUT)/final.v
HANDOFF_GDS     ?= $(HANDOFF_LAYOUT)/final.gds
HANDOFF_CORNERS := fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C
HANDOFF_TIMED   := slow_1p08V_125C fast_1p32V_m40C
HANDOFF_MODES   := func shift bist capture
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEFS   := $(HANDOFF_LIBS:.lib=.spef)
HANDOFF_SDC     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
                   $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDC)
HANDOFF_CHECKS  := $(HANDOFF_REPORTS)/liberty_views.txt $(HANDOFF_REPORTS)/timing_summary.txt \
                   $(HANDOFF_REPORTS)/clock_report.txt $(HANDOFF_REPORTS)/bist_report.txt \
                   $(HANDOFF_REPORTS)/ir_report.txt $(HANDOFF_REPORTS)/ir_drop_VDD.png \
                   $(HANDOFF_REPORTS)/ir_drop_VSS.png

# Run a hand-off script, keep its log and print its result line and runtime
define run_handoff
	@mkdir -p $(HANDOFF_DIR)/logs
	@start=$$(date +%s); \
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(LAYOUT_RUN) $(1) > $(HANDOFF_DIR)/logs/$(3).log 2>&1 \
		|| { tail -20 $(HANDOFF_DIR)/logs/$(3).log; exit 1; }; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(HANDOFF_DIR)/logs/$(3).log
	@echo "$(3): $$(sed -n 's/^=== //p' $(HANDOFF_DIR)/logs/$(3).log), $$(sed -n 's/^runtime //p' $(HANDOFF_DIR)/logs/$(3).log)"
endef

# Views
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	@cp $< $@
	@echo "gds: copy of $<, $$(( $$(stat -c %s $@) / 1000000 )) MB"

$(HANDOFF_DIR)/$(TOP).lef: flow/abstract.tcl $(FLOW_COMMON) $(HANDOFF_DB)
	$(call run_handoff,flow/abstract.tcl,,abstract)

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: flow/handoff.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(HANDOFF_DB)
	$(call run_handoff,flow/handoff.tcl,HANDOFF_CORNER=$*,$*)

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	@cp $< $@
	@echo "netlist: copy of $<, $$(grep -c "^ *sg13g2_sdfrbp" $@) scan flip-flops"

# Any warning while the written SDCs are read back fails the step, but one:
# scan_lockup_0_1 follows the receive-path reset synchronizer in its chain,
# so the bound of the soft resets' crossing into rx_clk ends at that latch
# through the synchronizer's clear, and the timer counts it from the
# latch's opening, the stricter reading.
$(HANDOFF_SDC) &: flow/handoff_sdc.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(HANDOFF_NETLIST)
	$(call run_handoff,flow/handoff_sdc.tcl,HANDOFF_NETLIST=$(HANDOFF_NETLIST),sdc)
	@! sed -n '\|^read $(HANDOFF_DIR)/constraints/|,$$p' $(HANDOFF_DIR)/logs/sdc.log | grep "WARNING\|ERROR" \
		| grep -v "STA-3582\] at scan_lockup_0_1/D a path delay ends data that would pass the latch"

# Reports
$(HANDOFF_REPORTS)/timing_%.rpt: flow/handoff_timing.tcl $(FLOW_COMMON) $(HANDOFF_DB) $(HANDOFF_SDC) \
                                 $(HANDOFF_DIR)/$(TOP)_%.spef
	$(call run_handoff,flow/handoff_timing.tcl,HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef,timing_$*)

$(HANDOFF_REPORTS)/timing_summary.txt: scripts/timing_summary.py \
                                       $(foreach corner,$(HANDOFF_TIMED),$(HANDOFF_REPORTS)/timing_$(corner).rpt)
	@result=$$($(PYTHON) $< -o $@ $(filter %.rpt,$^)) && echo "timing summary: $$result"

# The views are given fastest first, so each clock to output must grow.
$(HANDOFF_REPORTS)/liberty_views.txt: scripts/check_liberty_views.py $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(TOP).lef
	@mkdir -p $(@D)
	@$(PYTHON) $< --lef $(HANDOFF_DIR)/$(TOP).lef -o $@.part $(HANDOFF_LIBS) > /dev/null \
		|| { grep "FAIL" $@.part | head -20; exit 1; }
	@mv $@.part $@
	@echo "liberty views: $$(sed -n 's/^largest //p' $@), $$(tail -1 $@)"

$(HANDOFF_REPORTS)/clock_report.txt: $(HANDOFF_LAYOUT)/clock_report.txt
	@mkdir -p $(@D)
	@cp $< $@
	@echo "clock report: copy of $<"

# The bench's BIST runs on the routed netlist: March C- on all ten macros,
# then the diagnostic option on each macro in turn.
$(HANDOFF_REPORTS)/bist_report.txt: scripts/bist_report.py $(HANDOFF_NETLIST) $(BENCH)
	@$(MAKE) --no-print-directory bist-sim SIM_NETLIST=$(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	@$(PYTHON) $< --march $(GATE_SIM_DIR)/bist.log --diag $(GATE_SIM_DIR)/bist_diag.log \
		--netlist $(HANDOFF_NETLIST) -o $@.part | sed 's/^/bist report: /'
	@mv $@.part $@

# Macro 3 failing in March C- and the diagnostic run of macro 7 missing
# must both be caught.
.PHONY: bist-report-fault
bist-report-fault:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/bist_report.py --march tests/cases/bist/march.log --diag tests/cases/bist/diag.log \
		-o $(BUILD)/bist_report_fault.txt > $(BUILD)/bist_report_fault.log 2>&1; then \
		cat $(BUILD)/bist_report_fault.log; echo "the BIST report passed failing runs"; exit 1; fi
	grep -x "FAIL march: macro 3 reports FAIL" $(BUILD)/bist_report_fault.log
	grep -x "FAIL diag 7: no complete run" $(BUILD)/bist_report_fault.log

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views and $(words $(HANDOFF_CHECKS)) reports in $(HANDOFF_DIR)"

# ==========================================================================
# Pads
# ==========================================================================

PAD_DEF ?= $(FINAL).def
PAD_LEF := $(PLATFORM_DIR)/lef/bondpad_70x70.lef

.PHONY: check-pads check-pads-fault

doc/pads.rst: scripts/pad_list.py $(PAD_DEF)
	$(PYTHON) scripts/pad_list.py --def $(PAD_DEF) --lef $(PAD_LEF) -o $@

pads: doc/pads.rst

PAD_CHECK = $(PYTHON) scripts/check_pads.py --lef $(PAD_LEF) \
            --interface doc/interface.rst --specification doc/specification.rst

# The pad list is generated again from the layout, then checked against it
check-pads: doc/pads.rst $(PAD_DEF)
	$(PAD_CHECK) --def $(PAD_DEF) --pads doc/pads.rst

# rx_clk and rx_frame exchanged on the south edge and balls G7 and G8
# exchanged in the table must both be caught.
PAD_FAULT_CASE := tests/cases/pads
check-pads-fault:
	@mkdir -p $(LOG_DIR)
	@if $(PAD_CHECK) --def $(PAD_FAULT_CASE)/pads.def --pads $(PAD_FAULT_CASE)/pads.rst \
		> $(LOG_DIR)/pads_fault.log 2>&1; then \
		cat $(LOG_DIR)/pads_fault.log; echo "the check passed a faulty pad ring"; exit 1; fi
	grep "FAIL order_south: place 5 holds rx_frame, the board wants rx_clk" $(LOG_DIR)/pads_fault.log
	grep "FAIL balls: .*G7 table 39 scan_out.3. east, rule 40 VDD east" $(LOG_DIR)/pads_fault.log
	grep -x "PADS FAIL" $(LOG_DIR)/pads_fault.log

# ==========================================================================
# Bench result
# ==========================================================================

# A copy of the RTL in which an arriving candidate of magnitude 0 counts as
# missing fails the zero_candidates run with BENCH FAIL while the simulator
# exits 0. make sim must fail on it all the same. The run leaves out the
# bound latency check, which raises an error of its own when a run ends
# before it has measured a pass, so that the simulator would exit 1.
SIM_FAULT_DIR   := $(BUILD)/sim_fault
SIM_FAULT_RTL   := $(SIM_FAULT_DIR)/rtl
SIM_FAULT_BENCH := $(filter-out tb/latency_check.sv,$(BENCH))

.PHONY: sim-fault
sim-fault:
	rm -rf $(SIM_FAULT_DIR)
	mkdir -p $(SIM_FAULT_DIR)
	cp -r rtl $(SIM_FAULT_RTL)
	sed -i "s/^    arriving.present = arriving_mag >= threshold;$$/    arriving.present = arriving_mag != '0 \&\& arriving_mag >= threshold;/" \
		$(SIM_FAULT_RTL)/cell_manager.sv
	@if cmp -s rtl/cell_manager.sv $(SIM_FAULT_RTL)/cell_manager.sv; then \
		echo "the fault did not apply to rtl/cell_manager.sv"; exit 1; fi
	@if $(MAKE) --no-print-directory sim RTL_DIR=$(SIM_FAULT_RTL) BENCH="$(SIM_FAULT_BENCH)" PLUSARGS=+test=zero_candidates \
		> $(SIM_FAULT_DIR)/sim.log 2>&1; then \
		tail -5 $(SIM_FAULT_DIR)/sim.log; echo "make sim passed a failing bench"; exit 1; fi
	@! grep "^BENCH PASS" $(SIM_FAULT_DIR)/sim.log
	grep -m 1 "^BENCH FAIL" $(SIM_FAULT_DIR)/sim.log | cut -c1-100
	grep -x "SIM FAIL the bench did not pass" $(SIM_FAULT_DIR)/sim.log

# The search counter past 31: 33 searches, 173 ms of simulated time
SEARCH_COUNT_LOG := $(BUILD)/search_count.log

.PHONY: search-count
search-count:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory sim PLUSARGS=+test=search_count > $(SEARCH_COUNT_LOG) 2>&1 \
		|| { tail -5 $(SEARCH_COUNT_LOG); exit 1; }
	@grep "^checks:\|^BENCH" $(SEARCH_COUNT_LOG)

# ==========================================================================
# Engine registers without a reset
# ==========================================================================

# The false path of constraints/resets.tcl from ENGINE_RESET into the
# engine's registers without a reset rests on these runs: each register of
# tb/engine_unreset.svh is forced unknown, and in a second run random, at
# the two edges after every assertion of the engine reset, and every check
# of the bench must still pass. The include reaches inside the design, so
# only the project's simulator runs it.
SCRAMBLE_RUNS    := reset_engine lock_reset lock_change reset_chip spi_abort bist
SCRAMBLE_LOGS    := $(BUILD)/engine_scramble
SCRAMBLE_INCLUDE := $(BUILD)/engine_scramble/engine_unreset.svh

.PHONY: engine-unreset-check engine-scramble engine-scramble-fault

# The committed include against one generated again from the RTL, with the
# register list checked against the synthesized netlist
engine-unreset-check: scripts/engine_unreset.py $(RTL) $(SYNTH_NETLIST)
	@mkdir -p $(SCRAMBLE_LOGS)
	$(PYTHON) scripts/engine_unreset.py --netlist $(SYNTH_NETLIST) --plant u_core.u_kalman_filter.held_dac \
		-o $(SCRAMBLE_INCLUDE) | tail -2
	@sed 1,3d tb/engine_unreset.svh > $(SCRAMBLE_LOGS)/committed.svh
	@sed 1,3d $(SCRAMBLE_INCLUDE) | cmp -s - $(SCRAMBLE_LOGS)/committed.svh \
		|| { echo "tb/engine_unreset.svh differs from $(SCRAMBLE_INCLUDE)"; exit 1; }

engine-scramble: engine-unreset-check
	@start=$$(date +%s); \
	for run in $(SCRAMBLE_RUNS); do for mode in x random; do echo "$$run $$mode"; done; done \
		| xargs -P 6 -n 2 sh -c 'option=+scramble_engine; test $$1 = x || option=$$option=$$1; \
			$(MAKE) --no-print-directory sim PLUSARGS="-DSCRAMBLE_ENGINE +test=$$0 $$option" \
			> $(SCRAMBLE_LOGS)/$$0_$$1.log 2>&1'; \
	failed=0; \
	for run in $(SCRAMBLE_RUNS); do for mode in x random; do \
		log=$(SCRAMBLE_LOGS)/$${run}_$$mode.log; \
		echo "$$run $$mode: $$(grep -c '^scramble: ' $$log) injections, $$(grep -h '^checks:\|^BENCH' $$log | tr '\n' ' ')"; \
		grep -q "^BENCH PASS" $$log || failed=1; \
	done; done; \
	echo "runtime $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# A register that the design reads after the reset, the held DAC word,
# scrambled as well must fail the bench.
engine-scramble-fault: engine-unreset-check
	@mkdir -p $(SCRAMBLE_LOGS)
	@if $(MAKE) --no-print-directory sim \
		PLUSARGS="-DSCRAMBLE_ENGINE -DSCRAMBLE_ENGINE_PLANT +test=reset_engine +scramble_engine=random" \
		> $(SCRAMBLE_LOGS)/fault.log 2>&1; then \
		tail -3 $(SCRAMBLE_LOGS)/fault.log; echo "the bench passed a scrambled held DAC word"; exit 1; fi
	grep -m 1 "^BENCH FAIL DAC_WORD in engine reset" $(SCRAMBLE_LOGS)/fault.log

# ==========================================================================
# Latency check
# ==========================================================================

# The bound file tb/latency_check.sv measures every correlator pass of the
# runs that make passes. Sign-off's bench may not reach inside the design,
# so these runs use the project's simulator alone.
LATENCY_RUNS := workload boundary noise reset_engine reset_rx
LATENCY_LOGS := $(BUILD)/latency_check

.PHONY: latency-check latency-fault
latency-check:
	@mkdir -p $(LATENCY_LOGS)
	@for run in $(LATENCY_RUNS); do \
		$(MAKE) --no-print-directory sim PLUSARGS=+test=$$run > $(LATENCY_LOGS)/$$run.log 2>&1 & \
	done; \
	wait; failed=0; \
	for run in $(LATENCY_RUNS); do \
		line=$$(grep "^latency passes" $(LATENCY_LOGS)/$$run.log); \
		echo "$$run: $${line:-no summary line}"; \
		case "$$line" in "latency passes "[1-9]*" cycles 5, specified 5, failed 0,"*) ;; *) failed=1 ;; esac; \
		grep -q "^BENCH PASS" $(LATENCY_LOGS)/$$run.log || { echo "$$run: no BENCH PASS"; failed=1; }; \
	done; \
	test $$failed -eq 0

# One more register ahead of the lane accumulators, in a copy of the RTL,
# must fail the bench's latency check with 6 cycles against 5.
LATENCY_DIR := $(BUILD)/latency_fault

latency-fault:
	rm -rf $(LATENCY_DIR)
	mkdir -p $(LATENCY_DIR)
	cp -r rtl $(LATENCY_DIR)/rtl
	$(PYTHON) tests/latency/insert_stage.py $(LATENCY_DIR)/rtl/correlator_lane.sv
	@if $(MAKE) --no-print-directory sim RTL_DIR=$(LATENCY_DIR)/rtl PLUSARGS=+test=boundary \
		> $(LATENCY_DIR)/sim.log 2>&1; then \
		tail -5 $(LATENCY_DIR)/sim.log; echo "the latency check passed an extra register stage"; exit 1; fi
	grep -m 1 "latency_check: pass .* measured 6 cycles, specified 5 cycles" $(LATENCY_DIR)/sim.log
	grep "^latency passes" $(LATENCY_DIR)/sim.log

# ==========================================================================
# Clock gate duties
# ==========================================================================

# The workload run with a duty monitor bound into every clock_gate and a
# probe on every ungated register, joined with the synthesized netlist into
# tables. A gate above its bound, below the smallest group or with an
# unknown enable after reset fails, as does a flip-flop in no row and an
# ungated register within the bound that no exemption or listed miss names.
# The tables are written in the build folder, and make clock-gates copies
# them to doc/clock_gates.rst.
GATE_DUTY_DIR      := $(BUILD)/gate_duty
GATE_DUTY_REVISION := release 1.5
GATE_TABLE         := $(GATE_DUTY_DIR)/clock_gates.rst

.PHONY: gate-duty clock-gates gate-duty-fault clock-gates-check clock-gates-check-fault

$(GATE_TABLE): $(SYNTH_NETLIST) FORCE
	@mkdir -p $(GATE_DUTY_DIR)
	@$(PYTHON) scripts/gate_duty.py --netlist $(SYNTH_NETLIST) --probes $(GATE_DUTY_DIR)/register_duty_probes.sv
	@$(MAKE) --no-print-directory sim \
		BENCH="$(BENCH) tests/activity/gate_duty.sv $(GATE_DUTY_DIR)/register_duty_probes.sv" PLUSARGS=+test=workload \
		> $(GATE_DUTY_DIR)/workload.log 2>&1 || { tail -5 $(GATE_DUTY_DIR)/workload.log; exit 1; }
	$(PYTHON) scripts/gate_duty.py --run $(GATE_DUTY_DIR)/workload.log --netlist $(SYNTH_NETLIST) --rtl rtl/*.sv \
		--revision "$(GATE_DUTY_REVISION)" --generator "make clock-gates" --table $@ > $(GATE_DUTY_DIR)/check.log \
		|| { grep -v "^PASS\|^MISS" $(GATE_DUTY_DIR)/check.log; exit 1; }
	@tail -2 $(GATE_DUTY_DIR)/check.log

gate-duty: $(GATE_TABLE)

clock-gates: $(GATE_TABLE)
	cp $< doc/clock_gates.rst

# The run with the first register gate's enable always high, the second
# one's unknown in three cycles and the first ungated register's line taken
# out must fail on all three, and so must a listed miss taken off the list.
gate-duty-fault: $(GATE_TABLE)
	awk '/^GATE_DUTY/ && !/u_clock_gate\./ && ++n == 1 {$$3 = $$4} \
	     /^GATE_DUTY/ && !/u_clock_gate\./ && n == 2 && !done {$$5 = 3; done = 1} \
	     /^REGISTER_DUTY/ && !dropped {dropped = 1; next} {print}' \
		$(GATE_DUTY_DIR)/workload.log > $(GATE_DUTY_DIR)/fault.log
	@if $(PYTHON) scripts/gate_duty.py --run $(GATE_DUTY_DIR)/fault.log --netlist $(SYNTH_NETLIST) \
		--rtl rtl/*.sv --unlist u_core.u_tracker.sum_re > $(GATE_DUTY_DIR)/fault_check.log; then \
		echo "the duty check passed a faulty run"; exit 1; fi
	grep "^FAIL .*duty 1.0000, duty 1.000 above" $(GATE_DUTY_DIR)/fault_check.log
	grep "^FAIL .*enable unknown in 3 of" $(GATE_DUTY_DIR)/fault_check.log
	grep -m 1 "^FAIL .*: in no row$$" $(GATE_DUTY_DIR)/fault_check.log
	grep "^FAIL rows: .* flip-flops in no row" $(GATE_DUTY_DIR)/fault_check.log
	grep "^FAIL u_core.u_tracker.sum_re: .* within the bound and named by no exemption" \
		$(GATE_DUTY_DIR)/fault_check.log

# The committed table against the one generated again in the build folder.
# No CI target writes doc/clock_gates.rst, so CI compares the committed copy.
clock_gates_compare = diff -u $(1) $(GATE_TABLE) > $(2) \
	|| { head -20 $(2); echo "CLOCK GATES FAIL $(1) differs from $(GATE_TABLE)"; false; }

clock-gates-check: $(GATE_TABLE)
	@$(call clock_gates_compare,doc/clock_gates.rst,$(GATE_DUTY_DIR)/clock_gates.diff)
	@echo "CLOCK GATES PASS doc/clock_gates.rst matches $(GATE_TABLE)"

# The committed table without its first gate row must fail, and the
# differences must give that row back.
clock-gates-check-fault: $(GATE_TABLE)
	grep -m 1 '^``u_core' doc/clock_gates.rst > $(GATE_DUTY_DIR)/fault_row.txt
	sed '0,/^``u_core/{//d}' doc/clock_gates.rst > $(GATE_DUTY_DIR)/fault_committed.rst
	@if ( $(call clock_gates_compare,$(GATE_DUTY_DIR)/fault_committed.rst,$(GATE_DUTY_DIR)/fault.diff) ) \
		> $(GATE_DUTY_DIR)/fault_compare.log; then \
		echo "the comparison passed a changed table"; exit 1; fi
	grep "^CLOCK GATES FAIL" $(GATE_DUTY_DIR)/fault_compare.log
	grep -x -F "+$$(cat $(GATE_DUTY_DIR)/fault_row.txt)" $(GATE_DUTY_DIR)/fault.diff | cut -c1-100

# ==========================================================================
# Scan capture
# ==========================================================================

# Patterns shifted into a layout netlist, one capture cycle with scan_en
# low and the response shifted out, each bit against the synthesized
# netlist loaded with the same state by name and clocked once. Faults of
# sampled clock gate enables are run in turn. The bench runs in four parts
# side by side: make scan-capture-sim SIM_NETLIST=FILE
SCAN_CAPTURE_PARTS     := 0 1 2 3
SCAN_CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)

# Write the reference and tables, run the parts with the plusargs $(1) and
# summarize them. The check in $(2) finds the summary's exit code in the
# shell variable status.
define scan_capture_run
	@mkdir -p $(SCAN_CAPTURE_DIR)
	$(PYTHON) scripts/scan_capture.py --chains $(SCAN_CHAINS) --reference $(SCAN_CAPTURE_REFERENCE) \
		--netlist $(SIM_NETLIST) -o $(SCAN_CAPTURE_DIR)
	@echo "netlist $(SIM_NETLIST)"
	@start=$$(date +%s); \
	for part in $(SCAN_CAPTURE_PARTS); do \
		{ $(SCAN_CAPTURE_SIM) +part=$$part +parts=$(words $(SCAN_CAPTURE_PARTS)) $(1) 2>&1; \
			echo "simulator exit $$?"; } > $(SCAN_CAPTURE_DIR)/part_$$part.log & \
	done; \
	wait; \
	$(PYTHON) scripts/capture_report.py $(SCAN_CAPTURE_PARTS:%=$(SCAN_CAPTURE_DIR)/part_%.log) \
		> $(SCAN_CAPTURE_DIR)/summary.txt; status=$$?; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(SCAN_CAPTURE_DIR)/summary.txt; \
	cat $(SCAN_CAPTURE_DIR)/summary.txt; \
	$(2)
endef

.PHONY: scan-capture-sim scan-capture-sim-fault

scan-capture-sim: scripts/scan_capture.py scripts/capture_report.py $(SCAN_CHAINS) $(SCAN_CAPTURE_REFERENCE) \
                  $(SIM_NETLIST)
	$(call scan_capture_run,,test $$status -eq 0)

# The enable of the Kalman filter's DAC gate stuck at 0 in every fault-free
# capture must fail, with a flop of that gate named.
SCAN_CAPTURE_STUCK := +stuck_gate=u_core.u_kalman_filter.u_dac_gate +stuck_value=0

scan-capture-sim-fault: SCAN_CAPTURE_DIR = $(GATE_SIM_DIR)/capture_fault
scan-capture-sim-fault: scripts/scan_capture.py scripts/capture_report.py $(SCAN_CHAINS) \
                        $(SCAN_CAPTURE_REFERENCE) $(SIM_NETLIST)
	$(call scan_capture_run,$(SCAN_CAPTURE_STUCK),\
		if test $$status -eq 0; then echo "the capture check passed a stuck enable"; exit 1; fi)
	grep -q "^mismatch pattern [0-9]*: .*(u_core.u_kalman_filter.dac_next" $(SCAN_CAPTURE_DIR)/summary.txt
	grep -q "^CAPTURE FAIL" $(SCAN_CAPTURE_DIR)/summary.txt

# ==========================================================================
# IR report
# ==========================================================================

# Power and static drop of VDD and VSS at the slow corner with the activity
# of the workload run, against the limit of the requirements. The router
# gives the figures and the voltage of every cell pin, from which OpenROAD
# draws the drop maps, since the router draws no picture.
IR_WORK     := $(HANDOFF_DIR)/work/ir
IR_DEF      ?= $(HANDOFF_LAYOUT)/final.def
IR_SPEF     := $(HANDOFF_DIR)/$(TOP)_slow_1p08V_125C.spef
IR_PICTURES := $(HANDOFF_REPORTS)/ir_drop_VDD.png $(HANDOFF_REPORTS)/ir_drop_VSS.png
IR_LIMIT    := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/polcalock.limits.toml)

# Sign-off's power check wants the activity of 95 % of the pins.
IR_ANNOTATED := 95

IR_ENV = IR_SPEF=$(IR_SPEF) IR_VCD=$(ACTIVITY_VCD) IR_VCD_SCOPE=$(ACTIVITY_SCOPE) \
         IR_ACTIVITY_LOG=$(ACTIVITY_LOG) IR_LIMIT_PCT=$(IR_LIMIT) IR_LEAST_ANNOTATED_PCT=$(IR_ANNOTATED)

.PHONY: ir-report ir-report-fault

$(IR_WORK)/ir_drop.txt: flow/ir_report.tcl $(FLOW_COMMON) $(LAYOUT_SDC) $(HANDOFF_DB) $(IR_SPEF) \
                        $(ACTIVITY_VCD) signoff/polcalock.limits.toml
	@test -n "$(IR_LIMIT)" || { echo "no ir_drop_pct in signoff/polcalock.limits.toml"; exit 1; }
	$(call run_handoff,flow/ir_report.tcl,$(IR_ENV) IR_WORK=$(IR_WORK) IR_REPORT=$@.part,ir_report)
	@mv $@.part $@

$(IR_PICTURES) $(IR_WORK)/maps.txt &: flow/ir_picture.tcl flow/settings.tcl $(IR_DEF) $(IR_WORK)/ir_drop.txt
	@mkdir -p $(HANDOFF_REPORTS)
	@start=$$(date +%s); \
	IR_WORK=$(IR_WORK) IR_DEF=$(IR_DEF) IR_PICTURE_DIR=$(HANDOFF_REPORTS) IR_MAPS=$(IR_WORK)/maps.txt \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/ir_picture.tcl \
		> $(HANDOFF_DIR)/logs/ir_picture.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/ir_picture.log; exit 1; }; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(HANDOFF_DIR)/logs/ir_picture.log
	@echo "ir_picture: $$(sed -n 's/^=== //p' $(HANDOFF_DIR)/logs/ir_picture.log | paste -sd ','), $$(tail -1 $(HANDOFF_DIR)/logs/ir_picture.log)"

$(HANDOFF_REPORTS)/ir_report.txt: $(IR_WORK)/ir_drop.txt $(IR_WORK)/maps.txt
	@cat $^ > $@

ir-report: $(HANDOFF_REPORTS)/ir_report.txt $(IR_PICTURES)
	@cat $<

# A workload far hotter than any real one, read from the bench's level of
# the dump so that no pin name matches, must fail the activity share and
# the limit on both rails.
IR_FAULT_DIR := $(BUILD)/ir_report_fault

ir-report-fault: $(HANDOFF_DB) $(IR_SPEF) $(ACTIVITY_VCD)
	@mkdir -p $(IR_FAULT_DIR)
	@if HANDOFF_DB=$(HANDOFF_DB) $(IR_ENV) IR_VCD_SCOPE=$(BENCH_TOP) IR_WORK=$(IR_FAULT_DIR) \
		IR_REPORT=$(IR_FAULT_DIR)/ir_drop.txt IR_FAULT=tests/cases/ir/faults.tcl \
		$(LAYOUT_RUN) flow/ir_report.tcl > $(IR_FAULT_DIR)/ir_report.log 2>&1; then \
		tail -5 $(IR_FAULT_DIR)/ir_report.log; echo "the IR report passed a faulty workload"; exit 1; fi
	grep "^FAIL activity: 0.00 % of pins annotated" $(IR_FAULT_DIR)/ir_report.log
	grep "^FAIL VDD: worst drop" $(IR_FAULT_DIR)/ir_report.log
	grep "^FAIL VSS: worst drop" $(IR_FAULT_DIR)/ir_report.log
