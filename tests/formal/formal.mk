# Proof of the port's registered head-line match against its bank's line register
.PHONY: head-match head-match-fault

head-match:
	bash tests/formal/run.sh rtl build/formal

# Passes only when the proof fails on a port whose held match ignores a new line in the head's bank
head-match-fault:
	rm -rf build/formal/bad
	mkdir -p build/formal/bad
	cp -r rtl build/formal/bad/rtl
	patch -s -p1 -d build/formal/bad < tests/cases/head_match_stale.patch || { echo "head-match-fault: patch does not apply to rtl/"; exit 2; }
	if bash tests/formal/run.sh build/formal/bad/rtl build/formal/bad; then echo "head-match-fault: the proof passed a faulty copy"; exit 1; fi
	grep -q 'Assert failed in head_match_check' build/formal/bad/sby.log || { echo "head-match-fault: the proof failed, but not on the match"; exit 1; }
	echo "head-match-fault: the proof rejects the faulty copy"
