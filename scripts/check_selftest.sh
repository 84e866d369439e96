#!/usr/bin/env bash
# Rysy-PCE own checks, each run once on a faulty copy of its input: it must
# exit non-zero and print the line that names the fault
set -uo pipefail
cd "$(dirname "$0")/.."

out=$SELFTEST_DIR
rm -rf "$out"
mkdir -p "$out"
caught=0
missed=()

# SELFTEST_CASES, where set, names the cases to run
want() {
  [ -z "${SELFTEST_CASES:-}" ] || [[ " $SELFTEST_CASES " == *" $1 "* ]]
}

# bad NAME SUBCOMMAND ARGS...: a faulty copy made into $out/NAME
bad() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  if ! python3 scripts/bad_inputs.py "$@" >> "$out/$name/bad_input.log" 2>&1; then
    printf 'MISSED  %-16s bad input not made: %s\n' "$name" "$(tail -n 1 "$out/$name/bad_input.log")"
    missed+=("$name")
    return 1
  fi
}

# expect_fail NAME PATTERN COMMAND...: the check must fail and print PATTERN
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name/check.log
  local status=0
  "$@" > "$log" 2>&1 || status=$?
  local line
  line=$(grep -m1 -E "$pattern" "$log" | sed 's/^ *//')
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    printf 'caught  %-16s %s\n' "$name" "$line"
    caught=$((caught + 1))
  else
    printf 'MISSED  %-16s exit %d, no line matching "%s" (%s)\n' "$name" $status "$pattern" "$log"
    missed+=("$name")
  fi
}

checks() {
  make --no-print-directory "$@"
}

# physical targets
if want utilization && bad utilization grow-core --factor 1.15 "$SLICE_FINAL_DEF" "$out/utilization/slice.def"; then
  expect_fail utilization '^slice_utilization_pct .* FAIL' \
    checks check-targets SLICE_FINAL_DEF="$out/utilization/slice.def" CHECKS_DIR="$out/utilization"
fi

if want channels && bad channels move --instance u_slice1 --east-um 10 "$TOP_FINAL_DEF" "$out/channels/top.def"; then
  expect_fail channels '^slice_channel_um .* FAIL' \
    checks check-targets TOP_FINAL_DEF="$out/channels/top.def" CHECKS_DIR="$out/channels"
fi

if want slvt && bad slvt slvt --every 2 --slvt-lef "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    "$TOP_FINAL_DEF" "$out/slvt/top.def"; then
  expect_fail slvt '^top_slvt_pct .* FAIL' \
    checks check-targets TOP_FINAL_DEF="$out/slvt/top.def" CHECKS_DIR="$out/slvt"
fi

if want hold && bad hold hold --count 8000 "$SLICE_FINAL_DEF" "$out/hold/slice.def"; then
  expect_fail hold '^slice_hold_buffer_area_pct .* FAIL' \
    checks check-targets SLICE_FINAL_DEF="$out/hold/slice.def" CHECKS_DIR="$out/hold"
fi

# clock taps: the H-tree's second hop to one slice's tap
if want taps && bad taps scale-spef --nets htree_u_slice2_middle --factor 40 "$TOP_PARASITICS/SS.spef" "$out/taps/SS.spef"; then
  mkdir -p "$out/taps/top"
  mv "$out/taps/SS.spef" "$out/taps/top/SS.spef"
  expect_fail taps '^tap_spread_slow .* FAIL' \
    checks tap-arrival TOP_PARASITICS="$out/taps/top" CHECK_CORNERS=slow CHECKS_DIR="$out/taps"
fi

# flat timing, functional mode at the slow corner, with one level's SPEF faulty
flat() {
  local name=$1 level=$2 pattern=$3
  mkdir -p "$out/$name/top" "$out/$name/slice"
  mv "$out/$name/SS.spef" "$out/$name/$level/SS.spef"
  [ -e "$out/$name/top/SS.spef" ] || ln -s "$(realpath "$TOP_PARASITICS/SS.spef")" "$out/$name/top/SS.spef"
  [ -e "$out/$name/slice/SS.spef" ] || ln -s "$(realpath "$SLICE_PARASITICS/SS.spef")" "$out/$name/slice/SS.spef"
  expect_fail "$name" "$pattern" checks flat-timing CHECK_MODES=func CHECK_CORNERS=slow \
    TOP_PARASITICS="$out/$name/top" SLICE_PARASITICS="$out/$name/slice" CHECKS_DIR="$out/$name"
}

