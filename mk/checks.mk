# SCAN AND FOUR-STATE CHECKS
CHECKS_BUILD ?= build/checks
CHECKS_CPUS ?= 12,14
SCAN_SLICE_ODB ?= build/dcp_slice/final/dcp_slice.odb
SCAN_TOP_ODB ?= build/dcp_top/final/dcp_top.odb

# The databases are not prerequisites, so that a check never starts the
# flow. The scripts fail when a database is missing.
.PHONY: scan-shift-slice scan-shift-top four-state

scan-shift-slice:
	taskset -c $(CHECKS_CPUS) python3 scripts/scan_shift.py --odb $(SCAN_SLICE_ODB) \
		--sdc constraints/dcp_slice.shift.sdc --out $(CHECKS_BUILD)/scan_shift_slice

scan-shift-top:
	taskset -c $(CHECKS_CPUS) python3 scripts/scan_shift.py --odb $(SCAN_TOP_ODB) --block-odb $(SCAN_SLICE_ODB) \
		--sdc constraints/dcp_top.shift.sdc --out $(CHECKS_BUILD)/scan_shift_top

four-state:
	taskset -c $(CHECKS_CPUS) python3 scripts/four_state.py designs/dcp_top.json --out $(CHECKS_BUILD)/four_state/dcp_top
	taskset -c $(CHECKS_CPUS) python3 scripts/four_state.py designs/dcp_slice.json --out $(CHECKS_BUILD)/four_state/dcp_slice
