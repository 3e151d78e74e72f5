GATESIM_DB ?= $(FLOW_DIR)/6_final.odb
GATESIM_RECORD ?= $(FLOW_DIR)/logs/3_1_place_global.log
GATESIM_DIR ?= build/gatesim
GATESIM_TIMEOUT ?= 900
GATESIM_BROKEN_CHAIN ?= 12
GATESIM_BROKEN_OUTPUT ?= pslverr

GATESIM_NAME = $(GATESIM_DIR)/$(basename $(notdir $(GATESIM_DB)))
GATESIM_CUT = $(GATESIM_NAME)_chain$(GATESIM_BROKEN_CHAIN)_cut.v
GATESIM_UNRESET = $(GATESIM_NAME)_$(GATESIM_BROKEN_OUTPUT)_unreset.v

GATESIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_KIT_CELLS = $(addprefix $(GATESIM_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
# The kit's sequential file declares the UDPs that its flops share, so it is
# read once as it stands and gatesim/cells.v maps the LVT and SLVT cells onto it.
GATESIM_MODELS = gatesim/cells.v $(GATESIM_DIR)/kit_L.v $(GATESIM_DIR)/kit_SL.v \
	$(GATESIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv sim/fakeram_256x128.sv

# Icarus skips one specify form of the kit's flops with this message. Any other
# compiler message fails the run.
GATESIM_KNOWN_WARNING := sorry: ifnone with an edge-sensitive path is not supported

.PHONY: gatesim scan-sim scan-sim-broken xprop-sim xprop-sim-broken

# kit cell models under the names of the LVT and SLVT flavours
$(GATESIM_DIR)/kit_%.v: $(GATESIM_KIT_CELLS)
	mkdir -p $(GATESIM_DIR)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@.tmp
	mv $@.tmp $@

# netlists of the database: as built, and two deliberately broken copies
gatesim_write = mkdir -p $(GATESIM_DIR) && \
	$(STAGE_ENV) GATESIM_DB=$(GATESIM_DB) GATESIM_NETLIST=$(1).tmp $(if $(2),GATESIM_BREAK=$(2)) \
	GATESIM_BROKEN_CHAIN=$(GATESIM_BROKEN_CHAIN) GATESIM_BROKEN_OUTPUT=$(GATESIM_BROKEN_OUTPUT) \
	$(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit gatesim/write_netlist.tcl \
	> $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }; \
	grep "^break_" $(1).log; \
	mv $(1).tmp $(1)

$(GATESIM_NAME).v: $(GATESIM_DB) gatesim/write_netlist.tcl | libs
	$(call gatesim_write,$@)

$(GATESIM_CUT): $(GATESIM_DB) gatesim/write_netlist.tcl gatesim/break_chain.tcl | libs
	$(call gatesim_write,$@,gatesim/break_chain.tcl)

$(GATESIM_UNRESET): $(GATESIM_DB) gatesim/write_netlist.tcl gatesim/break_reset.tcl | libs
	$(call gatesim_write,$@,gatesim/break_reset.tcl)

# $(1) testbench top, $(2) netlist, $(3) run name, $(4) plusargs
gatesim_simulate = timeout $(GATESIM_TIMEOUT) iverilog -g2012 -s $(1) -o $(3).vvp gatesim/$(1).sv $(GATESIM_MODELS) $(2) \
	> $(3).compile.log 2>&1 || { grep -v "$(GATESIM_KNOWN_WARNING)" $(3).compile.log; exit 1; }; \
	if grep -v "$(GATESIM_KNOWN_WARNING)" $(3).compile.log; then echo "$(3): unexpected compiler messages"; exit 1; fi; \
	timeout $(GATESIM_TIMEOUT) vvp -n $(3).vvp $(4) > $(3).log 2>&1 || \
	{ status=$$?; cat $(3).log; echo "$(3): vvp ended with status $$status"; exit 1; }; \
	cat $(3).log

# every chain shifts its pattern through exactly its recorded length
scan-sim: $(GATESIM_NAME).v $(GATESIM_MODELS)
	tclsh gatesim/chain_lengths.tcl $(GATESIM_RECORD) $< $(GATESIM_NAME)_lengths.hex
	$(call gatesim_simulate,mce_scan_tb,$<,$(GATESIM_NAME)_scan,+lengths=$(GATESIM_NAME)_lengths.hex)
	tclsh gatesim/check_log.tcl $(GATESIM_NAME)_scan.log 32

scan-sim-broken: $(GATESIM_CUT) $(GATESIM_MODELS)
	tclsh gatesim/chain_lengths.tcl $(GATESIM_RECORD) $< $(basename $<)_lengths.hex
	$(call gatesim_simulate,mce_scan_tb,$<,$(basename $<)_scan,+lengths=$(basename $<)_lengths.hex)
	tclsh gatesim/check_log.tcl $(basename $<)_scan.log 32 "chain $(GATESIM_BROKEN_CHAIN)"

# no control output is unknown after both resets of the minimum length
xprop-sim: $(GATESIM_NAME).v $(GATESIM_MODELS)
	$(call gatesim_simulate,mce_xprop_tb,$<,$(GATESIM_NAME)_xprop)
	tclsh gatesim/check_log.tcl $(GATESIM_NAME)_xprop.log 14

xprop-sim-broken: $(GATESIM_UNRESET) $(GATESIM_MODELS)
	$(call gatesim_simulate,mce_xprop_tb,$<,$(basename $<)_xprop)
	tclsh gatesim/check_log.tcl $(basename $<)_xprop.log 14 $(GATESIM_BROKEN_OUTPUT)

gatesim: scan-sim scan-sim-broken xprop-sim xprop-sim-broken
