# Tool invocations of the stages after placement

CTS_DB := $(FLOW_DIR)/4_cts.odb
CTS_DEF := $(FLOW_DIR)/4_cts.def
REPAIR_DB := $(FLOW_DIR)/4_repair.odb
REPAIR_DEF := $(FLOW_DIR)/4_repair.def
GRT_DB := $(FLOW_DIR)/5_1_grt.odb
GRT_DEF := $(FLOW_DIR)/5_1_grt.def
ROUTE_DB := $(FLOW_DIR)/5_route.odb
ROUTE_DEF := $(FLOW_DIR)/5_route.def
FINAL_DB := $(FLOW_DIR)/6_final.odb
FINAL_DEF := $(FLOW_DIR)/6_final.def
FINAL_GDS := $(FLOW_DIR)/6_final.gds
FINAL_IMAGE := $(FLOW_DIR)/6_final.png
FINAL_SPEF := $(FLOW_DIR)/6_final.spef
FINAL_TIMING := $(FLOW_DIR)/final_reports/timing.txt
B0_DB := $(FLOW_DIR)/7_b0.odb
B0_DEF := $(FLOW_DIR)/7_b0.def
B0_SPEF := $(FLOW_DIR)/7_b0.spef
B0_GDS := $(FLOW_DIR)/7_b0.gds
B0_TIMING := $(FLOW_DIR)/b0_reports/timing.txt
B0_FUNC_SDC := constraints/b0/func.sdc
B0_SHIFT_SDC := constraints/b0/shift.sdc
B0_EXPOSURE_DB ?= $(FINAL_DB)
ECO_DB := $(FLOW_DIR)/7_eco.odb
ECO_DEF := $(FLOW_DIR)/7_eco.def
ECO_SPEF := $(FLOW_DIR)/7_eco.spef
ECO_GDS := $(FLOW_DIR)/7_eco.gds
ECO_TIMING := $(FLOW_DIR)/eco_timing/timing.txt
POWER_DEF := $(FLOW_DIR)/8_power.def
POWER_SPEF := $(FLOW_DIR)/8_power.spef
POWER_GDS := $(FLOW_DIR)/8_power.gds
POWER_TIMING := $(FLOW_DIR)/power_timing/timing.txt
SKEW1_DB := $(FLOW_DIR)/7_skew1.odb
SKEW1_DEF := $(FLOW_DIR)/7_skew1.def
SKEW1_SPEF := $(FLOW_DIR)/7_skew1.spef
SKEW_DEF := $(FLOW_DIR)/7_skew.def
SKEW_SPEF := $(FLOW_DIR)/7_skew.spef
SKEW_TIMING := $(FLOW_DIR)/skew_timing/timing.txt
SKEW_DB := $(FLOW_DIR)/7_skew.odb
ECO2_DB := $(FLOW_DIR)/7_eco2.odb
ECO2_DEF := $(FLOW_DIR)/7_eco2.def
ECO2_SPEF := $(FLOW_DIR)/7_eco2.spef
ECO2_TIMING := $(FLOW_DIR)/eco2_timing/timing.txt
REACH_DB := $(FLOW_DIR)/7_reach.odb
REACH_DEF := $(FLOW_DIR)/7_reach.def
REACH_SPEF := $(FLOW_DIR)/7_reach.spef

# The tree builder trades skew for slack unless bounded. 40 ps keeps port registers inside the
# specification's 30 ps of the mean, and 60 ps of aim holds the clock transition under 80 ps at SS.
CTS_ARGS ?= -max_skew 40 -max_slew 60
# CTS_GATE_WINDOW, where a variant sets it, balances each coarse clock gate's registers to within that
# many ps of the register mean after the tree is built (flow/cts.tcl).
CTS_GATE_WINDOW ?=

LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_FILES := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Run one layout stage: $(1) script, $(2) log name, $(3) prefix of its progress lines, $(4) extra environment
define run_layout
	@echo "$(2): laypnr, log in $(FLOW_DIR)/$(2).log"
	$(LAYOUT_ENV) $(4) laypnr -threads $(THREADS) -exit -no_splash -log $(FLOW_DIR)/$(2).log $(1) > /dev/null \
	  || { tail -20 $(FLOW_DIR)/$(2).log; exit 1; }
	@grep "^$(3): " $(FLOW_DIR)/$(2).log
endef

