# B0 ECO SETTINGS
# B0 is built by flow/eco/eco.tcl on each level's A0 database. This file is
# read ahead of the flow files, so the build folders are named here too.
SLICE_BUILD ?= build/dcp_slice
TOP_BUILD ?= build/dcp_top
B0_CPUS ?= 0-7
B0_THREADS ?= $(or $(THREADS),8)
B0_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
B0_PLATFORM = $(FLOW_HOME)/platforms/asap7

B0_SLICE_DIR ?= $(SLICE_BUILD)/b0
B0_SLICE_START ?= $(SLICE_BUILD)/final/dcp_slice.odb
B0_SLICE_SPEF ?= $(SLICE_BUILD)/final/dcp_slice.spef
B0_TOP_DIR ?= $(TOP_BUILD)/b0
B0_TOP_START ?= $(TOP_BUILD)/final/dcp_top.odb
B0_TOP_SPEF ?= $(TOP_BUILD)/final/dcp_top.spef
B0_SLICE_VIEWS = $(B0_SLICE_DIR)/views
B0_SLICE_VIEW_FILES := $(addprefix $(B0_SLICE_VIEWS)/dcp_slice.,lef top.lef slow.lib fast.lib typical.lib)

# One openroad run of the ECO script. Its log is kept in the B0 folder, and
# its last lines are shown when it fails.
define b0_openroad
	@mkdir -p $(1)/logs
	@echo "openroad flow/eco/eco.tcl ($(2)) -> $(1)/logs/b0.log"
	@$(5) ECO_LEVEL=$(2) ECO_START=$(abspath $(3)) ECO_SPEF=$(abspath $(4)) ECO_OUT=$(abspath $(1)) \
	ECO_SDC=$(abspath constraints/$(2).b0.func.sdc) ECO_DONT_USE='$(B0_DONT_USE)' \
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(B0_PLATFORM) SLICE_VIEWS=$(abspath $(B0_SLICE_VIEWS)) \
	taskset -c $(B0_CPUS) openroad -no_init -no_splash -threads $(B0_THREADS) -exit flow/eco/eco.tcl \
	  > $(1)/logs/b0.log 2>&1 || { tail -n 30 $(1)/logs/b0.log; exit 1; }
	@grep -h "^eco" $(1)/logs/b0.log
endef

# GDS as for A0. The technology file lists its LEFs relative to the DEF, so
# it is written beside it, and memories without a layout stay empty.
define b0_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(B0_PLATFORM)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(3) --reference-dir $(abspath $(1))
	cd $(1) && GDS_ALLOW_EMPTY='$(5)' taskset -c $(B0_CPUS) klayout -zz \
		-rd design_name=$(2) -rd in_def=$(2).def -rd in_files="$(4)" \
		-rd seal_file= -rd out_file=$(2).tmp.gds -rd tech_file=klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > logs/gds.log 2>&1 || { tail -n 20 logs/gds.log; exit 1; }
	mv $(1)/$(2).tmp.gds $(1)/$(2).gds
endef

