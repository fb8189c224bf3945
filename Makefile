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

# Lane and miss rates on demand: the sign-off tool's bench build, run with +test=lane_rates. The kit SRAM
# models get the plain write that the sign-off tool gives them, since the kit's ORs into the old word.
LANE_RATES_DIR := build/lane_rates
TOP_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/l15i_top.json'))['files']))")

.PHONY: lane-rates
lane-rates:
	rm -rf $(LANE_RATES_DIR)
	mkdir -p $(LANE_RATES_DIR)
	for width in 128 64; do \
	    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
	        $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x$$width.v > $(LANE_RATES_DIR)/fakeram_256x$$width.v; \
	    grep -q 'mem\[addr_in\] <= (wd_in);' $(LANE_RATES_DIR)/fakeram_256x$$width.v \
	        || { echo "lane-rates: write of fakeram_256x$$width not rewritten"; exit 1; }; \
	done
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(LANE_RATES_DIR)/obj --cc --main --exe \
	    --prefix Vbench --top-module l15i_tb -o bench --x-initial unique --x-assign unique --output-groups 3 \
	    --output-split-cfuncs 1000 -Itb -Irtl -I. $(LANE_RATES_DIR)/fakeram_256x128.v \
	    $(LANE_RATES_DIR)/fakeram_256x64.v tb/models/asap7_cells.v $(TOP_RTL) tb/l15i_tb.sv \
	    > $(LANE_RATES_DIR)/build.log 2>&1 || { tail -20 $(LANE_RATES_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(LANE_RATES_DIR)/obj -f Vbench.mk -j $(JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    > $(LANE_RATES_DIR)/compile.log 2>&1 || { tail -20 $(LANE_RATES_DIR)/compile.log; exit 1; }
	set -o pipefail; prlimit --fsize=50000000 --core=0 --stack=1000000000 $(LANE_RATES_DIR)/obj/bench \
	    +verilator+seed+1 +test=lane_rates +seed=1 +period_ns=1.111 | tee $(LANE_RATES_DIR)/run.log
	grep -q '^BENCH PASS' $(LANE_RATES_DIR)/run.log && ! grep -q 'BENCH FAIL' $(LANE_RATES_DIR)/run.log \
	    || { echo "lane-rates: the run failed"; exit 1; }
	grep '^RATE ' $(LANE_RATES_DIR)/run.log > $(LANE_RATES_DIR)/rates.txt \
	    || { echo "lane-rates: the run printed no RATE line"; exit 1; }

# The lane-rates run and the top bench's workload test over other generated tables: the model's image for
# each seed in LANE_TABLE_SEEDS, in a folder of its own, read by the lane-rates build. Each seed's RATE
# lines, lane window figure and verdicts go to build/lane_tables/summary.txt; a failed run is listed there
# and fails the target. Each table's lane window is held to release 1.0's figure on that table.
LANE_TABLES_DIR := build/lane_tables
LANE_TABLE_BOUNDS := tests/cases/lane_table_bounds.txt
LANE_TABLE_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: lane-tables
lane-tables: lane-rates
	rm -rf $(LANE_TABLES_DIR)
	mkdir -p $(LANE_TABLES_DIR)
	root=$$(pwd); status=0; \
	for seed in $(LANE_TABLE_SEEDS); do \
	    dir=$(LANE_TABLES_DIR)/seed$$seed; mkdir -p $$dir/tests/cases; \
	    $(PYTHON) model/l15i_model.py --out $$dir/tests/cases --seed $$seed > $$dir/model.log 2>&1 \
	        || { echo "lane-tables: the model failed for seed $$seed"; exit 1; }; \
	    bound=$$(awk -v seed=$$seed '$$1 == seed {print $$2}' $(LANE_TABLE_BOUNDS)); \
	    [ -n "$$bound" ] || { echo "lane-tables: no lane bound for seed $$seed in $(LANE_TABLE_BOUNDS)"; exit 1; }; \
	    for test in lane_rates workload; do \
	        (cd $$dir && prlimit --fsize=50000000 --core=0 --stack=1000000000 $$root/$(LANE_RATES_DIR)/obj/bench \
	            +verilator+seed+1 +test=$$test +seed=1 +period_ns=1.111 +lane_max=$$bound > $$test.log 2>&1); \
	        verdict=$$(grep '^BENCH' $$dir/$$test.log | tail -1); \
	        [ -n "$$verdict" ] || verdict="BENCH FAIL no verdict"; \
	        case "$$verdict" in "BENCH PASS") ;; *) status=1;; esac; \
	        echo "seed $$seed $$test: $$verdict" >> $(LANE_TABLES_DIR)/summary.txt; \
	        grep '^BENCH FAIL' $$dir/$$test.log | head -3 | sed "s/^/seed $$seed $$test: /" >> $(LANE_TABLES_DIR)/summary.txt; \
	    done; \
	    grep '^RATE ' $$dir/lane_rates.log | sed "s/^/seed $$seed /" >> $(LANE_TABLES_DIR)/summary.txt; \
	    grep '^FIGURE lane_cycles_per_line' $$dir/workload.log | sed "s/^/seed $$seed /" >> $(LANE_TABLES_DIR)/summary.txt; \
	done; \
	cat $(LANE_TABLES_DIR)/summary.txt; \
	[ $$status = 0 ] || { echo "lane-tables: some runs failed (listed above)"; exit 1; }

include flow/Makefile.flow
-include flow/Makefile.top
-include flow/Makefile.handoff
-include flow/targets/targets.mk
-include flow/flat/flat.mk
-include model/murphi/model.mk
include tests/xcheck/xcheck.mk
include tests/cdc/cdc.mk
include tests/formal/formal.mk
-include tests/scan/scan.mk

# What CI runs on every landing: three lanes side by side, one logged step each
CI_LANES := "bench-top" "bench-bank bench-decomp targets-fault cdc-check cdc-check-fault head-match head-match-fault" \
    "bank-place bank-check bank-early check-floorplan-case route-fix-case decomp-place decomp-check decomp-early top-early-synth"

ci:
	bash tests/ci.sh $(CI_LANES)

# Full sign-off: the sign-off command at every level, partitions first, then the project's own
# checks on the final databases. Only a last line of SIGNOFF PASS from each run is signed off.
# The two partitions are built side by side (4 and 8 routing threads, as pinned in flow/Makefile.flow),
# so their sign-off runs take fewer jobs than the top's; the top is built while they run (its views
# come from the partitions' final databases, which their sign-off runs only read). The top's early
# build beside the partitions' routes (top-route-early, top-final-late) is not part of it: its views
# put the partitions' registers 19 to 30 ps later than the final views do (runs/top_route.rst).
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
	$(MAKE) --no-print-directory cdc-check cdc-check-fault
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
