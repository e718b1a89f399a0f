# Synthesis and its equivalence check

SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck
ENGINES ?= 4
SYNTH_DIR := build/synth
EQ_DIR := build/eq
SYNTH_SOURCES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC := constraints/func.sdc

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_SLOW_LIB := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach sram,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

.PHONY: synth equiv-synth

synth_comma := ,
synth_space := $(subst ,, )

synth: $(SYNTH_DIR)/rsse.v

# Keep the tool's status through the pipe to the log
$(SYNTH_DIR)/rsse.v: tools/synth.tcl $(SYNTH_SDC) $(SYNTH_SOURCES)
	@test -n "$(SYNTH_SOURCES)" || { echo "synth: no sources in rtl/"; exit 1; }
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/synth.status
	mkdir -p $(SYNTH_DIR)
	{ $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(ENGINES) $(SYNTH_SDC) $(SYNTH_SOURCES) 2>&1; \
	  echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log
	test "$$(cat $(SYNTH_DIR)/synth.status)" = 0 && test -s $@

# The checker refuses symbolic links and inputs in its own folder, so it runs
# in the real build folder with its inputs in in/.
equiv-synth: $(SYNTH_DIR)/rsse.v
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top rsse -G ENGINES=$(ENGINES) --lib $(STDCELL_SLOW_LIB) $(addprefix --lib ,$(SRAM_SLOW_LIBS)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(SYNTH_SOURCES)
	cp $(SYNTH_DIR)/rsse.v $(EQ_DIR)/in/rsse.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed "s|@LIBERTY@|$(subst $(synth_space),$(synth_comma) ,$(patsubst %,'%',$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)))|" \
	  tools/eqcheck/rsse.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQUIV_TOOL) --config job.yaml

# Equivalence of the routed netlist with the RTL
# The proof goes in two steps: equiv-synth proves the synthesized netlist equal
# to the RTL, and this target proves the routed netlist equal to the
# synthesized one. A direct proof against the RTL ran out of its hour with
# 8,282 points open. The chains exist only in the layout, so scan_out leaves
# both netlists and scan_en is held at 0.
LAYOUT_NETLIST ?= build/layout/final/rsse.v
EQ_LAYOUT_DIR := build/eq-layout

.PHONY: equiv-layout

equiv-layout: $(LAYOUT_NETLIST) $(SYNTH_DIR)/rsse.v
	rm -rf $(EQ_LAYOUT_DIR)/in $(EQ_LAYOUT_DIR)/job.yaml $(EQ_LAYOUT_DIR)/report.json $(EQ_LAYOUT_DIR)/eqcheck.log
	mkdir -p $(EQ_LAYOUT_DIR)/in
	python3 tools/eqcheck/drop_output.py $(SYNTH_DIR)/rsse.v scan_out $(EQ_LAYOUT_DIR)/in/synth.v
	python3 tools/eqcheck/drop_output.py $(LAYOUT_NETLIST) scan_out $(EQ_LAYOUT_DIR)/in/rsse.v
	sed "s|@LIBERTY@|$(subst $(synth_space),$(synth_comma) ,$(patsubst %,'%',$(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)))|" \
	  tools/eqcheck/rsse_layout.yaml > $(EQ_LAYOUT_DIR)/job.yaml
	cd "$$(realpath $(EQ_LAYOUT_DIR))" && $(EQUIV_TOOL) --config job.yaml
