#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : scan capture simulation of a final netlist
# ----------------------------------------------------------------------------
set -euo pipefail

fail() {
  echo "CAPTURE FAIL: $*" >&2
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-}
case "$level" in
  pca_channel) blocks=() ;;
  cunene_pca)  blocks=(pca_channel) ;;
  *)           fail "usage: $0 pca_channel|cunene_pca [NETLIST]" ;;
esac

# A netlist given here replaces the level's final netlist, with the same
# chains.
override=${2:-}
if [[ -n "$override" ]]; then
  [[ -f "$override" ]] || fail "no netlist $override"
  override=$(cd "$(dirname "$override")" && pwd)/$(basename "$override")
fi

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[[ -n "${PDK_ROOT:-}" ]] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
models=(
  "$cells/sg13g2_udp.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for model in "$cells/sg13g2_stdcell.v" "${models[@]}"; do
  [[ -f "$model" ]] || fail "missing kit model $model"
done
for file in flops.py capture.svh "${level}_capture_tb.sv"; do
  [[ -f "$repo/tests/capture/$file" ]] || fail "missing tests/capture/$file"
done

final() {
  local design=$1
  for file in "$repo/build/$design/6_final.v" "$repo/build/handoff/$design/$design.chains" \
      "$repo/build/handoff/$design/${design}_scan.txt"; do
    [[ -f "$file" ]] || fail "no final file $file"
  done
}
final "$level"
for block in "${blocks[@]}"; do
  final "$block"
done

work=$repo/build/own_checks/capture
run=$work/$level
if [[ -n "$override" ]]; then
  run=${override%.v}_run
fi
mkdir -p "$work" "$run"
netlist=${override:-$repo/build/$level/6_final.v}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's flops switch Q in the same time step as their clock, so a flop
# whose clock comes a delta later through a gate or a tree buffer could
# take its neighbour's new value. The copy gives every Q and Q_N 0.1 ns.
sed -e 's/^\(\s*\)buf (Q,/\1buf #(0.1) (Q,/' -e 's/^\(\s*\)buf (Q_N,/\1buf #(0.1) (Q_N,/' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_qdelay.v"
[[ $(grep -c 'buf #(0.1) (Q' "$work/sg13g2_stdcell_qdelay.v") -gt 0 ]] \
  || fail "no flop outputs found in $cells/sg13g2_stdcell.v"

# ----------------------------------------------------------------------------
# Flop tables
# ----------------------------------------------------------------------------
block_args=()
block_netlists=()
for block in "${blocks[@]}"; do
  block_args+=("$block" "$repo/build/handoff/$block/$block.chains" "$repo/build/$block/6_final.v")
  block_netlists+=("$repo/build/$block/6_final.v")
done
python3 "$repo/tests/capture/flops.py" "$run/capture_flops.svh" "$level" \
  "$repo/build/handoff/$level/$level.chains" "$repo/build/handoff/$level/${level}_scan.txt" \
  "$netlist" "${block_args[@]}" || fail "$level: the flop tables could not be written"

# ----------------------------------------------------------------------------
# Compile and simulate
# ----------------------------------------------------------------------------
start=$SECONDS
iverilog -g2012 -o "$run/capture.vvp" -s "${level}_capture_tb" -I "$run" -I "$repo/tests/capture" \
  "$repo/tests/capture/${level}_capture_tb.sv" "${block_netlists[@]}" "$netlist" \
  "$work/sg13g2_stdcell_qdelay.v" "${models[@]}" \
  > "$run/compile.log" 2>&1 || { tail -20 "$run/compile.log" >&2; fail "compilation failed"; }
echo "compiled in $((SECONDS - start)) s"

start=$SECONDS
status=0
timeout 1200 vvp -n "$run/capture.vvp" "+record=$run/record.txt" > "$run/run.log" 2>&1 || status=$?
echo "simulated in $((SECONDS - start)) s, log in $run/run.log"

grep '^CAPTURE' "$run/run.log" || true
[[ $status -eq 0 ]] || fail "vvp ended with status $status"
grep -q '^CAPTURE FAIL' "$run/run.log" && fail "$level: see $run/run.log"
grep -q '^CAPTURE PASS: ' "$run/run.log" || fail "$level: the simulation did not reach its end"
echo "CAPTURE PASS: $level"
