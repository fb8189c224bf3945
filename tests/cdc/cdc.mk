# Crossing check of l15i_cdc alone in Icarus Verilog
.PHONY: cdc-check cdc-check-fault

cdc-check:
	bash tests/cdc/run.sh rtl build/cdc

# Passes only when the check rejects a status holding register that reloads during rst_n, with the
# monitor's message
cdc-check-fault:
	rm -rf build/cdc/bad
	mkdir -p build/cdc/bad
	cp -r rtl build/cdc/bad/rtl
	patch -s -p1 -d build/cdc/bad < tests/cases/cdc_status_load_in_reset.patch || { echo "cdc-check-fault: patch does not apply to rtl/"; exit 2; }
	if bash tests/cdc/run.sh build/cdc/bad/rtl build/cdc/bad; then echo "cdc-check-fault: the check passed a faulty copy"; exit 1; fi
	grep -q '^cdc: FAIL status word copied' build/cdc/bad/sim.log || { echo "cdc-check-fault: the check failed, but not on a status copy"; exit 1; }
	echo "cdc-check-fault: the check rejects the faulty copy"
