#!/usr/bin/env bash
# Equivalence job: a netlist of the flow against the RTL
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
netlist=${EQCHECK_NETLIST:-$SYNTH_NETLIST}
remove_ports=${EQCHECK_REMOVE_PORTS:-}
remove_flags=""
for port in $remove_ports; do remove_flags="$remove_flags --remove-port $port"; done
gatesyn ref --top chebec_rsu $lib_flags $parameters $remove_flags --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Take the netlist and the synthesis hints
# A removed port stays in the netlist copy as a wire, so that the chain ends still have a net.
echo "equivalence: netlist $netlist${remove_ports:+, without the ports $remove_ports}"
python3 - "$netlist" "$work/in/netlist.v" $remove_ports <<'EDIT'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    header = re.search(r"module\s+chebec_rsu\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"equivalence: port {port} is not in the netlist's port list")
    names.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equivalence: no output declaration of {port} in the netlist")
open(target, "w").write(text)
EDIT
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
