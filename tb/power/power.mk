# benches of the power-recovery review (release 1.3)
POWER_BENCH     = $(BUILD)/power_bench
POWER_BENCH_RUN = POWER_BUILD=$(POWER_BENCH) POWER_THREADS=$(or $(TOOL_THREADS),4) tb/power/run_power_benches.sh

.PHONY: power-bench power-bench-queue power-bench-proof power-bench-part power-bench-top power-bench-faults

power-bench:
	$(POWER_BENCH_RUN) queue proof part top

power-bench-queue:
	$(POWER_BENCH_RUN) queue

power-bench-proof:
	$(POWER_BENCH_RUN) proof

power-bench-part:
	$(POWER_BENCH_RUN) part

power-bench-top:
	$(POWER_BENCH_RUN) top

# every seeded fault must fail its bench or the proof, and the correct copies must pass
power-bench-faults:
	$(POWER_BENCH_RUN) faults
