# Simulator invocations of the project's own checks

CHECK_DIR ?= build/checks
SIM_MODELS := tb/models/fakeram7_64x256.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/models/AO21x1_ASAP7_75t_L.sv
MACRO_MODEL := tb/models/fakeram7_64x256.sv
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
XPROP_NETLIST ?= $(FINAL_NETLIST)
XPROP_DUT_FILES ?= $(RTL_FILES) $(SIM_MODELS)
XPROP_DIR = $(CHECK_DIR)/xprop

.PHONY: xprop xprop-rtl xprop-netlist power-activity

# Scan shift simulation, run by scripts/scan_shift_sim.py
SCAN_SIM_COMMAND = poppy sim -nospecify {files} --top {top} --seed 1

xprop: xprop-rtl xprop-netlist

# Four-state run on the RTL
xprop-rtl:
	@mkdir -p $(XPROP_DIR)
	@echo "xprop: RTL, log in $(XPROP_DIR)/rtl.log"
	@poppy sim $(XPROP_DUT_FILES) tests/xprop_tb.sv --top xprop_tb --seed 1 > $(XPROP_DIR)/rtl.log 2>&1; \
	  status=$$?; grep -E "^xprop|^XPROP" $(XPROP_DIR)/rtl.log; \
	  [ $$status -eq 0 ] && grep -q "^XPROP PASS" $(XPROP_DIR)/rtl.log

# Four-state run on a netlist from X, with the kit's cell models and no timing
xprop-netlist:
	@mkdir -p $(XPROP_DIR)
	@python3 scripts/cell_models.py --netlist $(XPROP_NETLIST) --out $(XPROP_DIR)/cells.v > $(XPROP_DIR)/cells.log
	@echo "xprop: netlist $(XPROP_NETLIST), log in $(XPROP_DIR)/netlist.log"
	@poppy sim -nospecify rtl/rsu_pkg.sv $(XPROP_DIR)/cells.v $(MACRO_MODEL) $(XPROP_NETLIST) tests/xprop_tb.sv \
	  --top xprop_tb --seed 1 > $(XPROP_DIR)/netlist.log 2>&1; \
	  status=$$?; grep -E "^xprop|^XPROP" $(XPROP_DIR)/netlist.log; \
	  [ $$status -eq 0 ] && grep -q "^XPROP PASS" $(XPROP_DIR)/netlist.log

# Workload on the final netlist: one whole run for its figures, then one run for
# each power window, writing the activity of that window alone. A window counts
# as whole when the run stops within 1 ns of its end, the rounding of the figures.
POWER_DIR = $(CHECK_DIR)/power
CORE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_SIM = poppy sim -nospecify rtl/rsu_pkg.sv $(POWER_DIR)/cells.v $(MACRO_MODEL) $(FINAL_NETLIST) $(BENCH_FILES) \
  --top chebec_rsu_tb --seed 1 --timescale 1ns/1ps +test=workload +period_ns=$(CORE_PERIOD_NS)

