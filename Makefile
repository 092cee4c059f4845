# Chebec-RSU build

THREADS ?= 8
FLOW_DIR ?= build/flow
RESTORE_OUTSTANDING ?=

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
FLOORPLAN_DB := $(FLOW_DIR)/2_floorplan.odb
PLACE_DB := $(FLOW_DIR)/3_place.odb
PLACE_DEF := $(FLOW_DIR)/3_place.def

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/setup.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/setup.tcl flow/pins.tcl flow/scan_stitch.tcl

.PHONY: all synth floorplan place equivalence images clean-flow
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DEF)

# Rewrite a checksum file only when the content of its inputs changes, so that
# a stage reruns on new content and never on a new date alone
define content_sum
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

$(FLOW_DIR)/synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,restore_outstanding=$(RESTORE_OUTSTANDING))

$(FLOW_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_sum,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),)

$(FLOW_DIR)/place.sum: $(FLOORPLAN_DB) FORCE
	$(call content_sum,$(FLOORPLAN_DB) $(FUNC_SDC) $(PLACE_SCRIPTS),)

FORCE:

clean-flow:
	rm -rf $(FLOW_DIR)

include tools/flow.mk
include tools/backend.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk

# Pictures of the placed layout
IMAGE_DIR ?= doc/images
images: $(PLACE_DEF)
	@mkdir -p $(IMAGE_DIR)
	FLOW_DIR=$(FLOW_DIR) IMAGE_DIR=$(IMAGE_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -gui -exit -no_splash flow/images.tcl > $(FLOW_DIR)/images.log 2>&1
	python3 flow/shrink_png.py $(FLOW_DIR)/placement_full.png $(IMAGE_DIR)/placement.png 2
	@ls -l $(IMAGE_DIR)/placement.png $(IMAGE_DIR)/placement_density.png

# Whole sign-off: rebuild every stage to GDS, run the sign-off command, then the
# project's own checks of what it does not measure. Every step runs, and the
# target fails if any of them fails.
SIGNOFF_JOBS ?= 4
.PHONY: signoff
signoff: gds
	@status=0; \
	signoff run signoff/chebec_rsu.toml -j $(SIGNOFF_JOBS) || status=1; \
	for check in check-scan-shift check-xprop check-targets b0-exposure; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status
