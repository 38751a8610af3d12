#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# pictures.sh : scale the flow's layout pictures for runs/img
# ------------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

for level in phv_stage phv_top; do
    convert "build/$level/reports/place.png" -resize 480x -colors 32 "runs/img/${level}_place.png"
done
