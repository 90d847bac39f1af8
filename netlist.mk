# workload figures of the bench on the final netlists of both levels, beside the RTL's
# The include may stand before the first target, so the default goal is put back.
netlist_default_goal := $(.DEFAULT_GOAL)
NETLIST_THREADS := 4
VERILATOR ?= verilator
NETLIST_FILES = $(TOP)/final.v $(SLICE)/final.v
NETLIST_BUILD = $(TOP)/netlist_figures

.PHONY: netlist-figures

netlist-figures:
	@VERILATOR="$(VERILATOR)" scripts/netlist_figures --jobs $(NETLIST_THREADS) --model models/fakeram7_64x256.v \
	  --build $(NETLIST_BUILD) $(NETLIST_FILES)

.DEFAULT_GOAL := $(netlist_default_goal)