power-activity:
	@mkdir -p $(POWER_DIR)
	@python3 scripts/cell_models.py --netlist $(FINAL_NETLIST) --out $(POWER_DIR)/cells.v > $(POWER_DIR)/cells.log
	@echo "power: workload on $(FINAL_NETLIST), log in $(POWER_DIR)/workload.log"
	@$(POWER_SIM) > $(POWER_DIR)/workload.log 2>&1 || { tail -20 $(POWER_DIR)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(POWER_DIR)/workload.log
	@python3 scripts/check_idle_power.py windows --log $(POWER_DIR)/workload.log --out $(POWER_DIR)/windows.txt
	@for window in load idle; do \
	  start=$$(sed -n "s/^$${window}_start_ps=//p" $(POWER_DIR)/windows.txt); \
	  end=$$(sed -n "s/^$${window}_end_ps=//p" $(POWER_DIR)/windows.txt); \
	  echo "power: $$window window from $$start to $$end ps"; \
	  $(POWER_SIM) --activity $(POWER_DIR)/$$window.saif --activity-scope chebec_rsu_tb.dut \
	    --activity-from $$start -timeout $$end --status $(POWER_DIR)/$$window.status --status-ended \
	    > $(POWER_DIR)/$$window.log 2>&1; \
	  stop=$$(awk '$$1 == "finish" || $$1 == "timeout" { print $$2 }' $(POWER_DIR)/$$window.status); \
	  [ -n "$$stop" ] && [ "$$stop" -ge $$((end - 1000)) ] \
	    || { echo "power: the $$window run stopped at '$$stop', before its window ended"; exit 1; }; \
	  test -s $(POWER_DIR)/$$window.saif || { echo "power: no activity for the $$window window"; exit 1; }; \
	done

# Restore rate under traversal traffic at RESTORE_OUTSTANDING = 4 and 2. The
# sign-off bench may not override the design's parameters, so only this target
# builds the bench at another size.
RATE_DIR = $(CHECK_DIR)/restore_rate
RATE_OUTSTANDING ?= 4 2

.PHONY: bench-restore-rate

bench-restore-rate:
	@mkdir -p $(RATE_DIR)
	@failed=0; \
	for n in $(RATE_OUTSTANDING); do \
	  log=$(RATE_DIR)/outstanding_$$n.log; \
	  echo "bench-restore-rate: RESTORE_OUTSTANDING = $$n, log in $$log"; \
	  poppy sim $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) --top chebec_rsu_tb --seed 1 --timescale 1ns/1ps \
	    +define+BENCH_RESTORE_OUTSTANDING=$$n +test=restore_rate +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  grep -E "^FIGURE restore_rate|^BENCH" $$log; \
	  rate=$$(sed -n 's/^FIGURE restore_rate_cycles_per_ray \([0-9.]*\)$$/\1/p' $$log); \
	  if ! grep -q "^FIGURE restore_rate_outstanding $$n$$" $$log || [ -z "$$rate" ]; then \
	    echo "bench-restore-rate: no figure lines at RESTORE_OUTSTANDING = $$n"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log \
	    || ! awk -v rate=$$rate -v n=$$n 'BEGIN { exit !(rate <= 12 / n) }'; then \
	    echo "bench-restore-rate: FAIL at RESTORE_OUTSTANDING = $$n"; failed=1; \
	  else \
	    echo "bench-restore-rate: pass at RESTORE_OUTSTANDING = $$n, $$rate cycles a ray against $$((12 / n))"; \
	  fi; \
	done; \
	exit $$failed

# Configuration crossings across a reset of one side. HANDSHAKE_DUT_FILES may
# name another copy of the RTL. The selftest forces high the copies of each
# reset that hold the other side's receiving half, which restores receivers
# that take data from a request raised before the sender's reset.
HANDSHAKE_DIR = $(CHECK_DIR)/handshake
HANDSHAKE_DUT_FILES ?= $(RTL_FILES) $(SIM_MODELS)
HANDSHAKE_DEFINES ?=
HANDSHAKE_SELFTEST_DIR = $(CHECK_DIR)/selftest/handshake

.PHONY: check-handshake check-handshake-selftest

check-handshake:
	@mkdir -p $(HANDSHAKE_DIR)
	@rm -f $(HANDSHAKE_DIR)/status
	@echo "handshake: log in $(HANDSHAKE_DIR)/handshake.log"
	@{ timeout 600 poppy sim $(HANDSHAKE_DUT_FILES) tests/handshake_tb.sv --top handshake_tb --seed 1 \
	    $(HANDSHAKE_DEFINES); echo $$? > $(HANDSHAKE_DIR)/status; } 2>&1 \
	  | tee $(HANDSHAKE_DIR)/handshake.log | grep --line-buffered -E "^(handshake|HANDSHAKE)"; \
	  [ "$$(cat $(HANDSHAKE_DIR)/status 2>/dev/null)" = 0 ] && grep -q "^HANDSHAKE PASS" $(HANDSHAKE_DIR)/handshake.log

check-handshake-selftest:
	@mkdir -p $(HANDSHAKE_SELFTEST_DIR)
	@echo "selftest: handshake with the receiving halves' reset copies forced high"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handshake CHECK_DIR=$(HANDSHAKE_SELFTEST_DIR) \
	  HANDSHAKE_DEFINES=-DHANDSHAKE_FORCE_RESET_COPIES > $(HANDSHAKE_SELFTEST_DIR)/make.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "selftest: handshake passed a bad input"; exit 1; fi; \
	  if ! grep -q "reset are forced high" $(HANDSHAKE_SELFTEST_DIR)/make.log \
	    || ! grep -qE "^handshake: [^:]+: [0-9]+ placements, .* [1-9][0-9]* violations in" \
	      $(HANDSHAKE_SELFTEST_DIR)/make.log; then \
	    echo "selftest: handshake failed without a capture close to a change"; \
	    tail -5 $(HANDSHAKE_SELFTEST_DIR)/make.log; exit 1; fi; \
	  echo "selftest: handshake failed as expected"
