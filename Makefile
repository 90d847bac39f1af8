include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
FLAVOURS := L R SL

# slow-corner Liberty, cells first, SRAM last
cell_libs = $(foreach flavour,$(FLAVOURS),\
  $(foreach kind,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(flavour)VT_$(1)_nldm_*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)VT_$(1)_nldm_220123.lib)
LIBS_SLOW := $(strip $(call cell_libs,SS) $(LIB_DIR)/fakeram7_64x256.lib)

# sources, package first
RTL_SHARED := rtl/eq_pkg.sv rtl/eq_sync.sv rtl/eq_reset_sync.sv rtl/eq_clock_gate.sv rtl/eq_sram_64x256.sv
SLICE_RTL := $(RTL_SHARED) $(sort $(wildcard rtl/eq_slice*.sv))
TOP_RTL := rtl/eq_pkg.sv $(filter-out rtl/eq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SLICE := build/eq_slice
TOP := build/kokako_eq

SLICE_FLOW := flow/common/platform.tcl flow/common/constraints.tcl flow/common/scan.tcl flow/common/report.tcl flow/eq_slice/settings.tcl

.PHONY: all designs synth-slice floorplan-slice place-slice equiv-slice early-slice check-floorplan \
        synth-top early-top ci clean-slice clean-top FORCE

all: place-slice

# content stamps: a stage is redone when what it reads changes
$(SLICE)/synth.inputs: FORCE
	@scripts/stamp $@ $(SLICE_RTL) constraints/eq_slice/func.sdc tools/synth.tcl $(LIBS_SLOW) THREADS=$(THREADS)
$(SLICE)/floorplan.inputs: $(SLICE)/synth.v FORCE
	@scripts/stamp $@ $< $(SLICE_FLOW) flow/eq_slice/floorplan.tcl flow/eq_slice/pdn.tcl constraints/eq_slice/func.sdc
$(SLICE)/placed.inputs: $(SLICE)/floorplan.odb FORCE
	@scripts/stamp $@ $< $(SLICE_FLOW) flow/eq_slice/place.tcl constraints/eq_slice/func.sdc
$(TOP)/synth.inputs: FORCE
	@scripts/stamp $@ $(TOP_RTL) constraints/kokako_eq/func.sdc tools/synth.tcl $(LIBS_SLOW) THREADS=$(THREADS)

# slice
synth-slice: $(SLICE)/synth.v
$(SLICE)/synth.v: $(SLICE)/synth.inputs
	$(call synthesize,eq_slice,constraints/eq_slice/func.sdc,$(SLICE_RTL),$(SLICE),)

floorplan-slice: $(SLICE)/floorplan.odb
$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	$(call layout,flow/eq_slice/floorplan.tcl,,$(SLICE)/floorplan,$(SLICE)/synth.v)

place-slice: $(SLICE)/placed.def
$(SLICE)/placed.def: $(SLICE)/placed.inputs
	$(call layout,flow/eq_slice/place.tcl,$(SLICE)/floorplan,$(SLICE)/placed,)
	head -4 $(SLICE)/placed.rpt

equiv-slice: $(SLICE)/placed.def
	$(call equivalence,eq_slice,$(SLICE_RTL),$(SLICE)/placed.v,$(SLICE)/stages,$(SLICE)/eqcheck)

early-slice: $(SLICE)/placed.def
	$(SIGNOFF) run signoff/eq_slice.toml --early $(SLICE)/placed.def

check-floorplan: $(SLICE)/placed.def
	PLACED_DEF=$(SLICE)/placed.def SETTINGS=flow/eq_slice/settings.tcl \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# top, with the slice as a hardened block
synth-top: $(TOP)/synth.v
$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call synthesize,kokako_eq,constraints/kokako_eq/func.sdc,$(TOP_RTL),$(TOP),eq_slice)

early-top: $(TOP)/synth.v
	$(SIGNOFF) run signoff/kokako_eq.toml --early $(TOP)/synth.v

# design descriptions for sign-off, from the RTL files present
designs:
	python3 scripts/write_designs.py

# what CI runs on every landing
ci: place-slice equiv-slice early-slice early-top check-floorplan
	$(SIGNOFF) run signoff/eq_slice.toml --only lock,design,bench
	$(SIGNOFF) run signoff/kokako_eq.toml --only lock,design,bench

clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(TOP)

# top layout
-include flow/kokako_eq/top.mk
