#!/bin/bash
set -euo pipefail

work=$1
netlist=$2
case_script=${3:-}
here=$(cd "$(dirname "$0")" && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

rm -rf "$work"
mkdir -p "$work"

# NETLIST
# A case script cuts the copy, never the netlist itself.
cp "$netlist" "$work/netlist.v"
if [ -n "$case_script" ]; then
  sed -i -f "$case_script" "$work/netlist.v"
  cmp -s "$netlist" "$work/netlist.v" && { echo "scan shift: $case_script changed nothing"; exit 1; }
fi
flops=$(grep -c '\.SCD(' "$work/netlist.v" || true)
[ "$flops" -gt 0 ] || { echo "scan shift: no scan flops in $netlist"; exit 1; }

# CELL MODELS
# Verilator can't take the kit's cell models, so the cells are built from the Liberty functions,
# which leave out the clock gate. The SRAMs stay empty because no chain passes through them.
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v"
yosys -q -p "read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib; read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $work/sram.v"

# BUILD
start=$(date +%s)
verilator --binary --timing -j "$threads" -O1 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb --Mdir "$work/obj" \
  "$here/scan_shift_tb.sv" "$here/sg13g2_slgcp_1.v" "$work/cells.v" "$work/sram.v" "$work/netlist.v" \
  > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; exit 1; }
built=$(date +%s)

# SHIFT
# Flops start random rather than at zero, so the flush has something to clear.
status=0
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 +flops="$flops" > "$work/shift.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$work/shift.log" || tail -n 20 "$work/shift.log"
echo "scan shift: built in $((built - start)) s, shifted in $(($(date +%s) - built)) s"
[ "$status" -eq 0 ] && grep -q '^scan shift: PASS' "$work/shift.log"
