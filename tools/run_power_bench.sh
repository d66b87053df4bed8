#!/usr/bin/env bash
# The power bench (tb/prf_power_tb.sv) in Verilator and in Poppy, from the
# repository root, beside the locked bench's runs of tools/run_bench.sh:
#   run_power_bench.sh        its runs, +test=idle and +test=half, which pass,
#                             and the FIGURE lines of each
#   run_power_bench.sh fails  its bad inputs, each of which must fail with
#                             its own message
set -u
cd "$(dirname "$0")/.."
out=build/bench_power
mode=${1:-runs}
mkdir -p "$out"

runs=(
  "+test=idle"
  "+test=half"
)

# Bad inputs, each with a line that its log must hold: rate targets that the
# run cannot meet, and the commits of one row stored with a parity error
fails=(
  "+test=half +read_target=8|read rate 4.000 not within 2.0% of its target 8.000"
  "+test=idle +alloc_target=2|allocation rate 0.000 not within 2.0% of its target 2.000"
  "+test=half +fault=parity|opd_perr 1, expected 0"
)

failures=0

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module prf_power_tb -f tb/power.f -Mdir "$out/obj" -o prf_power_tb -j 2 > "$out/verilator_build.log" 2>&1
if [ $? -ne 0 ]; then
  echo "FAIL verilator build (see $out/verilator_build.log)"
  exit 1
fi

# run SIMULATOR PLUSARGS LOG: runs one, sets took and passed (1 when the
# run passes as tools/run_bench.sh judges it)
run() {
  local sim=$1 plusargs=$2 log=$3 start status seed last
  seed=$(echo "$plusargs" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  start=$(date +%s.%N)
  if [ "$sim" = verilator ]; then
    # shellcheck disable=SC2086
    "$out/obj/prf_power_tb" $plusargs +period_ns=1.111111 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    passed=0
    if [ "$last" = "BENCH PASS" ] && ! grep -q "Error\|BENCH FAIL" "$log"; then
      passed=1
    fi
  else
    # shellcheck disable=SC2086
    poppy sim -f tb/power.f --top prf_power_tb --seed "${seed:-1}" --timescale 1ns/1ps --threads 1 \
      $plusargs +period_ns=1.111111 > "$log" 2>&1
    status=$?
    last=$(grep -v 'warning' "$log" | tail -n 1)
    passed=0
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
      passed=1
    fi
  fi
  took=$(echo "$(date +%s.%N) - $start" | bc)
}

if [ "$mode" = fails ]; then
  for entry in "${fails[@]}"; do
    plusargs=${entry%%|*}
    expect=${entry#*|}
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    for sim in verilator simulator; do
      log="$out/fails_${sim}_$name.log"
      run "${sim/simulator/poppy}" "$plusargs" "$log"
      if [ $passed -eq 0 ] && grep -qF "$expect" "$log"; then
        printf "FAILS AS IT MUST %-9s %-34s %6.2f s: %s\n" "$sim" "$name" "$took" "$expect"
      else
        printf "NOT CAUGHT %-9s %-34s %6.2f s (%s)\n" "$sim" "$name" "$took" "$log"
        failures=$((failures + 1))
      fi
    done
  done
  if [ $failures -ne 0 ]; then
    echo "$failures bad inputs not caught"
    exit 1
  fi
  echo "every bad input caught"
  exit 0
fi

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  for sim in verilator simulator; do
    log="$out/${sim}_$name.log"
    run "${sim/simulator/poppy}" "$plusargs" "$log"
    if [ $passed -eq 1 ]; then
      printf "PASS %-9s %-28s %6.2f s\n" "$sim" "$name" "$took"
    else
      printf "FAIL %-9s %-28s %6.2f s (%s)\n" "$sim" "$name" "$took" "$log"
      failures=$((failures + 1))
    fi
  done
done

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  for sim in verilator simulator; do
    grep -h "^FIGURE" "$out/${sim}_$name.log" | sed "s/^/$sim $name: /"
  done
done
if [ $failures -ne 0 ]; then
  echo "$failures failures"
  exit 1
fi
echo "all power runs pass"
