BENCH_OUT ?= build/signoff_bench
BENCH_LOCAL ?= build/tb
BENCH_THREADS ?= 3
BENCH_RUN ?= +test=workload

bench: libs
	signoff run signoff/mce.toml --only lock,design,bench --out $(BENCH_OUT) -j $(BENCH_THREADS)

# one run outside sign-off, with the behavioural cell and memory models
bench-local:
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) \
		--top-module mce_tb -Mdir $(BENCH_LOCAL) -o mce_tb \
		$(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
		sim/*.sv
	$(BENCH_LOCAL)/mce_tb $(BENCH_RUN) +period_ns=1.0

.PHONY: bench bench-local
