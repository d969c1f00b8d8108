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

# CLOCK TREE
SLICE_BACKEND_TCL := flow/common/corners.tcl flow/common/reports.tcl

$(SLICE_BUILD)/cts.hash: $(SLICE_BUILD)/place.hash slice-force
	$(call slice_stamp,cat $<; sha256sum $(SLICE_BACKEND_TCL) flow/dcp_slice/cts.tcl)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.hash $(SLICE_BUILD)/place.odb
	rm -f $@
	$(call slice_openroad,flow/dcp_slice/cts.tcl)

# GLOBAL ROUTE
$(SLICE_BUILD)/global_route.hash: $(SLICE_BUILD)/cts.hash slice-force
	$(call slice_stamp,cat $<; sha256sum flow/dcp_slice/global_route.tcl)

$(SLICE_BUILD)/global_route.odb: $(SLICE_BUILD)/global_route.hash $(SLICE_BUILD)/cts.odb
	rm -f $@
	$(call slice_openroad,flow/dcp_slice/global_route.tcl)

# DETAILED ROUTE
$(SLICE_BUILD)/route.hash: $(SLICE_BUILD)/global_route.hash slice-force
	$(call slice_stamp,cat $<; sha256sum flow/dcp_slice/route.tcl)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.hash $(SLICE_BUILD)/global_route.odb
	rm -f $@
	$(call slice_openroad,flow/dcp_slice/route.tcl)

