# top layout with the slice as a hardened block; included by the Makefile

# The slice's views come from its placed layout until its final one is
# ready, and stay in the top's folder. The fast view takes one of the two
# SIMPLE_RVT releases, since both define the same cells.
TOP_LIBS_FAST := $(strip $(filter-out %_250407.lib.gz,$(call cell_libs,FF)) $(LIB_DIR)/fakeram7_64x256.lib)
TOP_FLOW := flow/common/platform.tcl flow/common/scan.tcl flow/common/report.tcl flow/kokako_eq/settings.tcl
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
