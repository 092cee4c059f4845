# Tool invocations of the hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(FLOW_DIR)/handoff
SIGNOFF_REPORTS ?= build/signoff

# Inputs of each revision
HANDOFF_LAYOUT_a0 = $(FLOW_DIR)/6_final
HANDOFF_LAYOUT_b0 = $(FLOW_DIR)/7_b0
HANDOFF_LAYOUT_compact = $(COMPACT_DIR)/8_power
HANDOFF_SDC_a0 ?= constraints
HANDOFF_SDC_b0 ?= constraints/b0
HANDOFF_SDC_compact ?= constraints/compact
HANDOFF_SIGNOFF_a0 ?= $(SIGNOFF_REPORTS)/chebec_rsu
HANDOFF_SIGNOFF_b0 ?= $(SIGNOFF_REPORTS)/chebec_rsu_b0
HANDOFF_SIGNOFF_compact ?= $(SIGNOFF_REPORTS)/chebec_rsu_compact
HANDOFF_BUILD_a0 = run 'make gds final-timing' first
HANDOFF_BUILD_b0 = run 'make b0' first
HANDOFF_BUILD_compact = run 'make compact' first

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/chebec_rsu,.gds .odb .def .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
  $(HANDOFF_DIR)/$(1)/signoff/report.json $(HANDOFF_WORK)/$(1)/corners.pass

.PHONY: handoff handoff-a0 handoff-b0 handoff-compact handoff-selftest

handoff: handoff-a0 handoff-b0 handoff-compact
handoff-a0: $(call handoff_views,a0)
	@ls -l $(HANDOFF_DIR)/a0 $(HANDOFF_DIR)/a0/signoff
handoff-b0: $(call handoff_views,b0)
	@ls -l $(HANDOFF_DIR)/b0 $(HANDOFF_DIR)/b0/signoff
handoff-compact: $(call handoff_views,compact)
	@ls -l $(HANDOFF_DIR)/compact $(HANDOFF_DIR)/compact/signoff

# Fail on a missing input: $(1) files, $(2) what makes them
handoff_require = @for file in $(1); do \
  test -s $$file || { echo "handoff: missing input $$file; $(2)"; exit 1; }; done

# Fail on a missing or empty output
handoff_check = @for file in $(1); do \
  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# Copy one input into the views
define handoff_copy
	@mkdir -p $(dir $@)
	cp $(1) $@
	$(call handoff_check,$@)
endef

# Run one layout session: $(1) step, $(2) revision, $(3) log name, $(4) extra environment
define handoff_session
	@mkdir -p $(HANDOFF_WORK)/$(2) $(HANDOFF_DIR)/$(2)
	@echo "handoff: $(2) $(3), laypnr, log in $(HANDOFF_WORK)/$(2)/$(3).log"
	@HANDOFF_STEP=$(1) HANDOFF_REVISION=$(2) HANDOFF_STEM=$(HANDOFF_DIR)/$(2)/chebec_rsu \
	  HANDOFF_DB=$(HANDOFF_LAYOUT_$(2)).odb HANDOFF_SPEF=$(HANDOFF_LAYOUT_$(2)).spef $(4) \
	  laypnr -threads $(THREADS) -exit -no_splash -log $(HANDOFF_WORK)/$(2)/$(3).log flow/handoff.tcl > /dev/null \
	  || { grep "^handoff: " $(HANDOFF_WORK)/$(2)/$(3).log || tail -20 $(HANDOFF_WORK)/$(2)/$(3).log; exit 1; }
	@grep "^handoff: " $(HANDOFF_WORK)/$(2)/$(3).log
endef

# Rules of one revision: $(1) revision
define handoff_revision

# Content checksums of the layout, and of what the views are made from
$(HANDOFF_WORK)/$(1)/layout.sum: FORCE
	$$(call handoff_require,$(addprefix $(HANDOFF_LAYOUT_$(1)),.odb .def .v .gds .spef),$(HANDOFF_BUILD_$(1)))
	$$(call content_sum,$(addprefix $(HANDOFF_LAYOUT_$(1)),.odb .def .v .gds .spef),)

