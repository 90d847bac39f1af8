# hand-off views of both levels; included by the Makefile
# The views are taken from the final databases as they stand in build/. The
# flow's files are named here as plain inputs, never as targets, so that a
# hand-off never reruns a stage of the flow; their content is stamped instead.

HANDOFF := build/handoff
HANDOFF_SLICE := $(HANDOFF)/eq_slice
HANDOFF_TOP := $(HANDOFF)/kokako_eq
HANDOFF_RUN := build/handoff_run
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell test -z "$$(git --no-optional-locks status --porcelain)" || echo -dirty)
HANDOFF_LEVELS := eq_slice kokako_eq
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_LIBS_ss := $(LIBS_SLOW)
HANDOFF_LIBS_tt := $(SLICE_LIBS_TYPICAL)
HANDOFF_LIBS_ff := $(SLICE_LIBS_FAST)
# The kit's clock gates pass no rising edge in OpenSTA once ENA or SE is held
# at 1, which leaves every gated register of the shift mode untimed. The
# timer's sessions read copies of the sequential libraries without the one
# arc condition that causes it (scripts/handoff/icg_liberty.py).
HANDOFF_LIBERTY := $(HANDOFF_RUN)/liberty
handoff_icg = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_TIMER_LIBS_ss := $(call handoff_icg,$(HANDOFF_LIBS_ss))
HANDOFF_TIMER_LIBS_tt := $(call handoff_icg,$(HANDOFF_LIBS_tt))
HANDOFF_TIMER_LIBS_ff := $(call handoff_icg,$(HANDOFF_LIBS_ff))
$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib scripts/handoff/icg_liberty.py
	@mkdir -p $(@D)
	@python3 scripts/handoff/icg_liberty.py $< $@
HANDOFF_SCENARIOS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_TIMER := sta -no_init -no_splash -exit -threads $(THREADS)

.PHONY: handoff handoff-slice handoff-top-netlists handoff-sdc handoff-views handoff-top-gds handoff-top-lef \
        handoff-check handoff-check-sources handoff-check-read handoff-check-timing handoff-check-gds \
        handoff-check-manifest handoff-sdc-check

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

# slice: the layout, netlist, parasitics and func views that the flow wrote
HANDOFF_SLICE_COPIES := \
  eq_slice.lef:$(SLICE)/eq_slice.lef \
  eq_slice_ss.lib:$(SLICE)/eq_slice_ss.lib \
  eq_slice_tt.lib:$(SLICE)/eq_slice_tt.lib \
  eq_slice_ff.lib:$(SLICE)/eq_slice_ff.lib \
  eq_slice.v:$(SLICE)/final.v \
  eq_slice.spef:$(SLICE)/final.spef \
  eq_slice.gds:$(SLICE)/final.gds
HANDOFF_SLICE_FILES := $(foreach pair,$(HANDOFF_SLICE_COPIES),$(HANDOFF_SLICE)/$(word 1,$(subst :, ,$(pair))))
handoff-slice: $(HANDOFF_SLICE_FILES)

# top: netlists and parasitics of both levels
HANDOFF_TOP_COPIES := \
  kokako_eq.v:$(TOP)/final.v \
  eq_slice.v:$(SLICE)/final.v \
  kokako_eq.spef:$(TOP)/final.spef \
  eq_slice.spef:$(SLICE)/final.spef
HANDOFF_TOP_NETLISTS := $(HANDOFF_TOP)/kokako_eq.v $(HANDOFF_TOP)/eq_slice.v $(HANDOFF_TOP)/kokako_eq.f \
  $(HANDOFF_TOP)/kokako_eq.spef $(HANDOFF_TOP)/eq_slice.spef
handoff-top-netlists: $(HANDOFF_TOP_NETLISTS)

