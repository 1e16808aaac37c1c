#!/usr/bin/env bash
# Builds the spy buffer testbench and runs its cases. RTL_DIR points it at
# another copy of the RTL, BUILD_DIR moves the output, JOBS sets how many
# cases run at once, CASES picks some of the cases and SEED the random
# record lengths.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
rtl=$(cd "${RTL_DIR:-rtl}" 2>/dev/null && pwd) || { echo "FAIL no RTL folder ${RTL_DIR:-rtl}"; echo "0 passed, 1 failed"; exit 1; }
out=${BUILD_DIR:-build/ut}/spy_buffer
tb=$root/tb/unit/spy_buffer
jobs=${JOBS:-2}
mkdir -p "$out/coverage"
out=$(cd "$out" && pwd)

# pointer_wrap writes the whole 32 MiB and takes about 3 minutes, so it
# starts first and runs beside the others
all_cases="pointer_wrap init registers records record_overflow lane_rate lane_overrun flush_timer
           readout readout_tag_count sdram_load source_switch counters reset_sdram reset_eng reset_exp
           reset_eth"
cases=${CASES:-$all_cases}

for tool in verilator verilator_coverage timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

sources="$rtl/common/sync_bits.sv $rtl/common/async_fifo.sv $rtl/common/sdp_ram.sv
         $rtl/shell/spy_buffer.sv $rtl/shell/spy_control.sv $rtl/shell/spy_record_input.sv
         $rtl/shell/spy_lane_input.sv $rtl/shell/sdram_controller.sv"
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Build
rm -rf "$out/obj" "$out"/coverage/*.dat
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps --coverage-line --no-sched-zero-delay \
     -Wno-lint -Wno-style -j 2 --top-module tb_spy_buffer -Mdir "$out/obj" -I"$tb" \
     $sources "$tb/sdram_model.sv" "$tb/tb_spy_buffer.sv" >"$out/build.log" 2>&1; then
  echo "FAIL build (log in $out/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi

# Cases, each in its own process
run_case() {
  local name=$1
  timeout 400 "$out/obj/Vtb_spy_buffer" +case="$name" +seed="${SEED:-1}" \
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
    /^SF:/ { file = substr($0, 4); keep = index(file, rtl "shell/spy_") == 1 || index(file, rtl "shell/sdram_") == 1 }
    keep && /^DA:/ { split(substr($0, 4), f, ","); total[file]++; if (f[2] > 0) hit[file]++ }
    END {
      for (file in total) {
        name = file; sub(".*/", "", name)
        printf "coverage %-22s %4d of %4d lines\n", name, hit[file], total[file]
        all += total[file]; got += hit[file]
      }
      if (all > 0) printf "coverage spy_buffer total %4d of %4d lines (%.1f%%)\n", got, all, 100 * got / all
    }' "$out/coverage.info" | sort
else
  echo "coverage data could not be read (log in $out/coverage.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
