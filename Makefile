# rsse build

SHELL := /bin/bash
.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include $(sort $(wildcard tools/*.mk))
include eco/revision_b.mk

# Inputs of the layout
NETLIST ?= build/synth/rsse.v
SDC ?= constraints/func.sdc
REVISION ?= A

# Layout folders
# A variant (revision B, a trial outline) builds beside the base layout.
LAYOUT_VARIANT ?= base
LAYOUT_DIR := build/layout
RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/rsse/$(LAYOUT_VARIANT)
REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/rsse/$(LAYOUT_VARIANT)
STAMPS := $(LAYOUT_DIR)/stamps/$(LAYOUT_VARIANT)
OUTPUTS := $(LAYOUT_DIR)/$(if $(filter base,$(LAYOUT_VARIANT)),,$(LAYOUT_VARIANT)/)

FLOW_SDC := $(LAYOUT_DIR)/flow.sdc
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) FLOW_VARIANT=$(LAYOUT_VARIANT) \
  SDC_FILE=$(CURDIR)/$(FLOW_SDC) FILL_CONFIG=$(CURDIR)/$(LAYOUT_DIR)/fill.json $(LAYOUT_TOOL_VARS)

SRAM_LEFS := $(foreach macro,RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
PLATFORM_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

STAGE_SECTIONS := Floorplan|Placement|Clock tree|Routing|Finishing

.PHONY: all floorplan place cts route eco final gds parasitics final-timing views picture routed-picture power-sources check-pins check-floorplan clean-layout FORCE

all: gds views

# Stage digests
# A digest covers the previous stage's digest, the stage's own scripts and its
# section of flow/config.mk. It is rewritten only when that content changes,
# so a stage reruns only then.
define digest
	@mkdir -p $(@D)
	@{ cat $(1) /dev/null; sha256sum $(2) /dev/null; \
	  awk -v section='$(3)' '/^# ($(STAGE_SECTIONS))$$/ {inside = ($$0 == "# " section)} \
	    section == "" && /^# ($(STAGE_SECTIONS))$$/ {exit} section == "" || inside' flow/config.mk; \
	  } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(basename $@)): inputs changed"; fi
endef

$(STAMPS)/import.sum: $(NETLIST) $(FLOW_SDC) FORCE
	$(call digest,,$(NETLIST) $(FLOW_SDC) tools/layout.mk,)

# Constraints of the flow
# The flow leaves scan_en free, so that the chains' shift paths get their
# hold repair. Sign-off's two modes hold it by case analysis.
$(FLOW_SDC): $(SDC)
	mkdir -p $(@D)
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]' $< || \
	  { echo "layout: $< no longer sets scan_en by case analysis"; exit 1; }
	grep -v '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@

$(STAMPS)/floorplan.sum: $(STAMPS)/import.sum FORCE
	$(call digest,$<,flow/floorplan.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl \
	  flow/scan_swap.tcl flow/pdn.tcl,Floorplan)

$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call digest,$<,flow/post_global_place.tcl flow/scan_stitch.tcl flow/post_place.tcl,Placement)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call digest,$<,flow/post_cts.tcl,Clock tree)

$(STAMPS)/route.sum: $(STAMPS)/cts.sum FORCE
	$(call digest,$<,,Routing)

$(STAMPS)/eco.sum: $(STAMPS)/route.sum FORCE
	$(call digest,$<,flow/eco.tcl flow/extract.tcl,)

$(STAMPS)/final.sum: $(STAMPS)/eco.sum FORCE
	$(call digest,$<,,Finishing)

# Netlist and constraints
$(RESULTS)/1_synth.odb: $(STAMPS)/import.sum
	@test -s $(NETLIST) || { echo "layout: no netlist $(NETLIST); run make synth"; exit 1; }
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

# Floorplan, scan swap and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_synth.odb
	$(FLOW) do-floorplan

# Placement with scan stitching
place: $(OUTPUTS)placed.def $(OUTPUTS)global_placed.def
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	$(FLOW) do-place

$(OUTPUTS)global_placed.def: $(RESULTS)/3_place.odb
	mkdir -p $(@D)
	DATABASE=$(RESULTS)/3_3_place_gp.odb DEF=$@ $(LAYOUT_SHELL) flow/export_def.tcl

$(OUTPUTS)placed.def: $(RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(LAYOUT_SHELL) flow/export_def.tcl

# Clock tree and its repair
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum $(RESULTS)/3_place.odb
	$(FLOW) do-cts

# Global and detailed routing with fill cells
route: $(RESULTS)/5_3_fillcell.odb
$(RESULTS)/5_3_fillcell.odb: $(STAMPS)/route.sum $(RESULTS)/4_cts.odb
	$(FLOW) do-5_1_grt do-5_2_route do-5_3_fillcell

# Extraction as sign-off extracts
# The ECO stage and the final parasitics both extract in the open extractor
# with the kit's rules, as sign-off does.
FINAL_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACTOR := openroad -no_init -no_splash -threads 1 -exit

# Timing ECO on the routed database
# It repairs the last misses on extracted wires and routes the changed nets
# again, and its database is the one that finishing reads.
eco: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/eco.sum $(RESULTS)/5_3_fillcell.odb
	ECO_LEF_FILES="$(PLATFORM_LEFS)" ECO_RCX_RULES=$(FINAL_RCX_RULES) ECO_EXTRACTOR="$(EXTRACTOR) $(CURDIR)/flow/extract.tcl" \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

# Metal fill, final report and stream-out
# The final database, DEF and GDS are copied to one folder for the sign-off.
# TopMetal2 belongs to the chip, so the metal fill leaves it alone.
FINAL := $(OUTPUTS)final
final: $(FINAL)/rsse.def
$(RESULTS)/6_final.def: $(STAMPS)/final.sum $(RESULTS)/5_route.odb $(LAYOUT_DIR)/fill.json
	$(FLOW) do-finish

$(LAYOUT_DIR)/fill.json: $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(FINAL)/rsse.def: $(RESULTS)/6_final.def
	mkdir -p $(@D)
	cp $< $@
	cp $(RESULTS)/6_final.v $(FINAL)/rsse.v

gds: $(FINAL)/rsse.def $(FINAL)/rsse.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

# The stream-out dates the library and every cell with the time of the build.
# The copy that sign-off and the hand-off read has those dates cleared, so two
# builds of the same DEF give the same file and the same SHA-256.
$(FINAL)/rsse.gds: $(RESULTS)/6_final.gds scripts/gds_dates.py
	mkdir -p $(@D)
	python3 scripts/gds_dates.py clear $< $@

# Final extraction
# The finished layout is extracted again, from the final DEF, as sign-off
# extracts it (flow/extract.tcl), and each corner's file scales its
# capacitance as sign-off does: 1.12 at the slow corner, 0.88 at the fast one.
# Their date is left empty, so that a rebuild gives the same files. The final
# report, the views and the hand-off read these files.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

parasitics: $(foreach corner,slow typ fast,$(FINAL)/rsse_$(corner).spef)
$(FINAL)/rsse.spef: $(FINAL)/rsse.def flow/extract.tcl
	LEF_FILES="$(PLATFORM_LEFS)" DEF=$< RCX_RULES=$(FINAL_RCX_RULES) SPEF=$@.partial \
	  $(EXTRACTOR) flow/extract.tcl
	mv $@.partial $@

$(FINAL)/rsse_%.spef: $(FINAL)/rsse.spef
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" = 1 || { echo "parasitics: $< has no single *C_UNIT 1 PF line"; exit 1; }
	test "$$(grep -c '^\*DATE ' $<)" = 1 || { echo "parasitics: $< has no single *DATE line"; exit 1; }
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' -e 's/^\*DATE .*/*DATE ""/' $< > $@.partial
	test "$$(grep -c '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.partial)" = 1
	mv $@.partial $@

# Final timing report
# One session for each mode and corner, as sign-off times them, with the cell
# Liberty that sign-off reads: the flow platform's copy of the kit's standard
# cells (flow/final_timing.tcl). The layout itself was built with the kit's
# own copy, whose newer revision times slower. Each session also writes that
# mode's hand-off constraints for its corner. The summary has one line for each
# mode, corner and check.
SIGNOFF_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMING_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C \
  fast:fast_1p32V_m40C:fast_1p32V_m55C
TIMING_MODES := func shift
TIMING_DIR := $(REPORTS)/final_timing
corner_libs = $(SIGNOFF_CELL_LIBS)/sg13g2_stdcell_$(2).lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_$(3).lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$(3).lib

final-timing: $(TIMING_DIR)/summary.txt
$(TIMING_DIR)/summary.txt: $(RESULTS)/6_final.odb $(foreach corner,slow typ fast,$(FINAL)/rsse_$(corner).spef) \
    flow/final_timing.tcl $(foreach mode,$(TIMING_MODES),constraints/$(mode).sdc)
	rm -rf $(TIMING_DIR) && mkdir -p $(TIMING_DIR)
	for mode in $(TIMING_MODES); do for view in $(TIMING_CORNERS); do \
	  IFS=: read corner cells srams <<< "$$view"; \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_REPORT_DIR=$(TIMING_DIR) \
	  TIMING_LIB_FILES="$(call corner_libs,,$$cells,$$srams)" TIMING_SPEF=$(FINAL)/rsse_$$corner.spef \
	  TIMING_SDC=constraints/$$mode.sdc HANDOFF_SDC=$(TIMING_DIR)/rsse_$${mode}_$$corner.sdc \
	  DATABASE=$(RESULTS)/6_final.odb $(LAYOUT_SHELL) flow/final_timing.tcl > $(TIMING_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(TIMING_DIR)/$${mode}_$$corner.log; exit 1; }; \
	  awk -v mode=$$mode -v corner=$$corner '$$1 == "worst" {print mode, corner, $$2, $$3}' \
	    $(TIMING_DIR)/$${mode}_$$corner.txt; \
	done; done > $@.partial
	test "$$(wc -l < $@.partial)" = $$((2 * $(words $(TIMING_MODES)) * $(words $(TIMING_CORNERS))))
	mv $@.partial $@
	cat $@

# The flow's own checks on the finished layout
# The detailed router's last violation count, signal nets without wiring, and
# the final report's worst setup and hold in every mode and corner against
# signoff/pending (scripts/final_checks.py). The CI judges the routed layout
# by these and leaves sign-off's routing and timing checks to make signoff.
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/ihp-sg13g2/rsse/$(LAYOUT_VARIANT)
ROUTE_CHECK := $(REPORTS)/route_check.txt
$(ROUTE_CHECK): $(RESULTS)/6_final.odb scripts/route_check.tcl
	DATABASE=$< REPORT=$@.partial $(LAYOUT_SHELL) scripts/route_check.tcl
	mv $@.partial $@

.PHONY: final-checks
final-checks: $(TIMING_DIR)/summary.txt $(ROUTE_CHECK)
	python3 scripts/final_checks.py --summary $(TIMING_DIR)/summary.txt --route-check $(ROUTE_CHECK) \
	  --pending signoff/pending --route-logs $(LAYOUT_LOGS)/5_4_eco.log $(LAYOUT_LOGS)/5_2_route.log

# Setup slack of the load enables
# Each enable group's hold select, timed in func mode at the slow corner from
# the final report's own constraints. A register gate needs its enable ahead
# of the registers' clock edge, so a group under 0.7 ns stays ungated.
ENABLE_SLACK := $(REPORTS)/enable_slack.tsv
.PHONY: enable-slack
enable-slack:
	python3 scripts/enable_slack.py --netlist $(FINAL)/rsse.v --spef $(FINAL)/rsse_slow.spef \
	  --sdc $(TIMING_DIR)/rsse_func_slow.sdc --output $(ENABLE_SLACK) \
	  $(call corner_libs,,slow_1p08V_125C,slow_1p08V_125C)

# Router's final timing against sign-off's, endpoint by endpoint
# SIGNOFF_OUT names a sign-off run folder of this layout that holds its timing
# check (signoff run ... --only slack --out DIR), and COMPARE_LABEL the run
# that the fragment describes.
FINAL_COMPARE_DIR := $(REPORTS)/compare_final_timing
.PHONY: compare-final-timing
compare-final-timing: $(RESULTS)/6_final.odb $(foreach corner,slow fast,$(FINAL)/rsse_$(corner).spef)
	test -d "$(SIGNOFF_OUT)/timing" || { echo "compare-final-timing: SIGNOFF_OUT names no sign-off run with a timing check"; exit 1; }
	rm -rf $(FINAL_COMPARE_DIR)
	python3 scripts/compare_final_timing.py --results $(RESULTS) --final $(FINAL) --signoff $(SIGNOFF_OUT) \
	  --kit-cells $(KIT_LIBS)/sg13g2_stdcell/lib --signoff-cells $(SIGNOFF_CELL_LIBS) \
	  --srams $(KIT_LIBS)/sg13g2_sram/lib --layout-shell "$(LAYOUT_SHELL)" --work $(FINAL_COMPARE_DIR) \
	  --label "$(COMPARE_LABEL)" --output $(FINAL_COMPARE_DIR).rst

# Hand-off views
# A timing model for each corner, the abstract with the L outline, and the
# final netlist, parasitics and constraints. The models come from the same
# Liberty and corner parasitics as the final report.
VIEWS := $(OUTPUTS)views

views: $(VIEWS)/rsse.lef
$(VIEWS)/rsse.lef: $(RESULTS)/6_final.def flow/views.tcl $(TIMING_DIR)/summary.txt
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	for view in $(TIMING_CORNERS); do \
	  IFS=: read corner cells srams <<< "$$view"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(VIEWS) BLOCK_SDC=$(SDC) \
	  VIEW_LIB_FILES="$(call corner_libs,,$$cells,$$srams)" \
	  DATABASE=$(RESULTS)/6_final.odb SPEF=$(FINAL)/rsse_$$corner.spef \
	    $(LAYOUT_SHELL) flow/views.tcl || exit 1; \
	  cp $(FINAL)/rsse_$$corner.spef $(VIEWS)/rsse_$$corner.spef; \
	  for mode in $(TIMING_MODES); do cp $(TIMING_DIR)/rsse_$${mode}_$$corner.sdc $(VIEWS)/; done; \
	done
	cp $(RESULTS)/6_final.v $(VIEWS)/rsse.v
	python3 scripts/pin_order.py $(RESULTS)/6_final.def $(VIEWS)/rsse.pin_order

# Pins against the frozen pin order
# The pin order of revision A's layout at RTL freeze is committed, and every
# later layout must keep it exactly.
check-pins: $(VIEWS)/rsse.lef
	diff <(grep -v '^#' flow/pin_order.txt) <(grep -v '^#' $(VIEWS)/rsse.pin_order) \
	  && echo "check-pins: $(VIEWS)/rsse.pin_order matches flow/pin_order.txt"

# Hand-off of both revisions
# Each revision's folder gets the GDS, the abstract, the timing models, both
# netlists, each corner's parasitics, each mode's constraints for each corner,
# the frozen pin order, a scan chain description and a manifest. It reads
# finished builds and builds nothing, and fails when a file that a tool reads
# names a path outside the folder. Revision B's files are taken from its copy and that copy's build,
# so this runs from the top only. The outline is the frozen die and its
# northeast notch, in um.
HANDOFF_DIR ?= build/handoff
HANDOFF_OUTLINE_UM := 3258.72 2411.64 696.00 1239.84
HANDOFF_BUILD_a := build
HANDOFF_BUILD_b := $(REVB_DIR)/build
HANDOFF_MAKE_a := make
HANDOFF_MAKE_b := make -C $(REVB_SOURCE)
handoff_path = $(patsubst build/%,$(HANDOFF_BUILD_$(1))/%,$(2))

.PHONY: handoff handoff-a handoff-b
handoff: handoff-a handoff-b

handoff-a handoff-b: handoff-%:
	python3 scripts/handoff.py --revision $(subst a,A,$(subst b,B,$*)) --folder $(HANDOFF_DIR)/revision_$* \
	  --make "$(HANDOFF_MAKE_$*)" \
	  --gds $(call handoff_path,$*,$(FINAL)/rsse.gds) --final-netlist $(call handoff_path,$*,$(FINAL)/rsse.v) \
	  --views $(call handoff_path,$*,$(VIEWS)) --synth $(call handoff_path,$*,$(SYNTH_DIR)/rsse.v) \
	  --layout-synth $(call handoff_path,$*,$(RESULTS)/1_2_yosys.v) \
	  --scan-report $(call handoff_path,$*,$(REPORTS)/scan_chains.txt) \
	  --pin-order flow/pin_order.txt --outline $(HANDOFF_OUTLINE_UM)

# The hand-off folders as a chip team reads them
# A plain timing session for each revision, mode and corner, with no project
# file, beside sign-off's figures of the same layouts (SIGNOFF_REPORT_A and
# SIGNOFF_REPORT_B name the report.json of sign-off runs with their timing
# check), with the cell Liberty that sign-off reads and with the kit's own.
.PHONY: handoff-sta
handoff-sta:
	python3 scripts/handoff_sta.py --revision A $(HANDOFF_DIR)/revision_a $(SIGNOFF_REPORT_A) \
	  --revision B $(HANDOFF_DIR)/revision_b $(SIGNOFF_REPORT_B) \
	  --signoff-cells $(SIGNOFF_CELL_LIBS) --kit-cells $(KIT_LIBS)/sg13g2_stdcell/lib \
	  --srams $(KIT_LIBS)/sg13g2_sram/lib --work build/handoff-sta --label "$(HANDOFF_STA_LABEL)" \
	  --output build/handoff-sta.rst

# Supply feed points for sign-off
# Sign-off feeds each rail where the chip's assumed TopMetal2 straps cross the
# block's TopMetal1 straps. The list is committed and made again from the
# final DEF whenever the grid or the outline changes.
power-sources: $(FINAL)/rsse.def scripts/power_sources.py
	python3 scripts/power_sources.py $< signoff/rsse_power.toml

# Floorplan and scan check
check-floorplan: $(OUTPUTS)placed.def $(OUTPUTS)global_placed.def
	PLACED_DEF=$(OUTPUTS)placed.def GLOBAL_PLACEMENT_DEF=$(OUTPUTS)global_placed.def \
	  FLOW_CONFIG=flow/config.mk REVISION=$(REVISION) LEF_FILES="$(PLATFORM_LEFS)" \
	  $(foreach name,CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(if $($(name)),$(name)="$($(name))")) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Phase-update slack
# Revision B's frequency term goes into the phase update, so the placed slack
# there is measured on its own, with placement wires and ideal clocks.
SLOW_LIBS := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
.PHONY: phase-slack
phase-slack: $(OUTPUTS)placed.def
	LEF_FILES="$(PLATFORM_LEFS)" LIB_FILES="$(SLOW_LIBS)" PLACED_DEF=$< SDC=$(FLOW_SDC) \
	  openroad -no_init -no_splash -exit scripts/phase_slack.tcl

# Layout pictures
# The routed one goes into the README.
PICTURE_DEF ?= $(OUTPUTS)placed.def
picture: $(OUTPUTS)rsse.png
routed-picture: $(OUTPUTS)rsse_routed.png
$(OUTPUTS)rsse_routed.png: $(FINAL)/rsse.def scripts/picture.tcl
	DEF=$< IMAGE=$@ LEF_FILES="$(PLATFORM_LEFS)" QT_QPA_PLATFORM=offscreen SHOW_ROUTING=1 \
	  openroad -no_init -no_splash -exit scripts/picture.tcl
$(OUTPUTS)rsse.png: $(PICTURE_DEF) scripts/picture.tcl
	DEF=$< IMAGE=$@ LEF_FILES="$(PLATFORM_LEFS)" QT_QPA_PLATFORM=offscreen SHOW_ROUTING=0 \
	  openroad -no_init -no_splash -exit scripts/picture.tcl

# The README's picture: the routed picture with its colours cut to 32, which
# keeps it near 140 kB at 1000 pixels wide (ImageMagick)
.PHONY: readme-picture
readme-picture: $(OUTPUTS)rsse_routed.png
	convert $< -colors 32 PNG8:doc/layout.png
	@echo "readme-picture: doc/layout.png from $(FINAL)/rsse.def, $$(stat -c %s doc/layout.png) bytes"

clean-layout:
	rm -rf $(RESULTS) $(REPORTS) $(STAMPS) $(LAYOUT_DIR)/logs/ihp-sg13g2/rsse/$(LAYOUT_VARIANT) \
	  $(LAYOUT_DIR)/objects/ihp-sg13g2/rsse/$(LAYOUT_VARIANT) \
	  $(OUTPUTS)placed.def $(OUTPUTS)global_placed.def $(OUTPUTS)rsse.png $(FINAL) $(VIEWS)

# Continuous integration
# The steps and their pass rules are in scripts/ci.sh; a step that fails is
# allowed only where signoff/pending lists it.
.PHONY: ci placed-def-path

ci:
	scripts/ci.sh

placed-def-path:
	@echo $(OUTPUTS)placed.def

# Sign-off of both revisions
# It starts from an empty build/ and builds, checks and signs off revision A
# and revision B's copy. The steps and their pass rules are in
# scripts/signoff.sh, and the logs go to build/signoff-run/.
.PHONY: signoff

signoff:
	scripts/signoff.sh
