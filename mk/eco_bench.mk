# ECO BENCH
# make eco-bench [ECO_BENCH_CASE=CHANGE.patch]
# The patch's copy of the RTL and bench goes through sign-off's design and bench checks at both grades. Both grades
# run even when the first fails, and the target fails if either does.
ECO_BENCH_CASE ?= eco/shot_count.patch
ECO_BENCH_THREADS ?= 4
ECO_BENCH_NAME = $(basename $(notdir $(ECO_BENCH_CASE)))
ECO_BENCH_SOURCE = build/eco/$(ECO_BENCH_NAME)-all/source

.PHONY: eco-bench
eco-bench:
	$(MAKE) $(ECO_BENCH_SOURCE)/design.json ECO_CASE=$(ECO_BENCH_CASE) ECO_KIND=all
	status=0; \
	signoff run signoff/eco.toml -D design=$(ECO_BENCH_SOURCE)/design.json --only design,bench \
	  -j $(ECO_BENCH_THREADS) --out build/signoff/eco_bench_$(ECO_BENCH_NAME) || status=1; \
	signoff run signoff/eco_150.toml -D design=$(ECO_BENCH_SOURCE)/design_150.json --only design,bench \
	  -j $(ECO_BENCH_THREADS) --out build/signoff/eco_bench_$(ECO_BENCH_NAME)_150 || status=1; \
	exit $$status
