#!/usr/bin/env bash
# Protocol models: each base run must pass, each variant must fail
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL rumur not found (apt package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

failures=0

# run NAME MODEL EXPECT [sed edits of constants...]
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$here/$model" "$source"
  for edit in "$@"; do
    sed -i "$edit" "$source"
  done

  # every edit must have matched a constant
  if cmp -s "$here/$model" "$source" && [ $# -gt 0 ]; then
    echo "FAIL $name: constant edit matched nothing"
    failures=$((failures + 1))
    return
  fi

  if ! rumur --quiet --deadlock-detection stuck --threads "$threads" \
       --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the checker"
    failures=$((failures + 1))
    return
  fi
  if ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
       > "$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: checker does not compile"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1)
  local reason
  reason=$(grep -Eo '(Assertion failed|Invariant .* failed|deadlock|read of undefined)[^:]*:?.*' "$out/$name.log" | head -n 1 | sed 's|.*: ||')

  # 124 is the time limit, any other non-zero status an error trace
  if [ $status -eq 124 ]; then
    echo "FAIL $name: over ${limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ] && [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "PASS $name: $states, ${seconds} s"
  elif [ "$expect" = fail ] && [ $status -ne 0 ] && [ -n "$reason" ]; then
    echo "PASS $name (fails as expected: $reason): $states, ${seconds} s"
  else
    echo "FAIL $name: expected $expect, status $status ${reason:+($reason)}, log $out/$name.log"
    failures=$((failures + 1))
  fi
}

only_alloc='s/^  CHECK_DATAPATH: true;/  CHECK_DATAPATH: false;/'
only_data='s/^  CHECK_ALLOCATION: true;/  CHECK_ALLOCATION: false;/'
only_walk='s/^  CHECK_WRITES: true;/  CHECK_WRITES: false;/'
only_writes='s/^  CHECK_WALK: true;/  CHECK_WALK: false;/'

# message model
run messages_allocation prf_messages.m pass "$only_alloc"
run messages_datapath prf_messages.m pass "$only_data"
run messages_no_sticky_refusal prf_messages.m fail "$only_alloc" \
  's/^  STICKY_REFUSAL: true;/  STICKY_REFUSAL: false;/'
run messages_create_before_slots prf_messages.m fail "$only_alloc" \
  's/^  CREATE_AT_SLOT: true;/  CREATE_AT_SLOT: false;/'
run messages_no_hold_on_release prf_messages.m fail "$only_alloc" \
  's/^  HOLD_ON_RELEASE: true;/  HOLD_ON_RELEASE: false;/'
run messages_no_final_hold prf_messages.m fail "$only_alloc" \
  's/^  FINAL_HOLD: true;/  FINAL_HOLD: false;/'

# pipeline model
run pipeline_walk prf_pipeline.m pass "$only_walk"
run pipeline_writes prf_pipeline.m pass "$only_writes"
run pipeline_row_c_first prf_pipeline.m fail "$only_walk" \
  's/^  ROW_C_LAST: true;/  ROW_C_LAST: false;/' \
  's/^  FINAL_HOLD: true;/  FINAL_HOLD: false;/'
run pipeline_extra_credit prf_pipeline.m fail "$only_writes" \
  's/^  CREDITS: WB_DEPTH + 1;/  CREDITS: WB_DEPTH + 2;/' \
  's/^  ROWS: 3;/  ROWS: 4;/'
run pipeline_reload_at_drain prf_pipeline.m fail "$only_writes" \
  's/^  NO_RELOAD_AT_DRAIN: true;/  NO_RELOAD_AT_DRAIN: false;/'

if [ $failures -ne 0 ]; then
  echo "model: $failures failure(s)"
  exit 1
fi
echo "model: all runs as expected"
