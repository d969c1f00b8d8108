#!/bin/bash
set -u

if [ $# -lt 3 ]; then
  echo "usage: $0 SOURCE NAME pass|ERROR_PATTERN [CONSTANT=VALUE ...]"
  exit 2
fi
source=$1
name=$2
expect=$3
shift 3
build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

if ! command -v rumur > /dev/null; then
  echo "$name: FAIL, rumur is not installed (apt-get install rumur)"
  exit 1
fi

# SIZE AND RULE SETTINGS
mkdir -p "$build"
cp "$source" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$build/$name.m"; then
    echo "$name: FAIL, $source has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$build/$name.m"
done

# GENERATE AND COMPILE
rumur --threads "$threads" --deadlock-detection stuttering \
  --output "$build/$name.c" "$build/$name.m" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# RUN
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\s*\([0-9]*\) states, .*/\1/p' "$build/$name.log")
found=$(sed -n '/error trace for the error:/{n;n;s/^\s*//;p;q}' "$build/$name.log")
if [ -z "$found" ]; then
  found=$(grep -m1 -o 'cover "[^"]*" not hit' "$build/$name.log")
fi

if [ $status -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, ${found:-exit status $status} (log in $build/$name.log)"
  exit 1
fi
# With several threads the checker can report any of the errors that a
# variant has, so the expected error is an extended regular expression.
if [ $status -ne 0 ] && [[ "$found" =~ $expect ]]; then
  echo "$name: counterexample as expected, $found, $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected /$expect/ but got ${found:-exit status $status} (log in $build/$name.log)"
exit 1
