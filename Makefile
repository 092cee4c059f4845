# Chebec-RSU build

THREADS ?= 8
FLOW_DIR ?= build/flow
RESTORE_OUTSTANDING ?=

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SYNTH_SDC = $(FUNC_SDC)
LAYOUT_SETTINGS :=
ECO_SETTINGS :=
GRT_SETTINGS :=

# Settings of a derivative layout of the same design, in its own flow folder
VARIANT ?=
COMPACT_DIR := build/compact
ifeq ($(VARIANT),compact)
include flow/compact.mk
endif

SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v
FLOORPLAN_DB := $(FLOW_DIR)/2_floorplan.odb
PLACE_DB := $(FLOW_DIR)/3_place.odb
PLACE_DEF := $(FLOW_DIR)/3_place.def
PLACE_NETLIST := $(FLOW_DIR)/3_place.v

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/setup.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/tracker_fence.tcl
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
	$(call content_sum,$(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl,restore_outstanding=$(RESTORE_OUTSTANDING))

$(FLOW_DIR)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call content_sum,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(LAYOUT_SETTINGS))

$(FLOW_DIR)/place.sum: $(FLOORPLAN_DB) FORCE
	$(call content_sum,$(FLOORPLAN_DB) $(FUNC_SDC) $(PLACE_SCRIPTS),$(LAYOUT_SETTINGS))

FORCE:

clean-flow:
	rm -rf $(FLOW_DIR)

include tools/flow.mk
include tools/backend.mk
include tools/handoff.mk
include tools/sim.mk
include model/model.mk
include scripts/checks.mk
include tests/formal/formal.mk

# Compact derivative through its closing ECOs, its port register skew ECO, its clock reach stage, its
# power recovery and their final timing, in its own flow folder
.PHONY: compact
compact:
	$(MAKE) --no-print-directory VARIANT=compact eco skew power

# Pictures of the placed layout
IMAGE_DIR ?= doc/images
images: $(PLACE_DEF)
	@mkdir -p $(IMAGE_DIR)
	FLOW_DIR=$(FLOW_DIR) IMAGE_DIR=$(IMAGE_DIR) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(THREADS) -gui -exit -no_splash flow/images.tcl > $(FLOW_DIR)/images.log 2>&1
	python3 flow/shrink_png.py $(FLOW_DIR)/placement_full.png $(IMAGE_DIR)/placement.png 2
	@ls -l $(IMAGE_DIR)/placement.png $(IMAGE_DIR)/placement_density.png

# Whole sign-off of the revisions in SIGNOFF_REVISIONS (b0, a0 and compact by default): rebuild each
# revision's layout, run the sign-off command on its configuration, and the project's own checks of
# what the command does not measure on its layout. Every step runs, and the target fails if any of
# them fails. Each command takes 2 to 2.5 hours, so name one or two revisions for a working session,
# such as SIGNOFF_REVISIONS=compact.
# The commands run one after the other: in their first hour (rule, layout, simulation and mutant
# checks) each command reached about 27 GB with its workers, so two side by side exhausted the
# machine's 47 GB (run signoff-7). SIGNOFF_SIDE_BY_SIDE=1 starts them at once on a machine with more
# memory. The own checks run beside the first command.
# SIGNOFF_A0_ARGS, SIGNOFF_B0_ARGS and SIGNOFF_COMPACT_ARGS pass options to each run, such as
# --release, or --record for a revision's first run.
SIGNOFF_REVISIONS ?= b0 a0 compact
SIGNOFF_JOBS ?= 4
SIGNOFF_A0_ARGS ?=
SIGNOFF_B0_ARGS ?=
SIGNOFF_COMPACT_ARGS ?=
SIGNOFF_SIDE_BY_SIDE ?= 0
SIGNOFF_CONFIG_a0 = signoff/chebec_rsu.toml
SIGNOFF_CONFIG_b0 = signoff/chebec_rsu_b0.toml
SIGNOFF_CONFIG_compact = signoff/chebec_rsu_compact.toml
SIGNOFF_RUN_ARGS_a0 = $(SIGNOFF_A0_ARGS)
SIGNOFF_RUN_ARGS_b0 = $(SIGNOFF_B0_ARGS)
SIGNOFF_RUN_ARGS_compact = $(SIGNOFF_COMPACT_ARGS)
SIGNOFF_LAYOUT_a0 = gds final-timing
SIGNOFF_LAYOUT_b0 = gds final-timing b0
SIGNOFF_LAYOUT_compact = compact
signoff_command = signoff run $(SIGNOFF_CONFIG_$(1)) -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_ARGS_$(1)) > build/logs/signoff_$(1).log 2>&1
B0_CHECKS = FINAL_DEF=$(FLOW_DIR)/7_b0.def FINAL_SPEF=$(FLOW_DIR)/7_b0.spef FINAL_NETLIST=$(FLOW_DIR)/7_b0.v \
  FUNC_SDC=constraints/b0/func.sdc CHECK_DIR=build/checks_b0