# each copy as hand-off file and source
HANDOFF_COPIES := $(addprefix $(HANDOFF_SLICE)/,$(HANDOFF_SLICE_COPIES)) $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_COPIES))
$(foreach pair,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# netlist files in reading order, the slice first
$(HANDOFF_TOP)/kokako_eq.f:
	@mkdir -p $(@D)
	printf '%s\n' eq_slice.v kokako_eq.v > $@

# what a level's netlist timing reads: netlists, parasitics and, at the top,
# the slice's parasitics at each instance
handoff_netlists_eq_slice = $(SLICE)/final.v
handoff_netlists_kokako_eq = $(SLICE)/final.v $(TOP)/final.v
handoff_spef_eq_slice = $(SLICE)/final.spef
handoff_spef_kokako_eq = $(TOP)/final.spef
handoff_timing_env_eq_slice = NETLISTS="$(SLICE)/final.v" SPEF=$(SLICE)/final.spef
handoff_timing_env_kokako_eq = NETLISTS="$(SLICE)/final.v $(TOP)/final.v" SPEF=$(TOP)/final.spef \
  SLICE_SPEF=$(SLICE)/final.spef SLICE_MASTER=eq_slice

# plain constraints, a file for each mode and corner, since the register
# nearest the mean clock arrival differs between them
# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
HANDOFF_INPUTS_$(1)_$(2)_$(3)_sdc := $(handoff_netlists_$(1)) $(handoff_spef_$(1)) $(if $(filter kokako_eq,$(1)),$(SLICE)/final.spef) \
  constraints/$(1)/$(2).sdc flow/handoff/plain_sdc.tcl scripts/handoff/icg_liberty.py $(HANDOFF_LIBS_$(3))
$(HANDOFF_RUN)/$(1)_$(2)_$(3)_sdc.inputs: FORCE
	@scripts/stamp $$@ $$(HANDOFF_INPUTS_$(1)_$(2)_$(3)_sdc)
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_RUN)/$(1)_$(2)_$(3)_sdc.inputs $(filter $(HANDOFF_LIBERTY)/%,$(HANDOFF_TIMER_LIBS_$(3)))
	$$(call handoff_need,$(handoff_netlists_$(1)) $(handoff_spef_$(1)))
	@mkdir -p $$(@D)
	@echo 'handoff: plain constraints $$@'
	@TOP=$(1) MODE=$(2) CORNER=$(3) LIBS="$(HANDOFF_TIMER_LIBS_$(3))" $(handoff_timing_env_$(1)) SDC=constraints/$(1)/$(2).sdc \
	  OUT=$$@ $(HANDOFF_TIMER) flow/handoff/plain_sdc.tcl > $(HANDOFF_RUN)/$(1)_$(2)_$(3)_sdc.log 2>&1 || \
	  (rm -f $$@; grep -E '^handoff:|Error' $(HANDOFF_RUN)/$(1)_$(2)_$(3)_sdc.log | tail -5; exit 1)
	@grep '^handoff:' $(HANDOFF_RUN)/$(1)_$(2)_$(3)_sdc.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach scenario,$(HANDOFF_SCENARIOS),$(HANDOFF)/$(level)/$(level)_$(scenario).sdc))
handoff-sdc: $(HANDOFF_SDC)

# timing views written here, each in its own session: the slice in shift
# mode, and the top in both modes on the slice's view of the same mode and
# corner; the slice's func views are the flow's own
# $(1) level, $(2) mode, $(3) corner, $(4) view file
handoff_level_dir_eq_slice := $(SLICE)
handoff_level_dir_kokako_eq := $(TOP)
# one layout session: $(1) script, $(2) input prefix, $(3) output prefix
handoff_layout = IN=$(2) OUT=$(3) LIBS_SLOW="$(LIBS_SLOW)" $(PNR) $(1) > $(3).log 2>&1 || (tail -30 $(3).log; exit 1)
handoff_view_name = $(HANDOFF)/$(1)/$(1)$(if $(filter shift,$(2)),_shift)_$(3).lib
handoff_slice_view = $(if $(filter shift,$(1)),$(HANDOFF_SLICE)/eq_slice_shift_$(2).lib,$(SLICE)/eq_slice_$(2).lib)
define handoff_view
HANDOFF_INPUTS_$(1)_$(2)_$(3)_view := $(handoff_level_dir_$(1))/final.odb $(handoff_level_dir_$(1))/final.spef \
  $(if $(filter kokako_eq,$(1)),$(SLICE)/eq_slice.lef $(call handoff_slice_view,$(2),$(3))) \
  flow/handoff/view.tcl tools/view_hook.tcl constraints/$(1)/$(2).sdc $(HANDOFF_LIBS_$(3)) THREADS=$(THREADS)
$(HANDOFF_RUN)/$(1)_$(2)_$(3)_view.inputs: FORCE $(if $(filter kokako_eq,$(1)),$(filter $(HANDOFF)/%,$(call handoff_slice_view,$(2),$(3))))
	@scripts/stamp $$@ $$(HANDOFF_INPUTS_$(1)_$(2)_$(3)_view)
