#!/usr/bin/env bash
# Builds the record_merger testbench and runs its cases. RTL_DIR points it at
# another copy of the RTL, BUILD_DIR moves the output, JOBS sets how many
# cases run at once, and CASES picks some of the cases.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
rtl=$(cd "${RTL_DIR:-rtl}" && pwd) || { echo "FAIL no RTL folder ${RTL_DIR:-rtl}"; echo "0 passed, 1 failed"; exit 1; }
out=${BUILD_DIR:-build/ut}/record_merger
tb=$root/tb/unit/record_merger
jobs=${JOBS:-3}
mkdir -p "$out/coverage"
out=$(cd "$out" && pwd)

all_cases="registers normal_a normal_b full_rate order_mix deadline_lone t12_reject t13_accept accept_edge
           t14_behind t15_no_early t7_result_first late_result d2_abort_race abort_queue backpressure
           decision_a decision_b decision_fail store_full clock_loss clock_loss_modes flush_exp eng_reset protocol
           counter_wrap t16_overflow"
cases=${CASES:-$all_cases}

for tool in verilator verilator_coverage python3 timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# The decision vectors must match their generator
if ! python3 "$tb/make_decision_vectors.py" "$out/vectors" >"$out/vectors.log" 2>&1; then
  echo "FAIL decision vector generator (log in $out/vectors.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
for name in a b fail; do
  if ! cmp -s "$out/vectors/ut_merger_decision_$name.txt" "tests/cases/ut_merger_decision_$name.txt"; then
    echo "FAIL tests/cases/ut_merger_decision_$name.txt differs from its generator"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

sources="$rtl/common/ocote_pkg.sv $rtl/common/sync_bits.sv $rtl/common/sdp_ram.sv $rtl/common/crc16_ccitt.sv
         $rtl/shell/merger_regs.sv $rtl/shell/merger_decision.sv $rtl/shell/merger_emitter.sv
         $rtl/shell/record_merger.sv"

# Build. Verilator inlines the bench's tasks into one coroutine of about
# 5 MB of C++, which takes minutes to compile at -Os, so the C++ is built
# without optimization.
rm -rf "$out/obj" "$out"/coverage/*.dat "$out"/*.status
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps --coverage-line \
     -Wno-lint -Wno-style -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module tb_record_merger -Mdir "$out/obj" -I"$tb" \
     $sources "$tb/tb_record_merger.sv" >"$out/build.log" 2>&1; then
  echo "FAIL build (log in $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Cases, each in its own process
run_case() {
  local name=$1
  timeout 300 "$out/obj/Vtb_record_merger" +case="$name" +seed="${SEED:-1}" +vectors="$root/tests/cases" \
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
    grep -m 10 "FAIL\|time-out\|%Error" "$out/$name.log" | sed 's/^/  /'
  fi
done

# Line coverage of the unit's own files
if verilator_coverage --write-info "$out/coverage.info" "$out"/coverage/*.dat >"$out/coverage.log" 2>&1; then
  awk -v rtl="$rtl/" '
    /^SF:/ {
      file = substr($0, 4)
      keep = file == rtl "shell/record_merger.sv" || file == rtl "shell/merger_regs.sv" ||
             file == rtl "shell/merger_decision.sv" || file == rtl "shell/merger_emitter.sv"
    }
    keep && /^DA:/ { split(substr($0, 4), f, ","); total[file]++; if (f[2] > 0) hit[file]++ }
    END {
      for (file in total) {
        name = file; sub(".*/", "", name)
        printf "coverage %-20s %4d of %4d lines\n", name, hit[file], total[file]
        all += total[file]; got += hit[file]
      }
      if (all > 0) printf "coverage record_merger total   %4d of %4d lines (%.1f%%)\n", got, all, 100 * got / all
    }' "$out/coverage.info" | sort
else
  echo "coverage data could not be read (log in $out/coverage.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
