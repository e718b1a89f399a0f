# Testbench runs and the four-state check

SIM_TOOL := poppy
VERILATOR := verilator
SIM_DIR := build/sim
SIM_PERIOD_NS := 8
SIM_TIMESCALE := 1ns/1ps
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Packages compile ahead of the modules that import them
SIM_RTL_ALL = $(sort $(wildcard rtl/*.sv))
SIM_RTL = $(filter %_pkg.sv,$(SIM_RTL_ALL)) $(filter-out %_pkg.sv,$(SIM_RTL_ALL))
SIM_MODELS := \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_DEFINES := +define+FUNCTIONAL
BENCH_FILES := tb/rsse_tb.sv tb/rsse_index_checks.sv tb/rsse_buffer_checks.sv
XCHECK_FILES := tb/rsse_xcheck_tb.sv
XCHECK_RESET_FILES := tb/rsse_reset_hold_tb.sv

# Runs, each with its plusargs
BENCH_RUNS := workload stalls-1 stalls-2 outstall core_reset ring_reset ring_load startup copy_races loop_gain turns \
	signal_loss limit_2khz phase_step false_lock
BENCH_ARGS_workload := +test=workload
BENCH_ARGS_stalls-1 := +test=stalls +seed=1
BENCH_ARGS_stalls-2 := +test=stalls +seed=2
BENCH_ARGS_outstall := +test=outstall
BENCH_ARGS_core_reset := +test=core_reset
BENCH_ARGS_ring_reset := +test=ring_reset
BENCH_ARGS_ring_load := +test=ring_load
BENCH_ARGS_startup := +test=startup
BENCH_ARGS_copy_races := +test=copy_races
BENCH_ARGS_loop_gain := +test=loop_gain
BENCH_ARGS_turns := +test=turns
BENCH_ARGS_signal_loss := +test=signal_loss
BENCH_ARGS_limit_2khz := +test=limit_2khz
BENCH_ARGS_phase_step := +test=phase_step
BENCH_ARGS_false_lock := +test=false_lock

VL_BENCH := $(SIM_DIR)/verilator/rsse_tb

.PHONY: bench bench-vl xcheck xcheck-reset

# A run passes on exit status 0 and a last line of BENCH PASS with no BENCH
# FAIL anywhere. The Verilator runtime appends report lines that start with "- ".
define bench_verdict
	@test "$$(cat $(1).status)" = 0 && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
	  && ! grep -q 'BENCH FAIL' $(1) && echo "$(2): BENCH PASS" \
	  || { echo "$(2): failed, see $(1)"; tail -n 3 $(1); exit 1; }
endef

$(SIM_DIR)/design.f: $(SIM_RTL) tools/sim.mk
	@test -n "$(SIM_RTL)" || { echo "sim: no sources in rtl/"; exit 1; }
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_DEFINES) $(SIM_RTL) $(SIM_MODELS) > $@

# Four-state runs in the simulator
bench: $(addprefix bench-,$(BENCH_RUNS))

bench-%: $(SIM_DIR)/design.f
	mkdir -p $(SIM_DIR)/poppy
	$(SIM_TOOL) sim -f $(SIM_DIR)/design.f $(BENCH_FILES) --top rsse_tb --timescale $(SIM_TIMESCALE) \
	  $(BENCH_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy/$*.log 2>&1; \
	  echo $$? > $(SIM_DIR)/poppy/$*.log.status
	$(call bench_verdict,$(SIM_DIR)/poppy/$*.log,$*)

# Two-state runs in Verilator, built as sign-off builds the bench
bench-vl: $(addprefix bench-vl-,$(BENCH_RUNS))

$(VL_BENCH): $(SIM_DIR)/design.f $(BENCH_FILES)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --timescale $(SIM_TIMESCALE) \
	  --top-module rsse_tb -Mdir $(SIM_DIR)/verilator -o rsse_tb -f $(SIM_DIR)/design.f $(BENCH_FILES) \
	  > $(SIM_DIR)/verilator.log 2>&1 || { tail -n 20 $(SIM_DIR)/verilator.log; exit 1; }

bench-vl-%: $(VL_BENCH)
	mkdir -p $(SIM_DIR)/vl
	$(VL_BENCH) $(BENCH_ARGS_$*) +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/vl/$*.log 2>&1; \
	  echo $$? > $(SIM_DIR)/vl/$*.log.status
	$(call bench_verdict,$(SIM_DIR)/vl/$*.log,$*)

# No control output may be unknown once both resets have acted
xcheck: $(SIM_DIR)/design.f
	$(SIM_TOOL) sim -f $(SIM_DIR)/design.f $(XCHECK_FILES) --top rsse_xcheck_tb --timescale $(SIM_TIMESCALE) \
	  > $(SIM_DIR)/xcheck.log 2>&1; status=$$?; cat $(SIM_DIR)/xcheck.log; \
	  test $$status = 0 && grep -qx 'XCHECK PASS' $(SIM_DIR)/xcheck.log

# The same with both resets low from time zero, and the merge checks broken
# once after the release. The testbench names each check that it breaks, and
# the run passes only when the simulator reports exactly those failures, so a
# check that acts in reset or never acts fails it. --error-exit 0 keeps the
# expected failures out of the exit status.
XCHECK_RESET_LOG = $(SIM_DIR)/xcheck_reset.log

xcheck-reset: $(SIM_DIR)/design.f
	$(SIM_TOOL) sim -f $(SIM_DIR)/design.f $(XCHECK_RESET_FILES) --top rsse_reset_hold_tb --timescale $(SIM_TIMESCALE) \
	  --error-exit 0 > $(XCHECK_RESET_LOG) 2>&1; status=$$?; cat $(XCHECK_RESET_LOG); \
	  failed=$$(grep -A1 '\[ProcAssertFail\]' $(XCHECK_RESET_LOG) | sed -n 's/^ *Time: [0-9]* *Scope: //p' | sort); \
	  broken=$$(sed -n 's/^rsse_reset_hold_tb: \[[0-9]*\] expecting one failure of //p' $(XCHECK_RESET_LOG) | sort); \
	  echo "xcheck-reset: $$(echo "$$failed" | grep -c .) assertion failures reported, $$(echo "$$broken" | grep -c .) expected"; \
	  if test $$status = 0 && grep -qx 'RESET HOLD PASS' $(XCHECK_RESET_LOG) && test -n "$$broken" \
	    && test "$$failed" = "$$broken"; then echo "xcheck-reset: PASS"; else echo "xcheck-reset: FAIL"; exit 1; fi

# Revision comparison at zero frequency gain
# Both revisions run the sustained workload from the project root, so that
# they read the same case, and print every output pair. Revision B's RTL and
# testbench come from its patched copy. COMPARE_ARGS_A and COMPARE_ARGS_B add
# plusargs to one revision's runs (+freq_gain=N writes a non-zero gain).
COMPARE_DIR = $(SIM_DIR)/compare
COMPARE_THREADS := 4
COMPARE_TIMEOUT_S := 600
COMPARE_CASE := tests/cases/workload
COMPARE_ARGS := +test=workload +stream +period_ns=$(SIM_PERIOD_NS)
COMPARE_ARGS_A :=
COMPARE_ARGS_B :=
COMPARE_NETLIST_A = $(FINAL)/rsse.v
COMPARE_NETLIST_B = $(REVB_DIR)/build/layout/final/rsse.v
compare_upper = $(subst a,A,$(subst b,B,$(1)))
compare_tree = $(if $(filter b,$(1)),$(REVB_SOURCE)/)

.PHONY: compare-revisions compare-revisions-netlist

# List a revision's RTL and bench, and keep a digest of their content, so
# that its bench is built again only when they change
define compare_sources
	@mkdir -p $(@D)
	@set -o pipefail; { printf '%s\n' $(SIM_DEFINES); LC_ALL=C ls $(1)rtl/*_pkg.sv; \
	  LC_ALL=C ls $(1)rtl/*.sv | grep -v '_pkg\.sv$$'; printf '%s\n' $(SIM_MODELS) $(addprefix $(1),$(BENCH_FILES)); \
	  } > $(@D)/sources.f && grep -v '^+' $(@D)/sources.f | xargs sha256sum | sha256sum > $@.new \
	  || { echo "compare: cannot list the sources of revision $(2)"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "compare: revision $(2) sources changed"; fi
endef

$(COMPARE_DIR)/rev-a/sources.sum: FORCE
	$(call compare_sources,,A)

$(COMPARE_DIR)/rev-b/sources.sum: revb-source FORCE
	$(call compare_sources,$(REVB_SOURCE)/,B)

# Build each revision's bench in Verilator, as bench-vl builds it
$(COMPARE_DIR)/rev-%/rsse_tb: $(COMPARE_DIR)/rev-%/sources.sum
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(COMPARE_THREADS) --timescale $(SIM_TIMESCALE) \
	  --top-module rsse_tb -Mdir $(@D) -o rsse_tb -f $(@D)/sources.f > $(@D)/verilator.log 2>&1 \
	  || { tail -n 20 $(@D)/verilator.log; exit 1; }

.PRECIOUS: $(COMPARE_DIR)/rev-a/rsse_tb $(COMPARE_DIR)/rev-b/rsse_tb

# Run the workload on the RTL and keep the printed pairs as the stream
$(COMPARE_DIR)/rtl-%.log: $(COMPARE_DIR)/rev-%/rsse_tb FORCE
	@echo "compare: workload on revision $(call compare_upper,$*)'s RTL"
	$< $(COMPARE_ARGS) $(COMPARE_ARGS_$(call compare_upper,$*)) > $@ 2>&1; echo $$? > $@.status
	sed -n 's/^stream: //p' $@ > $(@:.log=.stream)

# Run the workload on a routed netlist in the four-state simulator
# It starts from X with specify blocks off, and takes the scan shift's copy
# of the cell models, whose Q delay keeps a flop late in the clock tree from
# taking its neighbour's new value. scan_en and test_mode stay 0.
COMPARE_GATE_MODELS = $(patsubst $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v,$(SCAN_DIR)/cells/sg13g2_stdcell.v,$(SIM_MODELS))

$(COMPARE_DIR)/gate-b.log: revb-source

$(COMPARE_DIR)/gate-%.log: $(SCAN_DIR)/cells/sg13g2_stdcell.v FORCE
	@test -f "$(COMPARE_NETLIST_$(call compare_upper,$*))" || \
	  { echo "compare: no netlist $(COMPARE_NETLIST_$(call compare_upper,$*)) of revision $(call compare_upper,$*)"; exit 1; }
	@echo "compare: workload on revision $(call compare_upper,$*)'s netlist $(COMPARE_NETLIST_$(call compare_upper,$*))"
	mkdir -p $(@D)
	printf '%s\n' $(SIM_DEFINES) $(COMPARE_GATE_MODELS) $(COMPARE_NETLIST_$(call compare_upper,$*)) \
	  $(addprefix $(call compare_tree,$*),$(BENCH_FILES)) > $(@:.log=.f)
	start=$$SECONDS; timeout $(COMPARE_TIMEOUT_S) $(SIM_TOOL) sim -f $(@:.log=.f) --top rsse_tb --timescale $(SIM_TIMESCALE) \
	  -nospecify --threads $(COMPARE_THREADS) --build-threads $(COMPARE_THREADS) \
	  $(COMPARE_ARGS) $(COMPARE_ARGS_$(call compare_upper,$*)) > $@ 2>&1; echo $$? > $@.status; \
	  echo "compare: revision $(call compare_upper,$*)'s netlist ran for $$((SECONDS - start)) s"
	sed -n 's/^stream: //p' $@ > $(@:.log=.stream)

# Compare the streams, then judge each run by its exit status and last
# line as bench-vl does, and fail on either. Report lines of Verilator
# ("- ") and of the simulator ("poppy: ") may follow the bench's last line.
define compare_verdict
	@status=0; grep -H '^FIGURE' $(COMPARE_DIR)/$(1)-a.log $(COMPARE_DIR)/$(1)-b.log; \
	  python3 scripts/compare_streams.py --names "revision A" "revision B" \
	    --pairs $$(( 16#$$(grep -v '^//' $(COMPARE_CASE)/meta.hex | sed -n 2p) )) \
	    $(COMPARE_DIR)/$(1)-a.stream $(COMPARE_DIR)/$(1)-b.stream || status=1; \
	  for revision in a b; do \
	    log=$(COMPARE_DIR)/$(1)-$$revision.log; name=$$(echo $$revision | tr ab AB); \
	    if test "$$(cat $$log.status)" = 0 && grep -v -e '^- ' -e '^poppy: ' $$log | tail -n 1 | grep -qx 'BENCH PASS' \
	      && ! grep -q 'BENCH FAIL' $$log; then echo "compare: revision $$name's run: BENCH PASS"; \
	    else echo "compare: revision $$name's run failed (exit $$(cat $$log.status)), see $$log"; \
	      grep -v -e '^- ' -e '^poppy: ' -e '^stream: ' $$log | tail -n 3; status=1; fi; \
	  done; \
	  test $$status = 0 && echo "$(2): PASS" || { echo "$(2): FAIL"; exit 1; }
endef

compare-revisions: $(COMPARE_DIR)/rtl-a.log $(COMPARE_DIR)/rtl-b.log
	$(call compare_verdict,rtl,$@)

compare-revisions-netlist: $(COMPARE_DIR)/gate-a.log $(COMPARE_DIR)/gate-b.log
	$(call compare_verdict,gate,$@)