$(4): $(HANDOFF_RUN)/$(1)_$(2)_$(3)_view.inputs $(if $(filter kokako_eq,$(1)),$(filter $(HANDOFF)/%,$(call handoff_slice_view,$(2),$(3))))
	$$(call handoff_need,$(handoff_level_dir_$(1))/final.odb $(if $(filter kokako_eq,$(1)),$(SLICE)/eq_slice.lef $(call handoff_slice_view,$(2),$(3))))
	@mkdir -p $$(@D)
	@echo 'handoff: timing view $$@'
	@VIEW_LEVEL=$(1) VIEW_MODE=$(2) VIEW_CORNER=$(3) VIEW_LIBS="$(HANDOFF_LIBS_$(3))" VIEW_SDC=constraints/$(1)/$(2).sdc \
	  VIEW_LIB=$$@ VIEW_HOOK=tools/view_hook.tcl HANDOFF_THREADS=$(THREADS) SLICE_LEF=$(SLICE)/eq_slice.lef \
	  SLICE_LIB=$(call handoff_slice_view,$(2),$(3)) \
	  $(call handoff_layout,flow/handoff/view.tcl,$(handoff_level_dir_$(1))/final,$(HANDOFF_RUN)/$(1)_$(2)_$(3)_view)
	@grep '^handoff:' $(HANDOFF_RUN)/$(1)_$(2)_$(3)_view.log
endef
HANDOFF_VIEW_LIST := $(foreach corner,$(HANDOFF_CORNERS),eq_slice:shift:$(corner) kokako_eq:func:$(corner) kokako_eq:shift:$(corner))
$(foreach item,$(HANDOFF_VIEW_LIST),$(eval $(call handoff_view,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(word 3,$(subst :, ,$(item))),$(call handoff_view_name,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(word 3,$(subst :, ,$(item)))))))
HANDOFF_VIEWS := $(foreach item,$(HANDOFF_VIEW_LIST),$(call handoff_view_name,$(word 1,$(subst :, ,$(item))),$(word 2,$(subst :, ,$(item))),$(word 3,$(subst :, ,$(item)))))
handoff-views: $(HANDOFF_VIEWS)

# assembled GDS with the SRAMs drawn from their LEF
HANDOFF_SRAM_LEF := $(PLATFORM)/lef/fakeram7_64x256.lef
HANDOFF_INPUTS_kokako_eq_gds := $(TOP)/final.gds $(HANDOFF_SRAM_LEF) $(PLATFORM)/KLayout/asap7.lyt flow/handoff/sram_abstract_gds.py
$(HANDOFF_RUN)/kokako_eq_gds.inputs: FORCE
	@scripts/stamp $@ $(HANDOFF_INPUTS_kokako_eq_gds)
handoff-top-gds: $(HANDOFF_TOP)/kokako_eq.gds
$(HANDOFF_TOP)/kokako_eq.gds: $(HANDOFF_RUN)/kokako_eq_gds.inputs
	$(call handoff_need,$(TOP)/final.gds)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/handoff/sram_abstract_gds.py --lef $(HANDOFF_SRAM_LEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --cell fakeram7_64x256 $(TOP)/final.gds $@ > $(HANDOFF_RUN)/kokako_eq_gds.log 2>&1 || (tail -20 $(HANDOFF_RUN)/kokako_eq_gds.log; exit 1)
	cat $(HANDOFF_RUN)/kokako_eq_gds.log

# layout view of the top
HANDOFF_INPUTS_kokako_eq_lef := $(TOP)/final.odb $(SLICE)/eq_slice.lef flow/handoff/top_lef.tcl THREADS=$(THREADS)
$(HANDOFF_RUN)/kokako_eq_lef.inputs: FORCE
	@scripts/stamp $@ $(HANDOFF_INPUTS_kokako_eq_lef)
handoff-top-lef: $(HANDOFF_TOP)/kokako_eq.lef
$(HANDOFF_TOP)/kokako_eq.lef: $(HANDOFF_RUN)/kokako_eq_lef.inputs
	$(call handoff_need,$(TOP)/final.odb $(SLICE)/eq_slice.lef)
	@mkdir -p $(@D)
	@echo 'handoff: layout view $@'
	@VIEW_LEF=$@ SLICE_LEF=$(SLICE)/eq_slice.lef HANDOFF_THREADS=$(THREADS) \
	  $(call handoff_layout,flow/handoff/top_lef.tcl,$(TOP)/final,$(HANDOFF_RUN)/kokako_eq_lef)

# list of every file with the target that writes it, the commit and the
# flow's file that it comes from
HANDOFF_FILES := $(HANDOFF_SLICE_FILES) $(HANDOFF_TOP_NETLISTS) $(HANDOFF_SDC) $(HANDOFF_VIEWS) \
  $(HANDOFF_TOP)/kokako_eq.gds $(HANDOFF_TOP)/kokako_eq.lef
handoff_copy_target = $(if $(filter $(1),$(HANDOFF_SLICE_FILES)),handoff-slice,handoff-top-netlists)
handoff: $(HANDOFF)/MANIFEST
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) FORCE
	@python3 flow/handoff/manifest.py --commit $(HANDOFF_COMMIT) --root $(HANDOFF) --out $@ \
	  $(foreach pair,$(HANDOFF_COPIES),$(call handoff_copy_target,$(word 1,$(subst :, ,$(pair)))):$(pair)) \
	  handoff-top-netlists:$(HANDOFF_TOP)/kokako_eq.f: \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    handoff-sdc:$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc:constraints/$(level)/$(mode).sdc))) \
  $(foreach file,$(HANDOFF_VIEWS),handoff-views:$(file):$(if $(findstring /eq_slice/,$(file)),$(SLICE),$(TOP))/final.odb) \
	  handoff-top-gds:$(HANDOFF_TOP)/kokako_eq.gds:$(TOP)/final.gds \
	  handoff-top-lef:$(HANDOFF_TOP)/kokako_eq.lef:$(TOP)/final.odb

