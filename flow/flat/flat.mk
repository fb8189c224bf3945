# Flat timing across the hierarchy in OpenSTA, included from the top Makefile

FLAT_DIR ?= build/flat
FLAT_LIB_DIR ?= $(FLAT_DIR)/liberty
FLAT_RESULTS ?= build/orfs/results/asap7

# Each level's final netlist and parasitics. FLAT_*_RC names how the parasitics were made (extracted or
# estimated), and an empty FLAT_*_SPEF runs the level without parasitics.
FLAT_TOP_NETLIST ?= $(FLAT_RESULTS)/l15i_top/base/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_RESULTS)/l15i_top/base/6_final.spef
FLAT_TOP_RC ?= extracted
FLAT_BANK_NETLIST ?= $(FLAT_RESULTS)/l15i_bank/base/6_final.v
FLAT_BANK_SPEF ?= $(FLAT_RESULTS)/l15i_bank/base/6_final.spef
FLAT_BANK_RC ?= extracted
FLAT_DECOMP_NETLIST ?= $(FLAT_RESULTS)/l15i_decomp/base/6_final.v
FLAT_DECOMP_SPEF ?= $(FLAT_RESULTS)/l15i_decomp/base/6_final.spef
FLAT_DECOMP_RC ?= extracted

FLAT_CORNERS ?= slow fast
FLAT_MODES ?= func shift
FLAT_JOBS ?= 4
FLAT_TIMEOUT ?= 3600

# Margins (ps) added to what flat timing shows when the next budgets are proposed
FLAT_SETUP_MARGIN ?= 50
FLAT_HOLD_MARGIN ?= 10

# Extra constraints read after a partition's own SDC, for the budget cases only
FLAT_BANK_BUDGET_EXTRA ?=
FLAT_DECOMP_BUDGET_EXTRA ?=

FLAT_PARTITIONS := bank decomp
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_BUDGETS := $(foreach partition,$(FLAT_PARTITIONS),$(foreach mode,$(FLAT_MODES),$(partition)_$(mode)))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_BANK_NETLIST) $(FLAT_DECOMP_NETLIST) \
    $(FLAT_TOP_SPEF) $(FLAT_BANK_SPEF) $(FLAT_DECOMP_SPEF)

.PHONY: flat-timing flat-timing-fault flat-inputs flat-runs
.PHONY: $(addprefix flat-run-,$(FLAT_RUNS)) $(addprefix flat-budget-,$(FLAT_BUDGETS))

flat-inputs:
	@missing=0; for file in $(FLAT_INPUTS); do \
	    [ -s $$file ] || { echo "flat-timing: missing input $$file"; missing=1; }; \
	done; exit $$missing

# Liberty of every level at each corner, from the flows' own lists, without the partitions' views.
# The copies of the sequential cells drop the condition on the clock gate's CLK to GCLK arc: with
# ENA or SE held at 1, OpenSTA otherwise passes no rising edge and leaves the gated registers untimed.
FLAT_LEVEL_CONFIGS := $(foreach level,bank decomp top,flow/l15i_$(level)/config.mk)

$(FLAT_LIB_DIR)/lists: $(FLAT_LEVEL_CONFIGS) flow/lib/partition.mk flow/flat/flat.mk
	rm -rf $(FLAT_LIB_DIR)
	mkdir -p $(FLAT_LIB_DIR)
	for config in $(FLAT_LEVEL_CONFIGS); do \
	    $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$$config \
	        WORK_HOME=$(CURDIR)/$(FLAT_LIB_DIR)/orfs ASAP7_USE_VT="LVT SLVT RVT" print-SLOW_LIB_FILES print-FAST_LIB_FILES || exit 1; \
	done > $(FLAT_LIB_DIR)/flows.txt
	for corner in slow fast; do \
	    sed -n "s/^$${corner^^}_LIB_FILES: //p" $(FLAT_LIB_DIR)/flows.txt | tr ' ' '\n' | \
	        grep -v '/l15i_[a-z]*_[a-z]*\.lib$$' | grep . | sort -u > $(FLAT_LIB_DIR)/$$corner.source || exit 1; \
	    for lib in $$(cat $(FLAT_LIB_DIR)/$$corner.source); do \
	        case $$lib in \
	        *_SEQ_*) sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $$lib \
	                     > $(FLAT_LIB_DIR)/$$(basename $$lib) || exit 1; \
	                 echo $(CURDIR)/$(FLAT_LIB_DIR)/$$(basename $$lib) ;; \
	        *) echo $$lib ;; \
	        esac; \
	    done > $(FLAT_LIB_DIR)/$$corner.txt; \
	done
	touch $@

