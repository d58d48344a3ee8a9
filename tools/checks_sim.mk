# Tool command lines of the checks in scripts/checks.mk

# laypnr writes the netlists and reports that the checks read
CHECK_PNR = $(LAYPNR) -exit -no_splash -threads $(CHECK_THREADS)

# Poppy compiles and runs in one step, in four states unless a part is named for two.

POPPY ?= poppy
CHECK_SIM_THREADS ?= 4

# $(call simulate,TOP,FILES,PLUSARGS,LOG)
simulate = $(POPPY) sim --top $(1) --threads $(CHECK_SIM_THREADS) $(2) $(3) > $(4) 2>&1

# $(call simulate_random_start,TOP,FILES,PLUSARGS,LOG,MODULE,SEED): MODULE and all below it run in
# two states from a random start drawn with SEED, the bench in four
simulate_random_start = $(POPPY) sim --top $(1) --threads $(CHECK_SIM_THREADS) \
	--two-state=random:$(6) --two-state-module $(5) $(2) $(3) > $(4) 2>&1
