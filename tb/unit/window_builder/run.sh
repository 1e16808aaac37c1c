#!/usr/bin/env bash
# Builds the window_builder testbench and runs its cases. RTL_DIR points it at
# another copy of the RTL, BUILD_DIR moves the output, JOBS sets how many
# cases run at once, and CASES picks some of the cases.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
rtl=$(cd "${RTL_DIR:-rtl}" && pwd) || { echo "FAIL no RTL folder ${RTL_DIR:-rtl}"; echo "0 passed, 1 failed"; exit 1; }
out=${BUILD_DIR:-build/ut}/window_builder
tb=$root/tb/unit/window_builder
jobs=${JOBS:-2}
mkdir -p "$out/coverage"
out=$(cd "$out" && pwd)

all_cases="registers hold future_drop geometry table_miss window_edges overlap close_in_band untrained
           collect_limit busy_lane late_open late_hits wb_hold events_lost table_write flush reset
           ingest_stop reopen counters full_rate line_rate"
cases=${CASES:-$all_cases}

for tool in verilator verilator_coverage python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Geometry tables from the generator
if ! python3 model/tools/gen_geometry.py "$out/tables" >"$out/tables.log" 2>&1; then
  echo "FAIL geometry generator (log in $out/tables.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

sources=$(ls "$rtl"/shell/window_*.sv "$rtl"/shell/geometry_*.sv 2>/dev/null)
if [ -z "$sources" ]; then
  echo "FAIL no window builder sources in $rtl/shell"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build
rm -rf "$out/obj" "$out"/coverage/*.dat
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps --coverage-line --no-sched-zero-delay \
     -Wno-lint -Wno-style -j 2 --output-split 20000 --top-module tb_window_builder -Mdir "$out/obj" \
     -GTABLE_FILE="\"$out/tables/geometry_table.hex\"" -GBASE_FILE="\"$out/tables/geometry_base.hex\"" \
     -I"$tb" $sources "$tb/tb_window_builder.sv" >"$out/build.log" 2>&1; then
  echo "FAIL build (log in $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Cases, each in its own process
run_case() {
  local name=$1
  timeout 300 "$out/obj/Vtb_window_builder" +case="$name" +seed="${SEED:-1}" \
    +verilator+coverage+file+"$out/coverage/$name.dat" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}

rm -f "$out"/*.status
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
    /^SF:/ { file = substr($0, 4); keep = index(file, rtl "shell/window_") == 1 || index(file, rtl "shell/geometry_") == 1 }
    keep && /^DA:/ { split(substr($0, 4), f, ","); total[file]++; if (f[2] > 0) hit[file]++ }
    END {
      for (file in total) {
        name = file; sub(".*/", "", name)
        printf "coverage %-22s %4d of %4d lines\n", name, hit[file], total[file]
        all += total[file]; got += hit[file]
      }
      if (all > 0) printf "coverage window_builder total %4d of %4d lines (%.1f%%)\n", got, all, 100 * got / all
    }' "$out/coverage.info" | sort
else
  echo "coverage data could not be read (log in $out/coverage.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
