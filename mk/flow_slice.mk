# SLICE FLOW SETTINGS
SLICE_BUILD ?= build/dcp_slice
SLICE_CPUS ?= 0-7
SLICE_THREADS ?= $(or $(THREADS),8)
SLICE_CONFIG := flow/dcp_slice/config.mk
SLICE_SDC ?= constraints/dcp_slice.func.sdc
# The slice's sources are the ones that its sign-off design file lists.
ifndef SLICE_RTL
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dcp_slice.json"))["files"]))' 2>/dev/null)
endif
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SLICE_COMMON_TCL := flow/common/libraries.tcl flow/common/checks.tcl flow/dcp_slice/settings.tcl

SLICE_DIR = $(abspath $(SLICE_BUILD))
SLICE_ORFS_RESULTS = $(SLICE_DIR)/results/asap7/dcp_slice/base
SLICE_ORFS = taskset -c $(SLICE_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(SLICE_CONFIG)) WORK_HOME=$(SLICE_DIR) NUM_CORES=$(SLICE_THREADS) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)' SLICE_RTL='$(abspath $(SLICE_RTL))'
SLICE_ENV = SLICE_BUILD=$(SLICE_DIR) SLICE_SDC=$(abspath $(SLICE_SDC)) PROJECT_ROOT=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# A stage's log is kept under logs/, and its last lines are shown when it fails.
define slice_openroad
	@mkdir -p $(SLICE_BUILD)/logs
	@echo "openroad $(1) -> $(SLICE_BUILD)/logs/$(basename $(notdir $(1))).log"
	@cd $(SLICE_DIR) && $(SLICE_ENV) taskset -c $(SLICE_CPUS) openroad -no_init -no_splash \
		-threads $(SLICE_THREADS) -exit $(CURDIR)/$(1) > logs/$(basename $(notdir $(1))).log 2>&1 \
		|| { tail -n 30 logs/$(basename $(notdir $(1))).log; exit 1; }
endef

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, and each stage's hash
# holds the one before it. The stamp is rewritten only on a change, so a
# touched but unchanged file reruns nothing.
define slice_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: slice-force
slice-force:

# SYNTHESIS
$(SLICE_BUILD)/synth.hash: slice-force
	@test -n "$(SLICE_RTL)" || { echo "no slice sources: designs/dcp_slice.json unreadable"; exit 1; }
	$(call slice_stamp,sha256sum $(SLICE_RTL) $(SLICE_CONFIG); echo '$(SLICE_DONT_USE)'; yosys -V)

$(SLICE_BUILD)/synth/dcp_slice.synth.odb: $(SLICE_BUILD)/synth.hash
	rm -f $@
	mkdir -p $(@D)
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $(SLICE_BUILD)/synth/dcp_slice.synth.v
	cp $(SLICE_ORFS_RESULTS)/1_synth.odb $@

# FLOORPLAN
$(SLICE_BUILD)/floorplan.hash: $(SLICE_BUILD)/synth.hash slice-force
	$(call slice_stamp,cat $<; sha256sum $(SLICE_SDC) $(SLICE_COMMON_TCL) flow/dcp_slice/scan.tcl flow/dcp_slice/floorplan.tcl flow/dcp_slice/pdn.tcl)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.hash $(SLICE_BUILD)/synth/dcp_slice.synth.odb
	rm -f $@
	$(call slice_openroad,flow/dcp_slice/floorplan.tcl)

# GLOBAL PLACEMENT
$(SLICE_BUILD)/global_place.hash: $(SLICE_BUILD)/floorplan.hash slice-force
	$(call slice_stamp,cat $<; sha256sum flow/dcp_slice/global_place.tcl)

$(SLICE_BUILD)/global_place.odb: $(SLICE_BUILD)/global_place.hash $(SLICE_BUILD)/floorplan.odb
	rm -f $@
	$(call slice_openroad,flow/dcp_slice/global_place.tcl)

# PLACEMENT
$(SLICE_BUILD)/place.hash: $(SLICE_BUILD)/global_place.hash slice-force
	$(call slice_stamp,cat $<; sha256sum flow/dcp_slice/place.tcl)

$(SLICE_BUILD)/place.odb: $(SLICE_BUILD)/place.hash $(SLICE_BUILD)/global_place.odb
	rm -f $@
	$(call slice_openroad,flow/dcp_slice/place.tcl)

# TARGETS
.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-gpl-check slice-check
slice-synth: $(SLICE_BUILD)/synth/dcp_slice.synth.odb
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-gpl: $(SLICE_BUILD)/global_place.odb
slice-place: $(SLICE_BUILD)/place.odb

slice-gpl-check: $(SLICE_BUILD)/global_place.odb
	CHECK_DB=$(SLICE_DIR)/global_place.odb PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-check: $(SLICE_BUILD)/place.odb
	CHECK_DB=$(SLICE_DIR)/place.odb PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