# Time a routed layout in both modes at both corners, side by side: $(1) DEF, $(2) SPEF, $(3) functional
# SDC, $(4) shift SDC, $(5) report folder, $(6) summary file. The router's own extraction and timer read
# port delays and wire loads apart from sign-off, so these figures come from OpenROAD's extraction and
# timer, one corner a session, as sign-off's do.
TIMING_THREADS ?= 2
define time_layout
	@mkdir -p $(5)
	@echo "timing: OpenROAD, logs in $(5)"
	@pids=""; \
	for run in "func ss $(3)" "func ff $(3)" "shift ss $(4)" "shift ff $(4)"; do \
	  set -- $$run; \
	  LEF_FILES="$(LEF_FILES)" DEF_FILE=$(1) SPEF_FILE=$(2) SDC_FILE=$$3 MODE=$$1 CORNER=$$2 REPORT_STEM=$(5)/$$1_$$2 \
	    openroad -threads $(TIMING_THREADS) -exit -no_splash flow/timing.tcl > $(5)/$$1_$$2.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for run in func_ss func_ff shift_ss shift_ff; do \
	  grep -q "^timing: " $(5)/$$run.log || { echo "timing: $$run gave no figures"; tail -20 $(5)/$$run.log; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	grep -h "^timing: " $(5)/func_ss.log $(5)/func_ff.log $(5)/shift_ss.log $(5)/shift_ff.log > $(6); \
	cat $(6)
endef

.PHONY: cts repair grt route final gds final-image final-timing b0 b0-exposure eco power skew eco2 reach

cts: $(CTS_DEF)
repair: $(REPAIR_DEF)
grt: $(GRT_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
final-timing: $(FINAL_TIMING)
b0: $(B0_GDS) $(B0_TIMING)
eco: $(ECO_GDS) $(ECO_TIMING)
power: $(POWER_GDS) $(POWER_TIMING)
skew: $(SKEW_TIMING)
eco2: $(ECO2_TIMING)
reach: $(REACH_SPEF)
final-image: $(FINAL_IMAGE)

# Content checksums of each stage's inputs
$(FLOW_DIR)/cts.sum: $(PLACE_DEF) FORCE
	$(call content_sum,$(PLACE_DB) $(FUNC_SDC) flow/cts.tcl,cts_args=$(CTS_ARGS)$(if $(CTS_GATE_WINDOW), gate_window=$(CTS_GATE_WINDOW)) $(LAYOUT_SETTINGS))

$(FLOW_DIR)/repair.sum: $(CTS_DEF) FORCE
	$(call content_sum,$(CTS_DB) $(FUNC_SDC) flow/repair.tcl flow/ports.tcl flow/slew.tcl,$(LAYOUT_SETTINGS))

$(FLOW_DIR)/grt.sum: $(REPAIR_DEF) FORCE
	$(call content_sum,$(REPAIR_DB) $(FUNC_SDC) flow/route.tcl flow/ports.tcl flow/slew.tcl flow/chains.tcl,$(LAYOUT_SETTINGS)$(if $(GRT_SETTINGS), $(GRT_SETTINGS)))

$(FLOW_DIR)/route.sum: $(GRT_DEF) FORCE
	$(call content_sum,$(GRT_DB) $(FUNC_SDC) flow/route.tcl,$(LAYOUT_SETTINGS))

$(FLOW_DIR)/final.sum: $(ROUTE_DEF) FORCE
	$(call content_sum,$(ROUTE_DB) $(FUNC_SDC) flow/final.tcl,$(LAYOUT_SETTINGS))

$(FLOW_DIR)/gds.sum: $(FINAL_DEF) FORCE
	$(call content_sum,$(FINAL_DEF) scripts/merge_gds.py,)

$(FLOW_DIR)/image.sum: $(FINAL_DEF) FORCE
	$(call content_sum,$(FINAL_DEF) scripts/layout_image.py,)

$(FLOW_DIR)/spef.sum: $(FINAL_DEF) FORCE
	$(call content_sum,$(FINAL_DEF) flow/extract.tcl,)

$(FLOW_DIR)/timing.sum: $(FINAL_SPEF) FORCE
	$(call content_sum,$(FINAL_DEF) $(FINAL_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/timing.tcl,)

$(FLOW_DIR)/b0.sum: $(FINAL_TIMING) FORCE
	$(call content_sum,$(FINAL_DB) $(FINAL_SPEF) $(FUNC_SDC) $(B0_FUNC_SDC) $(wildcard $(FLOW_DIR)/final_reports/*_ends.txt) \
	  flow/eco.tcl flow/ports.tcl flow/slew.tcl,)

$(FLOW_DIR)/b0_spef.sum: $(B0_DEF) FORCE
	$(call content_sum,$(B0_DEF) flow/extract.tcl,)

$(FLOW_DIR)/b0_timing.sum: $(B0_SPEF) FORCE
	$(call content_sum,$(B0_DEF) $(B0_SPEF) $(FUNC_SDC) $(SHIFT_SDC) $(B0_FUNC_SDC) $(B0_SHIFT_SDC) flow/timing.tcl,)

$(FLOW_DIR)/b0_gds.sum: $(B0_DEF) FORCE
	$(call content_sum,$(B0_DEF) scripts/merge_gds.py,)

# Clock tree, macro clock branch and port registers
$(CTS_DEF): $(FLOW_DIR)/cts.sum
	$(call run_layout,flow/cts.tcl,4_cts,cts,CTS_ARGS="$(CTS_ARGS)" $(if $(CTS_GATE_WINDOW),GATE_WINDOW=$(CTS_GATE_WINDOW)))

# Repair after the tree at both corners
$(REPAIR_DEF): $(FLOW_DIR)/repair.sum
	$(call run_layout,flow/repair.tcl,4_repair,repair,)

# Global route with repair on its wires
$(GRT_DEF): $(FLOW_DIR)/grt.sum
	$(call run_layout,flow/route.tcl,5_1_grt,route,ROUTE_STAGE=global $(GRT_SETTINGS))

# Fill, detailed route and antenna check
$(ROUTE_DEF): $(FLOW_DIR)/route.sum
	$(call run_layout,flow/route.tcl,5_route,route,)

# Final database and netlist
$(FINAL_DEF): $(FLOW_DIR)/final.sum
	$(call run_layout,flow/final.tcl,6_final,final,)

# Parasitics of the final layout, by OpenROAD's extraction
$(FINAL_SPEF): $(FLOW_DIR)/spef.sum
	$(call run_extract,$(FINAL_DEF),$@,6_final_spef)

# Final timing in both modes at both corners
$(FINAL_TIMING): $(FLOW_DIR)/timing.sum
	$(call time_layout,$(FINAL_DEF),$(FINAL_SPEF),$(FUNC_SDC),$(SHIFT_SDC),$(FLOW_DIR)/final_reports,$@)

# GDS from a DEF and the cell layouts, with the macros as black boxes: $(1) DEF, $(2) log name
define merge_gds
	@echo "gds: KLayout, log in $(FLOW_DIR)/$(2).log"
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --top chebec_rsu \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(GDS_FILES) \
	  --allow-empty 'fakeram7_64x256' --out $@ > $(FLOW_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(2).log; exit 1; }
	@grep "merge_gds:" $(FLOW_DIR)/$(2).log | tail -3
endef

# Extract a routed DEF in OpenROAD: $(1) DEF, $(2) SPEF, $(3) log name
define run_extract
	@echo "extract: OpenROAD, log in $(FLOW_DIR)/$(3).log"
	@LEF_FILES="$(LEF_FILES)" DEF_FILE=$(1) SPEF_FILE=$(2) \
	  openroad -threads $(THREADS) -exit -no_splash flow/extract.tcl > $(FLOW_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(3).log; exit 1; }
	@grep "^extract: " $(FLOW_DIR)/$(3).log
endef

$(FINAL_GDS): $(FLOW_DIR)/gds.sum
	$(call merge_gds,$(FINAL_DEF),6_final_gds)

# Floorplan picture of the final layout: macros, regions, cell density and pins
$(FINAL_IMAGE): $(FLOW_DIR)/image.sum
	@echo "image: KLayout, log in $(FLOW_DIR)/6_final_image.log"
	$(PYTHON_EXE) scripts/layout_image.py --def $(FINAL_DEF) --lef $(LEF_FILES) --width 300 --out $@ \
	  > $(FLOW_DIR)/6_final_image.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final_image.log; exit 1; }
	@grep "layout_image:" $(FLOW_DIR)/6_final_image.log | tail -1

# B0 timing ECO on the routed A0 design, its parasitics, timing and GDS
$(B0_DEF): $(FLOW_DIR)/b0.sum
	$(call run_layout,flow/eco.tcl,7_b0,eco_b0,ECO_LABEL=eco_b0 ECO_STEM=7_b0 ECO_SDC=$(B0_FUNC_SDC) \
	  START_SPEF=$(FINAL_SPEF) START_TIMING=$(FLOW_DIR)/final_reports START_HOLD_UNCERTAINTY=5 ECO_HOLD_UNCERTAINTY=10 \
	  ECO_HOLD_NAME=b0_hold ECO_BUDGET_SHARE=0.03 ECO_KEEP_DELAY_CELLS=1)

$(B0_SPEF): $(FLOW_DIR)/b0_spef.sum
	$(call run_extract,$(B0_DEF),$@,7_b0_spef)

$(B0_TIMING): $(FLOW_DIR)/b0_timing.sum
	$(call time_layout,$(B0_DEF),$(B0_SPEF),$(B0_FUNC_SDC),$(B0_SHIFT_SDC),$(FLOW_DIR)/b0_reports,$@)

$(B0_GDS): $(FLOW_DIR)/b0_gds.sum
	$(call merge_gds,$(B0_DEF),7_b0_gds)

# Cells that B0's figures would touch on any A0 database (B0_EXPOSURE_DB)
B0_EXPOSURE_NAME = b0_exposure_$(notdir $(basename $(B0_EXPOSURE_DB)))
b0-exposure:
	$(call run_layout,scripts/b0_exposure.tcl,$(B0_EXPOSURE_NAME),b0_exposure,B0_EXPOSURE_DB=$(B0_EXPOSURE_DB))
	@cat $(FLOW_DIR)/$(B0_EXPOSURE_NAME).rpt

# Closing ECO of a derivative on its own routed layout, its parasitics, timing and GDS
$(FLOW_DIR)/eco.sum: $(FINAL_TIMING) FORCE
	$(call content_sum,$(FINAL_DB) $(FINAL_SPEF) $(FUNC_SDC) $(wildcard $(FLOW_DIR)/final_reports/*_ends.txt) \
	  flow/eco.tcl flow/ports.tcl flow/slew.tcl flow/hold_trim.tcl flow/chains.tcl,$(LAYOUT_SETTINGS) $(ECO_SETTINGS))

$(FLOW_DIR)/eco_spef.sum: $(ECO_DEF) FORCE
	$(call content_sum,$(ECO_DEF) flow/extract.tcl,)

$(FLOW_DIR)/eco_timing.sum: $(ECO_SPEF) FORCE
	$(call content_sum,$(ECO_DEF) $(ECO_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/timing.tcl,)

$(FLOW_DIR)/eco_gds.sum: $(ECO_DEF) FORCE
	$(call content_sum,$(ECO_DEF) scripts/merge_gds.py,)

$(ECO_DEF): $(FLOW_DIR)/eco.sum
	$(call run_layout,flow/eco.tcl,7_eco,eco,ECO_LABEL=eco ECO_STEM=7_eco ECO_SDC=$(FUNC_SDC) \
	  START_SPEF=$(FINAL_SPEF) START_TIMING=$(FLOW_DIR)/final_reports ECO_HOLD_NAME=eco_hold $(ECO_SETTINGS))

$(ECO_SPEF): $(FLOW_DIR)/eco_spef.sum
	$(call run_extract,$(ECO_DEF),$@,7_eco_spef)

$(ECO_TIMING): $(FLOW_DIR)/eco_timing.sum
	$(call time_layout,$(ECO_DEF),$(ECO_SPEF),$(FUNC_SDC),$(SHIFT_SDC),$(FLOW_DIR)/eco_timing,$@)

$(ECO_GDS): $(FLOW_DIR)/eco_gds.sum
	$(call merge_gds,$(ECO_DEF),7_eco_gds)

# Port register skew ECO of a derivative on its routed ECO layout, in two rounds: clock tree cells sized,
# or late subtrees hung on a nearer net, so that the port registers lie within the aim about the mean
# clock arrival, with hold mended where that takes it. laypnr times the clock pins on the extracted
# wires, changes the tree and routes the changed nets again on its own database: from a database made
# from DEF, as the power recovery writes it, the router left 74 violations among the changed nets and
# did not converge, where from its own it left 7 and then none. The second round starts from the
# first's extracted wires, since the first foresees the nets that it routes again only by estimate.
# OpenROAD extracts and times each result as for the other stages.
$(FLOW_DIR)/skew1.sum: $(ECO_TIMING) FORCE
	$(call content_sum,$(ECO_DEF) $(ECO_SPEF) $(FUNC_SDC) flow/port_skew.tcl,$(SKEW_SETTINGS) $(LAYOUT_SETTINGS))

$(FLOW_DIR)/skew1_spef.sum: $(SKEW1_DEF) FORCE
	$(call content_sum,$(SKEW1_DEF) flow/extract.tcl,)

$(FLOW_DIR)/skew.sum: $(SKEW1_SPEF) FORCE
	$(call content_sum,$(SKEW1_DEF) $(SKEW1_SPEF) $(FUNC_SDC) flow/port_skew.tcl,$(SKEW_SETTINGS) $(LAYOUT_SETTINGS))

$(FLOW_DIR)/skew_spef.sum: $(SKEW_DEF) FORCE
	$(call content_sum,$(SKEW_DEF) flow/extract.tcl,)

$(FLOW_DIR)/skew_timing.sum: $(SKEW_SPEF) FORCE
	$(call content_sum,$(SKEW_DEF) $(SKEW_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/timing.tcl,)

$(SKEW1_DEF): $(FLOW_DIR)/skew1.sum
	$(call run_layout,flow/port_skew.tcl,7_skew1,skew1,SKEW_LABEL=skew1 SKEW_IN_DB=$(ECO_DB) \
	  SKEW_IN_SPEF=$(ECO_SPEF) SKEW_STEM=$(FLOW_DIR)/7_skew1 $(SKEW_SETTINGS))

$(SKEW1_SPEF): $(FLOW_DIR)/skew1_spef.sum
	$(call run_extract,$(SKEW1_DEF),$@,7_skew1_spef)

$(SKEW_DEF): $(FLOW_DIR)/skew.sum
	$(call run_layout,flow/port_skew.tcl,7_skew,skew,SKEW_LABEL=skew SKEW_IN_DB=$(SKEW1_DB) \
	  SKEW_IN_SPEF=$(SKEW1_SPEF) SKEW_STEM=$(FLOW_DIR)/7_skew $(SKEW_SETTINGS))

$(SKEW_SPEF): $(FLOW_DIR)/skew_spef.sum
	$(call run_extract,$(SKEW_DEF),$@,7_skew_spef)

$(SKEW_TIMING): $(FLOW_DIR)/skew_timing.sum
	$(call time_layout,$(SKEW_DEF),$(SKEW_SPEF),$(FUNC_SDC),$(SHIFT_SDC),$(FLOW_DIR)/skew_timing,$@)

# Second closing ECO of a derivative on its routed skew ECO layout: setup and hold repaired again on the
# skew stages' extracted wires, with the clock tree held as they left it. laypnr runs it as the first
# closing ECO, from the skew layout's database, extraction and timing lists.
$(FLOW_DIR)/eco2.sum: $(SKEW_TIMING) FORCE
	$(call content_sum,$(SKEW_DB) $(SKEW_SPEF) $(FUNC_SDC) $(wildcard $(FLOW_DIR)/skew_timing/*_ends.txt) \
	  flow/eco.tcl flow/ports.tcl flow/slew.tcl flow/hold_trim.tcl flow/chains.tcl,$(LAYOUT_SETTINGS) $(ECO_SETTINGS))

$(FLOW_DIR)/eco2_spef.sum: $(ECO2_DEF) FORCE
	$(call content_sum,$(ECO2_DEF) flow/extract.tcl,)

$(FLOW_DIR)/eco2_timing.sum: $(ECO2_SPEF) FORCE
	$(call content_sum,$(ECO2_DEF) $(ECO2_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/timing.tcl,)

$(ECO2_DEF): $(FLOW_DIR)/eco2.sum
	$(call run_layout,flow/eco.tcl,7_eco2,eco2,ECO_LABEL=eco2 ECO_STEM=7_eco2 ECO_SDC=$(FUNC_SDC) \
	  ECO_IN_DB=$(SKEW_DB) START_SPEF=$(SKEW_SPEF) START_TIMING=$(FLOW_DIR)/skew_timing ECO_HOLD_NAME=eco2_hold \
	  $(ECO_SETTINGS))

$(ECO2_SPEF): $(FLOW_DIR)/eco2_spef.sum
	$(call run_extract,$(ECO2_DEF),$@,7_eco2_spef)

$(ECO2_TIMING): $(FLOW_DIR)/eco2_timing.sum
	$(call time_layout,$(ECO2_DEF),$(ECO2_SPEF),$(FUNC_SDC),$(SHIFT_SDC),$(FLOW_DIR)/eco2_timing,$@)

# Clock sinks beyond reach on a derivative's routed second closing ECO layout: register clock pins far
# from their clock net's driver get a buffer beside them (flow/clock_reach.tcl). laypnr places the
# buffers and routes the changed nets on its own database; OpenROAD extracts the result.
$(FLOW_DIR)/reach.sum: $(ECO2_TIMING) FORCE
	$(call content_sum,$(ECO2_DB) $(FUNC_SDC) flow/clock_reach.tcl,$(REACH_SETTINGS) $(LAYOUT_SETTINGS))

$(FLOW_DIR)/reach_spef.sum: $(REACH_DEF) FORCE
	$(call content_sum,$(REACH_DEF) flow/extract.tcl,)

$(REACH_DEF): $(FLOW_DIR)/reach.sum
	$(call run_layout,flow/clock_reach.tcl,7_reach,reach,REACH_LABEL=reach REACH_IN_DB=$(ECO2_DB) \
	  REACH_STEM=$(FLOW_DIR)/7_reach $(REACH_SETTINGS))

$(REACH_SPEF): $(FLOW_DIR)/reach_spef.sum
	$(call run_extract,$(REACH_DEF),$@,7_reach_spef)

# Power recovery of a derivative on its routed clock reach layout: threshold flavours traded where slack allows
# OpenROAD runs this step, because the router's timer read the pins' transitions at the drivers as
# zero and timed the output ports against another reference register than the final timing (-3.6 ps
# against +4.8 ps on the same layout), so that its trades broke the transition limit at six pins that
# the final timing reads. OpenROAD writes DEF and netlists, and laypnr makes the database from the DEF.
$(FLOW_DIR)/power.sum: $(REACH_SPEF) FORCE
	$(call content_sum,$(REACH_DEF) $(REACH_SPEF) $(FUNC_SDC) flow/power_recover.tcl flow/db_from_def.tcl,$(POWER_SETTINGS) MAX_TRANSITION=$(MAX_TRANSITION))

$(FLOW_DIR)/power_spef.sum: $(POWER_DEF) FORCE
	$(call content_sum,$(POWER_DEF) flow/extract.tcl,)

$(FLOW_DIR)/power_timing.sum: $(POWER_SPEF) FORCE
	$(call content_sum,$(POWER_DEF) $(POWER_SPEF) $(FUNC_SDC) $(SHIFT_SDC) flow/timing.tcl,)

$(FLOW_DIR)/power_gds.sum: $(POWER_DEF) FORCE
	$(call content_sum,$(POWER_DEF) scripts/merge_gds.py,)

$(POWER_DEF): $(FLOW_DIR)/power.sum
	@echo "8_power: OpenROAD, log in $(FLOW_DIR)/8_power.log"
	@LEF_FILES="$(LEF_FILES)" FUNC_SDC=$(FUNC_SDC) MAX_TRANSITION=$(MAX_TRANSITION) POWER_IN_DEF=$(REACH_DEF) \
	  POWER_IN_SPEF=$(REACH_SPEF) POWER_STEM=$(FLOW_DIR)/8_power $(POWER_SETTINGS) \
	  openroad -threads $(THREADS) -exit -no_splash flow/power_recover.tcl > $(FLOW_DIR)/8_power.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/8_power.log; exit 1; }
	@grep "^power: " $(FLOW_DIR)/8_power.log
	@LEF_FILES="$(LEF_FILES)" DB_DEF=$(POWER_DEF) DB_OUT=$(FLOW_DIR)/8_power.odb \
	  laypnr -threads $(THREADS) -exit -no_splash -log $(FLOW_DIR)/8_power_db.log flow/db_from_def.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/8_power_db.log; exit 1; }
	@grep "^db: " $(FLOW_DIR)/8_power_db.log

$(POWER_SPEF): $(FLOW_DIR)/power_spef.sum
	$(call run_extract,$(POWER_DEF),$@,8_power_spef)

$(POWER_TIMING): $(FLOW_DIR)/power_timing.sum
	$(call time_layout,$(POWER_DEF),$(POWER_SPEF),$(FUNC_SDC),$(SHIFT_SDC),$(FLOW_DIR)/power_timing,$@)

$(POWER_GDS): $(FLOW_DIR)/power_gds.sum
	$(call merge_gds,$(POWER_DEF),8_power_gds)
