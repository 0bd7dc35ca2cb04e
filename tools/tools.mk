# ==========================================================================
# tools.mk  Synthesis, equivalence, simulation and layout commands
# ==========================================================================

KIT      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
BUILD    ?= build
TOP      := polcalock_chip
RTL_DIR  ?= rtl
RTL_PKG  := $(wildcard $(RTL_DIR)/*_pkg.sv)
RTL      ?= $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard $(RTL_DIR)/*.sv)))
MACROS   := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
            RM_IHPSG13_1P_512x32_c2_bm_bist

# ==========================================================================
# Tools present
# ==========================================================================

# Every tool that a step of the build or the sign-off calls, each a must
REQUIRED_TOOLS ?= $(SYNTH) $(LAYOUT_TOOL) $(SIMULATOR) $(EQCHECK) signoff openroad klayout verilator

.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"

# ==========================================================================
# Synthesis
# ==========================================================================

SYNTH         := gatesyn
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/polcalock.v

$(SYNTH_NETLIST): tools/synth.tcl $(RTL) $(wildcard rtl/*.svh) $(wildcard constraints/*)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	tail -1 $(SYNTH_DIR)/cell_counts.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ==========================================================================
# Equivalence
# ==========================================================================

# eqcheck refuses paths through a link, so it runs in the real folder with
# its inputs one level below.
EQCHECK     := eqcheck
EQCHECK_DIR  = $(realpath $(BUILD))/eqcheck

.PHONY: equivalence
equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(SYNTH_DIR)/polcalock.v $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes \
		$(SYNTH_DIR)/hints $(EQCHECK_DIR)/in/
	python3 tools/eqcheck_job.py --hints in/hints --findings $(SYNTH_DIR)/reference.findings \
		-o $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml

# The synthesized netlist against the synthesized netlist of release 1.0,
# whose registers held their values through multiplexers where this
# release gates their clocks. Registers pair one to one by name, a clock
# gate standing for the enable of its flip-flops, and test_mode is held at
# 0, so a clock gate that misses a load condition fails. Release 1.0's
# netlist was proved equal to its RTL by sign-off and by make equivalence.
# The present RTL has function that release 1.0 lacks (the LOCK_CHANGE
# interrupt, the SPI reset after rst_n, candidates of magnitude 0), so the
# proof holds only up to release 1.4's commits, and neither make signoff
# nor CI runs it.
RELEASE_1_0       := 0d90cda
EQCHECK_1_0_DIR    = $(realpath $(BUILD))/eqcheck_release_1_0
RELEASE_1_0_SYNTH  = $(EQCHECK_1_0_DIR)/source/build/synth

$(EQCHECK_1_0_DIR)/source/build/synth/polcalock.v:
	rm -rf $(EQCHECK_1_0_DIR)/source
	mkdir -p $(EQCHECK_1_0_DIR)/source
	git archive $(RELEASE_1_0) rtl constraints tools | tar -x -C $(EQCHECK_1_0_DIR)/source
	cd $(EQCHECK_1_0_DIR)/source && $(SYNTH) tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }

# Run eqcheck in folder $(1) on the netlist $(2) against release 1.0's
define release_equivalence
	rm -rf $(1)/in $(1)/job.yaml $(1)/report.json
	mkdir -p $(1)/in
	cp $(RELEASE_1_0_SYNTH)/polcalock.v $(1)/in/reference.v
	cp $(RELEASE_1_0_SYNTH)/reference.v.boxes $(1)/in/reference.v.boxes
	cp $(2) $(1)/in/polcalock.v
	cd $(1) && python3 $(CURDIR)/tools/eqcheck_job.py --hold test_mode=0 --paired -o job.yaml
endef

# A gate of reset registers is also open while the reset is asserted, when
# the reset holds the registers anyway. The register-by-register proof
# compares each flip-flop's data with the reset taken apart, so it runs on
# a copy of the RTL without those reset terms, whose count is checked.
EQCHECK_1_1_DIR = $(EQCHECK_1_0_DIR)/release_1_1

.PHONY: equivalence-release
equivalence-release: $(EQCHECK_1_0_DIR)/source/build/synth/polcalock.v
	rm -rf $(EQCHECK_1_1_DIR)
	mkdir -p $(EQCHECK_1_1_DIR)
	cp -r rtl constraints tools $(EQCHECK_1_1_DIR)/
	sed -i -E 's/^(\s*\.enable\s*\(.*) \|\| !\w*rst_n\),$$/\1),/' $(EQCHECK_1_1_DIR)/rtl/*.sv
	@terms=$$(grep -h "\.enable" rtl/*.sv | grep -c "|| !\w*rst_n)"); \
	left=$$(grep -h "\.enable" $(EQCHECK_1_1_DIR)/rtl/*.sv | grep -c "rst_n" || true); \
	echo "reset terms taken out: $$terms, left: $$left"; test $$terms -gt 0 -a $$left -eq 0
	cd $(EQCHECK_1_1_DIR) && $(SYNTH) tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	$(call release_equivalence,$(EQCHECK_1_0_DIR),$(EQCHECK_1_1_DIR)/build/synth/polcalock.v)
	cd $(EQCHECK_1_0_DIR) && $(EQCHECK) --config job.yaml

# The held DAC word's gate without the host's manual write, as the design
# review's case R7 found it, must not pass: eqcheck names held_dac and
# ends with a difference (exit 1) or without a proof (exit 2).
EQCHECK_1_0_FAULT_DIR = $(realpath $(BUILD))/eqcheck_release_1_0_fault

.PHONY: equivalence-release-fault
equivalence-release-fault: $(EQCHECK_1_0_DIR)/source/build/synth/polcalock.v
	rm -rf $(EQCHECK_1_0_FAULT_DIR)
	mkdir -p $(EQCHECK_1_0_FAULT_DIR)/source
	cp -r rtl constraints tools $(EQCHECK_1_0_FAULT_DIR)/source/
	sed -i 's/^  assign held_load = manual || send;/  assign held_load = send;/' \
		$(EQCHECK_1_0_FAULT_DIR)/source/rtl/kalman_filter.sv
	sed -i -E 's/^(\s*\.enable\s*\(.*) \|\| !\w*rst_n\),$$/\1),/' $(EQCHECK_1_0_FAULT_DIR)/source/rtl/*.sv
	grep -q "^  assign held_load = send;" $(EQCHECK_1_0_FAULT_DIR)/source/rtl/kalman_filter.sv
	cd $(EQCHECK_1_0_FAULT_DIR)/source && $(SYNTH) tools/synth.tcl > synth.log 2>&1 || { tail -20 synth.log; exit 1; }
	$(call release_equivalence,$(EQCHECK_1_0_FAULT_DIR),$(EQCHECK_1_0_FAULT_DIR)/source/build/synth/polcalock.v)
	@cd $(EQCHECK_1_0_FAULT_DIR) && if $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; then \
		tail -3 eqcheck.out; echo "equivalence passed a gate without the manual write"; exit 1; fi
	grep -q "Verdict: .*held_dac" $(EQCHECK_1_0_FAULT_DIR)/eqcheck.out
	grep "Verdict: .*held_dac" $(EQCHECK_1_0_FAULT_DIR)/eqcheck.out | cut -c1-200

# A scanned netlist of the layout against the synthesis reference, with
# scan_en held at 0: make equivalence-scan NETLIST=FILE
NETLIST ?= $(BUILD)/layout/final.v
EQCHECK_SCAN_DIR = $(realpath $(BUILD))/eqcheck_scan

.PHONY: equivalence-scan
equivalence-scan: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_SCAN_DIR)
	mkdir -p $(EQCHECK_SCAN_DIR)/in
	cp -r $(SYNTH_DIR)/reference.v $(SYNTH_DIR)/reference.v.boxes $(SYNTH_DIR)/hints $(EQCHECK_SCAN_DIR)/in/
	cd $(EQCHECK_SCAN_DIR) && python3 $(CURDIR)/tools/eqcheck_job.py --scan --hints in/hints \
		--copy-from $(abspath $(NETLIST)) --netlist in/netlist.v -o job.yaml
	cd $(EQCHECK_SCAN_DIR) && $(EQCHECK) --config job.yaml

# ==========================================================================
# Simulation
# ==========================================================================

SIMULATOR   := poppy
BENCH_TOP   ?= polcalock_tb
BENCH_PKG   := $(wildcard tb/*_pkg.sv)
BENCH       ?= $(BENCH_PKG) $(filter-out $(BENCH_PKG),$(sort $(wildcard tb/*.sv)))
SEED        ?= 1
PLUSARGS    ?=
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Poppy exits 0 when the bench prints BENCH FAIL, so a run of the chip
# bench passes only with exit code 0 and a BENCH PASS line. The run's
# output, then the line "simulator exit CODE", goes through this filter,
# which ends a failing run with its reason.
BENCH_RESULT = awk '/^simulator exit [0-9]+$$/ { status = $$3; ended = 1; next } { print } \
                    /^BENCH PASS/ { passed = 1 } \
                    END { if (!ended) print "SIM FAIL the simulator stopped without an exit code"; \
                          else if (status != 0) print "SIM FAIL simulator exit code " status; \
                          else if (!passed) print "SIM FAIL the bench did not pass"; \
                          exit !(ended && status == 0 && passed) }'

.PHONY: sim sim-gates
sim:
	{ $(SIMULATOR) sim -DFUNCTIONAL -I $(RTL_DIR) -I tb $(CELL_MODELS) $(SRAM_MODELS) $(RTL) $(BENCH) \
		--top $(BENCH_TOP) --seed $(SEED) $(PLUSARGS) 2>&1; echo "simulator exit $$?"; } | $(BENCH_RESULT)

sim-gates: $(SYNTH_NETLIST)
	{ $(SIMULATOR) sim -DFUNCTIONAL -nospecify -I rtl -I tb $(CELL_MODELS) $(SRAM_MODELS) \
		$(RTL_PKG) $(SYNTH_NETLIST) $(BENCH) --top $(BENCH_TOP) --seed $(SEED) $(PLUSARGS) 2>&1; \
		echo "simulator exit $$?"; } | $(BENCH_RESULT)

# ==========================================================================
# Layout netlist simulation
# ==========================================================================

# Scan shift and reset checks of a layout netlist, the routed one once it
# exists: make scan-sim SIM_NETLIST=FILE
SIM_NETLIST  ?= $(firstword $(wildcard $(BUILD)/layout/final.v) $(BUILD)/layout/6_detail_place.v)
SCAN_CHAINS  ?= $(BUILD)/layout/scan_chains.txt
GATE_SIM_DIR := $(BUILD)/gate_sim
GATE_SIM      = $(SIMULATOR) sim -DFUNCTIONAL -nospecify --threads 4 --build-threads 4 --seed $(SEED) \
                $(CELL_MODELS) $(SRAM_MODELS) tests/netlist/bondpad_70x70.sv $(SIM_NETLIST)

# Run the simulator into a log and print its summary lines and runtime,
# or the log's tail where it printed no result. The check in the third
# argument finds the simulator's exit code in the shell variable status.
define gate_sim_run
	@mkdir -p $(GATE_SIM_DIR)
	@echo "netlist $(SIM_NETLIST)"
	@start=$$(date +%s); \
	$(GATE_SIM) $(1) > $(2) 2>&1; status=$$?; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(2); \
	grep -h "^chain \|^unknown \|^CHAINS \|^XPROP \|^ERROR\|^runtime" $(2); \
	grep -q "^CHAINS \|^XPROP " $(2) || tail -20 $(2); \
	$(3)
endef

$(GATE_SIM_DIR)/scan/scan_lengths.svh: scripts/scan_lengths.py $(SCAN_CHAINS)
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py --chains $(SCAN_CHAINS) -o $@

# Chain 2 expected one flop longer than it is
$(GATE_SIM_DIR)/scan_fault/scan_lengths.svh: scripts/scan_lengths.py $(SCAN_CHAINS)
	@mkdir -p $(@D)
	python3 scripts/scan_lengths.py --chains $(SCAN_CHAINS) --adjust 2=+1 -o $@

.PHONY: scan-sim scan-sim-fault xprop-sim xprop-sim-fault

scan-sim: $(GATE_SIM_DIR)/scan/scan_lengths.svh $(SIM_NETLIST)
	$(call gate_sim_run,-I $(<D) tests/scan/scan_shift_tb.sv --top scan_shift_tb,$(GATE_SIM_DIR)/scan.log,\
		test $$status -eq 0 && grep -q "^CHAINS PASS" $(GATE_SIM_DIR)/scan.log)

scan-sim-fault: $(GATE_SIM_DIR)/scan_fault/scan_lengths.svh $(SIM_NETLIST)
	$(call gate_sim_run,-I $(<D) tests/scan/scan_shift_tb.sv --top scan_shift_tb,$(GATE_SIM_DIR)/scan_fault.log,\
		if test $$status -eq 0; then echo "the scan test passed a wrong chain length"; exit 1; fi)
	grep -q "^chain 2 .* FAIL$$" $(GATE_SIM_DIR)/scan_fault.log
	test $$(grep -c "^chain [013] .* pass$$" $(GATE_SIM_DIR)/scan_fault.log) -eq 3
	grep -q "^CHAINS FAIL" $(GATE_SIM_DIR)/scan_fault.log

xprop-sim: $(SIM_NETLIST)
	$(call gate_sim_run,tests/xprop/xprop_tb.sv --top xprop_tb,$(GATE_SIM_DIR)/xprop.log,\
		test $$status -eq 0 && grep -q "^XPROP PASS" $(GATE_SIM_DIR)/xprop.log)

# rst_n never asserted, so the registers stay unknown
xprop-sim-fault: $(SIM_NETLIST)
	$(call gate_sim_run,tests/xprop/xprop_tb.sv --top xprop_tb +no_reset,$(GATE_SIM_DIR)/xprop_fault.log,\
		if test $$status -eq 0; then echo "the reset check passed a netlist never reset"; exit 1; fi)
	grep -q "^XPROP FAIL .*dac_data.*frame_pulse" $(GATE_SIM_DIR)/xprop_fault.log

# BIST runs of the chip bench on a layout netlist, both at once:
# make bist-sim SIM_NETLIST=FILE
BIST_SIM_RUNS  := bist bist_diag
GATE_SIM_BENCH := $(RTL_PKG) $(filter-out tb/latency_check.sv,$(BENCH))

.PHONY: bist-sim
bist-sim: $(SIM_NETLIST)
	@mkdir -p $(GATE_SIM_DIR)
	@echo "netlist $(SIM_NETLIST)"
	@start=$$(date +%s); jobs=""; failed=0; \
	for run in $(BIST_SIM_RUNS); do \
		{ $(GATE_SIM) -I tb $(GATE_SIM_BENCH) --top $(BENCH_TOP) +test=$$run +macro=all 2>&1; \
			echo "simulator exit $$?"; } | $(BENCH_RESULT) > $(GATE_SIM_DIR)/$$run.log & \
		jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	for run in $(BIST_SIM_RUNS); do \
		echo "$$run: $$(tail -1 $(GATE_SIM_DIR)/$$run.log)"; \
	done; \
	echo "runtime $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Scan capture bench of a layout netlist beside the synthesized reference,
# one part of the patterns and faults a run: $(SCAN_CAPTURE_SIM) +part=K
# +parts=N. The parts go side by side on one thread each, since four
# threads ran one part only about 10% faster than one.
SCAN_CAPTURE_DIR ?= $(GATE_SIM_DIR)/capture
SCAN_CAPTURE_SIM  = $(SIMULATOR) sim -DFUNCTIONAL -nospecify --threads 1 --build-threads 1 --seed $(SEED) \
                    $(CELL_MODELS) $(SRAM_MODELS) tests/netlist/bondpad_70x70.sv $(SIM_NETLIST) \
                    -I $(SCAN_CAPTURE_DIR) tests/scan/reference_flop.sv $(SCAN_CAPTURE_DIR)/reference.v \
                    tests/scan/scan_capture_tb.sv --top scan_capture_tb

# ==========================================================================
# Switching activity
# ==========================================================================

# The bench's workload run on the routed netlist, dumped for the IR report
# over a window that opens a set time after the engine's search starts.
# The dump stops when the window closes and the run goes on to the bench's
# verdict, so it passes only as every bench run does, and its log must end
# with BENCH PASS. Poppy writes every signal as x where the dump stops, so
# the file is cut there before it is compressed.
ACTIVITY_DIR       := $(BUILD)/activity
ACTIVITY_VCD       := $(ACTIVITY_DIR)/workload.vcd.gz
ACTIVITY_LOG       := $(ACTIVITY_DIR)/workload.log
ACTIVITY_NETLIST   ?= $(BUILD)/layout/final.v
ACTIVITY_SCOPE     := $(BENCH_TOP)/dut
ACTIVITY_TEST      ?= workload
ACTIVITY_DELAY_NS  ?= 100000
ACTIVITY_LENGTH_NS ?= 200000

# The log's last line before the runtime must be BENCH PASS, with no
# failed check anywhere.
ACTIVITY_RESULT = test "$$(grep -v "^runtime " $(ACTIVITY_LOG) | tail -1 | cut -c1-10)" = "BENCH PASS" \
                  && grep -q "^ACTIVITY PASS" $(ACTIVITY_LOG) && ! grep -q "^BENCH FAIL\|CHECK FAILED" $(ACTIVITY_LOG)

.PHONY: activity activity-fault
activity: $(ACTIVITY_VCD)

$(ACTIVITY_VCD): SIM_NETLIST = $(ACTIVITY_NETLIST)
$(ACTIVITY_VCD): tests/activity/activity_dump.sv $(ACTIVITY_NETLIST) $(GATE_SIM_BENCH) \
                 $(wildcard tests/cases/workload/*)
	@mkdir -p $(@D)
	@echo "netlist $(SIM_NETLIST)"
	@start=$$(date +%s); \
	{ $(GATE_SIM) -I tb $(GATE_SIM_BENCH) tests/activity/activity_dump.sv --top $(BENCH_TOP) --top activity_dump \
		+test=$(ACTIVITY_TEST) +activity_file=$(@:.gz=) \
		+activity_delay_ns=$(ACTIVITY_DELAY_NS) +activity_length_ns=$(ACTIVITY_LENGTH_NS) 2>&1; \
		echo "simulator exit $$?"; } | $(BENCH_RESULT) > $(ACTIVITY_LOG); status=$$?; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(ACTIVITY_LOG); \
	grep -h "^ACTIVITY \|CHECK FAILED\|^BENCH \|^SIM FAIL\|^runtime" $(ACTIVITY_LOG) | cut -c1-160; \
	test $$status -eq 0 && $(ACTIVITY_RESULT) || { echo "ACTIVITY FAIL the run did not end with BENCH PASS"; exit 1; }
	@rm -f $@.uncut
	@{ awk '/^\$$dumpoff$$/ { cut = 1; exit } { print } END { exit !cut }' $(@:.gz=) || touch $@.uncut; } \
		| gzip -1 > $@.part
	@! test -e $@.uncut || { echo "ACTIVITY FAIL no end of the dump in $(@:.gz=)"; exit 1; }
	@rm $(@:.gz=)
	@mv $@.part $@
	@echo "activity: $$(( $$(stat -c %s $@) / 1000000 )) MB in $@"

# An unknown test name makes the bench fail at once with BENCH FAIL while
# Poppy exits 0, and the activity run must fail on it.
ACTIVITY_FAULT_DIR := $(BUILD)/activity_fault

activity-fault: $(ACTIVITY_NETLIST)
	rm -rf $(ACTIVITY_FAULT_DIR)
	@if $(MAKE) --no-print-directory activity ACTIVITY_DIR=$(ACTIVITY_FAULT_DIR) ACTIVITY_TEST=no_such_test \
		> $(ACTIVITY_FAULT_DIR).log 2>&1; then \
		tail -5 $(ACTIVITY_FAULT_DIR).log; echo "the activity run passed a failing bench"; exit 1; fi
	grep "^BENCH FAIL unknown test no_such_test" $(ACTIVITY_FAULT_DIR).log
	grep "^SIM FAIL the bench did not pass" $(ACTIVITY_FAULT_DIR).log
	grep "^ACTIVITY FAIL the run did not end with BENCH PASS" $(ACTIVITY_FAULT_DIR).log
	test ! -e $(ACTIVITY_FAULT_DIR)/workload.vcd.gz

# ==========================================================================
# Layout
# ==========================================================================

# Each flow stage runs as $(LAYOUT_RUN) SCRIPT. The stock flow takes the
# same tool as OPENROAD_EXE, with the netlist above as SYNTH_NETLIST_FILES.
LAYOUT_TOOL := laypnr
LAYOUT_RUN  := $(LAYOUT_TOOL) -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl
export OPENROAD_EXE := $(shell command -v $(LAYOUT_TOOL))
