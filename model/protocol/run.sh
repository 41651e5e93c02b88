#!/usr/bin/env bash
# ============================================================================
# run.sh : build and check the protocol models
# ============================================================================
# Run from the repository root. Each check has a five-minute cap, and a check
# that cannot build, crashes or runs out of time fails.

set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-build/protocol}
limit=300
threads=4

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (the models need the Debian package rumur and gcc)"
    exit 2
  fi
done

mkdir -p "$out"
failed=0
passed=0

# check NAME MODEL EXPECTED [PERL-SUBSTITUTION]
# EXPECTED is "pass", or the text of the error that the variant must report.
check() {
  local name=$1 model=$2 expected=$3 edit=${4:-}
  local source="$out/$name.m"
  cp "$here/$model" "$source"
  if [ -n "$edit" ]; then
    perl -0pi -e "$edit" "$source"
    if cmp -s "$source" "$here/$model"; then
      echo "FAIL $name: variant edit did not apply"
      failed=$((failed + 1))
      return
    fi
  fi

  if ! rumur --quiet --threads "$threads" --deadlock-detection off \
       --output "$out/$name.c" "$source" > "$out/$name.build.log" 2>&1 \
     || ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       >> "$out/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $out/$name.build.log"
    failed=$((failed + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local rc=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

  if [ "$rc" -eq 124 ]; then
    echo "FAIL $name: ran past $limit s"
    failed=$((failed + 1))
  elif [ "$expected" = pass ]; then
    if grep -q 'No error found' "$out/$name.log"; then
      echo "PASS $name: $states, $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: $(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | tr -s '\t ' ' ')"
      failed=$((failed + 1))
    fi
  else
    if grep -A2 'error trace for' "$out/$name.log" | grep -qF "$expected"; then
      echo "PASS $name: expected counterexample found ($expected), $seconds s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected counterexample not found ($expected)"
      failed=$((failed + 1))
    fi
  fi
}

check miss_fill miss_fill.m pass
check miss_fill_no_l2_reset miss_fill.m \
  'no fill beat arrives without a miss outstanding' \
  's/L2_CHANNEL_RESET  : true;/L2_CHANNEL_RESET  : false;/'
check fetch_pipeline fetch_pipeline.m pass

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