# checks of the hand-off as it stands: every line they print starts with
# handoff_check, and any FAIL line fails the target
HANDOFF_CHECKS := $(HANDOFF_RUN)/check
# a view's slack at a port may differ from the netlist's by this much, in ps
HANDOFF_TOLERANCE := 5
# the plain constraints' slack may differ from the project's by this much
HANDOFF_SDC_TOLERANCE := 0.5
HANDOFF_TIMING_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach scenario,$(HANDOFF_SCENARIOS),handoff-check-timing-$(level)-$(scenario)))
.PHONY: $(HANDOFF_TIMING_CHECKS)

handoff-check: $(HANDOFF)/MANIFEST
	@$(MAKE) --no-print-directory -k handoff-check-sources handoff-check-read handoff-check-timing handoff-check-gds \
	  handoff-check-manifest

# the flow's files unchanged since the hand-off was written, so that every
# view comes from one run of the flow
HANDOFF_GENERATED := $(foreach level,$(HANDOFF_LEVELS),$(foreach scenario,$(HANDOFF_SCENARIOS),$(level)_$(scenario)_sdc)) \
  $(foreach item,$(HANDOFF_VIEW_LIST),$(subst :,_,$(item))_view) kokako_eq_gds kokako_eq_lef
handoff-check-sources:
	@mkdir -p $(HANDOFF_CHECKS); status=0; \
	$(foreach pair,$(HANDOFF_COPIES),cmp -s $(word 2,$(subst :, ,$(pair))) $(word 1,$(subst :, ,$(pair))) || \
	  { echo "handoff_check: FAIL sources: $(word 1,$(subst :, ,$(pair))) differs from $(word 2,$(subst :, ,$(pair)))"; status=1; };) \
	$(foreach item,$(HANDOFF_GENERATED),rm -f $(HANDOFF_CHECKS)/$(item).inputs; \
	  scripts/stamp $(HANDOFF_CHECKS)/$(item).inputs $(HANDOFF_INPUTS_$(item)) > /dev/null; \
	  cmp -s $(HANDOFF_CHECKS)/$(item).inputs $(HANDOFF_RUN)/$(item).inputs || \
	  { echo "handoff_check: FAIL sources: the inputs of $(item) changed since it was written"; status=1; };) \
	[ $$status -eq 0 ] && echo "handoff_check: PASS sources: $(words $(HANDOFF_COPIES)) copies and $(words $(HANDOFF_GENERATED)) generated files match the flow's files"; \
	exit $$status

# every layout and timing view into the placer, timing views into the timer
handoff-check-read:
	@TECH_LEF=$(PLATFORM)/lef/asap7_tech_1x_201209.lef THREADS=$(THREADS) \
	HANDOFF_LEFS="$(HANDOFF_SLICE)/eq_slice.lef $(HANDOFF_TOP)/kokako_eq.lef" \
	HANDOFF_LIBS="$(filter %.lib,$(HANDOFF_SLICE_FILES)) $(HANDOFF_VIEWS)" \
	  scripts/handoff/check_read $(HANDOFF_CHECKS)

