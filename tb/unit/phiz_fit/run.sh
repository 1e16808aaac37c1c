#!/usr/bin/env bash
# Builds the phiz_fit testbench and runs its cases. RTL_DIR points it at
# another copy of the RTL, BUILD_DIR moves the output, JOBS sets how many
# cases run at once, CASES picks some of the cases and SEED sets the stimulus.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
rtl=$(cd "${RTL_DIR:-rtl}" && pwd) || { echo "FAIL no RTL folder ${RTL_DIR:-rtl}"; echo "0 passed, 1 failed"; exit 1; }
out=${BUILD_DIR:-build/ut}/phiz_fit
tb=$root/tb/unit/phiz_fit
shared=$root/tb/unit/circle_fit
jobs=${JOBS:-2}
mkdir -p "$out/coverage"
out=$(cd "$out" && pwd)

all_cases="single back_to_back stalls directed intake_full drift_table reset throughput"
cases=${CASES:-$all_cases}

for tool in verilator verilator_coverage python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Drift table and the extra vectors from the model
if ! python3 model/tools/gen_drift_table.py "$out/cases" >"$out/cases.log" 2>&1 ||
   ! python3 "$shared/fit_cases.py" "$out/cases" >>"$out/cases.log" 2>&1; then
  echo "FAIL vector generators (log in $out/cases.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

sources="$rtl/common/ocote_pkg.sv $(ls "$rtl"/core/phiz_*.sv 2>/dev/null)"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing source $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build
rm -rf "$out/obj" "$out"/coverage/*.dat
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps --coverage-line \
     -Wno-lint -Wno-style -j 2 --top-module tb_phiz_fit -Mdir "$out/obj" \
     -GDRIFT_TABLE_FILE="\"$out/cases/drift_table.hex\"" \
     -I"$tb" -I"$shared" $sources "$tb/tb_phiz_fit.sv" >"$out/build.log" 2>&1; then
  echo "FAIL build (log in $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Cases, each in its own process
run_case() {
  local name=$1
  timeout 600 "$out/obj/Vtb_phiz_fit" +case="$name" +seed="${SEED:-1}" \
    +vectors="$root/tests/cases" +extra="$out/cases" \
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
    grep -m 10 "FAIL\|%Error" "$out/$name.log" | sed 's/^/  /'
  fi
  grep "^tb_phiz_fit [a-z_]*: " "$out/$name.log" | sed 's/^/  /'
done

# Line coverage of the unit's own files
if verilator_coverage --write-info "$out/coverage.info" "$out"/coverage/*.dat >"$out/coverage.log" 2>&1; then
  awk -v rtl="$rtl/" '
    /^SF:/ { file = substr($0, 4); keep = index(file, rtl "core/phiz_") == 1 }
    keep && /^DA:/ { split(substr($0, 4), f, ","); total[file]++; if (f[2] > 0) hit[file]++ }
    END {
      for (file in total) {
        name = file; sub(".*/", "", name)
        printf "coverage %-20s %4d of %4d lines\n", name, hit[file], total[file]
        all += total[file]; got += hit[file]
      }
      if (all > 0) printf "coverage phiz_fit total %4d of %4d lines (%.1f%%)\n", got, all, 100 * got / all
    }' "$out/coverage.info" | sort
else
  echo "coverage data could not be read (log in $out/coverage.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