# SLICE B0
B0_SLICE_LEFS = $(B0_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(B0_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(B0_PLATFORM)/lef/fakeram_256x64.lef
B0_SLICE_GDS_CELLS = $(foreach vt,R L SL,$(B0_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The slice takes two rounds. The first clears every wire and routes the
# slice again from the guides, which moves every wire's parasitics: on the
# signed-off A0 slice it ended at -3.8 ps and 10 transitions over the limit
# (run slice-b0-1). The first round therefore repairs setup with a margin
# of 15 ps. A slew margin of 20% touched 5.32% of the instances, over the
# cap (run slice-b0-3), so its slew margin stays at 10%. The second round
# repairs the first's result with the usual margins. It clears the wires
# as well and routes from the first round's guides: keeping the wires, the
# router stopped three times with DRT-1231 on untouched registers' pins and
# still held 1,579 markers after three passes (run slice-b0-8).
# A last step (flow/eco/load_slew.tcl) gives each load pin still over the
# limit a buffer of its own and routes the slice again from its guides,
# since repair_design judges a net from its driver and left one far load at
# 97.3 ps (run slice-b0-11). The rounds keep their results whatever they
# missed, and the last step gates.
$(B0_SLICE_DIR)/first/dcp_slice.odb: $(B0_SLICE_START) flow/eco/eco.tcl constraints/dcp_slice.b0.func.sdc constraints/dcp_slice.func.sdc
	rm -f $@ $(B0_SLICE_DIR)/dcp_slice.odb $(B0_SLICE_DIR)/dcp_slice.gds
	$(call b0_openroad,$(B0_SLICE_DIR)/first,dcp_slice,$(B0_SLICE_START),$(B0_SLICE_SPEF),ECO_GATE=0 ECO_SETUP_MARGIN=15)

$(B0_SLICE_DIR)/second/dcp_slice.odb: $(B0_SLICE_DIR)/first/dcp_slice.odb
	rm -f $@ $(B0_SLICE_DIR)/dcp_slice.odb $(B0_SLICE_DIR)/dcp_slice.gds
	$(call b0_openroad,$(B0_SLICE_DIR)/second,dcp_slice,$<,$(B0_SLICE_DIR)/first/dcp_slice.spef,ECO_GATE=0)

$(B0_SLICE_DIR)/dcp_slice.odb: $(B0_SLICE_DIR)/second/dcp_slice.odb flow/eco/load_slew.tcl
	rm -f $@ $(B0_SLICE_DIR)/dcp_slice.gds
	@mkdir -p $(B0_SLICE_DIR)/logs
	@echo "openroad flow/eco/load_slew.tcl -> $(B0_SLICE_DIR)/logs/load_slew.log"
	@ECO_START=$(abspath $<) ECO_SPEF=$(abspath $(B0_SLICE_DIR)/second/dcp_slice.spef) ECO_OUT=$(abspath $(B0_SLICE_DIR)) \
	ECO_SDC=$(abspath constraints/dcp_slice.b0.func.sdc) PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(B0_PLATFORM) \
	taskset -c $(B0_CPUS) openroad -no_init -no_splash -threads $(B0_THREADS) -exit flow/eco/load_slew.tcl \
	  > $(B0_SLICE_DIR)/logs/load_slew.log 2>&1 || { tail -n 30 $(B0_SLICE_DIR)/logs/load_slew.log; exit 1; }
	@grep -h "^load_slew" $(B0_SLICE_DIR)/logs/load_slew.log

# B0 keeps the A0 clock tree, so a leaf is not split again as in the A0
# slice's clock-leaf step; flow/eco/clock_check.tcl only checks that no
# clock pin of the rerouted slice is over 60 ps at TT, and the GDS waits
# for it.
$(B0_SLICE_DIR)/clock_check.txt: $(B0_SLICE_DIR)/dcp_slice.odb flow/eco/clock_check.tcl
	rm -f $@
	@echo "openroad flow/eco/clock_check.tcl -> $(B0_SLICE_DIR)/logs/clock_check.log"
	@ECO_START=$(abspath $<) ECO_SPEF=$(abspath $(B0_SLICE_DIR)/dcp_slice.spef) ECO_OUT=$(abspath $(B0_SLICE_DIR)) \
	ECO_SDC=$(abspath constraints/dcp_slice.b0.func.sdc) PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(B0_PLATFORM) \
	taskset -c $(B0_CPUS) openroad -no_init -no_splash -threads $(B0_THREADS) -exit flow/eco/clock_check.tcl \
	  > $(B0_SLICE_DIR)/logs/clock_check.log 2>&1 || { tail -n 30 $(B0_SLICE_DIR)/logs/clock_check.log; rm -f $@; exit 1; }
	@grep -h "^clock_check" $(B0_SLICE_DIR)/logs/clock_check.log

$(B0_SLICE_DIR)/dcp_slice.gds: $(B0_SLICE_DIR)/dcp_slice.odb $(B0_SLICE_DIR)/clock_check.txt
	rm -f $@
	$(call b0_gds,$(B0_SLICE_DIR),dcp_slice,$(B0_SLICE_LEFS),$(B0_SLICE_GDS_CELLS),fakeram_256x64)

# The top reads views of the B0 slice, one corner per session as for A0.
$(B0_SLICE_VIEW_FILES) &: $(B0_SLICE_DIR)/dcp_slice.odb
	@mkdir -p $(B0_SLICE_VIEWS)/logs
	rm -f $(B0_SLICE_VIEW_FILES)
	for view in lef slow fast typical; do \
	  VIEW=$$view VIEWS_DIR=$(abspath $(B0_SLICE_VIEWS)) SLICE_ODB=$(abspath $<) \
	  SLICE_SDC=$(abspath constraints/dcp_slice.b0.func.sdc) SLICE_STAGE=final \
	  SLICE_SPEF=$(abspath $(B0_SLICE_DIR)/dcp_slice.spef) \
	  taskset -c $(B0_CPUS) openroad -no_init -no_splash -threads 1 -exit flow/dcp_slice/abstract.tcl \
	    > $(B0_SLICE_VIEWS)/logs/$$view.log 2>&1 \
	    || { tail -20 $(B0_SLICE_VIEWS)/logs/$$view.log; rm -f $(B0_SLICE_VIEW_FILES); exit 1; }; \
	done

# TOP B0
B0_TOP_LEFS = $(B0_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(B0_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(B0_PLATFORM)/lef/fakeregfile_128x64.lef $(abspath $(B0_SLICE_VIEWS))/dcp_slice.lef
B0_TOP_GDS_CELLS = $(foreach vt,R L SL,$(B0_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(abspath $(B0_SLICE_DIR))/dcp_slice.gds

# As for the top's A0 ECO, the gate is off: the transitions on the hops
# across the slices stand in signoff/pending, and sign-off judges the result.
# The far clock chains stay as A0 balanced them, since B0 freezes the tree.
# Its slew margin is 5%: at 10% the repair touched 6.67% of the instances,
# over the cap, with 1,150 slew and 1,010 wire buffers, and at 5% it touched
# 4.54% (probes on the A0 slice views that stopped at the touch count).
# The first round keeps the A0 wires and routes the nets it changed; on the
# B0 top its router stood at 666 markers, 507 of them beside its new cells
# in the top core, and setup missed by 11.5 ps (run top-b0-2). A second
# step (flow/eco/top_reroute.tcl) swaps the cells of the failing setup
# paths from R to L in place and routes the whole top again from the
# guides.
$(B0_TOP_DIR)/first/dcp_top.odb: $(B0_TOP_START) $(B0_SLICE_VIEW_FILES) flow/eco/eco.tcl flow/dcp_top/eco_place.tcl constraints/dcp_top.b0.func.sdc constraints/dcp_top.func.sdc
	rm -f $@ $(B0_TOP_DIR)/dcp_top.odb $(B0_TOP_DIR)/dcp_top.gds
	$(call b0_openroad,$(B0_TOP_DIR)/first,dcp_top,$(B0_TOP_START),$(B0_TOP_SPEF),ECO_GATE=0 ECO_KEEP_CLOCK_TREE=1 ECO_SLEW_MARGIN=5)

$(B0_TOP_DIR)/dcp_top.odb: $(B0_TOP_DIR)/first/dcp_top.odb $(B0_SLICE_VIEW_FILES) flow/eco/top_reroute.tcl
	rm -f $@ $(B0_TOP_DIR)/dcp_top.gds
	@mkdir -p $(B0_TOP_DIR)/logs
	@echo "openroad flow/eco/top_reroute.tcl -> $(B0_TOP_DIR)/logs/top_reroute.log"
	@ECO_START=$(abspath $<) ECO_SPEF=$(abspath $(B0_TOP_DIR)/first/dcp_top.spef) \
	ECO_TOUCHED=$(abspath $(B0_TOP_DIR)/first/reports/touched.txt) ECO_OUT=$(abspath $(B0_TOP_DIR)) \
	ECO_SDC=$(abspath constraints/dcp_top.b0.func.sdc) SLICE_VIEWS=$(abspath $(B0_SLICE_VIEWS)) \
	PROJECT_ROOT=$(CURDIR) PLATFORM_DIR=$(B0_PLATFORM) \
	taskset -c $(B0_CPUS) openroad -no_init -no_splash -threads $(B0_THREADS) -exit flow/eco/top_reroute.tcl \
	  > $(B0_TOP_DIR)/logs/top_reroute.log 2>&1 || { tail -n 30 $(B0_TOP_DIR)/logs/top_reroute.log; exit 1; }
	@grep -h "^top_reroute" $(B0_TOP_DIR)/logs/top_reroute.log

$(B0_TOP_DIR)/dcp_top.gds: $(B0_TOP_DIR)/dcp_top.odb $(B0_SLICE_DIR)/dcp_slice.gds
	rm -f $@
	$(call b0_gds,$(B0_TOP_DIR),dcp_top,$(B0_TOP_LEFS),$(B0_TOP_GDS_CELLS),fake.*)

# TOP B0 VIEWS
# As for A0, one openroad session a view, on the B0 slice's views.
B0_TOP_VIEWS = $(B0_TOP_DIR)/views
B0_TOP_VIEW_FILES := $(addprefix $(B0_TOP_VIEWS)/dcp_top.,lef slow.lib fast.lib typical.lib)

$(B0_TOP_VIEW_FILES) &: $(B0_TOP_DIR)/dcp_top.gds $(B0_SLICE_VIEW_FILES)
	@mkdir -p $(B0_TOP_VIEWS)/logs
	rm -f $(B0_TOP_VIEW_FILES)
	for view in lef slow fast typical; do \
	  VIEW=$$view VIEWS_DIR=$(abspath $(B0_TOP_VIEWS)) TOP_ODB=$(abspath $(B0_TOP_DIR))/dcp_top.odb \
	  TOP_SDC=$(abspath constraints/dcp_top.b0.func.sdc) TOP_STAGE=final TOP_SPEF=$(abspath $(B0_TOP_DIR))/dcp_top.spef \
	  SLICE_VIEWS=$(abspath $(B0_SLICE_VIEWS)) PLATFORM_DIR=$(B0_PLATFORM) PROJECT_ROOT=$(CURDIR) \
	  taskset -c $(B0_CPUS) openroad -no_init -no_splash -threads 1 -exit flow/dcp_top/abstract.tcl \
	    > $(B0_TOP_VIEWS)/logs/$$view.log 2>&1 \
	    || { tail -20 $(B0_TOP_VIEWS)/logs/$$view.log; rm -f $(B0_TOP_VIEW_FILES); exit 1; }; \
	done
	@grep -h "^abstract:" $(B0_TOP_VIEWS)/logs/*.log || true

# B0 HAND-OFF
# The B0 SDCs source the A0 SDCs beside them, so both go.
B0_SLICE_HANDOFF_FILES = $(addprefix $(B0_SLICE_DIR)/dcp_slice.,gds v spef) \
	$(addprefix $(B0_SLICE_VIEWS)/dcp_slice.,lef slow.lib fast.lib typical.lib) \
	$(foreach mode,func shift,constraints/dcp_slice.$(mode).sdc constraints/dcp_slice.b0.$(mode).sdc)
B0_TOP_HANDOFF_FILES = $(addprefix $(B0_TOP_DIR)/dcp_top.,gds v spef) \
	$(addprefix $(B0_TOP_VIEWS)/dcp_top.,lef slow.lib fast.lib typical.lib) \
	$(foreach mode,func shift,constraints/dcp_top.$(mode).sdc constraints/dcp_top.b0.$(mode).sdc)

# TARGETS
.PHONY: slice-b0 top-b0 slice-b0-views top-b0-views slice-b0-signoff top-b0-signoff handoff-b0 slice-handoff-b0 top-handoff-b0
slice-b0: $(B0_SLICE_DIR)/dcp_slice.gds
slice-b0-views: $(B0_SLICE_VIEW_FILES)
top-b0: $(B0_TOP_DIR)/dcp_top.gds
top-b0-views: $(B0_TOP_VIEW_FILES)
handoff-b0: slice-handoff-b0 top-handoff-b0

slice-handoff-b0: $(B0_SLICE_DIR)/dcp_slice.gds $(B0_SLICE_VIEW_FILES)
	$(call handoff_collect,b0/dcp_slice,$(B0_SLICE_HANDOFF_FILES))

top-handoff-b0: $(B0_TOP_DIR)/dcp_top.gds $(B0_TOP_VIEW_FILES)
	$(call handoff_collect,b0/dcp_top,$(B0_TOP_HANDOFF_FILES))

slice-b0-signoff: $(B0_SLICE_DIR)/dcp_slice.gds
	taskset -c $(B0_CPUS) signoff run signoff/dcp_slice.b0.toml -j $(B0_THREADS) --out build/signoff/dcp_slice.b0

top-b0-signoff: $(B0_TOP_DIR)/dcp_top.gds
	taskset -c $(B0_CPUS) signoff run signoff/dcp_top.b0.toml -j $(B0_THREADS) --out build/signoff/dcp_top.b0
