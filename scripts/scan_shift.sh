#!/bin/bash
# Scan shift simulation of a routed netlist
#   bank: scripts/scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR
#   top:  scripts/scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR BANK_NETLIST BANK_CHAIN_REPORT
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 5 ]; then
    echo "usage: scan_shift.sh NETLIST CHAIN_REPORT WORK_DIR [BANK_NETLIST BANK_CHAIN_REPORT]"
    exit 1
fi
netlist=$1
chain_report=$2
work=$3
bank_netlist=${4:-}
bank_report=${5:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
for file in "$netlist" "$chain_report" ${bank_netlist:+"$bank_netlist" "$bank_report"}; do
    if [ ! -s "$file" ]; then
        echo "SCAN SHIFT FAIL: $file is missing or empty"
        exit 1
    fi
done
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
for gate in $(cat "$netlist" $bank_netlist | grep -o 'ICGx[0-9A-Za-z]*_ASAP7_75t_[A-Z]*' | sort -u); do
    cat >> "$work/clock_gates.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done

# Chain lengths in shift cycles
# The bank's report lists the flops of each chain. The top's lists the banks that a chain passes,
# then its own flops and lockup latches. A latch passes its value within the cycle, so it adds
# no cycle.
if [ -n "$bank_netlist" ]; then
    lengths=$(awk '
        FNR == NR && $1 == "chain" { bank[$2] = $3; next }
        FNR == NR { next }
        $1 == "chain" { chain = $2; order[++chains] = chain; stated[chain] = $3; next }
        $2 == "bank" { banks[chain]++ }
        $2 == "clk" || $2 == "clk_axi" { flops[chain]++ }
        END {
            for (i = 1; i <= chains; i++) {
                chain = order[i]
                if (flops[chain] != stated[chain] || !(chain in bank)) {
                    print "error"
                    exit
                }
                print chain, flops[chain] + banks[chain] * bank[chain]
            }
        }' "$bank_report" "$chain_report")
    defines=(-DSCAN_TOP)
else
    lengths=$(awk '$1 == "chain" { print $2, $3 }' "$chain_report")
    defines=()
fi
arguments=()
while read -r chain length; do
    [ -n "$chain" ] && arguments+=("+length$chain=$length")
done <<< "$lengths"
if [ ${#arguments[@]} -ne 4 ] || [[ $lengths == *error* ]]; then
    echo "SCAN SHIFT FAIL: $chain_report $bank_report give no consistent length for four chains"
    exit 1
fi
echo "expected lengths: ${arguments[*]}"

# Icarus keeps unknowns, so a chain that shifts X fails.
iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$work/scan_shift.vvp" \
    scripts/scan_shift_tb.sv "$netlist" $bank_netlist "$work/cells.v" "$work/clock_gates.v" \
    rtl/macros/fakeram_256x64.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeregfile_128x64.sv \
    > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "SCAN SHIFT FAIL: the netlist does not build"
    exit 1
}
vvp -n "$work/scan_shift.vvp" "${arguments[@]}" | tee "$work/shift.log"
grep -q '^SCAN SHIFT PASS' "$work/shift.log"
