#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_probes.sh : bench runs with the queue monitors bound in
# ----------------------------------------------------------------------------
# Usage: scripts/bench_probes.sh
# Sign-off's bench may not reach inside the design, so the monitors of
# tb/tsm_tb_probes.sv run in this build of the bench only.
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "PROBES FAIL: $1"
  exit 1
}

build=build/probes
mkdir -p "$build"
rm -f "$build/Vtsm_tb" "$build"/*.log

rtl_files=$(python3 scripts/design_files.py designs/tsm_top.json files) || fail "no RTL file list"
bench_files=$(python3 scripts/design_files.py designs/tsm_top.json bench) || fail "no bench file list"
plusargs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/tsm_top.json"))["bench"]["plusargs"]))') \
  || fail "no plusargs"
period=$(python3 -c 'import json; print(json.load(open("designs/tsm_top.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period"
models="sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv"

# ============================================================================
# Build
# ============================================================================
# shellcheck disable=SC2086
verilator --binary --timing --assert -j "${THREADS:-2}" -Wno-fatal --top-module tsm_tb -Itb +define+TSM_PROBES \
  -Mdir "$build" -o Vtsm_tb $models $rtl_files tb/tsm_tb_probes.sv $bench_files > "$build/build.log" 2>&1 \
  || fail "build failed, see $build/build.log"
[ -x "$build/Vtsm_tb" ] || fail "no bench binary"

# ============================================================================
# Runs
# ============================================================================
printf "%-20s %-6s %-8s %s\n" run result entries link_hold
failed=0
largest=-1
longest=-1
while read -r args; do
  [ -n "$args" ] || continue
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  timeout 60 "$build/Vtsm_tb" $args "+period_ns=$period" > "$log" 2>&1
  rc=$?
  last=$(grep -a -v "^- " "$log" | grep -a -v "^\s*$" | tail -n 1)
  entries=$(grep -a "^FIGURE write_buffer_max_entries " "$log" | awk '{print $3}')
  hold=$(grep -a "^FIGURE link_hold_max_cycles " "$log" | awk '{print $3}')
  result=pass
  if [ "$rc" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -a -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=FAIL
    failed=1
  fi
  if [ -z "$entries" ] || [ -z "$hold" ]; then
    result=FAIL
    failed=1
    entries=${entries:-none}
    hold=${hold:-none}
  else
    [ "$entries" -gt "$largest" ] && largest=$entries
    [ "$hold" -gt "$longest" ] && longest=$hold
  fi
  printf "%-20s %-6s %-8s %s\n" "$name" "$result" "$entries" "$hold"
done <<< "$plusargs"

[ "$failed" -eq 0 ] || fail "a run failed or printed no write buffer figure, see $build/run.*.log"
echo "PROBES PASS: at most $largest write buffer entries in use, longest link hold $longest cycles"
