#!/bin/bash
set -euo pipefail

odb_file=${1:-build/flow/3_place.odb}
chains_file=${2:-build/flow/scan_chains.txt}
build_dir=${3:-build/scan-sim}
mkdir -p "$build_dir"
for file in "$odb_file" "$chains_file"; do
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

# CELL MODELS
python3 scripts/scan_shift_cells.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    --netlist "$build_dir/netlist.v" --out "$build_dir/cells.v"

# COMPILE AND RUN
iverilog -g2012 -o "$build_dir/scan_shift.vvp" -s scan_shift_tb \
    scripts/scan_shift_tb.sv "$build_dir/netlist.v" "$build_dir/cells.v" \
    sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v > "$build_dir/compile.log" 2>&1 \
    || { grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' "$build_dir/compile.log" | tail -20
         echo "SCAN SHIFT FAIL Icarus could not compile the netlist"; exit 1; }

timeout 900 vvp -n "$build_dir/scan_shift.vvp" +chains="$build_dir/chains.txt" > "$build_dir/run.log" 2>&1 \
    || { tail -20 "$build_dir/run.log"; echo "SCAN SHIFT FAIL simulation stopped"; exit 1; }
grep -E '^chain ' "$build_dir/run.log" || true
grep -qE '^SCAN SHIFT PASS' "$build_dir/run.log" || { grep -E '^SCAN SHIFT FAIL' "$build_dir/run.log" || echo "SCAN SHIFT FAIL"; exit 1; }
grep -E '^SCAN SHIFT PASS' "$build_dir/run.log"
