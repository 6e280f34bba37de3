# Fils-CSI build

NUM_CORES ?= 8
export NUM_CORES

.PHONY: ci benches unit flow place views signoff signoff-early clean-flow

# Everything that CI runs
ci:
	scripts/ci.sh

# Both benches, both simulators
benches:
	tests/run_benches.sh

# Unit benches
unit:
	tests/unit_clocking.sh
	tests/unit_partition.sh
	tests/unit_eigensolver.sh
	tests/unit_top.sh

# Layout flow of both levels, through detailed placement
flow place:
	$(MAKE) --no-print-directory -f flow/flow.mk place

# Early sign-off of both placed levels
signoff-early: place
	signoff run signoff/csi_partition.toml --early build/csi_partition/place/csi_partition.def
	signoff run signoff/fils_csi.toml --early build/fils_csi/place/fils_csi.def
