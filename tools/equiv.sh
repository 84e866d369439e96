#!/usr/bin/env bash
# Equivalence of a level's placed netlist with its RTL:
#   tools/equiv.sh LEVEL_DIR TOP FILE_LIST "BLACK_BOXES" [NETLIST]
# NETLIST, such as LEVEL_DIR/synth.v, is checked in place of the placed one.
# EQUIV_THREADS (else PCE_THREADS, else 4) sets the threads.
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs in in/.
set -euo pipefail
level_dir=$(realpath "$1")
top=$2
file_list=$(realpath "$3")
black_boxes=$4
netlist=${5:+$(realpath "$5")}
threads=${EQUIV_THREADS:-${PCE_THREADS:-4}}
root=$(pwd)

work=$level_dir/equiv
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in L R SL; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz | head -n 1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
for macro in fakeram7_128x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128; do
  libs+=("$lib_dir/$macro.lib")
done

# reference without the scan outputs, which only the netlist drives
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
boxes=()
for box in $black_boxes; do boxes+=(--blackbox "$box"); done
mapfile -t sources < "$file_list"
(cd "$root" && gatesyn ref --top "$top" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out \
  -o "$work/in/ref.v" --findings "$work/ref_findings.txt" "${sources[@]}") > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; exit 1; }

# the placed netlist, with scan_out turned into a wire
if [ -n "$netlist" ]; then
  cp "$netlist" "$work/in/placed.v"
else
  cat > "$work/write_netlist.tcl" <<TCL
source $root/flow/common.tcl
read_kit_lefs
read_db $level_dir/place.odb
write_verilog $work/in/placed.v
TCL
  (cd "$root" && PCE_LEVEL=$( [ "$top" = pce_top ] && echo top || echo slice ) PCE_BUILD="$level_dir" \
    laypnr -exit -no_splash -threads "$threads" "$work/write_netlist.tcl") > "$work/write_netlist.log" 2>&1 \
    || { tail -n 20 "$work/write_netlist.log"; exit 1; }
fi
python3 "$root/scripts/drop_port.py" "$work/in/placed.v" "$work/in/net.v" scan_out

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'ring_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['$level_dir/stages']"
  echo "budget_wall_s: 900"
  echo "threads: $threads"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence: $top not proved equal (exit $status)"
  exit 1
fi
echo "equivalence: $top netlist equals its RTL"
