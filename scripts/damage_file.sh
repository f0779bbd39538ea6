#!/bin/bash
# Usage: damage_file.sh KIND FILE
# Edits FILE in place for the damaged copies of the own checks and for the sign-off's faults:
#   abstract  one M3 obstruction of 1 x 0.1 um at the keep-out's centre
#   hold      the FF hold slack 1 ps under the block's sign-off hold margin
#   polarity  chain 0 described with the other polarity
set -euo pipefail
kind=$1
file=$2
setting() { echo "source flow/settings.tcl; puts [$1]" | FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} tclsh; }
damaged=$(mktemp)

case $kind in
    abstract)
        set -- $(setting "set keepout_center")
        awk -v fraction_x=$1 -v fraction_y=$2 '{ print }
            $1 == "SIZE" { x = $2 * fraction_x; y = $4 * fraction_y }
            $1 == "OBS" { printf "    LAYER M3 ;\n     RECT  %g %g %g %g ;\n", x - 0.5, y - 0.05, x + 0.5, y + 0.05; found = 1 }
            END { exit !found }' "$file" > "$damaged" ;;
    hold)
        margin=$(setting "set hold_signoff_margin")
        awk -v slack=$((margin - 1)) '$1 == "hold_wns_fast_ps" { $2 = slack; found = 1 } { print } END { exit !found }' \
            "$file" > "$damaged" ;;
    polarity)
        awk '$1 == "chain" && $2 == 0 { $4 = ($4 == "true") ? "inverted" : "true"; found = 1 } { print } END { exit !found }' \
            "$file" > "$damaged" ;;
    *)
        echo "damage_file.sh: unknown kind $kind"
        exit 1 ;;
esac

mv "$damaged" "$file"
echo "damaged $file ($kind)"
