#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

simulator=verilator
selected=()
for argument in "$@"; do
  case "$argument" in
    --simulator) simulator=project ;;
    *) selected+=("$argument") ;;
  esac
done

# RTL_DIR can name another copy of the RTL, such as a deliberately broken one
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
design_json=${DESIGN_JSON:-design.json}
period_ns=6.25
build=${BENCH_BUILD:-build/tb}
mkdir -p "$build/logs"

if [ -z "${PDK_ROOT:-}" ]; then
  echo "PDK_ROOT is not set" >&2
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# source list
files=$build/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  # kit cells that the RTL instantiates (the clock gate), as a library
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v"
  echo "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for source in "$rtl_dir"/*.v; do
    echo "$source"
  done
  echo "$tb_dir/tdm_model.sv"
  echo "$tb_dir/tdm_tb.sv"
} > "$files"
while read -r line; do
  case "$line" in
    +*|-v) ;;
    *) [ -e "$line" ] || { echo "missing source $line" >&2; exit 1; } ;;
  esac
done < "$files"

# run list, from the sign-off configuration when it has one
runs=()
if [ ${#selected[@]} -gt 0 ]; then
  for name in "${selected[@]}"; do
    runs+=("$(echo "$name" | sed 's/^\([^+]\)/+\1/; s/,/ +/g')")
  done
elif [ -f "$design_json" ]; then
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json; [print(p) for p in json.load(open("'"$design_json"'"))["bench"]["plusargs"]]')
else
  runs=("+test=workload" "+test=interchange" "+test=conflict" "+test=core_reset" "+test=fab_reset"
        "+test=align" "+test=ratios" "+test=pages" "+test=regs" "+test=random +seed=1" "+test=random +seed=2")
fi

# build
if [ "$simulator" = verilator ]; then
  echo "building the bench in $build/obj"
  if ! verilator --binary --timing -Wno-fatal --top-module tdm_tb --timescale 1ns/1ps \
      --Mdir "$build/obj" -o tdm_tb -j 4 -f "$files" > "$build/build.log" 2>&1; then
    tail -n 30 "$build/build.log"
    echo "bench build failed, see $build/build.log"
    exit 1
  fi
# the project simulator's command line, which takes -f FILE and plusargs, comes from the tools include
elif [ -z "${BENCH_SIMULATOR:-}" ]; then
  echo "BENCH_SIMULATOR is not set" >&2
  exit 1
fi

# runs
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    timeout 300 "$build/obj/tdm_tb" $plusargs +period_ns=$period_ns > "$log" 2>&1
  else
    timeout 900 $BENCH_SIMULATOR -f "$files" $plusargs +period_ns=$period_ns > "$log" 2>&1
  fi
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  # the simulator's own closing report starts with "- "
  last=$(grep -v -e '^[[:space:]]*$' -e '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    verdict=FAIL
  else
    verdict=pass
  fi
  printf '%-24s %7.2f s  %-4s  %s\n' "$name" "$seconds" "$verdict" "$last"
done
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
