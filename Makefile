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

SLICE_FLOW := flow/common/platform.tcl flow/common/constraints.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/report.tcl flow/eq_slice/settings.tcl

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
	$(call equivalence,eq_slice,$(SLICE_RTL),$(SLICE)/placed.v,$(SLICE)/stages,$(SLICE)/equiv)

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

# what CI runs on every landing: the slice is the main partition, so its flow
# goes through global placement; bench, coverage and mutants at both levels
ci: place-slice equiv-slice early-slice early-top check-floorplan regfile-bench case-bench
	$(SIGNOFF) run signoff/eq_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_eq_slice
	$(SIGNOFF) run signoff/kokako_eq.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_kokako_eq

clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(TOP)

# top layout
-include flow/kokako_eq/top.mk

# slice from the clock tree to sign-off
# At FF the kit has two releases of the SIMPLE_RVT cells, which define the same
# cells; the older is read, as at the other corners.
SLICE_LIBS_FAST := $(strip $(filter-out %_250407.lib.gz,$(call cell_libs,FF)) $(LIB_DIR)/fakeram7_64x256.lib)
SLICE_LIBS_TYPICAL := $(strip $(call cell_libs,TT) $(LIB_DIR)/fakeram7_64x256.lib)
SLICE_LATE_FLOW := flow/common/decaps.tcl flow/eq_slice/corners.tcl flow/eq_slice/settings.tcl flow/common/constraints.tcl flow/common/report.tcl
SLICE_GDS := $(foreach flavour,$(FLAVOURS),$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
SLICE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(FLAVOURS),$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram7_64x256.lef
SLICE_VIEW_FILES := $(SLICE)/eq_slice.lef $(SLICE)/eq_slice_ss.lib $(SLICE)/eq_slice_tt.lib $(SLICE)/eq_slice_ff.lib \
  $(SLICE)/eq_slice.v $(SLICE)/eq_slice.spef

.PHONY: cts-slice route-slice finish-slice gds-slice abstract-slice signoff-slice

$(SLICE)/cts.inputs: $(SLICE)/placed.def FORCE
	@scripts/stamp $@ $(SLICE)/placed.odb $(SLICE_LATE_FLOW) flow/eq_slice/cts.tcl tools/slice_cts.tcl constraints/eq_slice/func.sdc $(SLICE_LIBS_FAST)
$(SLICE)/routed.inputs: $(SLICE)/cts.def FORCE
	@scripts/stamp $@ $(SLICE)/cts.odb $(SLICE_LATE_FLOW) flow/eq_slice/route.tcl constraints/eq_slice/func.sdc
$(SLICE)/final.inputs: $(SLICE)/routed.def FORCE
	@scripts/stamp $@ $(SLICE)/routed.odb $(SLICE_LATE_FLOW) flow/eq_slice/finish.tcl constraints/eq_slice/func.sdc
$(SLICE)/views.inputs: $(SLICE)/final.def FORCE
	@scripts/stamp $@ $(SLICE)/final.odb flow/eq_slice/abstract.tcl constraints/eq_slice/func.sdc \
	  $(LIBS_SLOW) $(SLICE_LIBS_TYPICAL) $(SLICE_LIBS_FAST)

$(SLICE)/cts.def $(SLICE)/routed.def $(SLICE)/final.def: export LIBS_FAST := $(SLICE_LIBS_FAST)
$(SLICE)/cts.def: export CTS_HOOK := tools/slice_cts.tcl

# clock tree, setup and hold repair at both corners
cts-slice: $(SLICE)/cts.def
$(SLICE)/cts.def: $(SLICE)/cts.inputs
	$(call layout,flow/eq_slice/cts.tcl,$(SLICE)/placed,$(SLICE)/cts,)
	grep -E '^cts:' $(SLICE)/cts.log
	head -4 $(SLICE)/cts.rpt

# global and detailed routing on M2 to M6
route-slice: $(SLICE)/routed.def
$(SLICE)/routed.def: $(SLICE)/routed.inputs
	$(call layout,flow/eq_slice/route.tcl,$(SLICE)/cts,$(SLICE)/routed,)
	grep -E '^route:' $(SLICE)/routed.log
	head -4 $(SLICE)/routed.rpt

# fillers, the final database, netlist and parasitics
finish-slice: $(SLICE)/final.def
$(SLICE)/final.def: $(SLICE)/final.inputs
	$(call layout,flow/eq_slice/finish.tcl,$(SLICE)/routed,$(SLICE)/final,)
	grep -E '^finish:' $(SLICE)/final.log
	head -4 $(SLICE)/final.rpt

# GDS: the cells' layouts merged into the routed DEF by KLayout; the SRAM
# has no layout in the kit and stays an empty cell, a black box at sign-off
gds-slice: $(SLICE)/final.gds
$(SLICE)/klayout.lyt: $(PLATFORM)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(abspath $(SLICE_LEFS)) --reference-dir $(abspath $(SLICE))
$(SLICE)/final.gds: $(SLICE)/final.def $(SLICE)/klayout.lyt
	cd $(SLICE) && GDS_ALLOW_EMPTY='fakeram7_.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=eq_slice -rd in_def=final.def -rd in_files="$(SLICE_GDS)" \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || (tail -20 gds.log; exit 1)
	grep -E 'ERROR|WARNING' $(SLICE)/gds.log || true

# abstract: LEF, a Liberty view per corner (each in its own session), netlist and SPEF
abstract-slice: $(SLICE_VIEW_FILES)
$(SLICE)/eq_slice_ss.lib: export VIEW_CORNER := ss
$(SLICE)/eq_slice_ss.lib: export VIEW_LIBS := $(LIBS_SLOW)
$(SLICE)/eq_slice_tt.lib: export VIEW_CORNER := tt
$(SLICE)/eq_slice_tt.lib: export VIEW_LIBS := $(SLICE_LIBS_TYPICAL)
$(SLICE)/eq_slice_ff.lib: export VIEW_CORNER := ff
$(SLICE)/eq_slice_ff.lib: export VIEW_LIBS := $(SLICE_LIBS_FAST)
$(SLICE)/eq_slice_ss.lib $(SLICE)/eq_slice_tt.lib $(SLICE)/eq_slice_ff.lib: $(SLICE)/views.inputs
	$(call layout,flow/eq_slice/abstract.tcl,$(SLICE)/final,$(basename $@),)
$(SLICE)/eq_slice.lef: $(SLICE)/eq_slice_ss.lib
$(SLICE)/eq_slice.v $(SLICE)/eq_slice.spef &: $(SLICE)/final.def
	cp $(SLICE)/final.v $(SLICE)/eq_slice.v
	cp $(SLICE)/final.spef $(SLICE)/eq_slice.spef

# whole sign-off of the slice
signoff-slice: $(SLICE)/synth.v $(SLICE)/final.def $(SLICE)/final.gds $(SLICE_VIEW_FILES)
	$(SIGNOFF) run signoff/eq_slice.toml -j $(THREADS)

# sign-off of both levels, with the project's own checks beside it
# The own checks read only the layouts, so they run alongside the two
# sign-off runs and print their log at the end. Every step runs even when
# one before it fails, so that one run lists every miss.
.PHONY: signoff own-checks scan-shift reset-xcheck regfile-bench case-bench layout-figures flat-timing bump-sources update-bump-sources \
        spare-report slice-crossings

signoff: $(SLICE)/synth.v $(SLICE)/final.def $(SLICE)/final.gds $(SLICE_VIEW_FILES) $(TOP)/synth.v $(TOP)/final.def $(TOP)/final.gds
	@status=0; \
	$(MAKE) -k own-checks > $(TOP)/own_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) run signoff/eq_slice.toml -j $(THREADS) --record || status=1; \
	$(SIGNOFF) run signoff/kokako_eq.toml -j $(THREADS) --record || status=1; \
	wait $$checks || status=1; \
	echo 'own checks:'; cat $(TOP)/own_checks.log; \
	exit $$status

