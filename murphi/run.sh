#!/bin/sh
# ============================================================================
# run.sh  Check the Murphi models and their planted faults
# ============================================================================

set -eu

models=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-build/murphi}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"
command -v rumur >/dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }

failures=0

# ----------------------------------------------------------------------------
# Build and run one variant
# ----------------------------------------------------------------------------
# variant NAME MODEL DEADLOCK PLANT ENTRIES STORES
# Writes $out/NAME.m with the plant and sizes set, then $out/NAME.log.

variant() {
  name=$1
  model=$2
  deadlock=$3
  plant=$4
  entries=$5
  stores=$6

  sed -e "s/^\(  PLANT *: \)0;/\1$plant;/" \
      -e "s/^\(  ENTRIES *: \)[0-9]*;/\1$entries;/" \
      -e "s/^\(  FILL *: \)[0-9]*;/\1$entries;/" \
      -e "s/^\(  STORES *: \)[0-9]*;/\1$stores;/" \
      "$models/$model.m" > "$out/$name.m"
  grep -q "^  PLANT *: $plant;" "$out/$name.m" || { echo "model: $name: PLANT not set"; exit 1; }
  grep -q "^  ENTRIES *: $entries;" "$out/$name.m" || { echo "model: $name: ENTRIES not set"; exit 1; }

  rumur --quiet --threads "$threads" --colour off --deadlock-detection "$deadlock" \
        --output "$out/$name.c" "$out/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  start=$(date +%s)
  set +e
  "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  error=$(grep -A 2 "error trace for the error" "$out/$name.log" | sed -n '3s/^[[:space:]]*//p')
  if [ -z "$error" ]; then
    error=$(grep -m 1 -E "violated|not hit" "$out/$name.log" | sed 's/^[[:space:]]*//' || true)
  fi
}

# ----------------------------------------------------------------------------
# Real models: must pass with every cover point hit
# ----------------------------------------------------------------------------
# clean NAME MODEL DEADLOCK ENTRIES STORES

clean() {
  variant "$1" "$2" "$3" 0 "$4" "$5"
  if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$1.log"; then
    printf '%-28s pass   %10s states %5s s\n' "$1" "$states" "$seconds"
  else
    printf '%-28s FAIL   %s (see %s)\n' "$1" "$error" "$out/$1.log"
    failures=$((failures + 1))
  fi
}

echo "model: real models ($threads threads)"
clean messages      wcb_messages stuck 3 4
clean pipeline_3x3  wcb_pipeline off   3 3
clean pipeline_2x4  wcb_pipeline off   2 4

# ----------------------------------------------------------------------------
# Self-test: each planted fault must give its counterexample
# ----------------------------------------------------------------------------
# planted NAME MODEL DEADLOCK PLANT ENTRIES STORES PATTERN

planted() {
  variant "$1" "$2" "$3" "$4" "$5" "$6"
  if [ "$status" -ne 0 ] && printf '%s\n' "$error" | grep -q -E "$7"; then
    printf '%-28s found  %10s states %5s s  %s\n' "$1" "$states" "$seconds" "$error"
  else
    printf '%-28s MISSED %s (see %s)\n' "$1" "${error:-no error}" "$out/$1.log"
    failures=$((failures + 1))
  fi
}

image='probe_out sees an L2 image|drain and probe_out handshakes of one region'

echo "model: planted faults"
planted m1_no_bar             wcb_messages stuck 1 3 4 "$image"
planted m2_probe_leaves_open  wcb_messages stuck 2 3 4 "$image"
planted m3_merge_older_entry  wcb_messages stuck 3 3 4 "$image|final byte"
planted m4_done_at_read       wcb_messages stuck 4 3 4 "before a covered store drained|$image"
planted m5_named_not_eligible wcb_messages stuck 5 3 4 "deadlock"
planted p1_ready_one_free     wcb_pipeline off   1 2 4 "without a free entry"
planted p2_done_at_read       wcb_pipeline off   2 3 3 "before a covered store drained|$image"
planted p3_retiring_in_mask   wcb_pipeline off   3 3 3 "no mask or snapshot|waits with nothing in flight"
planted p4_no_bar             wcb_pipeline off   4 3 3 "$image"
planted p5_probe_leaves_open  wcb_pipeline off   5 3 3 "$image|final image"
planted p6_read_after_one     wcb_pipeline off   6 3 3 "read meets a write"
planted p7_bar_until_pass     wcb_pipeline off   7 3 3 "$image"
planted p8_merge_flags_late   wcb_pipeline off   8 3 3 "final image|$image"
planted p9_be_not_written     wcb_pipeline off   9 3 3 "stale byte drained"

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"
