# =============================================================================
# synth.mk
# Synthesis and equivalence targets for both levels
# =============================================================================

BUILD   ?= build
THREADS ?= 4

# The grade (flow/grade.mk) sets SYNTH_VTS and the period that the
# constraints read; a constraint line that cannot run, such as one that
# misses the period, fails the rule. An empty LANES keeps the RTL's default.
# A trial at another width belongs in a BUILD folder of its own, since the
# netlist rule does not see the change.
LANES        ?=
SYNTH_VTS    ?= RVT LVT
SYNTH_EFFORT ?= medium

# RTL folder, or an ECO's patched copy of it under the build folder
SYNTH_RTL ?= rtl

LIB_DIR      := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PART_SOURCES := $(SYNTH_RTL)/fogbank_pkg.sv $(sort $(wildcard $(SYNTH_RTL)/lib/*.sv)) $(sort $(wildcard $(SYNTH_RTL)/part/*.sv))
TOP_SOURCES  := $(PART_SOURCES) $(sort $(wildcard $(SYNTH_RTL)/top/*.sv))

PART_SYNTH   := $(BUILD)/fogbank_part/synth
TOP_SYNTH    := $(BUILD)/fogbank_top/synth
PART_EQCHECK := $(BUILD)/fogbank_part/eqcheck

SYNTH_WORDS = threads=$(THREADS) lanes=$(LANES) effort=$(SYNTH_EFFORT) "vts=$(SYNTH_VTS)"

.PHONY: synth-part synth-top equiv-part equiv-placed-part

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth-part: $(PART_SYNTH)/fogbank_part.v

synth-top: $(TOP_SYNTH)/fogbank_top.v

$(PART_SYNTH)/fogbank_part.v: tools/synth.tcl flow/constraints/fogbank_part_func.sdc $(PART_SOURCES)
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl top=fogbank_part out=$(@D) sdc=flow/constraints/fogbank_part_func.sdc \
	    $(SYNTH_WORDS) $(PART_SOURCES) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|Warning" $(@D)/synth.log || true
	@if grep -h "SDC-002.*can.t read" $(@D)/synth.log; then rm -f $@; exit 1; fi
	@cat $(@D)/summary.txt

# The partitions stay black boxes, as they are hardened on their own
$(TOP_SYNTH)/fogbank_top.v: tools/synth.tcl flow/constraints/fogbank_top_func.sdc $(TOP_SOURCES)
	@mkdir -p $(@D)
	gatesyn tools/synth.tcl top=fogbank_top out=$(@D) sdc=flow/constraints/fogbank_top_func.sdc \
	    blackbox=fogbank_part $(SYNTH_WORDS) $(TOP_SOURCES) > $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|Warning" $(@D)/synth.log || true
	@if grep -h "SDC-002.*can.t read" $(@D)/synth.log; then rm -f $@; exit 1; fi
	@cat $(@D)/summary.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Any netlist of the partition, the placed and stitched one too. The stages of
# its synthesis guide the search.
EQ_NETLIST ?= $(PART_SYNTH)/fogbank_part.v
EQ_STAGES  ?= $(PART_SYNTH)/stages

# Physical cells of a placed netlist that have no function, such as
# TAPCELL_* FILLER* DECAP*. The verdict then names them.
EQ_IGNORED_CELLS ?=

# Every flavour, since placement and repair may use any of them
EQ_LIBS := $(foreach vt,RVT LVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
           $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib

comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(strip $(foreach word,$(1),'$(word)')))
EQ_LIBERTY = $(call quoted,$(EQ_LIBS))

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs in in/. The scan outputs are tied low in the RTL
# and driven by the chains in a stitched netlist, so both sides lose them.
equiv-part: $(EQ_NETLIST)
	rm -rf $(PART_EQCHECK)
	mkdir -p $(PART_EQCHECK)/in
	gatesyn ref --top fogbank_part $(addprefix --lib ,$(EQ_LIBS)) $(if $(LANES),-G LANES=$(LANES)) \
	    --remove-port scan_out --findings $(PART_EQCHECK)/in/ref.findings -o $(PART_EQCHECK)/in/ref.v \
	    $(PART_SOURCES) > $(PART_EQCHECK)/ref.log 2>&1 || { cat $(PART_EQCHECK)/ref.log; exit 1; }
	python3 tools/eqcheck/drop_ports.py --top fogbank_part --port scan_out $(EQ_NETLIST) $(PART_EQCHECK)/in/net.v
	cp -r $(EQ_STAGES) $(PART_EQCHECK)/in/stages
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" -e "s|@THREADS@|$(THREADS)|" tools/eqcheck/fogbank_part.yaml > $(PART_EQCHECK)/job.yaml
	$(if $(EQ_IGNORED_CELLS),echo "ignored_cells: [$(call quoted,$(EQ_IGNORED_CELLS))]" >> $(PART_EQCHECK)/job.yaml)
	cd $$(readlink -f $(PART_EQCHECK)) && eqcheck --config job.yaml

# The placed and stitched partition, whose path the layout include sets. It
# keeps the synthesis stages as hints and a run folder of its own.
PART_PLACED_NETLIST ?=

equiv-placed-part:
	$(if $(PART_PLACED_NETLIST),,$(error PART_PLACED_NETLIST names no placed netlist))
	$(MAKE) equiv-part EQ_NETLIST=$(PART_PLACED_NETLIST) PART_EQCHECK=$(BUILD)/fogbank_part/eqcheck_placed \
	    EQ_IGNORED_CELLS="TAPCELL_* FILLER* DECAP*"