# skew: the most loaded leaf of the slice's tree, in all four slices
if want skew && bad skew scale-spef --largest 'clknet_leaf_[0-9]+_clk' --factor 10 "$SLICE_PARASITICS/SS.spef" "$out/skew/SS.spef"; then
  flat skew slice '^clock_skew_func_slow_ps .* FAIL'
fi

# insertion delay: the H-tree's trunk, ahead of every register
if want insertion && bad insertion scale-spef --nets htree_trunk --factor 100 "$TOP_PARASITICS/SS.spef" "$out/insertion/SS.spef"; then
  flat insertion top '^insertion_delay_func_slow_ps .* FAIL'
fi

# port budgets: the top's wires to one slice's fill inputs
if want ports && bad ports scale-spef --netlist "$TOP_FINAL_NETLIST" --pins u_slice1 fill_data fill_valid --factor 20 \
    "$TOP_PARASITICS/SS.spef" "$out/ports/SS.spef"; then
  flat ports top '^u_slice1 +fill_valid.* FAIL'
fi

# feed points of the drop run at bump sites: one M9 strap in five left, so
# that some pads cover none
if want bumps && bad bumps thin-straps --layer M9 --keep-every 5 "$TOP_FINAL_DEF" "$out/bumps/top.def"; then
  expect_fail bumps '^no feed point under the V.. bump' \
    checks top-power-sources TOP_FINAL_DEF="$out/bumps/top.def" TOP_POWER_SOURCES="$out/bumps/power.toml"
fi

# top's pins against its own layout: the first two signal pins at each other's places
if want pin-order && bad pin-order swap-pins "$TOP_FINAL_DEF" "$out/pin-order/top.def"; then
  expect_fail pin-order '^edge [a-z]+: .* FAIL$' \
    checks pin-order TOP_FINAL_DEF="$out/pin-order/top.def" PIN_ORDER_REFERENCE="$TOP_FINAL_DEF"
fi

# scan shift: the top's first scan flop with its scan enable tied low
if want scan && bad scan tie --pin SE "$TOP_FINAL_NETLIST" "$out/scan/pce_top.v"; then
  expect_fail scan '^SCAN FAIL chain [0-9]+:' \
    checks scan-shift SCAN_TOP="$out/scan/pce_top.v" SCAN_SLICE="$SLICE_FINAL_NETLIST" CHECKS_DIR="$out/scan"
fi

# four-state reset check: the frame port's valid loses its reset and is only ever set
if want xcheck && bad xcheck replace --pattern "^ *frm_valid <= 1'b0;\n" --replacement "" \
    --pattern "frm_valid <= load;" --replacement "if (load) frm_valid <= 1'b1;" \
    rtl/pce_frame_port.sv "$out/xcheck/pce_frame_port.sv"; then
  rtl=$(make -s -f Makefile -f <(echo 'bench-rtl: ; @echo $(BENCH_RTL)') bench-rtl \
    | sed "s#rtl/pce_frame_port.sv#$out/xcheck/pce_frame_port.sv#")
  expect_fail xcheck 'XCHECK FAIL frm_valid is' checks xcheck BENCH_RTL="$rtl" CHECKS_DIR="$out/xcheck"
fi

# slice boundary: one slice input tied off, past its port register
if want boundary && bad boundary tie --instance u_slice1 --pin frm_ready "$TOP_SYNTH_NETLIST" "$out/boundary/synth.v"; then
  expect_fail boundary '^FAIL u_slice1/frm_ready' checks slice-boundary TOP_SYNTH_NETLIST="$out/boundary/synth.v"
fi

