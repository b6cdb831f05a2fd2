# ECO 2 testbench runs by hand

ifeq ($(ECO2_SRC),)
$(error eco/eco2/bench.mk needs ECO2_SRC, so include it after the ECO 2 section of the Makefile)
endif

ECO2_BENCH       ?= build/eco2_bench
ECO2_BENCH_FILES := $(VERIF_MODELS) $(VERIF_RTL) tb/hpt_tb.sv
ECO2_MUTANTS     := $(sort $(wildcard $(ECO2)/mutants/*.patch))

# The limit run loads DROPS, and every run here watches the counter commands
# at the bank ports. Both reach inside the design, which the bench allows
# only under this define, since sign-off's bench may not.
ECO2_PRELOAD := +define+HPT_TB_PRELOAD

# The marker series, the unmapped counter reads and the limit run, in the
# order in which a faulty copy is judged
ECO2_RUNS      := epoch latency drops_limit
ECO2_HAND_RUNS := +test=epoch,+test=latency,+test=drops_limit

# Run from inside a copy of the sources, so that the bench reads that copy's
# cases: $(1) copy, $(2) absolute log folder, $(3) seeds, $(4) runs, $(5) files
eco2_bench_run = (cd $(1) && $(abspath $(BENCH_HAND_RUN)) $(2) $(3) "$(4)" $(5))

.PHONY: eco2-bench eco2-bench-random eco2-bench-long eco2-bench-bad

# The runs above on the patched copy, with the command watch
eco2-bench: $(ECO2_SRC)/applied.txt
	@start=$$(date +%s); status=0; \
	$(call eco2_bench_run,$(ECO2_SRC),$(abspath $(ECO2_BENCH))/hand,0,$(ECO2_HAND_RUNS),$(ECO2_PRELOAD) $(ECO2_BENCH_FILES)) || status=1; \
	for run in $(ECO2_RUNS); do \
	  log=$(ECO2_BENCH)/hand/test_$$run.log; \
	  echo "eco2-bench: $$run: $$(grep -c 'ERROR' $$log) errors, $$(grep -o '[0-9]* counter commands' $$log), $$(tail -n 1 $$log)"; \
	done; \
	echo "eco2-bench: $$([ $$status = 0 ] && echo passed || echo failed) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# The random-start openings and the long counter runs, on the patched copy
eco2-bench-random: $(ECO2_SRC)/applied.txt
	$(call eco2_bench_run,$(ECO2_SRC),$(abspath $(ECO2_BENCH))/random,$(BENCH_RANDOM_SEEDS),$(BENCH_RANDOM_RUNS),$(ECO2_BENCH_FILES))

eco2-bench-long: $(ECO2_SRC)/applied.txt
	$(call eco2_bench_run,$(ECO2_SRC),$(abspath $(ECO2_BENCH))/long,0,$(BENCH_LONG_RUNS),$(ECO2_BENCH_FILES))

# Each faulty patch of eco/eco2/mutants, applied to a fresh copy of the
# patched sources, and the RTL of release 1.2 must fail. The runs go in turn
# until one fails, and its first error must be the one that the patch's line
# "expect:" gives.
ECO2_BAD := $(abspath $(ECO2_BENCH))/bad
ECO2_RELEASE_EXPECT := read of 0x230 (DROPS of bank 1) (handshake expected at [0-9]*): data 0x00000216, expected 0x0000003a

eco2-bench-bad: $(ECO2_SRC)/applied.txt
	@test -n "$(ECO2_MUTANTS)" || { echo "eco2-bench-bad: no faulty patch in $(ECO2)/mutants"; exit 1; }
	@failed=""; \
	for fault in $(ECO2_MUTANTS) release_1.2; do \
	  name=$$(basename $$fault .patch); copy=$(ECO2_BAD)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO2_SRC) $$copy/src; \
	  if [ $$name = release_1.2 ]; then \
	    rm -rf $$copy/src/rtl && cp -r $(ECO1_SRC)/rtl $$copy/src/rtl; \
	    expect='$(ECO2_RELEASE_EXPECT)'; \
	  else \
	    patch -s -d $$copy/src -p1 --no-backup-if-mismatch < $$fault; \
	    expect=$$(sed -n 's/^expect: //p' $$fault); \
	    test -n "$$expect" || { echo "eco2-bench-bad: $$fault has no expect line"; exit 1; }; \
	  fi; \
	  caught=""; \
	  for run in $(ECO2_RUNS); do \
	    if ! $(call eco2_bench_run,$$copy/src,$$copy/run,0,+test=$$run,$(ECO2_PRELOAD) $(ECO2_BENCH_FILES)) > $$copy/check.log 2>&1; then \
	      caught=$$run; break; \
	    fi; \
	  done; \
	  first=$$(grep -m1 'ERROR' $$copy/run/test_$$caught.log 2>/dev/null); \
	  if [ -z "$$caught" ]; then \
	    echo "eco2-bench-bad: $$name: every run passed"; failed="$$failed $$name"; \
	  elif ! echo "$$first" | grep -q "$$expect"; then \
	    echo "eco2-bench-bad: $$name: test=$$caught failed with another first error: $${first:-$$(tail -n 1 $$copy/run/test_$$caught.log)}"; \
	    failed="$$failed $$name"; \
	  else \
	    echo "eco2-bench-bad: $$name: test=$$caught $$first"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-bench-bad: not caught as expected:$$failed"; exit 1; fi; \
	echo "eco2-bench-bad: every faulty patch and release 1.2 failed with the expected first error"
