# L15I build and sign-off
SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 3

.PHONY: all images lint bench ci signoff clean

all: images lint

# Reference images for the testbench
images:
	$(PYTHON) model/l15i_model.py --out tests/cases

# RTL lint
lint:
	verilator --lint-only --quiet -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module l15i_top \
	    flow/lint/waivers.vlt tb/models/asap7_cells.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v rtl/*.v

# Testbench and design checks at every level, each run in its own folder
LEVELS := bank decomp top
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: $(addprefix bench-,$(LEVELS))
$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/l15i_$*.toml -j $(JOBS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/l15i_$*.bench

bench: $(addprefix bench-,$(LEVELS))

include flow/Makefile.flow
-include flow/Makefile.top
-include flow/Makefile.handoff
-include flow/targets/targets.mk
-include flow/flat/flat.mk
-include model/murphi/model.mk
include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk

# What CI runs on every landing: three lanes side by side, one logged step each
CI_LANES := "bench-top" "bench-bank bench-decomp targets-fault" \
    "bank-place bank-check bank-early check-floorplan-case route-fix-case decomp-place decomp-check decomp-early top-early-synth"

ci:
	bash tests/ci.sh $(CI_LANES)

# Full sign-off: the sign-off command at every level, partitions first, then the project's own
# checks on the final databases. Only a last line of SIGNOFF PASS from each run is signed off.
# The two partitions are built side by side (4 and 8 routing threads, as pinned in flow/Makefile.flow),
# so their sign-off runs take fewer jobs than the top's; the top is built while they run (its views
# come from the partitions' final databases, which their sign-off runs only read).
SIGNOFF_JOBS ?= 10
SIGNOFF_PARTITION_JOBS ?= 3

.PHONY: signoff-bank signoff-decomp signoff-top own-checks

# Only SIGNOFF PASS is signed off: a run that ends OPEN (all that failed is pending) exits 0, so the
# target reads the verdict that the run wrote and fails on anything else
signoff_verdict = python3 -c "import json, sys; verdict = json.load(open('build/signoff/$(1)/report.json'))['verdict']; \
    print('$(1): SIGNOFF', verdict); sys.exit(verdict != 'PASS')"

signoff-bank signoff-decomp: signoff-%: %-final
	signoff run signoff/l15i_$*.toml -j $(SIGNOFF_PARTITION_JOBS)
	$(call signoff_verdict,l15i_$*)

signoff-top: top-final
	$(MAKE) --no-print-directory top-bumps-check
	signoff run signoff/l15i_top.toml -j $(SIGNOFF_JOBS)
	$(call signoff_verdict,l15i_top)

# The fault targets pass only when their check rejects a planted fault, except xcheck-fault,
# which is the check itself on a faulty copy and must fail
own-checks:
	$(MAKE) --no-print-directory scan-sim scan-sim-top SCAN_STAGE=6_final
	$(MAKE) --no-print-directory scan-sim-fault
	$(MAKE) --no-print-directory xcheck
	if $(MAKE) --no-print-directory xcheck-fault; then echo "own-checks: xcheck passed a faulty copy"; exit 1; fi
	$(MAKE) --no-print-directory check-floorplan-case targets targets-fault
	$(MAKE) --no-print-directory flat-timing flat-timing-fault

# The own checks run after the top's sign-off whatever its verdict, so that one run records them all;
# the target fails if either fails
signoff:
	$(MAKE) --no-print-directory -j2 bank-final decomp-final
	$(MAKE) --no-print-directory -j3 signoff-bank signoff-decomp top-final
	status=0; \
	$(MAKE) --no-print-directory signoff-top || { echo "signoff: the top is not signed off"; status=1; }; \
	$(MAKE) --no-print-directory own-checks || { echo "signoff: the own checks failed"; status=1; }; \
	exit $$status

clean:
	rm -rf build/*