# placed slice's floorplan: the last hash bank moved 30 um east
if want floorplan && bad floorplan move --instance 'u_finder.u_hash_banks.g_bank\[3\].u_bank.u_macro' --east-um 30 \
    "$SLICE_PLACED_DEF" "$out/floorplan/place.def"; then
  expect_fail floorplan '^FAIL: hash bank .*g_bank.\[3.\].* is not in the west half' \
    python3 scripts/check_floorplan.py "$out/floorplan/place.def"
fi

# routed slice's floorplan and chains: the same bank moved on the final layout
if want floorplan-final && bad floorplan-final move --instance 'u_finder.u_hash_banks.g_bank\[3\].u_bank.u_macro' \
    --east-um 30 "$SLICE_FINAL_DEF" "$out/floorplan-final/final.def"; then
  expect_fail floorplan-final '^FAIL: hash bank .*g_bank.\[3.\].* is not in the west half' \
    checks slice-final-check SLICE_FINAL_DEF="$out/floorplan-final/final.def"
fi

# Spare cells, on a layout that has them: a spare flop renamed out of the
# spares must be caught unchained, and the spare check must catch a
# register far from every cluster, a spare input cut from its tie net and a
# spare flop on ring_clk. A case named in SELFTEST_CASES with no such layout
# given counts as missed.
spares() {
  local name=$1 layout=$2
  want "$name" || return 1
  [ -n "$layout" ] && return 0
  if [ -n "${SELFTEST_CASES:-}" ]; then
    printf 'MISSED  %-16s no layout with spare cells given\n' "$name"
    missed+=("$name")
  fi
  return 1
}
if [ -z "${SPARES_PLACED_DEF:-}${SPARES_SLICE_DEF:-}" ] && [ -z "${SELFTEST_CASES:-}" ]; then
  echo "spare cells' cases not run: no layout with spare cells given"
fi

if spares floorplan-spares "${SPARES_PLACED_DEF:-}" && bad floorplan-spares rename --instance spare_03_flop0 \
    --to u_unchained "$SPARES_PLACED_DEF" "$out/floorplan-spares/place.def"; then
  expect_fail floorplan-spares '^FAIL: [0-9]+ scan flops are in no chain, such as u_unchained$' \
    python3 scripts/check_floorplan.py "$out/floorplan-spares/place.def"
fi

if spares spares-reach "${SPARES_SLICE_DEF:-}" && bad spares-reach move --instance 'u_ring.command\[0\]$_DFFE_PP_' \
    --east-um 150 "$SPARES_SLICE_DEF" "$out/spares-reach/slice.def"; then
  expect_fail spares-reach '^FAIL: [0-9]+ registers lie beyond .*, the farthest u_ring.command\[0\]\$_DFFE_PP_ at' \
    checks spare-cells SLICE_FINAL_DEF="$out/spares-reach/slice.def" CHECKS_DIR="$out/spares-reach"
fi

if spares spares-tie "${SPARES_SLICE_DEF:-}" && bad spares-tie reconnect --instance spare_05_nand2 --pin A \
    "$SPARES_SLICE_DEF" "$out/spares-tie/slice.def"; then
  expect_fail spares-tie '^FAIL: spare_05_nand2/A is on no net, not spare_05_lo$' \
    checks spare-cells SLICE_FINAL_DEF="$out/spares-tie/slice.def" CHECKS_DIR="$out/spares-tie"
fi

if spares spares-clock "${SPARES_SLICE_DEF:-}" && bad spares-clock reconnect --instance spare_05_flop0 --pin CLK \
    --net ring_clk "$SPARES_SLICE_DEF" "$out/spares-clock/slice.def"; then
  expect_fail spares-clock '^FAIL: spare_05_flop0/CLK is on ring_clk, which comes from port ring_clk, not clk$' \
    checks spare-cells SLICE_FINAL_DEF="$out/spares-clock/slice.def" CHECKS_DIR="$out/spares-clock"
fi

# A metal-only fix's top with its list of used spares: the first used spare
# flop's scan input back on its cluster's tie net, so that the flop leaves
# its chain. The spare check and the top's floorplan and scan check must
# each fail it.
used_flop=$(grep -s -m1 -E '^spare_[0-9]+_flop[0-9]+$' "${TOP_SPARES_USED:-/dev/null}")
used_tie=${used_flop%_flop*}_lo

