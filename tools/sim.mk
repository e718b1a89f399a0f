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
BENCH_FILES := tb/rsse_tb.sv
XCHECK_FILES := tb/rsse_xcheck_tb.sv

# Runs, each with its plusargs
BENCH_RUNS := workload stalls-1 stalls-2 outstall core_reset ring_reset ring_load startup copy_races loop_gain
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

VL_BENCH := $(SIM_DIR)/verilator/rsse_tb

.PHONY: bench bench-vl xcheck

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