own-checks: scan-shift reset-xcheck layout-figures flat-timing bump-sources spare-report

# scan shift through every chain of each level's final netlist
scan-shift:
	@status=0; \
	scripts/scan_shift_sim --top eq_slice --jobs $(THREADS) --model models/fakeram7_64x256.v \
	  --build $(SLICE)/scan_shift $(SLICE)/final.v || status=1; \
	scripts/scan_shift_sim --top kokako_eq --jobs $(THREADS) --model models/fakeram7_64x256.v \
	  --build $(TOP)/scan_shift $(TOP)/final.v $(SLICE)/final.v || status=1; \
	exit $$status

# control outputs known after both resets, on the RTL and the synthesized top
reset-xcheck:
	@status=0; \
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck --level rtl --build $(TOP)/reset_xcheck/rtl || status=1; \
	SIMULATE="$(SIMULATE)" scripts/reset_xcheck --level netlist --build $(TOP)/reset_xcheck/netlist \
	  $(TOP)/synth.v $(SLICE)/final.v || status=1; \
	exit $$status

# register file halves, with either crossing toward hclk also a cycle late
regfile-bench:
	@SIMULATE="$(SIMULATE)" scripts/regfile_bench --build $(TOP)/regfile_bench

# top bench cases that the sign-off configurations run as a second bench
BENCH_CASES ?= observe_reset
case-bench:
	@SIMULATE="$(SIMULATE)" scripts/case_bench --build $(TOP)/case_bench $(BENCH_CASES)

