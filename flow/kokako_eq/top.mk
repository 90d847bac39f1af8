# top layout with the slice as a hardened block; included by the Makefile

# The slice's views come from its placed layout until its final one is
# ready, and stay in the top's folder. The fast view takes one of the two
# SIMPLE_RVT releases, since both define the same cells.
TOP_LIBS_FAST := $(strip $(filter-out %_250407.lib.gz,$(call cell_libs,FF)) $(LIB_DIR)/fakeram7_64x256.lib)
TOP_FLOW := flow/common/platform.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/report.tcl flow/kokako_eq/settings.tcl
PLACED_SLICE := $(TOP)/slice
SLICE_VIEWS := $(PLACED_SLICE)/eq_slice.lef $(PLACED_SLICE)/eq_slice_ss.lib $(PLACED_SLICE)/eq_slice_ff.lib

.PHONY: slice-views floorplan-top place-top check-floorplan-top

$(TOP)/slice_views.inputs: $(SLICE)/placed.def FORCE
	@scripts/stamp $@ $(SLICE)/placed.odb flow/kokako_eq/slice_abstract.tcl constraints/eq_slice/func.sdc $(LIBS_SLOW) $(TOP_LIBS_FAST)
$(TOP)/floorplan.inputs: $(TOP)/synth.v $(SLICE_VIEWS) FORCE
	@scripts/stamp $@ $< $(SLICE_VIEWS) $(TOP_FLOW) flow/kokako_eq/floorplan.tcl flow/kokako_eq/pdn.tcl constraints/kokako_eq/func.sdc
$(TOP)/placed.inputs: $(TOP)/floorplan.odb FORCE
	@scripts/stamp $@ $< $(PLACED_SLICE)/eq_slice_ss.lib $(TOP_FLOW) flow/kokako_eq/place.tcl tools/top_place.tcl constraints/kokako_eq/func.sdc

# slice abstract and timing views, one session per corner; the layout view
# comes from the slow session
slice-views: $(SLICE_VIEWS)
$(PLACED_SLICE)/eq_slice_ss.lib: export VIEW_CORNER := ss
$(PLACED_SLICE)/eq_slice_ss.lib: export VIEW_LIBS := $(LIBS_SLOW)
$(PLACED_SLICE)/eq_slice_ff.lib: export VIEW_CORNER := ff
$(PLACED_SLICE)/eq_slice_ff.lib: export VIEW_LIBS := $(TOP_LIBS_FAST)
$(PLACED_SLICE)/eq_slice_ss.lib $(PLACED_SLICE)/eq_slice_ff.lib: export VIEW_LEF := $(PLACED_SLICE)/eq_slice.lef
$(PLACED_SLICE)/eq_slice_ss.lib $(PLACED_SLICE)/eq_slice_ff.lib: $(TOP)/slice_views.inputs
	mkdir -p $(PLACED_SLICE)
	$(call layout,flow/kokako_eq/slice_abstract.tcl,$(SLICE)/placed,$(basename $@),)
$(PLACED_SLICE)/eq_slice.lef: $(PLACED_SLICE)/eq_slice_ss.lib

floorplan-top: $(TOP)/floorplan.odb
$(TOP)/floorplan.odb $(TOP)/placed.def: export SLICE_LEF := $(PLACED_SLICE)/eq_slice.lef
$(TOP)/floorplan.odb $(TOP)/placed.def: export SLICE_LIB := $(PLACED_SLICE)/eq_slice_ss.lib
$(TOP)/placed.def: export PLACE_HOOK := tools/top_place.tcl
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout,flow/kokako_eq/floorplan.tcl,,$(TOP)/floorplan,$(TOP)/synth.v)
	grep -E '^(floorplan|pdn|scan):' $(TOP)/floorplan.log

place-top: $(TOP)/placed.def
$(TOP)/placed.def: $(TOP)/placed.inputs
	$(call layout,flow/kokako_eq/place.tcl,$(TOP)/floorplan,$(TOP)/placed,)
	head -4 $(TOP)/placed.rpt

check-floorplan-top: $(TOP)/placed.def
	PLACED_DEF=$(TOP)/placed.def SETTINGS=flow/kokako_eq/settings.tcl SLICE_LEF=$(PLACED_SLICE)/eq_slice.lef \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan_top.tcl

# top from the clock tree to sign-off
# These stages read the slice's routed views from its own folder, the ones
# that sign-off reads, and stamp them without rebuilding them.
TOP_LATE_FLOW := flow/common/decaps.tcl flow/kokako_eq/corners.tcl flow/kokako_eq/settings.tcl flow/common/constraints.tcl flow/common/report.tcl flow/kokako_eq/report.tcl
TOP_SLICE_VIEWS := $(SLICE)/eq_slice.lef $(SLICE)/eq_slice_ss.lib $(SLICE)/eq_slice_ff.lib
TOP_GDS = $(SLICE_GDS) $(abspath $(SLICE)/final.gds)
TOP_LEFS = $(SLICE_LEFS) $(SLICE)/eq_slice.lef

