# ==============================================================================
# Makefile    Build, test and sign-off targets of the block
# ==============================================================================

SHELL   := /bin/bash
DESIGN  := waggan_rake
CONFIG  := signoff/$(DESIGN).toml
THREADS ?= 8

.PHONY: all model cases bench mutants xcheck early signoff check ci clean

all: place

# ------------------------------------------------------------------------------
# Reference model and scenario data
# ------------------------------------------------------------------------------

model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py --out tests/cases

# ------------------------------------------------------------------------------
# Testbench and function checks
# ------------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

xcheck: build/$(DESIGN)/1_synth.v
	bash scripts/xcheck.sh build/$(DESIGN)/1_synth.v

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include eco/b0_tb.mk
include eco/b0.mk
include eco/b0_eco.mk

early: build/$(DESIGN)/4_place.odb
	signoff run $(CONFIG) --early build/$(DESIGN)/4_place.odb --out build/signoff/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The own checks run whatever the verdict, and the target fails if any part did.
# B0 starts from the A0 final database just built and is judged the same way.
# Its build (patched RTL, ECO, route, views) reads only finished A0 files, so
# it runs beside the A0 sign-off run: A0_JOBS sign-off jobs and B0_THREADS
# flow threads share the machine there. The B0 build's output goes to
# build/b0_build.log and is printed if it fails.
A0_JOBS    ?= $(THREADS)
B0_THREADS ?= $(FLOW_THREADS)

signoff: signoff-inputs
	status=0; \
	  { $(MAKE) b0-rtl && $(MAKE) b0-build FLOW_THREADS=$(B0_THREADS); } > build/b0_build.log 2>&1 & b0=$$!; \
	  signoff run $(CONFIG) -j $(A0_JOBS) --record --out build/signoff/$(DESIGN) || status=1; \
	  $(MAKE) scan-shift STAGE=6_final || status=1; \
	  $(MAKE) check-targets STAGE=6_final || status=1; \
	  $(MAKE) xcheck || status=1; \
	  wait $$b0 || { status=1; echo "b0-build failed:"; tail -n 40 build/b0_build.log; }; \
	  $(MAKE) b0-signoff || status=1; \
	  exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/$(DESIGN) build/signoff

check:
	THREADS=$(THREADS) bash scripts/check.sh