COMPACT_CHECKS = FLOW_DIR=$(COMPACT_DIR) PLACE_DEF=$(COMPACT_DIR)/3_place.def FINAL_DEF=$(COMPACT_DIR)/8_power.def \
  FINAL_SPEF=$(COMPACT_DIR)/8_power.spef FINAL_NETLIST=$(COMPACT_DIR)/8_power.v FUNC_SDC=constraints/compact/func.sdc \
  CHECK_DIR=build/checks_compact FLOORPLAN_PLAN=compact FLOORPLAN_PLACED_ONLY=outline,keepouts,pins,macros,scan,layers,tracker
.PHONY: signoff own-checks own-checks-a0 own-checks-b0 own-checks-compact
signoff:
	@$(MAKE) --no-print-directory $(sort $(foreach revision,$(SIGNOFF_REVISIONS),$(SIGNOFF_LAYOUT_$(revision))))
	@mkdir -p build/logs && rm -f $(foreach revision,$(SIGNOFF_REVISIONS),build/logs/own_checks_$(revision).rc)
	@status=0; \
	{ for revision in $(SIGNOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory own-checks-$$revision > build/logs/own_checks_$$revision.log 2>&1; \
	    echo $$? > build/logs/own_checks_$$revision.rc; \
	  done; } & own=$$!; \
	if [ "$(SIGNOFF_SIDE_BY_SIDE)" = 1 ]; then \
	  echo "signoff: $(SIGNOFF_REVISIONS) side by side, logs in build/logs"; \
	  pids=""; \
	  $(foreach revision,$(SIGNOFF_REVISIONS),{ $(call signoff_command,$(revision)); } & pids="$$pids $$!";) \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	else \
	  echo "signoff: $(SIGNOFF_REVISIONS) one after the other, logs in build/logs"; \
	  $(foreach revision,$(SIGNOFF_REVISIONS),$(call signoff_command,$(revision)) || status=1;) \
	fi; \
	wait $$own; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  rc=$$(cat build/logs/own_checks_$$revision.rc 2>/dev/null || echo missing); \
	  [ "$$rc" = 0 ] || { echo "signoff: own checks of $$revision failed ($$rc)"; status=1; }; \
	  grep -E "^(check|signoff|selftest|b0_exposure|xprop|scan|power|clock|cells|floorplan)" build/logs/own_checks_$$revision.log | tail -20; \
	done; \
	for revision in $(SIGNOFF_REVISIONS); do echo "$$revision: $$(tail -1 build/logs/signoff_$$revision.log)"; done; \
	exit $$status

own-checks: own-checks-a0

own-checks-a0:
	@status=0; \
	for check in check-scan-shift check-xprop check-targets; do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed on A0"; status=1; }; \
	done; \
	exit $$status

own-checks-b0:
	@status=0; \
	for check in check-scan-shift check-xprop check-targets check-frozen-grid; do \
	  $(MAKE) --no-print-directory $$check $(B0_CHECKS) || { echo "signoff: $$check failed on B0"; status=1; }; \
	done; \
	exit $$status

own-checks-compact:
	@status=0; \
	for check in check-floorplan check-scan-shift check-xprop check-targets; do \
	  $(MAKE) --no-print-directory $$check $(COMPACT_CHECKS) || { echo "signoff: $$check failed on the compact derivative"; status=1; }; \
	done; \
	exit $$status
