#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fixed_env.sh : run a flow stage in a fixed environment
# ----------------------------------------------------------------------------
# OpenROAD orders some pins by their memory address, so two builds of one
# commit split apart after placement. The stage therefore runs with address
# randomization off and with only the flow's own variables, whose values
# are the same in every checkout, since the heap layout follows the size of
# the environment too.
set -euo pipefail

names=(
  LEVEL BUILD_DIR FLOW_CONFIG THREADS ROUTE_THREADS OMP_NUM_THREADS
  VIEW VIEW_SOURCE PDK_ROOT FLOW_HOME
  EXTRACT_SOURCE EXTRACT_DIR CLOCK_SOURCE CLOCK_SPEF CLOCK_TARGET CLOCK_ROUND
  ECO_SOURCE ECO_SPEF ECO_STEM
)

# Tool folders only
path=/usr/bin:/bin
for tool in openroad yosys klayout; do
  folder=$(dirname "$(command -v "$tool")")
  case ":$path:" in
    *":$folder:"*) ;;
    *) path=$folder:$path ;;
  esac
done

settings=(PATH="$path" HOME=/tmp TMPDIR=/tmp)
for name in "${names[@]}"; do
  if [[ -v $name ]]; then
    settings+=("$name=${!name}")
  fi
done

exec env -i "${settings[@]}" setarch "$(uname -m)" -R "$@"
