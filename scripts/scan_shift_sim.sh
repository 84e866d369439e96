#!/usr/bin/env bash
# Rysy-PCE scan shift of the engine's netlist in Verilator, cells modelled from the kit's Liberty
#
# usage: scan_shift_sim.sh TOP SLICE OUT
#   TOP, SLICE  each level's netlist (.v) or layout database (.odb, written out by the router)
#   OUT         work folder
# PNR (the router's command line) and PCE_SLICE_VIEWS (the slice's LEF) are needed for a
# database, FLOW_HOME for the kit. SCAN_SOURCES, the tree that holds the bench and the cell and
# SRAM models (tb/, rtl/macros/), is the project's unless set. SCAN_MAIN_PERIOD_NS, where set, is
# the layout's main clk period, which the log states beside the bench's shift period.
set -euo pipefail

top=$1
slice=$2
out=$3
threads=${CHECK_THREADS:-4}
root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${SCAN_SOURCES:-$root}" && pwd)
mkdir -p "$out/netlists"

# netlists
netlist_of() {
  local source=$1 level=$2
  case $source in
    *.odb)
      NETLIST_DB=$source NETLIST_OUT=$out/netlists/pce_$level.v PCE_LEVEL=$level PCE_BUILD=$out \
        PCE_SLICE_VIEWS=${PCE_SLICE_VIEWS:?the slice views folder is not set} \
        $PNR "$root/scripts/write_netlist.tcl" > "$out/netlists/pce_$level.log" 2>&1 \
        || { tail -n 20 "$out/netlists/pce_$level.log"; exit 1; }
      echo "$out/netlists/pce_$level.v" ;;
    *.v) echo "$source" ;;
    *) echo "scan: $source is neither a netlist nor a database" >&2; exit 1 ;;
  esac
}
top_netlist=$(netlist_of "$top" top)
slice_netlist=$(netlist_of "$slice" slice)

# Cell models come from the slow corner's Liberty of each flavour, where the
# kit keeps it. That leaves out the clock gates: every size and flavour in the
# netlists gets the behaviour of tb/cells' model.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out/liberty"
reads=""
for vt in L R SL; do
  for group in AO_${vt}VT_SS_nldm_211120 INVBUF_${vt}VT_SS_nldm_220122 OA_${vt}VT_SS_nldm_211120 \
      SIMPLE_${vt}VT_SS_nldm_211120; do
    zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$out/liberty/$group.lib"
    reads+="read_liberty -ignore_miss_func $out/liberty/$group.lib; "
  done
  reads+="read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib; "
done
TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -n 20 "$out/cells.log"; exit 1; }

model=$sources/tb/cells/ICGx1_ASAP7_75t_R.v
: > "$out/clock_gates.v"
for cell in $(grep -ohE '^\s*ICG\w+' "$top_netlist" "$slice_netlist" | sort -u); do
  [ -f "$sources/tb/cells/$cell.v" ] && continue
  sed "s/\bICGx1_ASAP7_75t_R\b/$cell/" "$model" >> "$out/clock_gates.v"
done

# chains as the netlists have them
python3 "$root/scripts/scan_chains.py" "$top_netlist" "$slice_netlist" --plusargs "$out/chains.args"

# periods
bench=$sources/tb/scan/pce_scan_tb.sv
: > "$out/shift.log"
if [ -n "${SCAN_MAIN_PERIOD_NS:-}" ]; then
  half=$(sed -n 's/^ *localparam real HALF_PERIOD_NS = \([0-9.]*\);$/\1/p' "$bench")
  [ -n "$half" ] || { echo "scan shift: FAIL (no HALF_PERIOD_NS in $bench)"; exit 1; }
  awk -v half="$half" -v main="$SCAN_MAIN_PERIOD_NS" 'BEGIN {
    printf "periods: shift %g ns (%g MHz, clk and ring_clk alike), main clk of the layout %g ns, not simulated\n",
      2 * half, 1000 / (2 * half), main }' >> "$out/shift.log"
fi

# shift
verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --top-module pce_scan_tb -Mdir "$out/obj" -o Vpce_scan_tb \
  "$out/cells.v" "$out/clock_gates.v" "$sources"/tb/cells/*.v "$sources"/rtl/macros/*.sv "$slice_netlist" "$top_netlist" \
  "$bench" > "$out/build.log" 2>&1 || { tail -n 40 "$out/build.log"; exit 1; }
status=0
"$out/obj/Vpce_scan_tb" +verilator+rand+reset+2 +verilator+seed+1 $(cat "$out/chains.args") >> "$out/shift.log" 2>&1 \
  || status=$?
grep -E '^periods|^chain|^SCAN' "$out/shift.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/shift.log"; then
  echo "scan shift: FAIL (log in $out/shift.log)"
  exit 1
fi
echo "scan shift: PASS"
