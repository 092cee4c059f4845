#!/usr/bin/env bash
# Memory interface mutant proof
set -uo pipefail

patch_file=$1
work=$2
depth=${FORMAL_DEPTH:-4}
name=$(basename "$patch_file" .patch)
repo=$(cd "$(dirname "$0")/../.." && pwd)

fail_setup() {
  echo "formal $name: FAIL, $1"
  exit 2
}

# Make the mutated copy from the committed RTL
echo "formal $name: applying $patch_file to rtl/rsu_mem_if.sv"
rm -rf "$work"
mkdir -p "$work"
# Write through the real folder, since patch refuses an output path that runs through a link
work=$(realpath "$work")
patch --quiet --fuzz=0 --output="$work/rsu_mem_if_mutant.sv" \
  "$repo/rtl/rsu_mem_if.sv" "$patch_file" || fail_setup "the patch does not apply"
diff "$repo/rtl/rsu_mem_if.sv" "$work/rsu_mem_if_mutant.sv" | sed "s/^/formal $name: /"
cmp -s "$repo/rtl/rsu_mem_if.sv" "$work/rsu_mem_if_mutant.sv" && fail_setup "the patch changes nothing"

# Rename the mutated module
sed -i 's/^module rsu_mem_if$/module rsu_mem_if_mutant/' "$work/rsu_mem_if_mutant.sv"
grep -q '^module rsu_mem_if_mutant$' "$work/rsu_mem_if_mutant.sv" || fail_setup "no module rsu_mem_if in the copy"

# Write the proof job
# Both clocks are free inputs, so the proof holds for any gating of request_clk.
cat > "$work/$name.sby" <<JOB
[options]
mode prove
depth $depth
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal initial_step.v
read_slang --top rsu_mem_if_miter rsu_pkg.sv rsu_mem_if.sv rsu_mem_if_mutant.sv rsu_mem_if_miter.sv
prep -top rsu_mem_if_miter

[files]
$repo/tests/formal/initial_step.v
$repo/tests/formal/rsu_mem_if_miter.sv
$repo/rtl/rsu_pkg.sv
$repo/rtl/rsu_mem_if.sv
$work/rsu_mem_if_mutant.sv
JOB

# Prove
# Exit 1 on a counterexample and 2 when the proof is undecided or could not run,
# so that the self-test can tell the two apart.
echo "formal $name: proving, base case and induction to depth $depth"
sby -f -d "$work/proof" "$work/$name.sby" > "$work/sby.log" 2>&1
sby_status=$?
grep -E 'summary: engine_|DONE \(' "$work/sby.log" | sed -E "s/^SBY [0-9:]+ \[[^]]*\] /formal $name: /"
status=$(cat "$work/proof/status" 2>/dev/null | awk '{print $1}')

case "$status" in
  PASS)
    if [ $sby_status -ne 0 ]; then fail_setup "the prover reported PASS but exited $sby_status"; fi
    echo "formal $name: PASS, every output and register of the two copies agree in every reachable state"
    exit 0
    ;;
  FAIL)
    grep -E 'Assert failed' "$work/sby.log" | sed -E 's/.*Assert failed in [^:]*: //' | sort -u \
      | sed "s/^/formal $name: differs: /"
    echo "formal $name: FAIL, counterexample in $work/proof/engine_0/trace.vcd"
    exit 1
    ;;
  *)
    fail_setup "no proof (status '${status:-none}', see $work/sby.log)"
    ;;
esac
