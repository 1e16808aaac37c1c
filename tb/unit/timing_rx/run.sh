#!/usr/bin/env bash
# Builds the timing_rx testbench and runs its cases. RTL_DIR points it at
# another copy of the RTL, BUILD_DIR moves the output, JOBS sets how many
# cases run at once, and CASES picks some of the cases.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
rtl=$(cd "${RTL_DIR:-rtl}" && pwd) || { echo "FAIL no RTL folder ${RTL_DIR:-rtl}"; echo "0 passed, 1 failed"; exit 1; }
out=${BUILD_DIR:-build/ut}/timing_rx
tb=$root/tb/unit/timing_rx
jobs=${JOBS:-2}
mkdir -p "$out/coverage"
out=$(cd "$out" && pwd)

all_cases="adopt move max_rate wrap lock errors reset registers link_delay"
cases=${CASES:-$all_cases}

for tool in verilator verilator_coverage timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

sources="$rtl/common/ocote_pkg.sv $rtl/common/code8b10b_pkg.sv $rtl/common/dec8b10b.sv
         $rtl/shell/timing_rx.sv"

# Build
rm -rf "$out/obj" "$out"/coverage/*.dat
if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps --coverage-line \
     -Wno-lint -Wno-style -j 2 --top-module tb_timing_rx -Mdir "$out/obj" \
     $sources "$root/tb/unit/lane_rx/tb_line_code.sv" "$tb/tb_timing_rx.sv" >"$out/build.log" 2>&1; then
  echo "FAIL build (log in $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Cases, each in its own process
run_case() {
  local name=$1
  timeout 300 "$out/obj/Vtb_timing_rx" +case="$name" +seed="${SEED:-1}" \
    +verilator+coverage+file+"$out/coverage/$name.dat" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}

for name in $cases; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_case "$name" &
done
wait

passed=0
failed=0
for name in $cases; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo 1)
  if [ "$status" -eq 0 ] && grep -qx "1 passed, 0 failed" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log in $out/$name.log)"
    grep -m 10 "FAIL\|time-out\|%Error" "$out/$name.log" | sed 's/^/  /'
  fi
done

# Line coverage of the unit's own files
if verilator_coverage --write-info "$out/coverage.info" "$out"/coverage/*.dat >"$out/coverage.log" 2>&1; then
  awk -v rtl="$rtl/" '
    /^SF:/ { file = substr($0, 4); keep = file == rtl "shell/timing_rx.sv" }
    keep && /^DA:/ { split(substr($0, 4), f, ","); total[file]++; if (f[2] > 0) hit[file]++ }
    END {
      for (file in total) {
        name = file; sub(".*/", "", name)
        printf "coverage %-20s %4d of %4d lines\n", name, hit[file], total[file]
        all += total[file]; got += hit[file]
      }
      if (all > 0) printf "coverage timing_rx total    %4d of %4d lines (%.1f%%)\n", got, all, 100 * got / all
    }' "$out/coverage.info" | sort
else
  echo "coverage data could not be read (log in $out/coverage.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
