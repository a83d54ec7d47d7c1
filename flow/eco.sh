#!/usr/bin/env bash
# Keep the detailed router's result as 5_routed.odb, once for each routing, and run the ECO on it,
# which writes 5_route.odb for the final stage
set -euo pipefail
results=$1
route_key=$2
shift 2
if [ ! -f "$results/5_routed.key" ] || ! cmp -s "$results/5_routed.key" "$route_key"; then
  cp "$results/5_route.odb" "$results/5_routed.odb"
  cp "$results/5_route.sdc" "$results/5_routed.sdc"
  cp "$route_key" "$results/5_routed.key"
fi
"$@"
