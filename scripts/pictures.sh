#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# pictures.sh : scale the flow's layout pictures for runs/img
# ------------------------------------------------------------------------------

# Usage: scripts/pictures.sh [stage], default place; a level without that
# stage's picture is skipped with a note
set -euo pipefail
cd "$(dirname "$0")/.."

stage="${1:-place}"
for level in phv_stage phv_top; do
    picture="build/$level/reports/$stage.png"
    if [ ! -f "$picture" ]; then
        echo "no $picture"
        continue
    fi
    # The top is ten times wider than high: it keeps more pixels across
    if [ "$level" = phv_top ]; then
        convert "$picture" -resize 1400x -colors 64 "runs/img/${level}_$stage.png"
    else
        convert "$picture" -resize 480x -colors 32 "runs/img/${level}_$stage.png"
    fi
done
