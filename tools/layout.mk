# Place and route tool

LAYOUT_TOOL := /usr/local/bin/laypnr
LAYOUT_THREADS := 8

# Settings that the flow passes to the tool
# The placer's seed is pinned so that a run repeats exactly. laypnr's tree
# builder spends skew on timing unless -max_skew bounds it, and its argument
# list replaces the flow's cluster settings, so these are given again. The
# register gates split each trellis's stages over their own subtrees, whose
# skew then falls on the stage-to-stage paths: at 0.3 ns those missed by up
# to 0.18 ns, at 0.15 ns they met.
LAYOUT_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -max_skew 0.15
LAYOUT_TOOL_VARS := OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(LAYOUT_THREADS) PNR_SEED=1 \
  CTS_ARGS="$(LAYOUT_CTS_ARGS)"

# Batch session on a saved database
LAYOUT_SHELL := $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -exit