# FINAL VIEWS
SLICE_FINISH = $(SLICE_BUILD)/finish
SLICE_FINAL = $(SLICE_BUILD)/final
SLICE_PLATFORM = $(FLOW_HOME)/platforms/asap7
SLICE_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SLICE_PLATFORM)/lef/fakeram_256x64.lef
SLICE_GDS_CELLS = $(foreach vt,R L SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/finish.hash: $(SLICE_BUILD)/route.hash slice-force
	$(call slice_stamp,cat $<; sha256sum flow/dcp_slice/finish.tcl)

$(SLICE_FINISH)/dcp_slice.odb: $(SLICE_BUILD)/finish.hash $(SLICE_BUILD)/route.odb
	rm -f $@
	$(call slice_openroad,flow/dcp_slice/finish.tcl)

# A0 ECO
# The ECO script repairs, on the extracted routed slice, what the flow's
# estimates left (transitions over the limit, hold) with the A0 constraints.
# It touches only new and resized cells, clears every wire of the slice and
# routes it again from the guides, since a router that kept the A0 wires
# stopped on pins of untouched registers (DRT-1231).
SLICE_ECO = $(SLICE_BUILD)/eco

$(SLICE_BUILD)/final.hash: $(SLICE_BUILD)/finish.hash slice-force
	$(call slice_stamp,cat $<; sha256sum flow/eco/eco.tcl $(SLICE_SDC) $(SLICE_COMMON_TCL) flow/common/corners.tcl flow/common/reports.tcl)

$(SLICE_ECO)/dcp_slice.odb: $(SLICE_BUILD)/final.hash $(SLICE_FINISH)/dcp_slice.odb
	rm -f $@ $(SLICE_FINAL)/dcp_slice.odb $(SLICE_FINAL)/dcp_slice.gds
	@mkdir -p $(SLICE_ECO)/logs
	@echo "openroad flow/eco/eco.tcl (A0) -> $(SLICE_ECO)/logs/eco.log"
	@ECO_LEVEL=dcp_slice ECO_START=$(SLICE_DIR)/finish/dcp_slice.odb ECO_SPEF=$(SLICE_DIR)/finish/dcp_slice.spef \
	ECO_OUT=$(abspath $(SLICE_ECO)) ECO_SDC=$(abspath $(SLICE_SDC)) ECO_DONT_USE='$(SLICE_DONT_USE)' \
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(SLICE_PLATFORM) \
	taskset -c $(SLICE_CPUS) openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit flow/eco/eco.tcl \
	  > $(SLICE_ECO)/logs/eco.log 2>&1 || { tail -n 30 $(SLICE_ECO)/logs/eco.log; exit 1; }
	@grep -h "^eco" $(SLICE_ECO)/logs/eco.log

# CLOCK LEAVES
# Sign-off holds clock pins to 60 ps at the typical corner, which the ECO's
# reroute can break on a long leaf. A leaf over the target is split in two
# and only its nets are routed again. The result is the slice's final
# database.
$(SLICE_BUILD)/clock.hash: $(SLICE_BUILD)/final.hash slice-force
	$(call slice_stamp,cat $<; sha256sum flow/eco/clock_leaf.tcl)

$(SLICE_FINAL)/dcp_slice.odb: $(SLICE_BUILD)/clock.hash $(SLICE_ECO)/dcp_slice.odb
	rm -f $@ $(SLICE_FINAL)/dcp_slice.gds
	@mkdir -p $(SLICE_FINAL)/logs
	@echo "openroad flow/eco/clock_leaf.tcl -> $(SLICE_FINAL)/logs/clock_leaf.log"
	@ECO_START=$(abspath $(SLICE_ECO))/dcp_slice.odb ECO_SPEF=$(abspath $(SLICE_ECO))/dcp_slice.spef \
	ECO_OUT=$(abspath $(SLICE_FINAL)) ECO_SDC=$(abspath $(SLICE_SDC)) \
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(SLICE_PLATFORM) \
	taskset -c $(SLICE_CPUS) openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit flow/eco/clock_leaf.tcl \
	  > $(SLICE_FINAL)/logs/clock_leaf.log 2>&1 || { tail -n 30 $(SLICE_FINAL)/logs/clock_leaf.log; exit 1; }
	@grep -h "^clock_leaf" $(SLICE_FINAL)/logs/clock_leaf.log

# The platform has no layout for fakeram_256x64, so its cell stays empty in
# the GDS and is named in GDS_ALLOW_EMPTY. The technology file lists its LEFs
# relative to the DEF, which is why it is written beside it.
$(SLICE_FINAL)/dcp_slice.gds: $(SLICE_FINAL)/dcp_slice.odb
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
		--output $(SLICE_FINAL)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_FINAL)
	cd $(SLICE_FINAL) && GDS_ALLOW_EMPTY=fakeram_256x64 taskset -c $(SLICE_CPUS) klayout -zz \
		-rd design_name=dcp_slice -rd in_def=dcp_slice.def -rd in_files="$(SLICE_GDS_CELLS)" \
		-rd seal_file= -rd out_file=dcp_slice.tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }
	mv $(SLICE_FINAL)/dcp_slice.tmp.gds $@

# SIGN-OFF
slice-signoff: $(SLICE_FINAL)/dcp_slice.gds
	taskset -c $(SLICE_CPUS) signoff run signoff/dcp_slice.toml -j $(SLICE_THREADS) --out build/signoff/dcp_slice

# TARGETS
.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-global-route slice-route slice-final
.PHONY: slice-signoff slice-gpl-check slice-check slice-final-check
slice-synth: $(SLICE_BUILD)/synth/dcp_slice.synth.odb
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-gpl: $(SLICE_BUILD)/global_place.odb
slice-place: $(SLICE_BUILD)/place.odb
slice-cts: $(SLICE_BUILD)/cts.odb
slice-global-route: $(SLICE_BUILD)/global_route.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-final: $(SLICE_FINAL)/dcp_slice.gds

slice-gpl-check: $(SLICE_BUILD)/global_place.odb
	CHECK_DB=$(SLICE_DIR)/global_place.odb PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-check: $(SLICE_BUILD)/place.odb
	CHECK_DB=$(SLICE_DIR)/place.odb PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

slice-final-check: $(SLICE_FINAL)/dcp_slice.odb
	CHECK_DB=$(SLICE_DIR)/final/dcp_slice.odb PROJECT_ROOT=$(CURDIR) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
