# The project's own checks beside sign-off

FLOW_DIR ?= build/flow
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 2
PLACE_DEF ?= $(FLOW_DIR)/3_place.def
FINAL_DEF ?= $(FLOW_DIR)/6_final.def
FINAL_SPEF ?= $(FLOW_DIR)/6_final.spef
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
FUNC_SDC ?= constraints/func.sdc
HOLD_LOGS ?= $(wildcard $(FLOW_DIR)/*.log)

.PHONY: check-frozen-grid check-floorplan check-scan-shift check-xprop check-targets check-utilization check-cells check-clock-tree \
  check-idle-power check-selftest

# Floorplan and scan targets of the placed design, by A0's plan or the compact derivative's
FLOORPLAN_PLAN ?= a0
FLOORPLAN_PLACED_ONLY ?=
check-floorplan:
	python3 scripts/check_floorplan.py --plan $(FLOORPLAN_PLAN) --def $(PLACE_DEF) $(if $(FLOORPLAN_PLACED_ONLY),--only $(FLOORPLAN_PLACED_ONLY))

# Scan shift through every chain of the final netlist, or of the placed design
# with SCAN_DEF=build/flow/3_place.def. The script runs Icarus unless the
# simulator's make include gives SCAN_SIM_COMMAND.
ifdef SCAN_DEF
SCAN_NETLIST = $(CHECK_DIR)/scan/stitched.v
$(SCAN_NETLIST): $(SCAN_DEF)
	@mkdir -p $(dir $@)
	NETLIST_DEF=$< NETLIST_OUT=$@ $(CHECK_SHELL) scripts/def_to_verilog.tcl
else
SCAN_NETLIST = $(FINAL_NETLIST)
endif

check-scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --work $(CHECK_DIR)/scan/sim \
	  $(if $(SCAN_SIM_COMMAND),--command "$(SCAN_SIM_COMMAND)")

# Power grid and macros of B0 against the A0 layout, which the sign-off command does not compare
FROZEN_START ?= $(FLOW_DIR)/6_final.def
FROZEN_FINAL ?= $(FLOW_DIR)/7_b0.def
check-frozen-grid:
	python3 scripts/check_frozen_grid.py --start $(FROZEN_START) --final $(FROZEN_FINAL)

# Control outputs known after reset, on the RTL and the final netlist
check-xprop: xprop-rtl xprop-netlist

# Targets that sign-off does not judge, on the final layout
check-targets: check-utilization check-cells check-clock-tree check-idle-power

# The derivative's outline was sized for its routed cells, so its utilization is judged on the final layout
check-utilization:
	python3 scripts/check_floorplan.py --plan $(FLOORPLAN_PLAN) --def $(FINAL_DEF) --only utilization,outline

check-cells:
	python3 scripts/check_cell_targets.py --def $(FINAL_DEF) --logs $(HOLD_LOGS)

check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock
	for corner in ss ff; do \
	  CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_CORNER=$$corner \
	  CLOCK_OUT=$(CHECK_DIR)/clock/clock_$$corner.txt $(CHECK_SHELL) scripts/clock_report.tcl \
	    > $(CHECK_DIR)/clock/clock_$$corner.log 2>&1 || { tail -5 $(CHECK_DIR)/clock/clock_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_clock_tree.py --ss $(CHECK_DIR)/clock/clock_ss.txt --ff $(CHECK_DIR)/clock/clock_ff.txt

# The simulator writes each window's net activity, which is given to the pins
# and priced on the final layout
check-idle-power: power-activity
	for window in load idle; do \
	  python3 scripts/check_idle_power.py pins --saif $(CHECK_DIR)/power/$$window.saif --netlist $(FINAL_NETLIST) \
	    --out $(CHECK_DIR)/power/$$window.pins.saif || exit 1; \
	  POWER_DEF=$(FINAL_DEF) POWER_SPEF=$(FINAL_SPEF) POWER_SDC=$(FUNC_SDC) POWER_SAIF=$(CHECK_DIR)/power/$$window.pins.saif \
	  POWER_SCOPE=chebec_rsu_tb/dut POWER_OUT=$(CHECK_DIR)/power/$$window.rpt $(CHECK_SHELL) scripts/power_report.tcl \
	    > $(CHECK_DIR)/power/$$window.report.log 2>&1 || { tail -5 $(CHECK_DIR)/power/$$window.report.log; exit 1; }; \
	done
	python3 scripts/check_idle_power.py check --load $(CHECK_DIR)/power/load.rpt --idle $(CHECK_DIR)/power/idle.rpt

# Release 1.0's layouts rebuilt from its own commit, in a folder of their own, and compared with their
# recorded hashes. The design has changed since, so the release's sources come from the commit and not
# from this checkout. The thread count is pinned, because the layouts repeat byte for byte only with
# release 1.0's settings.
RELEASE_COMMIT = 5d1e9d5
RELEASE_SOURCE_DIR = build/release_source
RELEASE_FLOW_DIR = $(RELEASE_SOURCE_DIR)/build/flow
.PHONY: check-release-hashes
check-release-hashes:
	@rm -rf $(RELEASE_SOURCE_DIR) && mkdir -p $(RELEASE_SOURCE_DIR)
	@echo "release: sources of $(RELEASE_COMMIT) in $(RELEASE_SOURCE_DIR)"
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SOURCE_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_SOURCE_DIR) gds final-timing b0 THREADS=8
	python3 scripts/check_release_hashes.py --flow $(RELEASE_FLOW_DIR) --record runs/release_hashes.csv

# Each check run on a bad input of its own must fail with the expected words
SELFTEST_DIR = $(CHECK_DIR)/selftest
comma := ,
CASES = tests/cases
expect_fail = @echo "selftest: $(1)"; \
  $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "selftest: $(1) passed a bad input"; exit 1; fi; \
  if ! grep -qF "$(3)" $(SELFTEST_DIR)/$(1).log; then \
    echo "selftest: $(1) failed without '$(3)'"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; fi; \
  echo "selftest: $(1) failed as expected"

check-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	$(call expect_fail,floorplan_missing,python3 scripts/check_floorplan.py --def $(CASES)/no_such.def,missing input)
	$(call expect_fail,floorplan_utilization,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only utilization,is outside 48 +/- 2%)
	$(call expect_fail,floorplan_utilization_setting,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only utilization --flow $(CASES)/flow_utilization_bad.mk,sizes the core at 55%)
	$(call expect_fail,floorplan_outline,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only outline,not 1.5 +/- 0.05)
	$(call expect_fail,floorplan_band,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only keepouts,u_state.u_macro has no 2.0 um band)
	$(call expect_fail,floorplan_band_cell,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only keepouts,cells lie in the pin band)
	$(call expect_fail,floorplan_pin_side,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only pins,trv_b2_word_valid is on the E edge)
	$(call expect_fail,floorplan_macro_orient,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only macros,bank 2 ray is R0$(comma) not MY)
	$(call expect_fail,floorplan_chain_cut,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only scan,chain 3 is broken)
	$(call expect_fail,floorplan_chain_domain,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only scan,chain 5 holds 1 flops that are not on clk)
	$(call expect_fail,floorplan_chain_sync,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only scan,a synchronizer's first stage)
	$(call expect_fail,floorplan_layers,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_bad.def --only layers --flow $(CASES)/flow_layers_bad.tcl,routes signals on M2-M8)
	$(call expect_fail,floorplan_unread,python3 scripts/check_floorplan.py --def $(CASES)/floorplan_truncated.def,has no DIEAREA)
	$(call expect_fail,scan_shift,python3 scripts/scan_shift_sim.py --netlist $(CASES)/scan_broken.v --work $(SELFTEST_DIR)/scan,chain 4 shifts wrongly)
	$(if $(SCAN_SIM_COMMAND),$(call expect_fail,scan_shift_simulator,python3 scripts/scan_shift_sim.py --netlist $(CASES)/scan_broken.v --work $(SELFTEST_DIR)/scan_simulator --command "$(SCAN_SIM_COMMAND)",chain 4 shifts wrongly))
	$(call expect_fail,scan_trace,python3 scripts/scan_shift_sim.py --netlist $(CASES)/scan_broken.v --work $(SELFTEST_DIR)/scan,chain 7 is broken in the netlist)
	$(call expect_fail,frozen_grid_missing,python3 scripts/check_frozen_grid.py --start $(CASES)/frozen_start.def --final $(CASES)/no_such.def,missing input)
	$(call expect_fail,frozen_grid_wires,python3 scripts/check_frozen_grid.py --start $(CASES)/frozen_start.def --final $(CASES)/frozen_changed.def,SPECIALNETS differs)
	$(call expect_fail,frozen_grid_macro,python3 scripts/check_frozen_grid.py --start $(CASES)/frozen_start.def --final $(CASES)/frozen_changed.def,u_ray.u_macro moved)
	$(call expect_fail,cell_models,python3 scripts/cell_models.py --netlist $(CASES)/cells_unknown.v --out $(SELFTEST_DIR)/cells.v,is in no LEF)
	$(call expect_fail,xprop,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xprop-rtl CHECK_DIR=$(SELFTEST_DIR) XPROP_DUT_FILES="rtl/rsu_pkg.sv $(CASES)/xprop_unreset_valid.sv",mem_req_valid is x)
	$(call expect_fail,cells_slvt,python3 scripts/check_cell_targets.py --def $(CASES)/cells_bad.def,SLVT cells are 40.0% of cells)
	$(call expect_fail,cells_hold,python3 scripts/check_cell_targets.py --def $(CASES)/cells_bad.def,hold buffers take)
	$(call expect_fail,cells_hold_names,python3 scripts/check_cell_targets.py --def $(CASES)/cells_bad.def --logs $(CASES)/hold_repair.log,their names are not the router's)
	$(call expect_fail,clock_tree,python3 scripts/check_clock_tree.py --ss $(CASES)/clock_ss.txt --ff $(CASES)/clock_ff.txt,less than 50 ps)
	$(call expect_fail,clock_transition,python3 scripts/check_clock_tree.py --ss $(CASES)/clock_ss.txt --ff $(CASES)/clock_ff.txt,over 80 ps)
	$(call expect_fail,clock_report,CLOCK_DEF=$(CASES)/no_such.def CLOCK_SPEF=$(CASES)/no_such.spef CLOCK_SDC=$(FUNC_SDC) CLOCK_CORNER=ss CLOCK_OUT=$(SELFTEST_DIR)/clock.txt $(CHECK_SHELL) scripts/clock_report.tcl,names no file)
	$(call expect_fail,power_windows,python3 scripts/check_idle_power.py windows --log $(CASES)/power_bench.log --out $(SELFTEST_DIR)/windows.mk,prints no FIGURE idle_start_ns)
	$(call expect_fail,power_pins,python3 scripts/check_idle_power.py pins --saif $(CASES)/power_wrong_scope.saif --netlist $(CASES)/scan_broken.v --out $(SELFTEST_DIR)/pins.saif,has no scope chebec_rsu_tb/dut)
	$(call expect_fail,power_ratio,python3 scripts/check_idle_power.py check --load $(CASES)/power_load.rpt --idle $(CASES)/power_idle.rpt,over 15%)
	$(call expect_fail,power_report,POWER_DEF=$(CASES)/no_such.def POWER_SPEF=$(CASES)/no_such.spef POWER_SDC=$(FUNC_SDC) POWER_SAIF=$(CASES)/power_wrong_scope.saif POWER_SCOPE=chebec_rsu_tb/dut POWER_OUT=$(SELFTEST_DIR)/power.rpt $(CHECK_SHELL) scripts/power_report.tcl,power: missing)
	$(call expect_fail,netlist_from_def,NETLIST_DEF=$(CASES)/no_such.def NETLIST_OUT=$(SELFTEST_DIR)/stitched.v $(CHECK_SHELL) scripts/def_to_verilog.tcl,netlist: missing)
	$(call expect_fail,floorplan_compact_utilization,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/compact_floorplan_bad.def --only utilization,is outside 60 +/- 2%)
	$(call expect_fail,floorplan_compact_die,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/compact_floorplan_bad.def --only utilization,the die is 60000 um2)
	$(call expect_fail,floorplan_compact_outline_die,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/floorplan_bad.def --only utilization --flow $(CASES)/compact_outline_bad.mk,makes a die of 57388 um2)
	$(call expect_fail,floorplan_compact_outline_rows,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/floorplan_bad.def --only utilization --flow $(CASES)/compact_outline_bad.mk,not a whole number of 0.27 um rows)
	$(call expect_fail,floorplan_compact_outline_missing,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/floorplan_bad.def --only utilization --flow $(CASES)/flow_utilization_bad.mk,no CORE_SIZE line)
	$(call expect_fail,floorplan_compact_outline_unread,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/floorplan_bad.def --only utilization --flow $(CASES)/compact_outline_unread.mk,can't read $(CASES)/compact_outline_unread.mk)
	$(call expect_fail,floorplan_tracker_gap,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/compact_floorplan_bad.def --only tracker,2 of 9 tracker cells lie outside the gap)
	$(call expect_fail,floorplan_tracker_none,python3 scripts/check_floorplan.py --plan compact --def $(CASES)/floorplan_bad.def --only tracker,no standard cell named u_fetch_tracker.*)
	$(call expect_fail,floorplan_tracker_plan,python3 scripts/check_floorplan.py --def $(CASES)/compact_floorplan_bad.def --only tracker,run this section with --plan compact)
	$(call expect_fail,release_hashes,python3 scripts/check_release_hashes.py --flow $(CASES)/release_flow --record $(CASES)/release_hashes_altered.csv,7_b0.v differs)
	@$(MAKE) --no-print-directory cell-classes-selftest CHECK_DIR=$(CHECK_DIR)
	@$(MAKE) --no-print-directory check-handshake-selftest CHECK_DIR=$(CHECK_DIR)
	@echo "selftest: every check failed on its bad input"

# Standard cells of the final layout by class, as a table in the flow folder
FINAL_DB ?= $(FLOW_DIR)/6_final.odb
.PHONY: cell-classes cell-classes-selftest
cell-classes:
	@echo "cell-classes: log in $(FLOW_DIR)/cell_classes.log"
	@CELL_CLASSES_DB=$(FINAL_DB) CELL_CLASSES_OUT=$(FLOW_DIR)/cell_classes.rpt $(CHECK_SHELL) scripts/cell_classes.tcl \
	  > $(FLOW_DIR)/cell_classes.log 2>&1 || { grep "^cell_classes:" $(FLOW_DIR)/cell_classes.log || tail -5 $(FLOW_DIR)/cell_classes.log; exit 1; }
	@cat $(FLOW_DIR)/cell_classes.rpt

# The classes on a missing database and on an instance that no rule knows
cell-classes-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_fail,cell_classes_missing,CELL_CLASSES_DB=$(CASES)/no_such.odb CELL_CLASSES_OUT=$(SELFTEST_DIR)/classes.rpt $(CHECK_SHELL) scripts/cell_classes.tcl,cell_classes: missing)
	$(call expect_fail,cell_classes_unknown,CELL_CLASSES_DB=$(CASES)/cell_classes_unknown.def CELL_CLASSES_OUT=$(SELFTEST_DIR)/classes.rpt $(CHECK_SHELL) scripts/cell_classes.tcl,2 instances fit no class)
