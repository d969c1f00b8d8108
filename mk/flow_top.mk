# TOP FLOW SETTINGS
TOP_BUILD ?= build/dcp_top
TOP_CPUS ?= 8-13
TOP_THREADS ?= 6
TOP_CONFIG := flow/dcp_top/config.mk
TOP_SDC ?= constraints/dcp_top.func.sdc
TOP_RTL ?= rtl/dcp_pkg.sv $(filter-out rtl/dcp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_TCL := flow/dcp_top/checks.tcl flow/dcp_top/libraries.tcl

# Views are written from the latest slice stage before its clock tree, since
# the top is placed with an ideal clock too. They are written again whenever
# that database changes, and the floorplan follows them: a top once placed
# and routed on the pins of an older slice floorplan failed lvs at 1,789 slice
# pins. From the top's own clock tree on, the routed slice's views are read,
# and the clock tree stage stops if the two abstracts differ.
SLICE_BUILD ?= build/dcp_slice
SLICE_SDC ?= constraints/dcp_slice.func.sdc
SLICE_VIEWS ?= $(SLICE_BUILD)/views
SLICE_VIEW_STAGE ?= $(lastword $(foreach stage,floorplan global_place place,$(if $(wildcard $(SLICE_BUILD)/$(stage).odb),$(stage))))
SLICE_VIEW_ODB ?= $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb
SLICE_VIEW_SPEF ?=
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/dcp_slice.,lef top.lef slow.lib fast.lib typical.lib)

TOP_DIR = $(abspath $(TOP_BUILD))
TOP_ORFS_RESULTS = $(TOP_DIR)/orfs/results/asap7/dcp_top/base
TOP_ORFS = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_DIR)/orfs NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_RTL='$(abspath $(TOP_RTL))' TOP_SDC=$(abspath $(TOP_SDC))
TOP_OPENROAD = PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TOP_BUILD=$(TOP_DIR) \
	TOP_SDC=$(abspath $(TOP_SDC)) TOP_DONT_USE='$(TOP_DONT_USE)' SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) \
	TOP_NETLIST=$(TOP_DIR)/synth/dcp_top.synth.v \
	taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# CONTENT STAMPS
# Same scheme as the slice: a stage reruns only when the hash of its inputs
# changes, and a stage's hash takes in the hash of the stage before it.
define top_stamp
	@mkdir -p $(@D)
	@{ $(1); } | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: top-force
top-force:

# SLICE VIEWS
# One openroad session per view, because with several corners loaded the
# fast model gets the slow clock-to-output.
$(SLICE_VIEWS)/views.hash: top-force
	@test -n "$(SLICE_VIEW_STAGE)" || { echo "no slice database under $(SLICE_BUILD)"; exit 1; }
	$(call top_stamp,sha256sum $(SLICE_VIEW_ODB) $(SLICE_SDC) flow/dcp_slice/abstract.tcl $(SLICE_VIEW_SPEF); echo $(SLICE_VIEW_STAGE); openroad -version)

$(SLICE_VIEW_FILES) &: $(SLICE_VIEWS)/views.hash
	@mkdir -p $(SLICE_VIEWS)/logs
	rm -f $(SLICE_VIEW_FILES)
	for view in lef slow fast typical; do \
	  VIEW=$$view VIEWS_DIR=$(abspath $(SLICE_VIEWS)) SLICE_ODB=$(abspath $(SLICE_VIEW_ODB)) \
	  SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_STAGE=$(SLICE_VIEW_STAGE) SLICE_SPEF=$(SLICE_VIEW_SPEF) \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads 1 -exit flow/dcp_slice/abstract.tcl \
	    > $(SLICE_VIEWS)/logs/$$view.log 2>&1 \
	    || { tail -20 $(SLICE_VIEWS)/logs/$$view.log; rm -f $(SLICE_VIEW_FILES); exit 1; }; \
	done

.PHONY: slice-views
slice-views: $(SLICE_VIEW_FILES)

# SYNTHESIS
$(TOP_BUILD)/synth.hash: top-force
	$(call top_stamp,sha256sum $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) flow/dcp_top/synth_canonicalize.tcl; echo '$(TOP_DONT_USE)'; yosys -V)

$(TOP_BUILD)/synth/dcp_top.synth.v: $(TOP_BUILD)/synth.hash
	rm -f $@
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	@mkdir -p $(@D)
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp $(TOP_DIR)/orfs/reports/asap7/dcp_top/base/synth_stat.txt $(@D)/synth_stat.txt
	mv $@.tmp $@

.PHONY: top-synth
top-synth: $(TOP_BUILD)/synth/dcp_top.synth.v

# FLOORPLAN, GRID AND PLACEMENT
# Each stage saves its database and restarts from the one before it.
$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/synth.hash $(SLICE_VIEW_FILES) top-force
	$(call top_stamp,cat $(TOP_BUILD)/synth.hash; sha256sum flow/dcp_top/floorplan.tcl $(TOP_TCL) $(SLICE_VIEWS)/dcp_slice.top.lef $(SLICE_VIEWS)/dcp_slice.slow.lib)

