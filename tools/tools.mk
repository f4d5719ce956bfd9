# ----------------------------------------------------------------------
# tools.mk
# Synthesis, equivalence and router entry for the team's tools
# ----------------------------------------------------------------------

tools_default_goal := $(.DEFAULT_GOAL)

empty :=
space := $(empty) $(empty)
comma := ,

GATESYN      ?= gatesyn
EQCHECK      ?= eqcheck
PNR          ?= laypnr
PNR_HOOKS    := tools/router_hooks.tcl
TOOL_THREADS ?= 4

# ======================================================================
# Kit views, slow corner
# ======================================================================

ASAP7_DIR     ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef

SRAM_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_128x64

SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SRAM_LIBS := $(SRAM_MACROS:%=$(ASAP7_LIB_DIR)/%.lib)

SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(SRAM_MACROS:%=$(ASAP7_LEF_DIR)/%.lef)

# The platform's barred cells and scan flops, and DFFHQx4, which has no
# scan twin. The same list belongs in the layout flow's DONT_USE_CELLS.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*

# ======================================================================
# Sources and constraints
# ======================================================================

RTL_FILES := $(if $(wildcard design.json), \
               $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'), \
               $(wildcard rtl/*.sv))

FUNC_SDC  := constraints/balloch_txas_func.sdc
GRADE_TCL := constraints/grade.tcl

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_DIR        := build/syn
SYNTH_NETLIST    := $(SYNTH_DIR)/balloch_txas.v
SYNTH_LEAK_PRICE ?= 0.04

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis reruns only when the content of an input changes: the key
# file holds their hashes and is rewritten only on a difference
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(GRADE_TCL) tools/synth.tcl tools/tools.mk

$(SYNTH_DIR)/synth.key: $(SYNTH_INPUTS) FORCE
	@mkdir -p $(SYNTH_DIR)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	@SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SRAM_LIBS="$(SRAM_LIBS)" \
	SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(FUNC_SDC) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04|SDC-|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cell_count.txt | sed -n '1,17p'

# ======================================================================
# Equivalence
# ======================================================================

# eqcheck refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level down
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR     := $(realpath build)/syn/eqcheck
EQ_WALL_S  ?= 3600

.PHONY: eqcheck equivalence
equivalence: eqcheck

eqcheck: $(EQ_NETLIST) $(SYNTH_NETLIST) tools/eqcheck.yaml
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top balloch_txas \
	  $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIBS)) \
	  --ignore-assertions --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	perl -0pe 's{(module\s+balloch_txas\s*\()(.*?)(\);)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*\bscan_out\b\s*,?//; $$ports =~ s/,\s*$$//; "$$head$$ports$$tail"}se; s/\boutput\s+(\[15:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' \
	  $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBS) $(SRAM_LIBS))))|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    -e "s|@WALL@|$(EQ_WALL_S)|" \
	    tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -E "Verdict|ERROR" run.log; exit $$status

.DEFAULT_GOAL := $(tools_default_goal)
