# Scan shift simulation of the routed netlist

SCAN_TOOL := poppy
SCAN_THREADS := 4
SCAN_TIMEOUT_S := 600
SCAN_DIR := build/scan
SCAN_NETLIST = $(OUTPUTS)final/rsse.v
SCAN_REPORT = $(REPORTS)/scan_chains.txt
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAM_MODELS := \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: scan-shift

# Give flip-flop and latch outputs 100 ps in a run-time copy of the cell models.
# With zero-delay models and -nospecify, a flop further down the clock tree
# could sample its neighbour's new Q in the same time step, depending on the
# simulator's event order.
$(SCAN_DIR)/cells/sg13g2_stdcell.v: $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v tools/scan.mk
	mkdir -p $(@D)
	sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
	  -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@.new
	test "$$(grep -c 'buf #0.1 (Q, int_fwire_IQ);' $@.new)" -gt 0 && \
	  test "$$(grep -c 'buf #0.1 (Q, int_fwire_IQ);' $@.new)" = "$$(grep -c 'buf (Q, int_fwire_IQ);' $<)" || \
	  { echo "scan: the cell models no longer match the Q delay edit"; exit 1; }
	mv $@.new $@

# Shift every chain and judge the run by its exit status and last line
scan-shift: $(SCAN_DIR)/cells/sg13g2_stdcell.v
	@test -f "$(SCAN_NETLIST)" || { echo "scan: no netlist $(SCAN_NETLIST)"; echo "SCAN FAIL"; exit 1; }
	@test -f "$(SCAN_REPORT)" || { echo "scan: no chain report $(SCAN_REPORT)"; echo "SCAN FAIL"; exit 1; }
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_expect.py $(SCAN_REPORT) $(SCAN_DIR)/chains.args
	printf '%s\n' +define+FUNCTIONAL $(SCAN_SRAM_MODELS) $(SCAN_DIR)/cells/sg13g2_stdcell.v \
	  $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_NETLIST) tb/rsse_scan_tb.sv > $(SCAN_DIR)/scan.f
	timeout $(SCAN_TIMEOUT_S) $(SCAN_TOOL) sim -f $(SCAN_DIR)/scan.f -f $(SCAN_DIR)/chains.args \
	  --top rsse_scan_tb --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	  $(SCAN_ARGS) > $(SCAN_DIR)/scan.log 2>&1; echo $$? > $(SCAN_DIR)/scan.log.status
	@cat $(SCAN_DIR)/scan.log
	@test "$$(cat $(SCAN_DIR)/scan.log.status)" = 0 && tail -n 1 $(SCAN_DIR)/scan.log | grep -qx 'SCAN PASS' \
	  && ! grep -q 'SCAN FAIL' $(SCAN_DIR)/scan.log && echo "scan-shift: SCAN PASS" \
	  || { echo "scan-shift: failed (exit $$(cat $(SCAN_DIR)/scan.log.status)), see $(SCAN_DIR)/scan.log"; exit 1; }
