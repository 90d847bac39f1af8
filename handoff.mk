# hand-off views of both levels; included by the Makefile
# The views are taken from the final databases as they stand in build/. The
# flow's files are named here as plain inputs, never as targets, so that a
# hand-off never reruns a stage of the flow; their content is stamped instead.

HANDOFF := build/handoff
HANDOFF_SLICE := $(HANDOFF)/eq_slice
HANDOFF_TOP := $(HANDOFF)/kokako_eq
HANDOFF_RUN := build/handoff_run
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell test -z "$$(git --no-optional-locks status --porcelain)" || echo -dirty)

.PHONY: handoff handoff-slice handoff-top-netlists handoff-top-sdc handoff-top-gds handoff-top-abstract handoff-check \
        handoff-check-sources handoff-check-read handoff-check-timing handoff-check-gds handoff-check-manifest

# fails the recipe when an input of the flow is missing
handoff_need = @for file in $(1); do \
  test -f $$file || { echo "handoff: $$file is missing, build it with the flow first"; exit 1; }; done

# copy of one file of the flow, redone when its content changes
# $(1) hand-off file, $(2) source
define handoff_copy
$(HANDOFF_RUN)/copy/$(subst /,.,$(patsubst $(HANDOFF)/%,%,$(1))).inputs: FORCE
	@scripts/stamp $$@ $(2)
$(1): $(HANDOFF_RUN)/copy/$(subst /,.,$(patsubst $(HANDOFF)/%,%,$(1))).inputs
	$$(call handoff_need,$(2))
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# slice: the views that the flow wrote, unchanged
HANDOFF_SLICE_COPIES := \
  eq_slice.lef:$(SLICE)/eq_slice.lef \
  eq_slice_ss.lib:$(SLICE)/eq_slice_ss.lib \
  eq_slice_tt.lib:$(SLICE)/eq_slice_tt.lib \
  eq_slice_ff.lib:$(SLICE)/eq_slice_ff.lib \
  eq_slice.v:$(SLICE)/final.v \
  eq_slice.spef:$(SLICE)/final.spef \
  eq_slice.gds:$(SLICE)/final.gds \
  eq_slice_func.sdc:constraints/eq_slice/func.sdc \
  eq_slice_shift.sdc:constraints/eq_slice/shift.sdc
HANDOFF_SLICE_FILES := $(foreach pair,$(HANDOFF_SLICE_COPIES),$(HANDOFF_SLICE)/$(word 1,$(subst :, ,$(pair))))
handoff-slice: $(HANDOFF_SLICE_FILES)

# top: netlists and parasitics of both levels, constraints by mode
HANDOFF_TOP_COPIES := \
  kokako_eq.v:$(TOP)/final.v \
  eq_slice.v:$(SLICE)/final.v \
  kokako_eq.spef:$(TOP)/final.spef \
  eq_slice.spef:$(SLICE)/final.spef \
  kokako_eq_func.sdc:constraints/kokako_eq/func.sdc \
  kokako_eq_shift.sdc:constraints/kokako_eq/shift.sdc
HANDOFF_TOP_NETLISTS := $(HANDOFF_TOP)/kokako_eq.v $(HANDOFF_TOP)/eq_slice.v $(HANDOFF_TOP)/kokako_eq.f \
  $(HANDOFF_TOP)/kokako_eq.spef $(HANDOFF_TOP)/eq_slice.spef
HANDOFF_TOP_SDC := $(HANDOFF_TOP)/kokako_eq_func.sdc $(HANDOFF_TOP)/kokako_eq_shift.sdc
handoff-top-netlists: $(HANDOFF_TOP_NETLISTS)
handoff-top-sdc: $(HANDOFF_TOP_SDC)

# each copy as hand-off file and source
HANDOFF_COPIES := $(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_COPIES)) $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_COPIES))
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# netlist files in reading order, the slice first
$(HANDOFF_TOP)/kokako_eq.f:
	@mkdir -p $(@D)
	printf '%s\n' eq_slice.v kokako_eq.v > $@

# what each generated view is made from
HANDOFF_SRAM_LEF := $(PLATFORM)/lef/fakeram7_64x256.lef
HANDOFF_VIEWS := gds lef ss tt ff
HANDOFF_INPUTS_gds := $(TOP)/final.gds $(HANDOFF_SRAM_LEF) $(PLATFORM)/KLayout/asap7.lyt flow/handoff/sram_abstract_gds.py
HANDOFF_INPUTS_lef := $(TOP)/final.odb $(SLICE)/eq_slice.lef flow/handoff/top_lef.tcl THREADS=$(THREADS)
HANDOFF_INPUTS_ss := $(TOP)/final.odb $(TOP)/final.spef $(SLICE)/eq_slice.lef $(SLICE)/eq_slice_ss.lib \
  flow/handoff/top_abstract.tcl constraints/kokako_eq/func.sdc $(LIBS_SLOW) THREADS=$(THREADS)
