#!/bin/sh
# Staging and fill router unit tests in Verilator: run_port_benches.sh staging [SKID_DEPTH] | router [ROUTER_SOURCE]
set -e

bench=$1
repo=$(cd "$(dirname "$0")/../.." && pwd)
common="$repo/rtl/pce_check_enable.sv $repo/rtl/pce_clock_gate.sv $repo/tb/cells/ICGx1_ASAP7_75t_R.v $repo/rtl/pce_slice_port.sv"

case $bench in
  staging)
    depth=${2:-5}
    out=$repo/build/unit/staging_$depth
    mkdir -p "$out"
    verilator --binary --timing --assert --build-jobs 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module pce_staging_tb -GSKID_DEPTH="$depth" -Mdir "$out/verilator" -o staging_sim \
      $common "$repo/rtl/pce_sram_sp_256x128.sv" "$repo/rtl/macros/fakeram_256x128.sv" \
      "$repo/rtl/pce_staging.sv" "$repo/tb/unit/pce_staging_tb.sv" > "$out/verilator_build.log" 2>&1
    "$out/verilator/staging_sim"
    ;;
  router)
    source=${2:-$repo/rtl/pce_fill_router.sv}
    out=$repo/build/unit/router_$(basename "$source" .sv)
    mkdir -p "$out"
    verilator --binary --timing --assert --build-jobs 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module pce_fill_router_tb -Mdir "$out/verilator" -o router_sim \
      $common "$source" "$repo/tb/unit/pce_fill_router_tb.sv" > "$out/verilator_build.log" 2>&1
    "$out/verilator/router_sim"
    ;;
  *)
    echo "usage: run_port_benches.sh staging [SKID_DEPTH] | router [ROUTER_SOURCE]" >&2
    exit 2
    ;;
esac