$(TOP_BUILD)/pdn.hash: $(TOP_BUILD)/floorplan.hash top-force
	$(call top_stamp,cat $<; sha256sum flow/dcp_top/pdn.tcl)

$(TOP_BUILD)/place.hash: $(TOP_BUILD)/pdn.hash top-force
	$(call top_stamp,cat $<; sha256sum flow/dcp_top/place.tcl flow/dcp_top/scan.tcl flow/dcp_top/place_report.tcl $(TOP_SDC))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash $(TOP_BUILD)/synth/dcp_top.synth.v
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.hash $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash $(TOP_BUILD)/pdn.odb

# A stage's log is kept under logs/, and its last lines are shown when it fails.
define top_openroad
	@echo "openroad $(1) -> $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log"
	@start=$$(date +%s); \
	$(TOP_OPENROAD) $(1) > $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log; rm -f $@; exit 1; }; \
	echo "$(basename $(notdir $(1))): $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log
	@grep -h "^\(floorplan\|check_[a-z_]*\|read_sdc_strict\|place\|place_report\|pdn\):" \
	  $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log || true
endef

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/%.odb:
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $@
	$(call top_openroad,flow/dcp_top/$*.tcl)

# The placement is judged in a fresh session. If that fails, the database goes.
$(TOP_BUILD)/place.odb:
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	rm -f $@
	$(call top_openroad,flow/dcp_top/place.tcl)
	$(call top_openroad,flow/dcp_top/place_report.tcl)

.PHONY: top-floorplan top-pdn top-place
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

# CONGESTION
# A global route of the placed database, read for overflow and for timing on
# routed layers. Nothing is saved but its reports.
.PHONY: top-congestion
top-congestion: $(TOP_BUILD)/place.odb
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_OPENROAD) flow/dcp_top/congestion.tcl > $(TOP_BUILD)/logs/congestion.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/congestion.log; exit 1; }
	@grep -h "^congestion:" $(TOP_BUILD)/logs/congestion.log

# ROUTED SLICE VIEWS
# From the clock tree on, the top reads views of the routed slice with its
# extracted parasitics, each corner written in a session of its own.
SLICE_FINAL_VIEWS := $(SLICE_BUILD)/final_views
SLICE_FINAL_VIEW_FILES := $(addprefix $(SLICE_FINAL_VIEWS)/dcp_slice.,lef top.lef slow.lib fast.lib typical.lib)

$(SLICE_FINAL_VIEWS)/views.hash: top-force
	@test -f $(SLICE_BUILD)/final/dcp_slice.odb || { echo "no routed slice under $(SLICE_BUILD)/final"; exit 1; }
	$(call top_stamp,sha256sum $(SLICE_BUILD)/final/dcp_slice.odb $(SLICE_BUILD)/final/dcp_slice.spef $(SLICE_SDC) flow/dcp_slice/abstract.tcl; openroad -version)

$(SLICE_FINAL_VIEW_FILES) &: $(SLICE_FINAL_VIEWS)/views.hash
	@mkdir -p $(SLICE_FINAL_VIEWS)/logs
	rm -f $(SLICE_FINAL_VIEW_FILES)
	for view in lef slow fast typical; do \
	  VIEW=$$view VIEWS_DIR=$(abspath $(SLICE_FINAL_VIEWS)) SLICE_ODB=$(abspath $(SLICE_BUILD)/final/dcp_slice.odb) \
	  SLICE_SDC=$(abspath $(SLICE_SDC)) SLICE_STAGE=final SLICE_SPEF=$(abspath $(SLICE_BUILD)/final/dcp_slice.spef) \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads 1 -exit flow/dcp_slice/abstract.tcl \
	    > $(SLICE_FINAL_VIEWS)/logs/$$view.log 2>&1 \
	    || { tail -20 $(SLICE_FINAL_VIEWS)/logs/$$view.log; rm -f $(SLICE_FINAL_VIEW_FILES); exit 1; }; \
	done

.PHONY: slice-final-views
slice-final-views: $(SLICE_FINAL_VIEW_FILES)

# CLOCK TREE, ROUTING AND FINAL VIEWS
TOP_BACKEND_TCL := flow/dcp_top/corners.tcl flow/dcp_top/routing.tcl flow/dcp_top/checks.tcl
TOP_BACKEND = $(subst SLICE_VIEWS=$(abspath $(SLICE_VIEWS)),SLICE_VIEWS=$(abspath $(SLICE_FINAL_VIEWS)),$(TOP_OPENROAD))

$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/place.hash $(SLICE_FINAL_VIEWS)/views.hash top-force
	$(call top_stamp,cat $(TOP_BUILD)/place.hash $(SLICE_FINAL_VIEWS)/views.hash; sha256sum $(TOP_BACKEND_TCL) flow/dcp_top/scan.tcl flow/dcp_top/cts.tcl flow/dcp_top/far_leaves.tcl)

