#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fault.sh : capture simulation of a netlist with one scan enable tied high
# ----------------------------------------------------------------------------
set -euo pipefail

fail() {
  echo "capture-sim-faults: $*" >&2
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:-}
case "$level" in
  pca_channel|cunene_pca) ;;
  *) fail "usage: $0 pca_channel|cunene_pca" ;;
esac
netlist=$repo/build/$level/6_final.v
[[ -f "$netlist" ]] || fail "no final netlist $netlist"

# ----------------------------------------------------------------------------
# Good run
# ----------------------------------------------------------------------------
# The fault must change the capture for certain, so the flop is one of the
# level's own that took the edge with its D and SCD apart in the good run.
# Everything before the capture edge is the same in both runs, because
# SCE is high while the chains shift anyway.
"$repo/tests/capture/run.sh" "$level" > /dev/null || fail "the capture simulation of $level fails already"
record=$repo/build/own_checks/capture/$level/record.txt
[[ -f "$record" ]] || fail "the good run wrote no $record"
flop=$(awk '$1 == "0" && $2 !~ /\// && $9 == "1" && $6 ~ /^[01]$/ && $7 ~ /^[01]$/ && $6 != $7 { print $2; exit }' "$record")
[[ -n "$flop" ]] || fail "no flop of $level took the edge with D apart from SCD"

# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------
out=$repo/build/own_checks/capture/faults/sce_high
rm -rf "$out"
mkdir -p "$out"
awk -v name="$flop" '
  $1 ~ /^sg13g2_sdf/ && ($2 == "\\" name || $2 == name) { inside = 1; found++ }
  inside && /\.SCE\(/ { changed += sub(/\.SCE\([^)]*\)/, ".SCE(1'"'"'b1)") }
  inside && /;/ { inside = 0 }
  { print }
  END { if (found != 1 || changed != 1) exit 1 }' "$netlist" > "$out/$level.v" \
  || fail "could not tie the SCE pin of $flop in a copy of $netlist"
echo "capture-sim-faults: SCE of $flop tied high in $out/$level.v"

# ----------------------------------------------------------------------------
# Faulty run
# ----------------------------------------------------------------------------
if "$repo/tests/capture/run.sh" "$level" "$out/$level.v" > "$out/check.log" 2>&1; then
  fail "sce_high was not caught"
fi
log=$out/${level}_run/run.log
[[ -f "$log" ]] || { tail -5 "$out/check.log" >&2; fail "sce_high failed before the simulation"; }
line=$(grep -F -m1 "CAPTURE state mismatch, pattern 0, flop $flop:" "$log" || true)
[[ -n "$line" ]] || { tail -5 "$out/check.log" >&2; fail "sce_high failed for another reason"; }
others=$(grep '^CAPTURE state mismatch' "$log" | grep -c -v -F "flop $flop:" || true)
[[ "$others" -eq 0 ]] || fail "sce_high: $others other flops mismatched as well"
grep -q -F "flop $flop: scan_out" "$log" || fail "sce_high: the unload did not show $flop"
echo "capture-sim-faults: sce_high caught: $line"
