#!/bin/sh
# Check the message and pipeline models with rumur
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
mkdir -p "$build"

if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur not found (Debian package rumur)"
  exit 1
fi

failed=0

# Generate, compile and run one model. The verifier stops at the first
# error, invariant or deadlock and exits non-zero, and a run over five
# minutes counts as a failure.
check() {
  name=$1
  source=$2
  rumur --threads 4 --deadlock-detection stuck --colour off \
    --output "$build/$name.c" "$source"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
  start=$(date +%s)
  status=0
  timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$build/$name.log")
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS $name ($states states, $seconds s)"
  elif [ "$status" -eq 124 ]; then
    echo "FAIL $name ran over five minutes, see $build/$name.log"
    failed=1
  else
    echo "FAIL $name, see $build/$name.log"
    grep -E 'failed|Assertion|error|deadlock' "$build/$name.log" | head -5
    failed=1
  fi
}

# Copy a model with other sizes, failing on a constant that is missing
resize() {
  source=$1
  target=$2
  shift 2
  cp "$source" "$target"
  for change in "$@"; do
    name=${change%%=*}
    value=${change#*=}
    grep -q "^  $name: " "$target" || { echo "FAIL $name not in $source"; exit 1; }
    sed -i -e "s/^  $name: .*;/  $name: $value;/" "$target"
  done
}

# Message model at three sizes
check messages "$root/model/messages.m"

resize "$root/model/messages.m" "$build/messages_one_way.m" WAY_COUNT=1
check messages_one_way "$build/messages_one_way.m"

resize "$root/model/messages.m" "$build/messages_one_order.m" \
  KEY_COUNT=1 SEQUENCE_COUNT=4 PARK_ENTRIES=3 REPORTS_IN_FLIGHT=3
check messages_one_order "$build/messages_one_order.m"

# Pipeline model, and the same with one history entry less, which must
# show a stale entry at U0
check pipeline "$root/model/pipeline.m"

history=$(sed -n 's/^  HISTORY: \([0-9]*\);/\1/p' "$root/model/pipeline.m")
resize "$root/model/pipeline.m" "$build/pipeline_short_history.m" \
  HISTORY=$((history - 1))
rumur --threads 4 --deadlock-detection stuck --colour off \
  --output "$build/pipeline_short_history.c" "$build/pipeline_short_history.m"
cc -O2 -mcx16 -o "$build/pipeline_short_history" \
  "$build/pipeline_short_history.c" -lpthread
timeout 300 "$build/pipeline_short_history" \
  > "$build/pipeline_short_history.log" 2>&1 || true
if grep -q 'U0 sees a stale' "$build/pipeline_short_history.log"; then
  echo "PASS pipeline_short_history (HISTORY $((history - 1)) shows a stale entry)"
else
  echo "FAIL pipeline_short_history, HISTORY $((history - 1)) was enough"
  failed=1
fi

exit $failed