$(HANDOFF_WORK)/$(1)/views.sum: FORCE
	$$(call handoff_require,$(HANDOFF_LAYOUT_$(1)).odb $(HANDOFF_LAYOUT_$(1)).spef,$(HANDOFF_BUILD_$(1)))
	$$(call handoff_require,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(1))/$(mode).sdc),write the mode's constraints first)
	$$(call content_sum,$(HANDOFF_LAYOUT_$(1)).odb $(HANDOFF_LAYOUT_$(1)).spef \
	  $$(sort $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(1))/$(mode).sdc) $$(wildcard constraints/*.sdc constraints/*/*.sdc)) \
	  flow/handoff.tcl,)

$(HANDOFF_WORK)/$(1)/signoff.sum: FORCE
	$$(call handoff_require,$(HANDOFF_SIGNOFF_$(1))/report.json,run 'make signoff' first)
	$$(call content_sum,$(HANDOFF_SIGNOFF_$(1))/report.json,)

# Layout, database, netlist and parasitics as built
# The kit has one set of extraction rules, so the one extraction is handed off under each corner's name.
$(HANDOFF_DIR)/$(1)/chebec_rsu.gds: $(HANDOFF_WORK)/$(1)/layout.sum
	$$(call handoff_copy,$(HANDOFF_LAYOUT_$(1)).gds)

$(HANDOFF_DIR)/$(1)/chebec_rsu.odb: $(HANDOFF_WORK)/$(1)/layout.sum
	$$(call handoff_copy,$(HANDOFF_LAYOUT_$(1)).odb)

$(HANDOFF_DIR)/$(1)/chebec_rsu.def: $(HANDOFF_WORK)/$(1)/layout.sum
	$$(call handoff_copy,$(HANDOFF_LAYOUT_$(1)).def)

$(HANDOFF_DIR)/$(1)/chebec_rsu.v: $(HANDOFF_WORK)/$(1)/layout.sum
	$$(call handoff_copy,$(HANDOFF_LAYOUT_$(1)).v)

$(HANDOFF_DIR)/$(1)/chebec_rsu_%.spef: $(HANDOFF_WORK)/$(1)/layout.sum
	$$(call handoff_copy,$(HANDOFF_LAYOUT_$(1)).spef)

# Constraints of each mode as signed off, each in one file
$(HANDOFF_DIR)/$(1)/chebec_rsu_%.sdc: $(HANDOFF_WORK)/$(1)/views.sum
	$$(call handoff_session,constraints,$(1),constraints_$$*,HANDOFF_SDC=$(HANDOFF_SDC_$(1))/$$*.sdc HANDOFF_SDC_OUT=$$@)
	$$(call handoff_check,$$@)

# Functional constraints of the models, without the input driver
# The timing model would count the driving cell into every arc, so the ray core's own driver would be counted twice.
$(HANDOFF_WORK)/$(1)/func_model.sdc: $(HANDOFF_WORK)/$(1)/views.sum
	$$(call handoff_session,constraints,$(1),constraints_model,HANDOFF_SDC=$(HANDOFF_SDC_$(1))/func.sdc HANDOFF_SDC_OUT=$$@ HANDOFF_NO_DRIVER=1)
	@if grep -q 'set_driving_cell' $$@; then echo "handoff: $$@ still sets a driving cell"; exit 1; fi
	$$(call handoff_check,$$@)

# Abstract
$(HANDOFF_DIR)/$(1)/chebec_rsu.lef: $(HANDOFF_WORK)/$(1)/views.sum
	$$(call handoff_session,abstract,$(1),abstract,)
	$$(call handoff_check,$$@)

# Timing model of one corner, in a session of its own
$(HANDOFF_DIR)/$(1)/chebec_rsu_%.lib: $(HANDOFF_WORK)/$(1)/views.sum $(HANDOFF_WORK)/$(1)/func_model.sdc
	$$(call handoff_session,model,$(1),model_$$*,HANDOFF_CORNER=$$* HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/func_model.sdc)
	$$(call handoff_check,$$@)