# each level's timing view against its netlist with parasitics, both under
# the plain constraints of the same mode and corner, from the delivered files
handoff-check-timing: $(HANDOFF_TIMING_CHECKS)
handoff_check_word = $(word $(2),$(subst -, ,$(1)))
$(HANDOFF_TIMING_CHECKS): handoff-check-timing-%: $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF_LIBERTY)/%,$(HANDOFF_TIMER_LIBS_$(corner))))
	@LEVEL=$(call handoff_check_word,$*,1) MODE=$(word 1,$(subst _, ,$(call handoff_check_word,$*,2))) \
	CORNER=$(word 2,$(subst _, ,$(call handoff_check_word,$*,2))) VIEWS=$(HANDOFF)/$(call handoff_check_word,$*,1) \
	LIBS="$(HANDOFF_TIMER_LIBS_$(word 2,$(subst _, ,$(call handoff_check_word,$*,2))))" \
	LOGS=$(HANDOFF_CHECKS) TOLERANCE=$(HANDOFF_TOLERANCE) THREADS=$(THREADS) scripts/handoff/check_timing

# the plain constraints against the project's own, on the same netlists, at
# every port; run once for the record, since the project's constraints need
# the sign-off command's helper
HANDOFF_SDC_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(foreach scenario,$(HANDOFF_SCENARIOS),handoff-sdc-check-$(level)-$(scenario)))
.PHONY: $(HANDOFF_SDC_CHECKS)
handoff-sdc-check: $(HANDOFF_SDC_CHECKS)
$(HANDOFF_SDC_CHECKS): handoff-sdc-check-%: $(HANDOFF)/MANIFEST $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF_LIBERTY)/%,$(HANDOFF_TIMER_LIBS_$(corner))))
	@LEVEL=$(call handoff_check_word,$*,1) MODE=$(word 1,$(subst _, ,$(call handoff_check_word,$*,2))) \
	CORNER=$(word 2,$(subst _, ,$(call handoff_check_word,$*,2))) VIEWS=$(HANDOFF)/$(call handoff_check_word,$*,1) \
	LIBS="$(HANDOFF_TIMER_LIBS_$(word 2,$(subst _, ,$(call handoff_check_word,$*,2))))" \
	LOGS=$(HANDOFF_RUN)/sdc_check TOLERANCE=$(HANDOFF_SDC_TOLERANCE) THREADS=$(THREADS) scripts/handoff/check_sdc

# the assembled layout: one top, every slice and SRAM placed, no empty cell
handoff-check-gds:
	@$(PYTHON_EXE) scripts/handoff/check_gds.py --top kokako_eq --count eq_slice=8 --count fakeram7_64x256=17 \
	  $(HANDOFF_TOP)/kokako_eq.gds

# every file listed, at this commit and with its content
handoff-check-manifest:
	@python3 scripts/handoff/check_manifest.py --commit $(HANDOFF_COMMIT) $(HANDOFF)

# ports whose paths reach registers of another clock, for the record
HANDOFF_CROSSINGS := $(foreach mode,$(HANDOFF_MODES),handoff-crossings-$(mode))
.PHONY: handoff-crossings $(HANDOFF_CROSSINGS)
handoff-crossings: $(HANDOFF_CROSSINGS)
$(HANDOFF_CROSSINGS): handoff-crossings-%: $(HANDOFF)/MANIFEST $(filter $(HANDOFF_LIBERTY)/%,$(HANDOFF_TIMER_LIBS_ss))
	@mkdir -p $(HANDOFF_RUN)/crossings
	@TOP=kokako_eq LIBS="$(HANDOFF_TIMER_LIBS_ss)" NETLISTS="$(HANDOFF_TOP)/eq_slice.v $(HANDOFF_TOP)/kokako_eq.v" \
	  SPEF=$(HANDOFF_TOP)/kokako_eq.spef SLICE_SPEF=$(HANDOFF_TOP)/eq_slice.spef SLICE_MASTER=eq_slice \
	  SDC=$(HANDOFF_TOP)/kokako_eq_$*_ss.sdc OUT=$(HANDOFF_RUN)/crossings/kokako_eq_$*_ss \
	  $(HANDOFF_TIMER) scripts/handoff/port_crossings.tcl > $(HANDOFF_RUN)/crossings/kokako_eq_$*_ss.log 2>&1 || \
	  { grep '^handoff_check: FAIL' $(HANDOFF_RUN)/crossings/kokako_eq_$*_ss.log || echo "handoff_check: FAIL crossings: $* session failed"; exit 1; }
	@grep '^handoff_check:' $(HANDOFF_RUN)/crossings/kokako_eq_$*_ss.log | sed 's/crossings kokako_eq/crossings kokako_eq $* ss/'
	@awk '{ for (field = 4; field <= NF; field++) { split($$field, count, "="); if ($$3 != "-" && count[1] != $$3) { print "handoff_check: FAIL crossings: " $$0; status = 1 } } } \
	  END { exit status }' $(HANDOFF_RUN)/crossings/kokako_eq_$*_ss
