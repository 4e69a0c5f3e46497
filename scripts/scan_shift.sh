#!/bin/bash
# Scan shift simulation of a bank netlist: scripts/scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
set -euo pipefail

netlist=$1
chain_report=$2
work=$3
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-2}
mkdir -p "$work"

# Cell models from the kit's Liberty
# Yosys builds every combinational cell, flop and latch from its functions. It leaves out the
# clock gates, whose model follows below.
if [ ! -s "$work/cells.v" ]; then
    mkdir -p "$work/liberty"
    for file in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{SEQ,SIMPLE,AO,OA,INVBUF}_{LVT,RVT,SLVT}_TT_nldm_*.lib*; do
        case $file in
            *.gz) zcat "$file" > "$work/liberty/$(basename "$file" .gz)" ;;
            *) cp "$file" "$work/liberty/" ;;
        esac
    done
    commands=""
    for file in "$work"/liberty/*.lib; do
        commands+="read_liberty -ignore_miss_func $file; "
    done
    TMPDIR=/tmp yosys -q -p "$commands write_verilog -noattr $work/cells.v.tmp"
    mv "$work/cells.v.tmp" "$work/cells.v"
fi

# Clock gates: a latch that is open while CLK is low holds ENA or SE for the high phase.
: > "$work/clock_gates.v"
for gate in $(grep -o 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u); do
    cat >> "$work/clock_gates.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done

# Chain lengths as stitched
arguments=()
while read -r word chain length; do
    [ "$word" = chain ] && arguments+=("+length$chain=$length")
done < "$chain_report"
if [ ${#arguments[@]} -ne 4 ]; then
    echo "scan_shift: $chain_report lists ${#arguments[@]} chains, not 4"
    exit 1
fi

verilator --binary --timing -j "$threads" -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_tb --Mdir "$work/obj" \
    scripts/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/clock_gates.v" \
    rtl/macros/fakeram_256x64.sv rtl/macros/fakeram_256x128.sv > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    exit 1
}
"$work/obj/Vscan_shift_tb" "${arguments[@]}" | tee "$work/shift.log"
grep -q '^SCAN SHIFT PASS' "$work/shift.log"