HANDOFF_INPUTS_tt := $(TOP)/final.odb $(TOP)/final.spef $(SLICE)/eq_slice.lef $(SLICE)/eq_slice_tt.lib \
  flow/handoff/top_abstract.tcl constraints/kokako_eq/func.sdc $(SLICE_LIBS_TYPICAL) THREADS=$(THREADS)
HANDOFF_INPUTS_ff := $(TOP)/final.odb $(TOP)/final.spef $(SLICE)/eq_slice.lef $(SLICE)/eq_slice_ff.lib \
  flow/handoff/top_abstract.tcl constraints/kokako_eq/func.sdc $(SLICE_LIBS_FAST) THREADS=$(THREADS)
HANDOFF_STAMPS := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_RUN)/kokako_eq_$(view).inputs)
$(HANDOFF_STAMPS): $(HANDOFF_RUN)/kokako_eq_%.inputs: FORCE
	@scripts/stamp $@ $(HANDOFF_INPUTS_$*)

# assembled GDS with the SRAMs drawn from their LEF
handoff-top-gds: $(HANDOFF_TOP)/kokako_eq.gds
$(HANDOFF_TOP)/kokako_eq.gds: $(HANDOFF_RUN)/kokako_eq_gds.inputs
	$(call handoff_need,$(TOP)/final.gds)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/sram_abstract_gds.py --lef $(HANDOFF_SRAM_LEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --cell fakeram7_64x256 $(TOP)/final.gds $@ > $(HANDOFF_RUN)/kokako_eq_gds.log 2>&1 || (tail -20 $(HANDOFF_RUN)/kokako_eq_gds.log; exit 1)
	cat $(HANDOFF_RUN)/kokako_eq_gds.log

# top abstract: a layout view, and a timing view per corner, each in its own
# session and on the slices' view of the same corner
HANDOFF_TOP_LIBS := $(HANDOFF_TOP)/kokako_eq_ss.lib $(HANDOFF_TOP)/kokako_eq_tt.lib $(HANDOFF_TOP)/kokako_eq_ff.lib
handoff-top-abstract: $(HANDOFF_TOP)/kokako_eq.lef $(HANDOFF_TOP_LIBS)

$(HANDOFF_TOP)/kokako_eq.lef $(HANDOFF_TOP_LIBS): export HANDOFF_THREADS := $(THREADS)
$(HANDOFF_TOP)/kokako_eq.lef $(HANDOFF_TOP_LIBS): export SLICE_LEF := $(SLICE)/eq_slice.lef
$(HANDOFF_TOP_LIBS): export VIEW_SDC := constraints/kokako_eq/func.sdc
$(HANDOFF_TOP)/kokako_eq.lef: export VIEW_LEF := $(HANDOFF_TOP)/kokako_eq.lef
$(HANDOFF_TOP)/kokako_eq_ss.lib: export VIEW_CORNER := ss
$(HANDOFF_TOP)/kokako_eq_ss.lib: export VIEW_LIBS := $(LIBS_SLOW)
$(HANDOFF_TOP)/kokako_eq_ss.lib: export SLICE_LIB := $(SLICE)/eq_slice_ss.lib
$(HANDOFF_TOP)/kokako_eq_tt.lib: export VIEW_CORNER := tt
$(HANDOFF_TOP)/kokako_eq_tt.lib: export VIEW_LIBS := $(SLICE_LIBS_TYPICAL)
$(HANDOFF_TOP)/kokako_eq_tt.lib: export SLICE_LIB := $(SLICE)/eq_slice_tt.lib
$(HANDOFF_TOP)/kokako_eq_ff.lib: export VIEW_CORNER := ff
$(HANDOFF_TOP)/kokako_eq_ff.lib: export VIEW_LIBS := $(SLICE_LIBS_FAST)
$(HANDOFF_TOP)/kokako_eq_ff.lib: export SLICE_LIB := $(SLICE)/eq_slice_ff.lib

$(HANDOFF_TOP)/kokako_eq.lef: $(HANDOFF_RUN)/kokako_eq_lef.inputs
	$(call handoff_need,$(TOP)/final.odb $(SLICE)/eq_slice.lef)
	@mkdir -p $(@D)
	$(call layout,flow/handoff/top_lef.tcl,$(TOP)/final,$(HANDOFF_RUN)/kokako_eq_lef,)
$(HANDOFF_TOP)/kokako_eq_%.lib: export VIEW_LIB = $@
$(HANDOFF_TOP)/kokako_eq_%.lib: $(HANDOFF_RUN)/kokako_eq_%.inputs
	$(call handoff_need,$(TOP)/final.odb $(TOP)/final.spef $(SLICE)/eq_slice.lef $(SLICE)/eq_slice_$*.lib)
	@mkdir -p $(@D)
	$(call layout,flow/handoff/top_abstract.tcl,$(TOP)/final,$(HANDOFF_RUN)/kokako_eq_$*,)

# list of every file with the target that writes it, the commit and the
# flow's file that it comes from
handoff_target = $(if $(filter $(1),$(HANDOFF_SLICE_FILES)),handoff-slice,$(if $(filter $(1),$(HANDOFF_TOP_SDC)),handoff-top-sdc,handoff-top-netlists))
HANDOFF_FILES := $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_NETLISTS) $(HANDOFF_TOP_SDC) $(HANDOFF_TOP)/kokako_eq.gds \
  $(HANDOFF_TOP)/kokako_eq.lef $(HANDOFF_TOP_LIBS)
