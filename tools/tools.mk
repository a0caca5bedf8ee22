# synthesis, placement and routing, simulation and equivalence, each at a pinned thread count
# (results repeat exactly only at a fixed count)
TOOL_THREADS := 4

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export SYNTH_THREADS := $(TOOL_THREADS)
export PNR_THREADS := $(TOOL_THREADS)

SYNTHESIZE := gatesyn tools/synth.tcl
RUN_LAYOUT := laypnr -exit
SIMULATE := poppy

# $(call prove_engine,FOLDER,NETLIST,scan|plain): equivalence of an engine netlist with its RTL
prove_engine = tools/prove_equal.sh $(1) $(2) $(ENGINE_DIR)/synth/stages $(3) $(ENGINE_RTL)