# Port budgets of each partition and mode, as its SDC sets them
$(addprefix flat-budget-,$(FLAT_BUDGETS)): flat-budget-%: $(FLAT_LIB_DIR)/lists
	mkdir -p $(FLAT_DIR)/budgets
	partition=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	case $$partition in bank) netlist=$(FLAT_BANK_NETLIST); extra="$(FLAT_BANK_BUDGET_EXTRA)";; \
	    *) netlist=$(FLAT_DECOMP_NETLIST); extra="$(FLAT_DECOMP_BUDGET_EXTRA)";; esac; \
	env -u FLOW_FREES_TEST_PINS FLAT_LIBS=$(FLAT_LIB_DIR)/slow.txt FLAT_NETLIST=$$netlist \
	    FLAT_DESIGN=l15i_$$partition FLAT_ROOT=$(CURDIR) FLAT_OUT=$(FLAT_DIR)/budgets/$*.tsv \
	    FLAT_SDC="flow/l15i_$$partition/constraints_$$mode.sdc $$extra" \
	    timeout 600 sta -no_splash -exit flow/flat/budgets.tcl > $(FLAT_DIR)/budgets/$*.log 2>&1

# One session for each mode and corner
$(addprefix flat-run-,$(FLAT_RUNS)): flat-run-%: $(FLAT_LIB_DIR)/lists
	rm -rf $(FLAT_DIR)/$*
	mkdir -p $(FLAT_DIR)/$*
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	env -u FLOW_FREES_TEST_PINS FLAT_LIBS=$(FLAT_LIB_DIR)/$$corner.txt FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_ROOT=$(CURDIR) FLAT_RUN_DIR=$(FLAT_DIR)/$* FLAT_SDC=flow/l15i_top/constraints_$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	    FLAT_DECOMP_NETLIST=$(FLAT_DECOMP_NETLIST) FLAT_DECOMP_SPEF=$(FLAT_DECOMP_SPEF) \
	    /usr/bin/time -v -o $(FLAT_DIR)/$*/time.txt timeout $(FLAT_TIMEOUT) \
	    sta -no_splash -exit flow/flat/flat_timing.tcl > $(FLAT_DIR)/$*/sta.log 2>&1; \
	echo $$? > $(FLAT_DIR)/$*/status

flat-runs: $(addprefix flat-budget-,$(FLAT_BUDGETS)) $(addprefix flat-run-,$(FLAT_RUNS))

# A run that stops is judged by the report, which fails on anything it cannot read
flat-timing: flat-inputs
	rm -rf $(FLAT_DIR)/budgets $(addprefix $(FLAT_DIR)/,$(FLAT_RUNS))
	-$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) flat-runs
	python3 flow/flat/flat_report.py --dir $(FLAT_DIR) --runs $(FLAT_RUNS) --budgets $(FLAT_BUDGETS) \
	    --level top $(FLAT_TOP_NETLIST) '$(FLAT_TOP_SPEF)' $(FLAT_TOP_RC) \
	    --level bank $(FLAT_BANK_NETLIST) '$(FLAT_BANK_SPEF)' $(FLAT_BANK_RC) \
	    --level decomp $(FLAT_DECOMP_NETLIST) '$(FLAT_DECOMP_SPEF)' $(FLAT_DECOMP_RC) \
	    --setup-margin $(FLAT_SETUP_MARGIN) --hold-margin $(FLAT_HOLD_MARGIN)

# The check must fail on a missing parasitics file and on a bank budget that no top can meet
FLAT_FAULT_DIR := $(FLAT_DIR)/fault

flat-timing-fault:
	rm -rf $(FLAT_FAULT_DIR)
	mkdir -p $(FLAT_FAULT_DIR)
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_FAULT_DIR)/spef FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
	    FLAT_BANK_SPEF=$(FLAT_FAULT_DIR)/absent.spef > $(FLAT_FAULT_DIR)/spef.log 2>&1
	grep "missing input $(FLAT_FAULT_DIR)/absent.spef" $(FLAT_FAULT_DIR)/spef.log
	! $(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_FAULT_DIR)/budget FLAT_LIB_DIR=$(FLAT_LIB_DIR) \
	    FLAT_CORNERS=slow FLAT_MODES=func FLAT_BANK_BUDGET_EXTRA=tests/cases/flat_bank_budget_tight.sdc \
	    > $(FLAT_FAULT_DIR)/budget.log 2>&1
	grep -E "^FAIL func slow u_bank[0-9] budget req_\* setup .* against -200\.0\)$$" $(FLAT_FAULT_DIR)/budget/summary.txt
	@echo "flat-timing-fault: both faults were caught"
