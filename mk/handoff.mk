# HAND-OFF SETTINGS
HANDOFF_BUILD ?= build/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift

# TOP VIEWS
# Same scheme as the slice's final views: the routed top, its SPEF and the
# slice views of each corner, one openroad session per view.
TOP_FINAL = $(TOP_BUILD)/final
TOP_FINAL_VIEWS := $(TOP_BUILD)/final_views
TOP_FINAL_VIEW_FILES := $(addprefix $(TOP_FINAL_VIEWS)/dcp_top.,lef slow.lib fast.lib typical.lib)
TOP_VIEW_SLICE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_FINAL_VIEWS)/dcp_slice.$(corner).lib)

$(TOP_FINAL_VIEWS)/views.hash: $(TOP_FINAL)/dcp_top.odb $(SLICE_FINAL_VIEW_FILES) top-force
	@test -f $(TOP_FINAL)/dcp_top.spef || { echo "no SPEF beside $(TOP_FINAL)/dcp_top.odb"; exit 1; }
	$(call top_stamp,sha256sum $(TOP_FINAL)/dcp_top.odb $(TOP_FINAL)/dcp_top.spef $(TOP_SDC) $(TOP_VIEW_SLICE_LIBS) flow/dcp_top/abstract.tcl flow/dcp_top/checks.tcl; openroad -version)

$(TOP_FINAL_VIEW_FILES) &: $(TOP_FINAL_VIEWS)/views.hash
	@mkdir -p $(TOP_FINAL_VIEWS)/logs
	rm -f $(TOP_FINAL_VIEW_FILES)
	for view in lef $(HANDOFF_CORNERS); do \
	  VIEW=$$view VIEWS_DIR=$(abspath $(TOP_FINAL_VIEWS)) TOP_ODB=$(abspath $(TOP_FINAL))/dcp_top.odb \
	  TOP_SDC=$(abspath $(TOP_SDC)) TOP_STAGE=final TOP_SPEF=$(abspath $(TOP_FINAL))/dcp_top.spef \
	  SLICE_VIEWS=$(abspath $(SLICE_FINAL_VIEWS)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PROJECT_ROOT=$(CURDIR) \
	  taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads 1 -exit flow/dcp_top/abstract.tcl \
	    > $(TOP_FINAL_VIEWS)/logs/$$view.log 2>&1 \
	    || { tail -20 $(TOP_FINAL_VIEWS)/logs/$$view.log; rm -f $(TOP_FINAL_VIEW_FILES); exit 1; }; \
	done
	@grep -h "^abstract:" $(TOP_FINAL_VIEWS)/logs/*.log || true

.PHONY: top-final-views
top-final-views: $(TOP_FINAL_VIEW_FILES)

# COLLECTION
# Every file is checked before any is copied, so a level's folder holds
# either its whole set or nothing.
define handoff_collect
	@rm -rf $(HANDOFF_BUILD)/$(1)
	@missing=""; \
	for file in $(2); do test -s $$file || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "$(1) hand-off: missing or empty:$$missing"; exit 1; fi
	@mkdir -p $(HANDOFF_BUILD)/$(1)
	cp $(2) $(HANDOFF_BUILD)/$(1)/
	@echo "$(1) hand-off: $(words $(2)) files in $(HANDOFF_BUILD)/$(1)"
endef

SLICE_HANDOFF_FILES = $(addprefix $(SLICE_FINAL)/dcp_slice.,gds v spef) \
	$(addprefix $(SLICE_FINAL_VIEWS)/dcp_slice.,lef $(addsuffix .lib,$(HANDOFF_CORNERS))) \
	$(foreach mode,$(HANDOFF_MODES),constraints/dcp_slice.$(mode).sdc)
TOP_HANDOFF_FILES = $(addprefix $(TOP_FINAL)/dcp_top.,gds v spef) \
	$(addprefix $(TOP_FINAL_VIEWS)/dcp_top.,lef $(addsuffix .lib,$(HANDOFF_CORNERS))) \
	$(foreach mode,$(HANDOFF_MODES),constraints/dcp_top.$(mode).sdc)

# The slice's netlist and SPEF are written with its final database. Its
# views only test that the database exists, so .WAIT keeps them behind it
# under make -j.
.PHONY: handoff slice-handoff top-handoff
handoff: slice-handoff top-handoff

slice-handoff: $(SLICE_FINAL)/dcp_slice.gds .WAIT $(SLICE_FINAL_VIEW_FILES)
	$(call handoff_collect,dcp_slice,$(SLICE_HANDOFF_FILES))

top-handoff: $(TOP_FINAL)/dcp_top.gds $(TOP_FINAL_VIEW_FILES)
	$(call handoff_collect,dcp_top,$(TOP_HANDOFF_FILES))
