#!/bin/sh
# ---------------------------------------------------------------------------
# throughput_faults.sh: bound bench checks on faulty RTL
# ---------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/bench_targets_faults}

# Each fault, patched into a copy of rtl/, must fail the workload run on the
# assertion named after it
status=0
for fault in reducer_extra_stage:a_reducer merge_bubble:a_merge_rate finish_challenge_stray:a_finish_challenge; do
  name=${fault%%:*}
  check=${fault#*:}
  rm -rf "${build:?}/$name"
  mkdir -p "$build/$name"
  cp -r "$root/rtl" "$build/$name/rtl"
  (cd "$build/$name" && patch -s -p1 < "$root/tests/cases/$name.patch")

  if RTL="$build/$name/rtl" BUILD="$build/$name" TESTS=workload \
       "$root/tb/targets.sh" > "$build/$name/targets.out" 2>&1; then
    echo "MISSED $name: the workload run passed"
    status=1
  elif grep -q "$check" "$build/$name/test=workload.log"; then
    echo "CAUGHT $name"
    grep -h -m 1 "$check" "$build/$name/test=workload.log"
  else
    echo "MISSED $name: the workload run failed without $check"
    tail -n 20 "$build/$name/targets.out"
    status=1
  fi
done
exit $status