$(TOP_BUILD)/global_route.hash: $(TOP_BUILD)/cts.hash top-force
	$(call top_stamp,cat $<; sha256sum flow/dcp_top/global_route.tcl)

$(TOP_BUILD)/route.hash: $(TOP_BUILD)/global_route.hash top-force
	$(call top_stamp,cat $<; sha256sum flow/dcp_top/route.tcl)

$(TOP_BUILD)/finish.hash: $(TOP_BUILD)/route.hash top-force
	$(call top_stamp,cat $<; sha256sum flow/dcp_top/finish.tcl)

$(TOP_BUILD)/final.hash: $(TOP_BUILD)/finish.hash top-force
	$(call top_stamp,cat $<; sha256sum flow/eco/eco.tcl flow/dcp_top/eco_place.tcl flow/dcp_top/far_leaves.tcl flow/dcp_top/checks.tcl flow/dcp_top/corners.tcl flow/dcp_top/routing.tcl $(TOP_SDC))

define top_backend
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "openroad $(1) -> $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log"
	@start=$$(date +%s); \
	$(TOP_BACKEND) $(1) > $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log; exit 1; }; \
	echo "$(basename $(notdir $(1))): $$(( $$(date +%s) - start )) s" >> $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log
	@grep -h "^\(timing\|global_route\|route\|clock\|check_[a-z_]*\):" $(TOP_BUILD)/logs/$(basename $(notdir $(1))).log || true
endef

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash $(TOP_BUILD)/place.odb $(SLICE_FINAL_VIEW_FILES)
	rm -f $@
	$(call top_backend,flow/dcp_top/cts.tcl)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.hash $(TOP_BUILD)/cts.odb
	rm -f $@
	$(call top_backend,flow/dcp_top/global_route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash $(TOP_BUILD)/global_route.odb
	rm -f $@
	$(call top_backend,flow/dcp_top/route.tcl)

$(TOP_BUILD)/finish/dcp_top.odb: $(TOP_BUILD)/finish.hash $(TOP_BUILD)/route.odb
	rm -f $@
	$(call top_backend,flow/dcp_top/finish.tcl)

# A0 ECO
# As in the slice, the ECO script repairs on the extracted routed top what
# the flow's estimates left, with the A0 constraints, and its result is the
# top's final database. Its gate is off here (ECO_GATE=0): the top's known
# misses stand in signoff/pending, and make goes on to the GDS so that
# sign-off judges them.
$(TOP_BUILD)/final/dcp_top.odb: $(TOP_BUILD)/final.hash $(TOP_BUILD)/finish/dcp_top.odb
	rm -f $@ $(TOP_BUILD)/final/dcp_top.gds
	@mkdir -p $(TOP_BUILD)/final/logs
	@echo "openroad flow/eco/eco.tcl (A0) -> $(TOP_BUILD)/final/logs/eco.log"
	@ECO_LEVEL=dcp_top ECO_START=$(TOP_DIR)/finish/dcp_top.odb ECO_SPEF=$(TOP_DIR)/finish/dcp_top.spef \
	ECO_OUT=$(TOP_DIR)/final ECO_SDC=$(abspath $(TOP_SDC)) ECO_DONT_USE='$(TOP_DONT_USE)' ECO_GATE=0 \
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLICE_VIEWS=$(abspath $(SLICE_FINAL_VIEWS)) \
	taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/eco/eco.tcl \
	  > $(TOP_BUILD)/final/logs/eco.log 2>&1 || { tail -n 30 $(TOP_BUILD)/final/logs/eco.log; exit 1; }
	@grep -h "^eco" $(TOP_BUILD)/final/logs/eco.log

# The register files have no layout, so their cells stay empty in the GDS.
# The slice's own GDS is merged in.
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(abspath $(SLICE_FINAL_VIEWS))/dcp_slice.lef
TOP_GDS_CELLS = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(abspath $(SLICE_BUILD))/final/dcp_slice.gds

$(TOP_BUILD)/final/dcp_top.gds: $(TOP_BUILD)/final/dcp_top.odb $(SLICE_BUILD)/final/dcp_slice.gds
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/final/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_BUILD))/final
	cd $(TOP_BUILD)/final && GDS_ALLOW_EMPTY='fake.*' taskset -c $(TOP_CPUS) klayout -zz \
		-rd design_name=dcp_top -rd in_def=dcp_top.def -rd in_files="$(TOP_GDS_CELLS)" \
		-rd seal_file= -rd out_file=dcp_top.tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > ../logs/gds.log 2>&1 || { tail -n 20 ../logs/gds.log; exit 1; }
	mv $(TOP_BUILD)/final/dcp_top.tmp.gds $@

.PHONY: top-cts top-global-route top-route top-final top-signoff
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final/dcp_top.gds

top-signoff: $(TOP_BUILD)/final/dcp_top.gds
	taskset -c $(TOP_CPUS) signoff run signoff/dcp_top.toml -j $(TOP_THREADS) --out build/signoff/dcp_top
