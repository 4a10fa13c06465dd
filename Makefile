# Guyandotte-MBX mailbox engine
SHELL := /bin/bash
DESIGN := mailbox_engine
THREADS ?= 8
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
export TMPDIR := /tmp

.PHONY: all test bench mutants coverage fourstate early own-checks layout-checks signoff clean

all: test

include flow/flow.mk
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
layout-checks: check-scan-enable scan-shift clock-reports

# Full sign-off from a clean checkout: every stage, then the command, which
# renews runs/signoff.csv, and the project's own scripts. The own checks run
# whatever the verdict, and the target fails if any part failed.
signoff: finish
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) -k own-checks layout-checks || status=1; \
	exit $$status

clean:
	rm -rf build/$(DESIGN) build/signoff-*
