#!/usr/bin/env bash
# Builds the engine testbench and runs its cases. RTL_DIR points it at
# another copy of the RTL, BUILD_DIR moves the output, JOBS sets how many
# cases run at once, CASES picks some of the cases and SEED sets the stimulus.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
rtl=$(cd "${RTL_DIR:-rtl}" && pwd) || { echo "FAIL no RTL folder ${RTL_DIR:-rtl}"; echo "0 passed, 1 failed"; exit 1; }
out=${BUILD_DIR:-build/ut}/engine
tb=$root/tb/unit/engine
jobs=${JOBS:-2}
mkdir -p "$out/coverage"
out=$(cd "$out" && pwd)

all_cases="rated_single rated_stream stalls throughput edges no_candidates track_limit page_full shared aborts abort_sweep reset_eng busy_reset"
cases=${CASES:-$all_cases}

for tool in verilator verilator_coverage python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Drift table and the cases from the model
rm -rf "$out/cases"
if ! python3 model/tools/gen_drift_table.py "$out/cases" >"$out/cases.log" 2>&1 ||
   ! python3 "$tb/engine_cases.py" "$out/cases" --seed "${SEED:-1}" >>"$out/cases.log" 2>&1; then
  echo "FAIL case generator (log in $out/cases.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

for file in "$rtl/common/ocote_pkg.sv" "$rtl/core/engine.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing source $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build. The engine's submodules are found by name in the RTL folders, so the
# list follows the RTL as it is split or merged.
rm -rf "$out/obj" "$out"/coverage/*.dat "$out"/*.status
if ! timeout 1200 verilator --binary --timing --timescale 1ns/1ps --coverage-line \
     -Wno-lint -Wno-style -Wno-ZERODLY -j 2 --top-module tb_engine -Mdir "$out/obj" \
     -GDRIFT_TABLE_FILE="\"$out/cases/drift_table.hex\"" \
     -y "$rtl/core" -y "$rtl/common" \
     "$rtl/common/ocote_pkg.sv" "$tb/tb_engine.sv" >"$out/build.log" 2>&1; then
  echo "FAIL build (log in $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Cases, each in its own process
run_case() {
  local name=$1
  timeout 900 "$out/obj/Vtb_engine" +case="$name" +cases="$out/cases" +seed="${SEED:-1}" \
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
    [ "$status" -eq 124 ] && echo "  time-out" >>"$out/$name.log"
    echo "FAIL $name (log in $out/$name.log)"
    grep -m 8 "FAIL\|time-out\|%Error" "$out/$name.log" | sed 's/^/  /'
  fi
  grep "cycles from close\|results every\|budget\|aborts: [0-9]" "$out/$name.log" | sed 's/^[0-9.]* ns cycle [0-9]* /  /'
done

# Line coverage of the engine's files
if verilator_coverage --write-info "$out/coverage.info" "$out"/coverage/*.dat >"$out/coverage.log" 2>&1; then
  awk -v rtl="$rtl/" '
    /^SF:/ {
      file = substr($0, 4)
      keep = index(file, rtl "core/engine") == 1 || file == rtl "core/finder.sv" ||
             file == rtl "core/occupancy_map.sv" || file == rtl "core/hit_buffer.sv"
    }
    keep && /^DA:/ { split(substr($0, 4), f, ","); total[file]++; if (f[2] > 0) hit[file]++ }
    END {
      for (file in total) {
        name = file; sub(".*/", "", name)
        printf "coverage %-20s %4d of %4d lines\n", name, hit[file], total[file]
        all += total[file]; got += hit[file]
      }
      if (all > 0) printf "coverage engine total        %4d of %4d lines (%.1f%%)\n", got, all, 100 * got / all
    }' "$out/coverage.info" | sort
else
  echo "coverage data could not be read (log in $out/coverage.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
