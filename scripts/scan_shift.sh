#!/bin/bash
set -euo pipefail

odb_file=${1:-build/flow/3_place.odb}
chains_file=${2:-build/flow/scan_chains.txt}
build_dir=${3:-build/scan-sim}
reset_file=${4:-tests/cases/scan_reset_values.txt}
mkdir -p "$build_dir"
for file in "$odb_file" "$chains_file" "$reset_file"; do
    [ -f "$file" ] || { echo "SCAN SHIFT FAIL missing $file"; exit 1; }
done

# NETLIST
# Written without power pins. The macros keep their simulation models from sim/.
cat > "$build_dir/write_netlist.tcl" <<EOF
read_db $odb_file
write_verilog $build_dir/netlist.v
EOF
openroad -exit -no_init -threads 1 "$build_dir/write_netlist.tcl" > "$build_dir/netlist.log" 2>&1 \
    || { tail -20 "$build_dir/netlist.log"; echo "SCAN SHIFT FAIL no netlist"; exit 1; }

# CHAIN TABLE
# Every scan flop of the netlist must be on a described chain.
awk '$1 == "chain" { print $2, $3, ($4 == "inverted") }' "$chains_file" > "$build_dir/chains.txt"
described=$(awk '{ total += $2 } END { print total + 0 }' "$build_dir/chains.txt")
scan_flops=$(grep -cE '^ *SDFH' "$build_dir/netlist.v" || true)
echo "scan_shift: $scan_flops scan flops in the netlist, $described on the described chains"
[ "$scan_flops" -eq "$described" ] || { echo "SCAN SHIFT FAIL the chain description does not cover the scan flops"; exit 1; }

# RESET VALUES
# Every flop that a table entry names gets its chain, its position from
# scan_in and its reset value. Names are compared as plain strings, with the bit
# index in place of the entry's *.
awk -v table="$reset_file" -v out="$build_dir/reset_values.txt" '
    function number(text,    value, digit, i) {
        if (text ~ /^[0-9]+$/) return text + 0
        if (text !~ /^0[xX][0-9a-fA-F]+$/) return -1
        value = 0
        for (i = 3; i <= length(text); i++) {
            digit = index("0123456789abcdef", tolower(substr(text, i, 1))) - 1
            value = value * 16 + digit
        }
        return value
    }
    BEGIN {
        while ((getline line < table) > 0) {
            if (line ~ /^[ \t]*(#|$)/) continue
            fields = split(line, field)
            if (fields != 2 || number(field[2]) < 0 || gsub(/\*/, "*", field[1]) > 1) {
                print "SCAN RESET FAIL unparsed line in " table ": " line
                failed = 1
                continue
            }
            entries++
            pattern[entries] = field[1]
            value[entries] = number(field[2])
            star = index(field[1], "*")
            prefix[entries] = star ? substr(field[1], 1, star - 1) : field[1]
            suffix[entries] = star ? substr(field[1], star + 1) : ""
            single[entries] = star == 0
        }
        close(table)
    }
    function close_chain() {
        if (chain != "" && position != length_of[chain]) {
            print "SCAN RESET FAIL chain " chain " lists " position " flops, described " length_of[chain]
            failed = 1
        }
    }
    $1 == "chain" { close_chain(); chain = $2; length_of[chain] = $3; position = 0; next }
    /^#/ || NF == 0 { next }
    {
        name = $1
        for (entry = 1; entry <= entries; entry++) {
            if (single[entry]) {
                if (name != pattern[entry]) continue
                bit = 0
            } else {
                if (length(name) <= length(prefix[entry]) + length(suffix[entry])) continue
                if (substr(name, 1, length(prefix[entry])) != prefix[entry]) continue
                if (substr(name, length(name) - length(suffix[entry]) + 1) != suffix[entry]) continue
                bit = substr(name, length(prefix[entry]) + 1, length(name) - length(prefix[entry]) - length(suffix[entry]))
                if (bit !~ /^[0-9]+$/) continue
            }
            if (name in seen) {
                print "SCAN RESET FAIL " name " matches two table entries"
                failed = 1
            }
            seen[name] = 1
            print chain, position, int(value[entry] / 2 ^ bit) % 2, name > out
            matches[entry]++
            total++
        }
        position++
    }
    END {
        close_chain()
        close(out)
        for (entry = 1; entry <= entries; entry++) {
            printf "scan_shift: %-40s %3d flops\n", pattern[entry], matches[entry]
            if (matches[entry] == 0) {
                print "SCAN RESET FAIL table entry " pattern[entry] " matches no flop"
                failed = 1
            }
        }
        if (entries == 0) {
            print "SCAN RESET FAIL no entries in " table
            failed = 1
        }
        printf "scan_shift: %d flops match the %d entries of %s\n", total, entries, table
        exit failed
    }
' "$chains_file" || exit 1

# CELL MODELS
python3 scripts/scan_shift_cells.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    --netlist "$build_dir/netlist.v" --out "$build_dir/cells.v"

# COMPILE AND RUN
iverilog -g2012 -o "$build_dir/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift_tb.sv "$build_dir/netlist.v" "$build_dir/cells.v" \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v > "$build_dir/compile.log" 2>&1 \
    || { grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' "$build_dir/compile.log" | tail -20
         echo "SCAN SHIFT FAIL Icarus could not compile the netlist"; exit 1; }

timeout 1800 vvp -n "$build_dir/scan_shift.vvp" +chains="$build_dir/chains.txt" +reset_values="$build_dir/reset_values.txt" \
    > "$build_dir/run.log" 2>&1 \
    || { tail -20 "$build_dir/run.log"; echo "SCAN SHIFT FAIL simulation stopped"; exit 1; }
grep -E '^(chain |reset unload)' "$build_dir/run.log" || true
grep -qE '^SCAN SHIFT PASS' "$build_dir/run.log" \
    || { grep -E '^SCAN (SHIFT|RESET) FAIL' "$build_dir/run.log" || echo "SCAN SHIFT FAIL"; exit 1; }
grep -E '^SCAN SHIFT PASS' "$build_dir/run.log"
