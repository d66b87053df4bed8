# ECO bench: each revision's runs on its patched sources, and its own runs on the frozen RTL, which must fail

.PHONY: bench-eco1 bench-eco2 bench-eco-fails

# The simulator that sign-off runs the bench in, with four build threads
ECO_BENCH_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module prf_tb -j 4

# Bench of the copy under build/ecobench/$(1)
eco_bench_dir = build/ecobench/$(1)
eco_bench_binary = $(call eco_bench_dir,$(1))/obj/prf_tb
eco_bench_compile = $(call logged,$(ECO_BENCH_BUILD) -y $(call eco_bench_dir,$(1))/src/rtl -y $(call eco_bench_dir,$(1))/src/tb/models \
  +libext+.sv $(addprefix $(call eco_bench_dir,$(1))/src/,rtl/prf_pkg.sv tb/prf_sim_pkg.sv tb/prf_tb_pkg.sv tb/models/asap7_icg.sv tb/prf_tb.sv) \
  -Mdir $(call eco_bench_dir,$(1))/obj -o prf_tb,$(call eco_bench_dir,$(1))/build.log)

# Every run that the revision's design lists and every run of the base
# design, one log each. A run passes when its last line, before the
# simulator's own report, is BENCH PASS and it printed no error.
eco_bench_runs = runs=$$(python3 -c 'import json, sys; print("\n".join(sorted({run for name in sys.argv[1:] \
  for run in json.load(open(name))["bench"]["plusargs"]})))' designs/prf_top_$(1).json designs/prf_top.json) && \
  failures=0 && \
  while read -r run; do \
    log=$(call eco_bench_dir,$(1))/$$(echo "$$run" | tr -d '+' | tr ' ' ',').log; \
    timeout 600 $(call eco_bench_binary,$(1)) $$run +period_ns=1.111111 > $$log 2>&1; \
    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then echo "PASS $(1) $$run"; \
    else echo "FAIL $(1) $$run ($$log)"; failures=$$((failures + 1)); fi; \
  done <<< "$$runs" && \
  test $$failures -eq 0

# A run of the revision's bench on the frozen RTL, with every assertion
# printed, must not pass, and the log must hold the revision's own assertion
eco_bench_fails = ! { timeout 600 $(call eco_bench_binary,base-$(1)) +test=$(1) +period_ns=1.111111 +verilator+error+limit+100000 \
  > $(call eco_bench_dir,base-$(1))/$(1).log 2>&1 && grep -qx 'BENCH PASS' $(call eco_bench_dir,base-$(1))/$(1).log; }

bench-eco1 bench-eco2: bench-eco%:
	$(call eco_source,ecobench/eco$*,eco/eco$*/rtl.patch eco/eco$*/bench.patch)
	$(call eco_bench_compile,eco$*)
	$(call eco_bench_runs,eco$*)

bench-eco-fails:
	$(call eco_source,ecobench/base-eco1,eco/eco1/bench.patch)
	$(call eco_bench_compile,base-eco1)
	$(call eco_bench_fails,eco1)
	grep -m 1 'read port [0-9] lost [0-9]* times in a row, more than [35]$$' build/ecobench/base-eco1/eco1.log
	$(call eco_source,ecobench/base-eco2,eco/eco2/bench.patch)
	$(call eco_bench_compile,base-eco2)
	$(call eco_bench_fails,eco2)
	grep -m 1 'cap floor: thread 0 holds [0-9]* registers under cap 10, expected 40$$' build/ecobench/base-eco2/eco2.log
