#!/usr/bin/env bash
# Lint and self-checks of the common cells. Exits non-zero on any failure.
# COMMON_RTL points the checks at another copy of rtl/common, BUILD_DIR moves
# the build tree.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${COMMON_RTL:-$root/rtl/common}
out=${BUILD_DIR:-$root/build}/unit/common
tb=$root/tb/unit/common
mkdir -p "$out"

passed=0
failed=0
failures=()

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    failures+=("$1")
    echo "FAIL $1 (log in $out/$1.log)"
  fi
}

for tool in verilator yosys; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL $tool not found"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

cells="sync_bits sdp_ram tdp_ram async_fifo handshake_word enc8b10b dec8b10b crc16_ccitt"
sources=""
for file in ocote_pkg code8b10b_pkg $cells; do
  sources="$sources $rtl/$file.sv"
done

# Lint and parse
for cell in $cells; do
  verilator --lint-only -Wall --top-module "$cell" $sources >"$out/lint_$cell.log" 2>&1
  record "lint_$cell" $?
  yosys -q -p "read_slang --top $cell $sources; hierarchy -top $cell; proc" >"$out/parse_$cell.log" 2>&1
  record "parse_$cell" $?
done

# Self-checks: name, top, extra options
run_tb() {
  local name=$1 top=$2
  shift 2
  rm -rf "$out/obj_$name"
  if timeout 900 verilator --binary --timing --no-sched-zero-delay --timescale 1ns/1ps \
       -Wno-lint -Wno-style -j 2 --top-module "$top" -Mdir "$out/obj_$name" "$@" \
       $sources "$tb/$top.sv" >"$out/$name.log" 2>&1; then
    timeout 900 "$out/obj_$name/V$top" +seed=7 >>"$out/$name.log" 2>&1
    record "$name" $?
  else
    record "$name" 1
  fi
  grep -h "^tb_" "$out/$name.log" || true
}

run_tb fifo_depth16_slow_read  tb_async_fifo -GDEPTH_LOG2=4 -GWR_HALF=4.0 -GRD_HALF=5.55
run_tb fifo_depth16_slow_write tb_async_fifo -GDEPTH_LOG2=4 -GWR_HALF=5.55 -GRD_HALF=4.0
run_tb fifo_lane_size          tb_async_fifo -GDEPTH_LOG2=9 -GWIDTH=34 -GWR_HALF=4.0 -GRD_HALF=4.013 -GCYCLES=100000
run_tb code8b10b               tb_code8b10b
run_tb crc16                   tb_crc16
run_tb handshake_word          tb_handshake_word
run_tb ram                     tb_ram

echo "common cells: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
