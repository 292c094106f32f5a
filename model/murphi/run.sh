#!/bin/sh
# usage: run.sh BUILD_DIR NAME SOURCE EXPECT [SED_EXPRESSION ...]
# EXPECT is pass or fail; each sed expression must change the source.
set -u
build=$1
name=$2
source=$3
expect=$4
shift 4

mkdir -p "$build"
model="$build/$name.m"
cp "$source" "$model"
for expression in "$@"; do
  sed "$expression" "$model" > "$model.next"
  if cmp -s "$model" "$model.next"; then
    echo "$name: FAIL (sed expression '$expression' changed nothing)"
    exit 1
  fi
  mv "$model.next" "$model"
done

rumur --threads 4 --pack-state off --colour off --output "$build/$name.c" "$model" || { echo "$name: FAIL (rumur)"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { echo "$name: FAIL (compile)"; exit 1; }

start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL (time-out after 300 s)"
  exit 1
fi
if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  verdict=pass
elif [ $status -ne 0 ] && grep -q "error(s) found" "$build/$name.log"; then
  verdict=fail
else
  echo "$name: FAIL (verifier exit $status, no verdict in $build/$name.log)"
  exit 1
fi

reason=$(grep -m 1 -E "failed|Assertion|deadlock|undefined" "$build/$name.log" | sed 's/^[[:space:]]*//')
echo "$name: $verdict, $states states, $seconds s${reason:+, $reason}"
[ "$verdict" = "$expect" ]
