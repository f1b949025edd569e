#!/bin/sh
# ============================================================================
# run_model.sh
# Build and check one scenario of a Murphi model
# ============================================================================
#
# usage: run_model.sh build|check messages|pipeline SCENARIO BUG EXPECT BUILD_DIR THREADS TIMEOUT

set -u

action=$1
model=$2
scenario=$3
bug=$4
expect=$5
build_dir=$6
threads=$7
time_limit=$8

source_file=$(dirname "$0")/mfs_$model.m
name=${model}_${scenario}_${bug}
variant=$build_dir/$name.m
log=$build_dir/$name.log

# A state that only stutters is a deadlock in the cycle model, whose clock is
# always enabled. The message model has no clock, so a stuck state is enough.
case $model in
  messages) deadlock=stuck ;;
  pipeline) deadlock=stuttering ;;
  *)        echo "model $name: FAIL, unknown model"; exit 1 ;;
esac

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model $name: FAIL, $tool not found"
    exit 1
  fi
done

# scenario and seeded bug
mkdir -p "$build_dir"
sed -e "s/^\(  SCENARIO  *: \)SCENARIO_[A-Z_]*;/\1$scenario;/" \
    -e "s/^\(  SEEDED_BUG  *: \)BUG_NONE;/\1$bug;/" \
    "$source_file" > "$variant.new"
if ! grep -q "^  SCENARIO  *: $scenario;" "$variant.new" \
   || ! grep -q "^  SEEDED_BUG  *: $bug;" "$variant.new"; then
  echo "model $name: FAIL, scenario or bug line not found in $source_file"
  exit 1
fi

# generate and compile, unless the checker is built from this exact variant
if [ -x "$build_dir/$name" ] && cmp -s "$variant.new" "$variant"; then
  rm -f "$variant.new"
else
  mv "$variant.new" "$variant"
  rm -f "$build_dir/$name"
  if ! rumur --quiet --threads "$threads" --pack-state off --deadlock-detection $deadlock \
         --output "$build_dir/$name.c" "$variant" > "$log" 2>&1; then
    echo "model $name: FAIL, rumur could not generate the checker (see $log)"
    exit 1
  fi
  if ! gcc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1; then
    echo "model $name: FAIL, checker did not compile (see $log)"
    exit 1
  fi
fi
if [ "$action" = build ]; then
  exit 0
fi

start=$(date +%s)
timeout "$time_limit" "$build_dir/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)
found=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')

# verdict
if [ $status -eq 124 ]; then
  echo "model $name: FAIL, time limit of $time_limit s reached"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "model $name: pass, $explored, $seconds s"
    exit 0
  fi
  echo "model $name: FAIL, $found (see $log)"
  exit 1
fi
# EXPECT names the failures a seeded bug may give, joined by + with
# underscores for spaces. With several threads the first violation found can
# differ from run to run, so a bug that breaks two checks lists both.
wanted=$(echo "$expect" | tr '_+' ' \n')
if [ $status -eq 1 ] && echo "$found" | grep -q -e "$wanted"; then
  echo "model $name: caught, $found, $seconds s"
  exit 0
fi
echo "model $name: FAIL, expected \"$(echo "$wanted" | paste -s -d '|')\", got \"$found\" with status $status (see $log)"
exit 1
