# Tool commands of the flow. Every rule in the Makefile reaches synthesis,
# layout and equivalence only through these variables.

THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr -exit
EQCHECK := eqcheck
SIGNOFF := signoff

# synthesis of one level from tools/synth.tcl
# $(1) top, $(2) constraints, $(3) sources, $(4) output folder, $(5) black boxes
define synthesize
	mkdir -p $(4)
	@echo 'synthesis: $(1)'
	@SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_FILES="$(3)" SYNTH_OUT=$(4)/synth.v \
	SYNTH_STAGES=$(4)/stages SYNTH_LIBS="$(LIBS_SLOW)" SYNTH_THREADS=$(THREADS) \
	SYNTH_BLACKBOX="$(5)" $(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; exit 1)
	@grep -E 'FLOW-04[0-6]|^cells|^registers|^area|worst slack' $(4)/synth.log
endef

# one layout stage: $(1) script, $(2) input prefix, $(3) output prefix, $(4) netlist
define layout
	@echo 'layout: $(1) -> $(3)'
	@NETLIST=$(4) IN=$(2) OUT=$(3) LIBS_SLOW="$(LIBS_SLOW)" \
	$(PNR) $(1) > $(3).log 2>&1 || (tail -30 $(3).log; exit 1)
endef

# equivalence of a placed netlist with the RTL, scan held off
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one folder below.
# $(1) top, $(2) sources, $(3) netlist, $(4) synthesis stages, $(5) folder
define equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	cp $(3) $(5)/in/netlist.v
	cp -r $(4) $(5)/in/stages
	python3 scripts/drop_port.py $(5)/in/netlist.v $(1) scan_out > $(5)/in/net.v
	@$(SYNTH) ref --top $(1) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) --remove-port scan_out \
	  --findings $(5)/in/findings.txt -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1 || (tail -20 $(5)/ref.log; exit 1)
	@sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(subst $(eval) ,$(comma) ,$(strip $(LIBS_SLOW)))|' tools/eqcheck_job.yaml > $(5)/job.yaml
	@cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; \
	  echo "equivalence: exit $$status"; exit $$status
endef
comma := ,

# four-state simulation from an unknown start, cell timing off
SIMULATE := poppy sim --threads 4 --seed 1 -nospecify
