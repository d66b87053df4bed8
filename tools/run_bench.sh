#!/usr/bin/env bash
# Every bench run in Verilator and in Poppy, from the repository root
set -u
cd "$(dirname "$0")/.."
out=build/bench
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=random"
  "+test=refusal"
  "+test=parity"
  "+test=caps"
  "+test=axi"
  "+test=reset_core"
  "+test=reset_axi"
  "+test=reset_both"
  "+test=random +seed=2"
  "+test=refusal +seed=3"
  "+test=reset_both +seed=4"
)

failures=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module prf_tb -f tb/bench.f -Mdir "$out/obj" -o prf_tb -j 4 > "$out/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL verilator build (see $out/verilator_build.log)"
  failures=$((failures + 1))
fi

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')

  log="$out/verilator_$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/prf_tb" $plusargs +period_ns=1.111111 > "$log" 2>&1
  took=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "Error\|BENCH FAIL" "$log"; then
    printf "PASS verilator %-28s %6.2f s\n" "$name" "$took"
  else
    printf "FAIL verilator %-28s %6.2f s (%s)\n" "$name" "$took" "$log"
    failures=$((failures + 1))
  fi

  log="$out/simulator_$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f tb/bench.f --top prf_tb --seed "${seed:-1}" --timescale 1ns/1ps --threads 1 \
    $plusargs +period_ns=1.111111 > "$log" 2>&1
  status=$?
  took=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v 'warning' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf "PASS simulator %-28s %6.2f s\n" "$name" "$took"
  else
    printf "FAIL simulator %-28s %6.2f s (%s)\n" "$name" "$took" "$log"
    failures=$((failures + 1))
  fi
done

grep -h "^FIGURE" "$out/verilator_test=workload.log"
if [ $failures -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all runs pass"
