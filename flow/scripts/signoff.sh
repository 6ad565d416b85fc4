#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh : both levels to GDS, sign-off and own checks
# ----------------------------------------------------------------------------
# Every step runs, whatever the ones before it gave, so that one run shows
# every miss. Each step's output goes to its own log, and the summary lists
# each step's result. The script fails if any step failed.
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
logs=build/signoff/logs
summary=build/signoff/summary.txt
mkdir -p "$logs"
: > "$summary.partial"

failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf "%-4s  %-26s %6d s  %s\n" "$result" "$name" $((SECONDS - start)) "$*" | tee -a "$summary.partial"
}

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
# The top takes the partition's views from its routed database.
step build_pca_channel  make LEVEL=pca_channel VIEW_SOURCE=6_final final views layout-views
step build_cunene_pca   make LEVEL=cunene_pca VIEW_SOURCE=6_final final

# ----------------------------------------------------------------------------
# Sign-off command
# ----------------------------------------------------------------------------
step signoff_pca_channel signoff run signoff/pca_channel.toml --out build/signoff/pca_channel
step signoff_cunene_pca  signoff run signoff/cunene_pca.toml --out build/signoff/cunene_pca

# ----------------------------------------------------------------------------
# Own checks of each level
# ----------------------------------------------------------------------------
for level in pca_channel cunene_pca; do
  step "em_$level"         make LEVEL=$level VIEW_SOURCE=6_final check-em
  step "tm2_$level"        make LEVEL=$level VIEW_SOURCE=6_final check-tm2
  step "trunk_$level"      make LEVEL=$level VIEW_SOURCE=6_final check-trunk
  step "targets_$level"    make LEVEL=$level VIEW_SOURCE=6_final check-targets
  step "scan_shift_$level" env SCAN_STAGE=6_final tests/scan/run.sh $level
done

# The strict antenna deck sees the gates and wire inside the SRAMs and the
# partitions, which the sign-off command's antenna check does not. The
# partition is checked on its own GDS as well, since that is a hand-off view.
step antenna_pca_channel make LEVEL=pca_channel VIEW_SOURCE=6_final check-antenna-strict
step antenna_cunene_pca  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-antenna-strict

# ----------------------------------------------------------------------------
# Hand-off set and own checks across the hierarchy
# ----------------------------------------------------------------------------
# The hand-off set's IR and electromigration reports rest on the checks
# above and the flat IR run, and the flat timing reads the set's SPEFs.
step flat_ir      make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-ir
step handoff      make VIEW_SOURCE=6_final handoff-all

# The capture simulation loads the chains in the order of the hand-off
# chains files, so it follows the hand-off set.
for level in pca_channel cunene_pca; do
  step "capture_$level"  make LEVEL=$level VIEW_SOURCE=6_final capture-sim
done

step flat_timing  make LEVEL=cunene_pca VIEW_SOURCE=6_final check-flat-timing
step clock_tree   make LEVEL=cunene_pca VIEW_SOURCE=6_final check-clock-tree
step fourstate    make fourstate
step line_close   make check-line-close
step status_order make check-status-order
step reset_edge   make check-reset-edge

mv "$summary.partial" "$summary"
echo "summary in $summary"
exit $failed
