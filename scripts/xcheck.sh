#!/bin/bash
set -euo pipefail

rtl_dir=${1:-rtl}
build_dir=${2:-build/xcheck}
lines=${XCHECK_LINES:-10}
mkdir -p "$build_dir"

# ICG STAND-IN
# The kit has Verilog models for its RVT cells only, and the RTL names the LVT clock
# gate, so a latch that is open while the clock is low, followed by an AND, stands in.
cat > "$build_dir/icg_stand_in.v" <<'EOF'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# SOURCES IN DESIGN ORDER
rtl_files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    rtl_files+=("$rtl_dir/$(basename "$file")")
done

# COMPILE AND RUN
iverilog -g2012 -gsupported-assertions -o "$build_dir/xcheck.vvp" -s mariner_trr_xcheck_tb \
    "${rtl_files[@]}" sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v \
    "$build_dir/icg_stand_in.v" tb/mariner_trr_xcheck_tb.sv > "$build_dir/compile.log" 2>&1 \
    || { cat "$build_dir/compile.log"; echo "XCHECK FAIL Icarus could not compile the RTL"; exit 1; }

# The workload's first lines as the renderer sends them, then the readback case, which
# reads every register after power-up and after a reset in mid-line.
status=0
for part in workload readback; do
    case $part in
        workload) plusargs=(+case=tests/cases/workload +lines="$lines") ;;
        readback) plusargs=(+case=tests/cases/readback) ;;
    esac
    log=$build_dir/run_$part.log
    timeout 600 vvp -n "$build_dir/xcheck.vvp" "${plusargs[@]}" > "$log" 2>&1 \
        || { tail -20 "$log"; echo "XCHECK FAIL simulation of $part stopped"; exit 1; }
    grep -E '^(xcheck:|after edge|output beat|XCHECK FAIL)' "$log" || true
    grep -qx 'XCHECK PASS' "$log" || status=1
done
[ $status -eq 0 ] || { echo "XCHECK FAIL"; exit 1; }
echo "XCHECK PASS"