.PHONY: cts-top route-top eco-top finish-top gds-top signoff-top

$(TOP)/cts.inputs: $(TOP)/placed.def FORCE
	@scripts/stamp $@ $(TOP)/placed.odb $(TOP_LATE_FLOW) $(TOP_SLICE_VIEWS) flow/kokako_eq/cts.tcl tools/top_cts.tcl tools/top_cts_tree.tcl \
	  constraints/kokako_eq/func.sdc $(TOP_LIBS_FAST)
$(TOP)/routed.inputs: $(TOP)/cts.def FORCE
	@scripts/stamp $@ $(TOP)/cts.odb $(TOP_LATE_FLOW) flow/kokako_eq/route.tcl tools/top_route.tcl constraints/kokako_eq/func.sdc
$(TOP)/eco.inputs: $(TOP)/routed.def FORCE
	@scripts/stamp $@ $(TOP)/routed.odb $(TOP_LATE_FLOW) flow/common/clock_vt.tcl flow/kokako_eq/eco.tcl constraints/kokako_eq/func.sdc
$(TOP)/final.inputs: $(TOP)/routed.def $(TOP)/eco.swaps FORCE
	@scripts/stamp $@ $(TOP)/routed.odb $(TOP)/eco.swaps $(TOP_LATE_FLOW) flow/kokako_eq/finish.tcl constraints/kokako_eq/func.sdc

$(TOP)/cts.def $(TOP)/routed.def $(TOP)/eco.swaps $(TOP)/final.def: export LIBS_FAST := $(TOP_LIBS_FAST)
$(TOP)/cts.def $(TOP)/routed.def $(TOP)/eco.swaps $(TOP)/final.def: export SLICE_LEF := $(SLICE)/eq_slice.lef
$(TOP)/cts.def $(TOP)/routed.def $(TOP)/eco.swaps $(TOP)/final.def: export SLICE_LIB_SLOW := $(SLICE)/eq_slice_ss.lib
$(TOP)/cts.def $(TOP)/routed.def $(TOP)/eco.swaps $(TOP)/final.def: export SLICE_LIB_FAST := $(SLICE)/eq_slice_ff.lib
$(TOP)/cts.def: export CTS_HOOK := tools/top_cts.tcl
$(TOP)/cts.def: export CTS_TREE := tools/top_cts_tree.tcl
$(TOP)/routed.def: export ROUTE_HOOK := tools/top_route.tcl
$(TOP)/final.def: export ECO_SWAPS := $(TOP)/eco.swaps

# clock trees, setup repair at the slow corner, hold at the fast one
cts-top: $(TOP)/cts.def
$(TOP)/cts.def: $(TOP)/cts.inputs
	$(call layout,flow/kokako_eq/cts.tcl,$(TOP)/placed,$(TOP)/cts,)
	grep -E '^cts:' $(TOP)/cts.log
	head -4 $(TOP)/cts.rpt

# global and detailed routing of the signals on M2 to M7
route-top: $(TOP)/routed.def
$(TOP)/routed.def: $(TOP)/routed.inputs
	$(call layout,flow/kokako_eq/route.tcl,$(TOP)/cts,$(TOP)/routed,)
	grep -E '^route:' $(TOP)/routed.log
	head -4 $(TOP)/routed.rpt

# clock power ECO on the routed database: the leaf clock buffers that turn
# LVT, written as a list for the finish stage
eco-top: $(TOP)/eco.swaps
$(TOP)/eco.swaps: $(TOP)/eco.inputs
	$(call layout,flow/kokako_eq/eco.tcl,$(TOP)/routed,$(TOP)/eco,)
	grep -E '^clock_vt:' $(TOP)/eco.log

# fillers, the final database, netlist and parasitics
finish-top: $(TOP)/final.def $(TOP)/final.gds
$(TOP)/final.def: $(TOP)/final.inputs
	$(call layout,flow/kokako_eq/finish.tcl,$(TOP)/routed,$(TOP)/final,)
	grep -E '^finish:' $(TOP)/final.log
	head -4 $(TOP)/final.rpt

# GDS: the cells' and the slices' layouts merged into the routed DEF; the
# SRAM stays an empty cell, as in the slice
gds-top: $(TOP)/final.gds
$(TOP)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(abspath $(TOP))
$(TOP)/final.gds: $(TOP)/final.def $(TOP)/klayout.lyt
	cd $(TOP) && GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=kokako_eq -rd in_def=final.def -rd in_files="$(TOP_GDS)" \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; exit 1)
	grep -E 'ERROR|WARNING' $(TOP)/gds.log || true

# whole sign-off of the top; the slice's own run must have passed first
signoff-top: $(TOP)/synth.v $(TOP)/final.def $(TOP)/final.gds
	$(SIGNOFF) run signoff/kokako_eq.toml -j $(THREADS)
