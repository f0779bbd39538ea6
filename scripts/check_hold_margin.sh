#!/bin/bash
# Usage: check_hold_margin.sh MARGIN_PS FIGURES_FILE...
# Each figures file is one mode's timing of the finished design on its extracted parasitics.
margin=$1
shift
if [ -z "$margin" ] || [ $# -eq 0 ]; then
    echo "FAIL usage: check_hold_margin.sh MARGIN_PS FIGURES_FILE..."
    exit 1
fi

status=0
for file in "$@"; do
    if [ ! -r "$file" ]; then
        echo "FAIL $file: not readable"
        status=1
        continue
    fi
    slack=$(awk '$1 == "hold_wns_fast_ps" { print $2 }' "$file")
    if ! [[ "$slack" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "FAIL $file: no hold slack at FF (read '${slack}')"
        status=1
    elif awk -v slack="$slack" -v margin="$margin" 'BEGIN { exit !(slack >= margin) }'; then
        echo "PASS $file: hold at FF +$slack ps, margin $margin ps"
    else
        echo "FAIL $file: hold at FF $slack ps, under the margin of $margin ps"
        status=1
    fi
done
exit $status
