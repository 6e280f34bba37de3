# Fils-CSI build

NUM_CORES ?= 8
export NUM_CORES

.PHONY: ci benches unit flow place views equiv checks budgets signoff signoff-early clean-flow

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

# Layout flow of both levels to GDS, with the partition's views
flow:
	$(MAKE) --no-print-directory -f flow/flow.mk all

# Hand-off views of both routed levels, read back, on four threads unless NUM_CORES is given
views: flow
	$(MAKE) --no-print-directory -f flow/views.mk $(if $(filter file,$(origin NUM_CORES)),NUM_CORES=4)

# Both levels through detailed placement
place:
	$(MAKE) --no-print-directory -f flow/flow.mk place

# Equivalence of both routed netlists
equiv: flow
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=csi_partition equiv
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=fils_csi equiv

# The project's own checks of the routed levels
checks: flow
	python3 scripts/check_floorplan.py --build build
	python3 scripts/check_layout.py --build build
	tests/scan_shift.sh
	tests/reset_xcheck.sh
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=csi_partition clocks
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=fils_csi clocks
	python3 scripts/clock_gating.py build/csi_partition/final/csi_partition.v --top csi_partition
	python3 scripts/clock_gating.py build/fils_csi/final/fils_csi.v --top fils_csi --source-gate 'u_clock_reset\.u_lock_gate\.'
	scripts/flat_timing.sh

# Partition port budgets against the routed top and its sign-off parasitics
budgets:
	scripts/partition_budgets.sh

# Whole sign-off of both levels, rebuilt where their inputs changed, the partition first, and
# the project's own checks; every step runs, and the target fails if any did
signoff:
	scripts/signoff.sh

# Early sign-off of both placed levels
signoff-early: place
	signoff run signoff/csi_partition.toml --early build/csi_partition/place/csi_partition.def
	signoff run signoff/fils_csi.toml --early build/fils_csi/place/fils_csi.def
