# ECO 1 testbench runs by hand

ifeq ($(ECO1_SRC),)
$(error eco/eco1/bench.mk needs ECO1_SRC, so include it after the ECO 1 section of the Makefile)
endif

ECO1_BENCH       ?= build/eco1_bench
ECO1_BENCH_FILES := $(VERIF_MODELS) $(VERIF_RTL) tb/hpt_tb.sv
ECO1_LIMIT_RUN   := +test=drops_limit
ECO1_LIMIT_LOG   := test_drops_limit.log
ECO1_MUTANTS     := $(sort $(wildcard $(ECO1)/mutants/*.patch))

# The limit run loads DROPS through hierarchical writes, which the bench holds
# only under this define, since sign-off's bench may not reach inside the design
ECO1_PRELOAD := +define+HPT_TB_PRELOAD

# Run from inside a copy of the sources, so that the bench reads that copy's
# cases: $(1) copy, $(2) absolute log folder, $(3) seeds, $(4) runs, $(5) files
eco1_bench_run = (cd $(1) && $(abspath $(BENCH_HAND_RUN)) $(2) $(3) "$(4)" $(5))

.PHONY: eco1-bench eco1-bench-random eco1-bench-long eco1-bench-bad

# DROPS across its limit from loaded counts, on the patched copy
eco1-bench: $(ECO1_SRC)/applied.txt
	@start=$$(date +%s); status=0; \
	$(call eco1_bench_run,$(ECO1_SRC),$(abspath $(ECO1_BENCH))/limit,0,$(ECO1_LIMIT_RUN),$(ECO1_PRELOAD) $(ECO1_BENCH_FILES)) || status=1; \
	grep -E '^\[[0-9]+\] ' $(ECO1_BENCH)/limit/$(ECO1_LIMIT_LOG) | grep -v 'DROPS of bank [0-7] loaded with 0x' || true; \
	tail -n 1 $(ECO1_BENCH)/limit/$(ECO1_LIMIT_LOG); \
	echo "eco1-bench: drops_limit $$([ $$status = 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The random-start openings and the long counter runs, on the patched copy
eco1-bench-random: $(ECO1_SRC)/applied.txt
	$(call eco1_bench_run,$(ECO1_SRC),$(abspath $(ECO1_BENCH))/random,$(BENCH_RANDOM_SEEDS),$(BENCH_RANDOM_RUNS),$(ECO1_BENCH_FILES))

eco1-bench-long: $(ECO1_SRC)/applied.txt
	$(call eco1_bench_run,$(ECO1_SRC),$(abspath $(ECO1_BENCH))/long,0,$(BENCH_LONG_RUNS),$(ECO1_BENCH_FILES))

# The limit run must fail on each faulty counter of eco/eco1/mutants, each
# applied to a fresh copy of the patched sources, and on the released RTL,
# where DROPS wraps. A mutant's line "expect:" gives the first error that
# names its fault.
ECO1_BAD := $(abspath $(ECO1_BENCH))/bad
ECO1_RELEASE_EXPECT := (DROPS of bank 0) (handshake expected at [0-9]*): data 0x00000000, expected 0xffffffff

eco1-bench-bad: $(ECO1_SRC)/applied.txt
	@test -n "$(ECO1_MUTANTS)" || { echo "eco1-bench-bad: no mutant in $(ECO1)/mutants"; exit 1; }
	@failed=""; \
	for fault in $(ECO1_MUTANTS) release_1.0; do \
	  name=$$(basename $$fault .patch); copy=$(ECO1_BAD)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO1_SRC) $$copy/src; \
	  if [ $$name = release_1.0 ]; then \
	    rm -rf $$copy/src/rtl && cp -r rtl $$copy/src/rtl; \
	    about="the released RTL, in which DROPS wraps at 2^40"; \
	    expect='$(ECO1_RELEASE_EXPECT)'; \
	  else \
	    patch -s -d $$copy/src -p1 --no-backup-if-mismatch < $$fault; \
	    about=$$(head -n 1 $$fault); \
	    expect=$$(sed -n 's/^expect: //p' $$fault); \
	    test -n "$$expect" || { echo "eco1-bench-bad: $$fault has no expect line"; exit 1; }; \
	  fi; \
	  log=$$copy/run/$(ECO1_LIMIT_LOG); \
	  if $(call eco1_bench_run,$$copy/src,$$copy/run,0,$(ECO1_LIMIT_RUN),$(ECO1_PRELOAD) $(ECO1_BENCH_FILES)) > $$copy/check.log 2>&1; then \
	    echo "eco1-bench-bad: $$name: the limit run passed"; failed="$$failed $$name"; \
	  elif ! grep -m1 'ERROR' $$log | grep -q "$$expect"; then \
	    echo "eco1-bench-bad: $$name: the first error is not the expected one"; grep -m1 'ERROR' $$log || tail -n 3 $$log || true; \
	    failed="$$failed $$name"; \
	  else \
	    echo "eco1-bench-bad: $$name: $$about"; \
	    grep -m1 'ERROR' $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco1-bench-bad: not caught as expected:$$failed"; exit 1; fi; \
	echo "eco1-bench-bad: the limit run failed on every faulty counter, as it must"
