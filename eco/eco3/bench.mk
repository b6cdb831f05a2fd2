# ECO 3 testbench runs by hand

ifeq ($(ECO3_SRC),)
$(error eco/eco3/bench.mk needs ECO3_SRC, so include it after the release 1.4.1 section of the Makefile)
endif

ECO3_BENCH       ?= build/eco3_bench
ECO3_BENCH_FILES := $(VERIF_MODELS) $(VERIF_RTL) tb/hpt_tb.sv
ECO3_MUTANTS     := $(sort $(wildcard $(ECO3)/mutants/*.patch))

# The runs that hold the cases of release 1.4.1, in the order in which a
# faulty copy is judged. The response and write-hold checks at a register
# reset also run in the other ten runs of the list.
ECO3_RUNS := reset_axil scale

# Run from inside a copy of the sources, so that the bench reads that copy's
# cases: $(1) copy, $(2) absolute log folder, $(3) runs, $(4) files
eco3_bench_run = (cd $(1) && $(abspath $(BENCH_HAND_RUN)) $(2) 0 "$(3)" $(4))

.PHONY: eco3-bench eco3-bench-bad

# The runs above on the patched copy, each with its errors and time
eco3-bench: $(ECO3_SRC)/applied.txt
	@start=$$(date +%s); status=0; \
	for run in $(ECO3_RUNS); do \
	  begin=$$(date +%s%N); \
	  $(call eco3_bench_run,$(ECO3_SRC),$(abspath $(ECO3_BENCH))/hand,+test=$$run,$(ECO3_BENCH_FILES)) || status=1; \
	  tenths=$$(( ($$(date +%s%N) - begin) / 100000000 )); \
	  log=$(ECO3_BENCH)/hand/test_$$run.log; \
	  echo "eco3-bench: $$run: $$(grep -c 'ERROR' $$log) errors in $$((tenths / 10)).$$((tenths % 10)) s, $$(tail -n 1 $$log)"; \
	done; \
	echo "eco3-bench: $$([ $$status = 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Each faulty patch of eco/eco3/mutants, applied to a fresh copy of the
# patched sources, and the RTL of release 1.4 must fail. The runs go in turn
# until one fails, and its first error must be the one that the patch's line
# "expect:" gives.
ECO3_BAD := $(abspath $(ECO3_BENCH))/bad
ECO3_RELEASE_EXPECT := axil_rvalid high after edge [0-9]*, at which rst_axil_n was low

eco3-bench-bad: $(ECO3_SRC)/applied.txt
	@test -n "$(ECO3_MUTANTS)" || { echo "eco3-bench-bad: no faulty patch in $(ECO3)/mutants"; exit 1; }
	@start=$$(date +%s); failed=""; \
	for fault in $(ECO3_MUTANTS) release_1.4; do \
	  name=$$(basename $$fault .patch); copy=$(ECO3_BAD)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO3_SRC) $$copy/src; \
	  if [ $$name = release_1.4 ]; then \
	    rm -rf $$copy/src/rtl && cp -r $(ECO2_SRC)/rtl $$copy/src/rtl; \
	    expect='$(ECO3_RELEASE_EXPECT)'; \
	  else \
	    if ! patch -s -d $$copy/src -p1 --no-backup-if-mismatch < $$fault; then \
	      echo "eco3-bench-bad: $$name: the patch does not apply"; failed="$$failed $$name"; continue; \
	    fi; \
	    expect=$$(sed -n 's/^expect: //p' $$fault); \
	    test -n "$$expect" || { echo "eco3-bench-bad: $$fault has no expect line"; exit 1; }; \
	  fi; \
	  caught=""; \
	  for run in $(ECO3_RUNS); do \
	    if ! $(call eco3_bench_run,$$copy/src,$$copy/run,+test=$$run,$(ECO3_BENCH_FILES)) > $$copy/check.log 2>&1; then \
	      caught=$$run; break; \
	    fi; \
	  done; \
	  first=$$(grep -m1 'ERROR' $$copy/run/test_$$caught.log 2>/dev/null); \
	  if [ -z "$$caught" ]; then \
	    echo "eco3-bench-bad: $$name: every run passed"; failed="$$failed $$name"; \
	  elif ! echo "$$first" | grep -q "$$expect"; then \
	    echo "eco3-bench-bad: $$name: test=$$caught failed with another first error: $${first:-$$(tail -n 1 $$copy/run/test_$$caught.log)}"; \
	    failed="$$failed $$name"; \
	  else \
	    echo "eco3-bench-bad: $$name: test=$$caught $$first"; \
	  fi; \
	done; \
	echo "eco3-bench-bad: took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "eco3-bench-bad: not caught as expected:$$failed"; exit 1; fi; \
	echo "eco3-bench-bad: every faulty patch and release 1.4 failed with the expected first error"