# SLVT share, utilization, channels, keep-out and clock slew from the layouts
layout-figures:
	@SLICE_DIR=$(SLICE) TOP_DIR=$(TOP) LIBS_SLOW="$(LIBS_SLOW)" LIBS_FAST="$(SLICE_LIBS_FAST)" THREADS=$(THREADS) \
	  scripts/layout_figures

# flat timing of the top with every slice in place, one session per corner and mode
# The routed flow extracts one RC corner, so both corners read the same SPEF.
# The sessions read the clock-gate copies of the sequential libraries that the
# hand-off check reads (handoff.mk), so that shift mode times gated registers;
# each session fails when a register clock pin gets no clock or a register
# data pin no check.
flat-timing:
	@mkdir -p $(TOP)/flat_timing; status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_LIBS_SLOW)"; else libs="$(FLAT_LIBS_FAST)"; fi; \
	  for mode in func shift; do \
	    log=$(TOP)/flat_timing/$$corner.$$mode.log; \
	    CORNER=$$corner MODE=$$mode TOP=kokako_eq SLICE_MASTER=eq_slice LIBS="$$libs" \
	    NETLISTS="$(SLICE)/final.v $(TOP)/final.v" TOP_SPEF=$(TOP)/final.spef SLICE_SPEF=$(SLICE)/final.spef \
	    SDC=constraints/kokako_eq/$$mode.sdc \
	    sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep '^flat_timing:' $$log | sed "s/^flat_timing: FAIL:/flat_timing: $$corner $$mode FAIL:/" \
	      || echo "flat_timing: $$corner $$mode printed nothing (log $$log)"; \
	    grep -q "^flat_timing: $$corner $$mode PASS" $$log || status=1; \
	  done; \
	done; \
	exit $$status

# every spare cell of both final layouts, and how far each register lies
# from the nearest set; the list is committed as runs/spares.csv
spare-report:
	@report=$(TOP)/spares.csv; status=0; \
	echo '# spare cells of the final layouts, written by make spare-report' > $$report; \
	echo 'level,name,kind,cell,x_um,y_um' >> $$report; \
	for level in eq_slice kokako_eq; do \
	  if [ $$level = eq_slice ]; then folder=$(SLICE); else folder=$(TOP); fi; \
	  LEVEL=$$level ODB=$$folder/final.odb OUTPUT=$$report DISTANCE_LIMIT=40 \
	    $(PNR) scripts/spare_report.tcl > $$folder/spare_report.log 2>&1 || status=1; \
	  grep -E '^(spare_report|  )' $$folder/spare_report.log || echo "spare_report: $$level printed nothing"; \
	  grep -q "^spare_report: $$level PASS" $$folder/spare_report.log || status=1; \
	done; \
	if [ $$status = 0 ]; then cp $$report runs/spares.csv; fi; \
	exit $$status

