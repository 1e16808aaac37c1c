#!/bin/sh
# Check one configuration of a model: run.sh MODEL NAME [CONST=VALUE ...]
# With EXPECT=error the run passes only if the verifier reports an error.
set -u

model=$1
name=$2
shift 2
out=${BUILD_DIR:-../build/protocol}
limit=${LIMIT:-300}
threads=${THREADS:-2}

for tool in ${RUMUR:-rumur} ${CC:-cc} timeout; do
  command -v "$tool" >/dev/null || { echo "$name: $tool not found" >&2; exit 2; }
done
[ -f "$model.m" ] || { echo "$name: no model $model.m" >&2; exit 2; }
mkdir -p "$out"

# constants are overridden on a copy, so the sources stay as checked in
cp "$model.m" "$out/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key: " "$out/$name.m" || { echo "$name: no constant $key" >&2; exit 2; }
  sed -i "s/^\(  $key:\) *-\{0,1\}[0-9]*;/\1 $value;/" "$out/$name.m"
done

${RUMUR:-rumur} --threads "$threads" --deadlock-detection off \
  "$out/$name.m" -o "$out/$name.c" > "$out/$name.gen.log" 2>&1 \
  || { cat "$out/$name.gen.log" >&2; exit 2; }
${CC:-cc} ${CFLAGS:--O2 -mcx16} -o "$out/$name" "$out/$name.c" -lpthread \
  || exit 2

start=$(date +%s)
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)
first=$(grep -m1 -A2 'error trace for' "$out/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
[ -n "$first" ] || first=$(grep -m1 'not hit' "$out/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  result="time-out after ${limit} s"
elif [ "$status" -eq 0 ]; then
  result="no error"
else
  result="error: $first"
fi
echo "$name | $* | $states | ${seconds} s | $result" | tee -a "$out/results.txt"

if [ "${EXPECT:-pass}" = error ]; then
  [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q 'error trace for' "$out/$name.log"
else
  [ "$status" -eq 0 ]
fi
