#!/usr/bin/env bash
# Equivalence job: synthesized netlist against the RTL
set -euo pipefail

# Work in the real folder, because eqcheck refuses paths through links and inputs beside its job
work=$(mkdir -p "$EQCHECK_DIR" && realpath "$EQCHECK_DIR")
rm -rf "$work/in"
mkdir -p "$work/in"
echo "equivalence: reference and job in $work"

# Write the reference from the RTL
lib_flags=""
for lib in $SYNTH_LIBS; do lib_flags="$lib_flags --lib $lib"; done
parameters=""
if [ -n "${RESTORE_OUTSTANDING:-}" ]; then parameters="-G RESTORE_OUTSTANDING=$RESTORE_OUTSTANDING"; fi
gatesyn ref --top chebec_rsu $lib_flags $parameters --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Take the netlist and the synthesis hints
cp "$SYNTH_NETLIST" "$work/in/netlist.v"
cp -r "$SYNTH_DIR/hints" "$work/in/hints"

# Let an x of the RTL take any value where the reference has one (reads past the end of an array),
# as synthesis may; with none, the netlist must agree everywhere
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL leaves values open ($(grep -cE '^(x|undriven) ' "$work/in/findings.txt") findings), golden_x: dont_care"
fi

# Write the job
libs=$(printf "'%s', " $SYNTH_LIBS)
# scan_en is held low, because the scan controls have no function in the RTL.
# control_rule is off, because the design has two clocks and their crossings are checked at sign-off.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: chebec_rsu
verilog_design2_top: chebec_rsu
liberty_files: [${libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, apb_pclk]
reset: {rst_n: 0, apb_presetn: 0}
reset_cycles: 2
constants: {scan_en: 0}
control_rule: off
clock_gates: as_enables
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
JOB

# Prove
cd "$work"
rc=0
eqcheck --config job.yaml > run.log 2>&1 || rc=$?
grep -E "Verdict" run.log || tail -5 run.log
if [ $rc -ne 0 ]; then echo "equivalence: FAIL (exit $rc)"; exit 1; fi
echo "equivalence: PASS"