# the supply sources that sign-off reads are the bump pads of the top floorplan
bump-sources: $(TOP)/floorplan.odb
	@if cmp -s $(TOP)/floorplan.bumps.toml signoff/kokako_eq.bumps.toml; then \
	  echo "bump_sources: PASS"; \
	else \
	  echo "bump_sources: FAIL: signoff/kokako_eq.bumps.toml differs from $(TOP)/floorplan.bumps.toml (make update-bump-sources)"; \
	  exit 1; \
	fi
update-bump-sources: $(TOP)/floorplan.odb
	cp $(TOP)/floorplan.bumps.toml signoff/kokako_eq.bumps.toml

# hand-off views
include handoff.mk
FLAT_LIBS_SLOW := $(HANDOFF_TIMER_LIBS_ss)
FLAT_LIBS_FAST := $(HANDOFF_TIMER_LIBS_ff)
flat-timing: $(filter $(HANDOFF_LIBERTY)/%,$(FLAT_LIBS_SLOW) $(FLAT_LIBS_FAST))

# worst paths through the slices' pins, read flat in the functional mode
slice-crossings: $(filter $(HANDOFF_LIBERTY)/%,$(FLAT_LIBS_SLOW) $(FLAT_LIBS_FAST))
	@mkdir -p $(TOP)/flat_timing; status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_LIBS_SLOW)"; else libs="$(FLAT_LIBS_FAST)"; fi; \
	  log=$(TOP)/flat_timing/$$corner.crossings.log; \
	  CORNER=$$corner MODE=func TOP=kokako_eq SLICE_MASTER=eq_slice LIBS="$$libs" \
	  NETLISTS="$(SLICE)/final.v $(TOP)/final.v" TOP_SPEF=$(TOP)/final.spef SLICE_SPEF=$(SLICE)/final.spef \
	  SDC=constraints/kokako_eq/func.sdc \
	  sta -no_init -no_splash -exit -threads $(THREADS) scripts/slice_crossings.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(crossings|flat_timing: FAIL)' $$log || echo "crossings: $$corner printed nothing (log $$log)"; \
	  grep -q "^crossings: $$corner func PASS" $$log || status=1; \
	done; \
	exit $$status

# workload figures on the final netlists
include netlist.mk

# picture of the routed top for the documents, with every layer above M3
# hidden (the mesh and the bump pads too), the top's cells shaded by unit, and
# the decaps, clock buffers and spares marked
.PHONY: picture slice-picture
picture: $(TOP)/final.gds $(TOP)/final.def
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP)/final.gds doc/layout.png --width 800 \
	  --hide 35,40,45,50,55,60,65,70,75,80,85,88,90,95,97,98,100 \
	  --shade-units --def $(TOP)/final.def --lef $(SLICE_LEFS) --mark decaps,clock-buffers,spares

# the same of the slice, with its clock pin, clock buffers, spares and decaps
slice-picture: $(SLICE)/final.gds $(SLICE)/final.def
	$(PYTHON_EXE) scripts/layout_picture.py $(SLICE)/final.gds doc/slice-layout.png --width 800 \
	  --hide 35,40,45,50,55,60,65,70,75,80,85,88,90,95,97,98,100 \
	  --level slice --shade-units --def $(SLICE)/final.def --lef $(SLICE_LEFS) \
	  --mark decaps,clock-buffers,spares --clock-pin clk

# static drop maps of the top from its last whole sign-off run, 1 um a
# pixel, full red at the top's share of 2.1% of 0.7 V
.PHONY: drop-map
drop-map:
	python3 scripts/drop_map.py build/signoff/kokako_eq/ir/VSS.voltage.csv runs/top-vss-drop.png \
	  --supply 0 --scale 0.0147 --width 325.188 --height 520.29 --blocks u_slice_
	python3 scripts/drop_map.py build/signoff/kokako_eq/ir/VDD.voltage.csv runs/top-vdd-drop.png \
	  --supply 0.7 --scale 0.0147 --width 325.188 --height 520.29 --blocks u_slice_
