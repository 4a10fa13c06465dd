# Guyandotte-MBX mailbox engine
SHELL := /bin/bash
DESIGN := mailbox_engine
THREADS ?= 8
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
export TMPDIR := /tmp

.PHONY: all test bench mutants coverage fourstate early own-checks layout-checks signoff clean

all: test

include flow/flow.mk
include flow/eco_metal.mk
-include model/model.mk

# CI: function checks on the RTL, the flow through global placement, and the early constraint checks
test:
	tests/run_ci.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff-bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff-mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff-coverage

fourstate:
	tests/fourstate.sh

early: build/$(DESIGN)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/$(DESIGN)/3_place.odb --out build/signoff-early

# The project's own checks of the targets that sign-off does not measure
own-checks: fourstate check-no256x128 check-slvt check-cells check-floorplan
layout-checks: check-scan-enable check-spares scan-shift clock-reports

# Full sign-off from a clean checkout: every stage, then the command, which
# renews runs/signoff.csv, and beside it the project's own scripts, each with
# its own log. Both run whatever the other gives, and the target fails if any
# part failed.
signoff: finish
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/$(DESIGN) \
	  > build/signoff/command.log 2>&1 & command=$$!; \
	$(MAKE) -k own-checks layout-checks > build/signoff/own-checks.log 2>&1 & own=$$!; \
	status=0; \
	wait $$command || status=1; \
	wait $$own || status=1; \
	cat build/signoff/command.log build/signoff/own-checks.log; \
	exit $$status

clean:
	rm -rf build/$(DESIGN) build/signoff-*