handoff: $(HANDOFF)/MANIFEST
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) FORCE
	@python3 flow/handoff/manifest.py --commit $(HANDOFF_COMMIT) --root $(HANDOFF) --out $@ \
	  $(foreach pair,$(HANDOFF_COPIES),$(call handoff_target,$(word 1,$(subst :, ,$(pair)))):$(pair)) \
	  handoff-top-netlists:$(HANDOFF_TOP)/kokako_eq.f: \
	  handoff-top-gds:$(HANDOFF_TOP)/kokako_eq.gds:$(TOP)/final.gds \
	  $(foreach file,$(HANDOFF_TOP)/kokako_eq.lef $(HANDOFF_TOP_LIBS),handoff-top-abstract:$(file):$(TOP)/final.odb)

# checks of the hand-off as it stands: every line they print starts with
# handoff_check, and any FAIL line fails the target
HANDOFF_CHECKS := $(HANDOFF_RUN)/check
# a view's slack at a port may differ from the netlist's by this much, in ps
HANDOFF_TOLERANCE := 5
HANDOFF_TIMING_CHECKS := handoff-check-timing-eq_slice-ss handoff-check-timing-eq_slice-ff \
  handoff-check-timing-kokako_eq-ss handoff-check-timing-kokako_eq-ff
.PHONY: $(HANDOFF_TIMING_CHECKS)

handoff-check: $(HANDOFF)/MANIFEST
	@$(MAKE) --no-print-directory -k handoff-check-sources handoff-check-read handoff-check-timing handoff-check-gds \
	  handoff-check-manifest

# the flow's files unchanged since the hand-off was written, so that every
# view comes from one run of the flow
handoff-check-sources:
	@mkdir -p $(HANDOFF_CHECKS); status=0; \
	$(foreach pair,$(HANDOFF_COPIES),cmp -s $(word 2,$(subst :, ,$(pair))) $(word 1,$(subst :, ,$(pair))) || \
	  { echo "handoff_check: FAIL sources: $(word 1,$(subst :, ,$(pair))) differs from $(word 2,$(subst :, ,$(pair)))"; status=1; };) \
	$(foreach view,$(HANDOFF_VIEWS),cp $(HANDOFF_RUN)/kokako_eq_$(view).inputs $(HANDOFF_CHECKS)/$(view).inputs 2>/dev/null; \
	  scripts/stamp $(HANDOFF_CHECKS)/$(view).inputs $(HANDOFF_INPUTS_$(view)) > /dev/null; \
	  cmp -s $(HANDOFF_CHECKS)/$(view).inputs $(HANDOFF_RUN)/kokako_eq_$(view).inputs || \
	  { echo "handoff_check: FAIL sources: the inputs of the top's $(view) view changed since it was written"; status=1; };) \
	[ $$status -eq 0 ] && echo "handoff_check: PASS sources: $(words $(HANDOFF_COPIES)) copies and $(words $(HANDOFF_VIEWS)) generated views match the flow's files"; \
	exit $$status

# every layout and timing view into the placer, timing views into the timer
handoff-check-read:
	@TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef THREADS=$(THREADS) \
	HANDOFF_LEFS="$(HANDOFF_SLICE)/eq_slice.lef $(HANDOFF_TOP)/kokako_eq.lef" \
	HANDOFF_LIBS="$(foreach corner,ss tt ff,$(HANDOFF_SLICE)/eq_slice_$(corner).lib $(HANDOFF_TOP)/kokako_eq_$(corner).lib)" \
	  scripts/handoff/check_read $(HANDOFF_CHECKS)

# each level's timing view against its netlist with parasitics, func mode
handoff-check-timing: $(HANDOFF_TIMING_CHECKS)
$(HANDOFF_TIMING_CHECKS): handoff-check-timing-%:
	@LEVEL=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) VIEWS=$(HANDOFF)/$(word 1,$(subst -, ,$*)) \
	LIBS="$(if $(filter ss,$(word 2,$(subst -, ,$*))),$(LIBS_SLOW),$(SLICE_LIBS_FAST))" \
	LOGS=$(HANDOFF_CHECKS) TOLERANCE=$(HANDOFF_TOLERANCE) THREADS=$(THREADS) scripts/handoff/check_timing

# the assembled layout: one top, every slice and SRAM placed, no empty cell
handoff-check-gds:
	@$(PYTHON_EXE) scripts/handoff/check_gds.py --top kokako_eq --count eq_slice=8 --count fakeram7_64x256=17 \
	  $(HANDOFF_TOP)/kokako_eq.gds

# every file listed, at this commit and with its content
handoff-check-manifest:
	@python3 scripts/handoff/check_manifest.py --commit $(HANDOFF_COMMIT) $(HANDOFF)