# Corners of the models kept apart
$(HANDOFF_WORK)/$(1)/corners.pass: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/chebec_rsu_$(corner).lib)
	@rm -f $$@
	$$(call handoff_session,corners,$(1),corners,)
	@touch $$@

# Sign-off report, only where it judged this layout
$(HANDOFF_DIR)/$(1)/signoff/report.json: $(HANDOFF_WORK)/$(1)/signoff.sum $(HANDOFF_WORK)/$(1)/layout.sum
	@for file in $(HANDOFF_LAYOUT_$(1)).def $(HANDOFF_LAYOUT_$(1)).gds; do \
	  grep -q "\"$$$$(sha256sum < $$$$file | cut -d' ' -f1)\"" $(HANDOFF_SIGNOFF_$(1))/report.json \
	    || { echo "handoff: $(HANDOFF_SIGNOFF_$(1))/report.json did not judge $$$$file"; exit 1; }; \
	done
	$$(call handoff_copy,$(HANDOFF_SIGNOFF_$(1))/report.json)
	@for file in $$(wildcard $(HANDOFF_SIGNOFF_$(1))/*.txt); do cp $$$$file $$(dir $$@); done
	@echo "handoff: $(1) sign-off verdict $$$$(grep -o '"verdict": *"[A-Z]*"' $$@ | grep -o '[A-Z]*')"

endef

$(foreach revision,a0 b0 compact,$(eval $(call handoff_revision,$(revision))))

# The abstract check on an abstract that leaves M7 open, and the corner check on
# a fast model that is a copy of the slow one, must fail
handoff-selftest: $(HANDOFF_DIR)/a0/chebec_rsu_ss.lib $(HANDOFF_DIR)/a0/chebec_rsu_tt.lib
	@mkdir -p $(HANDOFF_WORK)/selftest
	@echo "selftest: handoff abstract"
	@HANDOFF_STEP=check-abstract HANDOFF_REVISION=a0 HANDOFF_STEM=tests/cases/abstract_open_m7 \
	  HANDOFF_DB=$(HANDOFF_LAYOUT_a0).odb laypnr -threads $(THREADS) -exit -no_splash \
	  -log $(HANDOFF_WORK)/selftest/abstract.log flow/handoff.tcl > /dev/null; \
	  if [ $$? -eq 0 ]; then echo "selftest: handoff abstract passed a bad input"; exit 1; fi
	@grep -q "has no obstruction on M7" $(HANDOFF_WORK)/selftest/abstract.log \
	  || { echo "selftest: handoff abstract failed without naming M7"; tail -5 $(HANDOFF_WORK)/selftest/abstract.log; exit 1; }
	@echo "selftest: handoff abstract failed as expected"
	@echo "selftest: handoff corners"
	@for corner in ss tt; do cp $(HANDOFF_DIR)/a0/chebec_rsu_$$corner.lib $(HANDOFF_WORK)/selftest/chebec_rsu_$$corner.lib || exit 1; done
	@cp $(HANDOFF_DIR)/a0/chebec_rsu_ss.lib $(HANDOFF_WORK)/selftest/chebec_rsu_ff.lib
	@HANDOFF_STEP=corners HANDOFF_REVISION=a0 HANDOFF_STEM=$(HANDOFF_WORK)/selftest/chebec_rsu \
	  laypnr -exit -no_splash -log $(HANDOFF_WORK)/selftest/corners.log flow/handoff.tcl > /dev/null; \
	  if [ $$? -eq 0 ]; then echo "selftest: handoff corners passed a bad input"; exit 1; fi
	@grep -q "models mix corners" $(HANDOFF_WORK)/selftest/corners.log \
	  || { echo "selftest: handoff corners failed without naming the mix"; tail -5 $(HANDOFF_WORK)/selftest/corners.log; exit 1; }
	@echo "selftest: handoff corners failed as expected"
