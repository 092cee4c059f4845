# Tool invocations of the flow stages

SYNTH_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
                $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
LAYOUT_ENV = FLOW_DIR=$(FLOW_DIR) FUNC_SDC=$(FUNC_SDC) THREADS=$(THREADS) $(LAYOUT_SETTINGS)

# Timing shell of the project's own checks (clock tree, power, netlist from DEF)
CHECK_SHELL = laypnr -threads $(CHECK_THREADS) -exit -no_splash

# Synthesis
$(SYNTH_NETLIST): $(FLOW_DIR)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: gatesyn, log in $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$@ THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SYNTH_SDC) \
	  RESTORE_OUTSTANDING=$(RESTORE_OUTSTANDING) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log

# Floorplan, scan flops and power grid
$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan.sum
	@echo "floorplan: laypnr, log in $(FLOW_DIR)/2_floorplan.log"
	@$(LAYOUT_ENV) laypnr -threads $(THREADS) -exit -no_splash -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/2_floorplan.log; exit 1; }
	@grep -E "^(scan|floorplan):" $(FLOW_DIR)/2_floorplan.log

# Global placement, scan chains and placed timing
$(PLACE_DEF): $(FLOW_DIR)/place.sum
	@echo "placement: laypnr, log in $(FLOW_DIR)/3_place.log"
	@$(LAYOUT_ENV) laypnr -threads $(THREADS) -exit -no_splash -log $(FLOW_DIR)/3_place.log flow/place.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/3_place.log; exit 1; }
	@grep -E "^(scan|placement):" $(FLOW_DIR)/3_place.log

# Equivalence of the placed netlist with the RTL
# Placement swaps in the scan flops, stitches the chains, buffers the ports and repairs, so the last
# netlist of the flow that CI runs is the placed one. The scan outputs come off both sides.
EQCHECK_DIR = $(FLOW_DIR)/eqcheck
EQCHECK_FILES := tools/eqcheck_job.sh
equivalence: $(FLOW_DIR)/eqcheck.pass

$(PLACE_NETLIST): $(PLACE_DEF)
	@test -s $@ || { echo "placement: no netlist $@"; exit 1; }

$(FLOW_DIR)/eqcheck.sum: $(PLACE_NETLIST) FORCE
	$(call content_sum,$(PLACE_NETLIST) $(RTL_FILES) $(EQCHECK_FILES),)

$(FLOW_DIR)/eqcheck.pass: $(FLOW_DIR)/eqcheck.sum
	@rm -f $@
	@echo "equivalence: eqcheck on $(PLACE_NETLIST), log in $(EQCHECK_DIR)/eqcheck.log"
	@EQCHECK_DIR=$(EQCHECK_DIR) SYNTH_DIR=$(SYNTH_DIR) EQCHECK_NETLIST=$(PLACE_NETLIST) EQCHECK_REMOVE_PORTS=scan_out \
	  THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" RESTORE_OUTSTANDING=$(RESTORE_OUTSTANDING) \
	  bash tools/eqcheck_job.sh
	@touch $@
