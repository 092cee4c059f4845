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
B0_DEF := $(FLOW_DIR)/7_b0.def
B0_EXPOSURE_DB ?= $(FINAL_DB)

# The tree builder trades skew for slack unless bounded. 40 ps keeps port registers inside the
# specification's 30 ps of the mean, and 60 ps of aim holds the clock transition under 80 ps at SS.
CTS_ARGS ?= -max_skew 40 -max_slew 60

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

.PHONY: cts repair grt route final gds final-image b0 b0-exposure

cts: $(CTS_DEF)
repair: $(REPAIR_DEF)
grt: $(GRT_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_DEF)
gds: $(FINAL_GDS)
b0: $(B0_DEF)
final-image: $(FINAL_IMAGE)

# Content checksums of each stage's inputs
$(FLOW_DIR)/cts.sum: $(PLACE_DEF) FORCE
	$(call content_sum,$(PLACE_DB) $(FUNC_SDC) flow/cts.tcl,cts_args=$(CTS_ARGS))

$(FLOW_DIR)/repair.sum: $(CTS_DEF) FORCE
	$(call content_sum,$(CTS_DB) $(FUNC_SDC) flow/repair.tcl flow/ports.tcl,)

$(FLOW_DIR)/grt.sum: $(REPAIR_DEF) FORCE
	$(call content_sum,$(REPAIR_DB) $(FUNC_SDC) flow/route.tcl flow/ports.tcl,)

$(FLOW_DIR)/route.sum: $(GRT_DEF) FORCE
	$(call content_sum,$(GRT_DB) $(FUNC_SDC) flow/route.tcl,)

$(FLOW_DIR)/final.sum: $(ROUTE_DEF) FORCE
	$(call content_sum,$(ROUTE_DB) $(FUNC_SDC) flow/final.tcl,)

$(FLOW_DIR)/gds.sum: $(FINAL_DEF) FORCE
	$(call content_sum,$(FINAL_DEF) scripts/merge_gds.py,)

$(FLOW_DIR)/image.sum: $(FINAL_DEF) FORCE
	$(call content_sum,$(FINAL_DEF) scripts/layout_image.tcl,)

$(FLOW_DIR)/b0.sum: $(FINAL_DEF) FORCE
	$(call content_sum,$(FINAL_DB) $(FUNC_SDC) flow/eco_b0.tcl flow/ports.tcl,)

# Clock tree, macro clock branch and port registers
$(CTS_DEF): $(FLOW_DIR)/cts.sum
	$(call run_layout,flow/cts.tcl,4_cts,cts,CTS_ARGS="$(CTS_ARGS)")

# Repair after the tree at both corners
$(REPAIR_DEF): $(FLOW_DIR)/repair.sum
	$(call run_layout,flow/repair.tcl,4_repair,repair,)

# Global route with repair on its wires
$(GRT_DEF): $(FLOW_DIR)/grt.sum
	$(call run_layout,flow/route.tcl,5_1_grt,route,ROUTE_STAGE=global)

# Fill, detailed route and antenna check
$(ROUTE_DEF): $(FLOW_DIR)/route.sum
	$(call run_layout,flow/route.tcl,5_route,route,)

# Final database, netlist, parasitics and timing
$(FINAL_DEF): $(FLOW_DIR)/final.sum
	$(call run_layout,flow/final.tcl,6_final,final,)

# GDS from the final DEF and the cell layouts, with the macros as black boxes
$(FINAL_GDS): $(FLOW_DIR)/gds.sum
	@echo "gds: KLayout, log in $(FLOW_DIR)/6_final_gds.log"
	$(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL_DEF) --top chebec_rsu \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LEF_FILES) --gds $(GDS_FILES) \
	  --allow-empty 'fakeram7_64x256' --out $@ > $(FLOW_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_final_gds.log; exit 1; }
	@grep "merge_gds:" $(FLOW_DIR)/6_final_gds.log | tail -3

# Picture of the routed layout
$(FINAL_IMAGE): $(FLOW_DIR)/image.sum
	@echo "image: openroad, log in $(FLOW_DIR)/6_final_image.log"
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ \
	  openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/6_final_image.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/6_final_image.log; exit 1; }

# B0 timing ECO on the routed A0 design
$(B0_DEF): $(FLOW_DIR)/b0.sum
	$(call run_layout,flow/eco_b0.tcl,7_b0,eco_b0,)

# Cells that B0's figures would touch on any A0 database (B0_EXPOSURE_DB)
B0_EXPOSURE_NAME = b0_exposure_$(notdir $(basename $(B0_EXPOSURE_DB)))
b0-exposure:
	$(call run_layout,scripts/b0_exposure.tcl,$(B0_EXPOSURE_NAME),b0_exposure,B0_EXPOSURE_DB=$(B0_EXPOSURE_DB))
	@cat $(FLOW_DIR)/$(B0_EXPOSURE_NAME).rpt