used_case() {
  spares "$1" "${TOP_SPARES_USED:-}" || return 1
  [ -n "$used_flop" ] && return 0
  printf 'MISSED  %-16s no spare flop in %s\n' "$1" "$TOP_SPARES_USED"
  missed+=("$1")
  return 1
}

if used_case spares-used && bad spares-used reconnect --instance "$used_flop" --pin SI --net "$used_tie" \
    "$TOP_FINAL_DEF" "$out/spares-used/top.def"; then
  expect_fail spares-used "^FAIL: used spare flop $used_flop/SI is on the tie net $used_tie" \
    checks spare-cells TOP_FINAL_DEF="$out/spares-used/top.def" CHECKS_DIR="$out/spares-used"
fi

if used_case floorplan-used && bad floorplan-used reconnect --instance "$used_flop" --pin SI --net "$used_tie" \
    "$TOP_FINAL_DEF" "$out/floorplan-used/top.def"; then
  expect_fail floorplan-used "^FAIL: used spare flop $used_flop is in no chain" \
    checks top-final-check TOP_FINAL_DEF="$out/floorplan-used/top.def"
fi

# CI gates of the placed slice: scan_en held in the functional mode under a wrong name
if want gates && bad gates replace --pattern 'get_ports scan_en\]' --replacement 'get_ports scan_enable]' \
    constraints/pce_slice.func.sdc "$out/gates/pce_slice.func.sdc"; then
  for file in pce_clocks.sdc pce_slice.ports.sdc; do
    ln -sf "$(realpath constraints/$file)" "$out/gates/$file"
  done
  ln -sf "$(realpath "$SLICE_PLACED_DB")" "$out/gates/place.odb"
  expect_fail gates '^gate unmatched_constraints [1-9]' \
    env PCE_LEVEL=slice PCE_BUILD="$out/gates" PCE_SIGN_SDC="$out/gates/pce_slice.func.sdc" $PNR flow/ci_checks.tcl
fi

# equivalence of the slice: the first two flops' data inputs swapped
if want equiv && bad equiv pin-swap --pin D "$SLICE_FINAL_NETLIST" "$out/equiv/final.v"; then
  cp -r "$SLICE_STAGES" "$out/equiv/stages"
  python3 -c "import json; print('\n'.join(json.load(open('designs/pce_slice.json'))['files']))" > "$out/equiv/rtl.f"
  expect_fail equiv 'not proved equal \(exit 1\)' \
    tools/equiv.sh "$out/equiv" pce_slice "$out/equiv/rtl.f" "fakeram7_128x64 fakeregfile_128x64" "$out/equiv/final.v"
fi

# power table: release 1.0 beside itself, the slice's instances.tsv cut in
# the middle of a line; the runs are those whose final netlists the checks read
slice_run=$(dirname "$(dirname "$SLICE_FINAL_NETLIST")")
top_run=$(dirname "$(dirname "$TOP_FINAL_NETLIST")")
if want power && bad power truncate "$slice_run/power/instances.tsv" "$out/power/instances.tsv"; then
  mkdir -p "$out/power/slice/power"
  mv "$out/power/instances.tsv" "$out/power/slice/power/instances.tsv"
  ln -s "$(realpath "$slice_run/report.json")" "$out/power/slice/report.json"
  expect_fail power 'instances.tsv line [0-9]+: unfinished' \
    checks power-table POWER_SLICE_RUNS="$out/power/slice $slice_run" POWER_TOP_RUNS="$top_run $top_run" \
    POWER_SLICE_DEFS="$SLICE_FINAL_DEF $SLICE_FINAL_DEF" POWER_TOP_DEFS="$TOP_FINAL_DEF $TOP_FINAL_DEF" \
    POWER_TABLE="$out/power/power.rst"
fi

echo "$caught caught, ${#missed[@]} missed${missed:+: ${missed[*]}}"
[ ${#missed[@]} -eq 0 ]
