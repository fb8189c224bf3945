# Scan shift simulation of the placed partitions, included after flow/Makefile.flow.
# SCAN_ARGS=--stitch stitches a copy of a database placed without the chains.
SCAN_STAGE ?= 3_place
SCAN_ARGS  ?=
SCAN_DIR   ?= build/scan

scan_odb = $(call orfs_results,$(1))/$(SCAN_STAGE).odb

.PHONY: scan-sim scan-sim-fault scan-sim-top

scan-sim:
	bash tests/scan/run.sh $(SCAN_ARGS) l15i_bank $(call scan_odb,bank) $(SCAN_DIR)/l15i_bank
	bash tests/scan/run.sh $(SCAN_ARGS) l15i_decomp $(call scan_odb,decomp) $(SCAN_DIR)/l15i_decomp

# Passes only if the check rejects a bank with one SI left open, one with a flop left out, and chains
# more uneven than their block chains make them
scan-sim-fault:
	! python3 tests/scan/scan_check.py balance tests/cases/scan_chains_uneven.txt
	bash tests/scan/run.sh $(SCAN_ARGS) --cut 1 l15i_bank $(call scan_odb,bank) $(SCAN_DIR)/l15i_bank_cut
	bash tests/scan/run.sh $(SCAN_ARGS) --bypass 2 l15i_bank $(call scan_odb,bank) $(SCAN_DIR)/l15i_bank_bypass

# The top with the netlists of its blocks, which must be those whose chain reports the top's stitch read
SCAN_BANK_ODB   ?= $(call scan_odb,bank)
SCAN_DECOMP_ODB ?= $(call scan_odb,decomp)

scan-sim-top:
	bash tests/scan/run.sh $(SCAN_ARGS) --block l15i_bank=$(SCAN_BANK_ODB) \
	    --block l15i_decomp=$(SCAN_DECOMP_ODB) l15i_top $(TOP_RESULTS)/$(SCAN_STAGE).odb $(SCAN_DIR)/l15i_top
