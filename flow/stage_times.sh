#!/bin/bash
# Stage times of a flow run, from the times its outputs were written
# usage: flow/stage_times.sh OUT_DIR START   (START: when make began, as `date` takes it)
set -euo pipefail
out=$1
start=$(date -d "$2" +%s)

stages=(
    "synthesis 1_synth.v"
    "floorplan 2_floorplan.odb"
    "global placement 3_1_place_gp.odb"
    "detailed placement 3_place.odb"
    "clock tree and hold 4_cts.odb"
    "global route 5_1_grt.odb"
    "detailed route 5_route.odb"
    "hold ECO 5_3_1_eco_hold.odb"
    "setup ECO 5_3_eco.odb"
    "finish 6_final.odb"
    "GDS 6_final.gds"
)

previous=$start
printf '%-22s %-9s %s\n' stage ended "time (h:mm)"
for entry in "${stages[@]}"; do
    file=$out/${entry##* }
    name=${entry% *}
    if [ ! -e "$file" ]; then
        echo "stage_times: $file missing" >&2
        exit 1
    fi
    ended=$(stat -c %Y "$file")
    if [ "$ended" -lt "$previous" ]; then
        echo "stage_times: $file older than the stage before it" >&2
        exit 1
    fi
    elapsed=$((ended - previous))
    printf '%-22s %-9s %d:%02d\n' "$name" "$(date -d @"$ended" +%H:%M)" $((elapsed / 3600)) $((elapsed % 3600 / 60))
    previous=$ended
done
elapsed=$((previous - start))
printf '%-22s %-9s %d:%02d\n' total "" $((elapsed / 3600)) $((elapsed % 3600 / 60))
