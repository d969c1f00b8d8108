# SCAN AND FOUR-STATE CHECKS
CHECKS_BUILD ?= build/checks
CHECKS_CPUS ?= 12,14
SCAN_SLICE_ODB ?= build/dcp_slice/final/dcp_slice.odb
SCAN_TOP_ODB ?= build/dcp_top/final/dcp_top.odb
SCAN_SLICE_SDC ?= constraints/dcp_slice.shift.sdc
SCAN_TOP_SDC ?= constraints/dcp_top.shift.sdc

# The databases are not prerequisites, so that a check never starts the
# flow. The scripts fail when a database is missing.
.PHONY: scan-shift-slice scan-shift-top four-state

scan-shift-slice:
	taskset -c $(CHECKS_CPUS) python3 scripts/scan_shift.py --odb $(SCAN_SLICE_ODB) \
		--sdc $(SCAN_SLICE_SDC) --out $(CHECKS_BUILD)/scan_shift_slice

scan-shift-top:
	taskset -c $(CHECKS_CPUS) python3 scripts/scan_shift.py --odb $(SCAN_TOP_ODB) --block-odb $(SCAN_SLICE_ODB) \
		--sdc $(SCAN_TOP_SDC) --out $(CHECKS_BUILD)/scan_shift_top

four-state:
	taskset -c $(CHECKS_CPUS) python3 scripts/four_state.py designs/dcp_top.json --out $(CHECKS_BUILD)/four_state/dcp_top
	taskset -c $(CHECKS_CPUS) python3 scripts/four_state.py designs/dcp_slice.json --out $(CHECKS_BUILD)/four_state/dcp_slice

# B0 SCAN SHIFT
# The same checks on the B0 databases, in a folder of their own so that the
# A0 results stay. The top's B0 database holds the B0 slice's abstract, so
# its chains run through the B0 slice's netlist.
B0_CHECKS_BUILD ?= $(CHECKS_BUILD)/b0
B0_SCAN = CHECKS_BUILD=$(B0_CHECKS_BUILD) SCAN_SLICE_ODB=$(B0_SLICE_DIR)/dcp_slice.odb \
	SCAN_TOP_ODB=$(B0_TOP_DIR)/dcp_top.odb SCAN_SLICE_SDC=constraints/dcp_slice.b0.shift.sdc \
	SCAN_TOP_SDC=constraints/dcp_top.b0.shift.sdc

.PHONY: scan-shift-slice-b0 scan-shift-top-b0
scan-shift-slice-b0 scan-shift-top-b0: %-b0:
	$(MAKE) --no-print-directory $* $(B0_SCAN)
