# FLAT TIMING AND LEVEL METRICS SETTINGS
METRICS_BUILD ?= build/metrics
METRICS_CPUS ?= 12,14
METRICS_THREADS ?= 2
METRICS_SLICE_ODB ?= build/dcp_slice/final/dcp_slice.odb
METRICS_TOP_ODB ?= build/dcp_top/final/dcp_top.odb
# the slice views that the top's stages after its clock tree read
METRICS_SLICE_VIEWS ?= $(or $(SLICE_FINAL_VIEWS),build/dcp_slice/final_views)
METRICS_SLICE_SDC ?= $(SLICE_SDC)
METRICS_TOP_SDC ?= $(TOP_SDC)
# extracted needs routed databases; estimated serves earlier stages and is
# refused on the final ones.
METRICS_PARASITICS ?= extracted
# ideal only while the top has no clock tree, and then for both levels
FLAT_CLOCKS ?= propagated
FLAT_PATHS ?= 10

# LIMITS
# SLVT share, hold-buffer area, channel width, the slice's 52% and 1.5:1 and
# the top's about 7:1 come from the specification. The top core's 30% is the
# plan's. Skew and insertion delay are reported without a bound.
METRICS_SLVT_MAX_PCT ?= 32
METRICS_HOLD_AREA_MAX_PCT ?= 8
METRICS_CHANNEL_MAX_UM ?= 12
SLICE_METRICS_LIMITS ?= METRICS_ASPECT=1.5 METRICS_ASPECT_TOLERANCE_PCT=5 \
	METRICS_UTILIZATION=52 METRICS_UTILIZATION_TOLERANCE=3 METRICS_CLOCK_LAYER=M5
TOP_METRICS_LIMITS ?= METRICS_ASPECT=7 METRICS_ASPECT_TOLERANCE_PCT=10 \
	METRICS_UTILIZATION=30 METRICS_UTILIZATION_TOLERANCE=5 METRICS_SIGNAL_LAYERS="M4 M5 M6 M7"

METRICS_DIR = $(abspath $(METRICS_BUILD))
METRICS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 METRICS_PARASITICS=$(METRICS_PARASITICS) \
	METRICS_SLVT_MAX_PCT=$(METRICS_SLVT_MAX_PCT) METRICS_HOLD_AREA_MAX_PCT=$(METRICS_HOLD_AREA_MAX_PCT) \
	METRICS_CHANNEL_MAX_UM=$(METRICS_CHANNEL_MAX_UM) \
	METRICS_SLICE_VIEWS=$(abspath $(METRICS_SLICE_VIEWS))
METRICS_OPENROAD = taskset -c $(METRICS_CPUS) openroad -no_init -no_splash -threads $(METRICS_THREADS) -exit
METRICS_STA = taskset -c $(METRICS_CPUS) sta -no_init -no_splash -threads $(METRICS_THREADS) -exit

# A database must exist, and a final one is never judged on estimated wires.
define metrics_input
	@test -f $(1) || { echo "metrics: no database $(1)"; exit 1; }
	@if [ "$(METRICS_PARASITICS)" = estimated ] && echo "$(abspath $(1))" | grep -q /final/; then \
	  echo "metrics: $(1) is a final database and needs extracted parasitics"; exit 1; fi
endef

# A step's log is kept under logs/. Its verdict lines are shown, and the
# last other lines too when it fails.
define metrics_run
	@mkdir -p $(METRICS_BUILD)/logs
	@echo "$(2) -> $(METRICS_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	$(strip $(3)) > $(METRICS_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s" >> $(METRICS_BUILD)/logs/$(1).log; \
	grep -h "$(strip $(4))" $(METRICS_BUILD)/logs/$(1).log; \
	if [ $$status -ne 0 ]; then grep -v "$(strip $(4))" $(METRICS_BUILD)/logs/$(1).log | tail -n 8; exit 1; fi
endef

# FLAT TIMING
# Each level's netlist and SPEF are written from its database, the two SPEFs
# are merged into one for the whole hierarchy, then each corner is timed in
# an sta session of its own.
FLAT_VIEWS = $(METRICS_DIR)/flat
FLAT_SPEF_SUFFIX = $(if $(filter estimated,$(METRICS_PARASITICS)),.estimated.spef,.spef)
FLAT_SPEF = $(FLAT_VIEWS)/dcp_flat$(FLAT_SPEF_SUFFIX)
FLAT_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLAT_PARASITICS=$(METRICS_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_TOP_NETLIST=$(FLAT_VIEWS)/dcp_top.v FLAT_SLICE_NETLIST=$(FLAT_VIEWS)/dcp_slice.v FLAT_SPEF=$(FLAT_SPEF) \
	FLAT_SDC=$(abspath $(METRICS_TOP_SDC)) FLAT_REPORTS=$(METRICS_DIR)/reports/flat FLAT_PATHS=$(FLAT_PATHS)

# Estimates take the wire models of each level's own flow.
SLICE_FLAT_WIRES ?= FLAT_CLOCK_LAYER=M5 FLAT_LEVEL_SDC=$(abspath $(METRICS_SLICE_SDC))
TOP_FLAT_WIRES ?= FLAT_SIGNAL_LAYERS="M4 M5 M6 M7"

.PHONY: flat-timing flat-views flat-spef
flat-views:
	$(call metrics_input,$(METRICS_SLICE_ODB))
	$(call metrics_input,$(METRICS_TOP_ODB))
	@rm -rf $(FLAT_VIEWS)
	$(call metrics_run,flat_views_slice,openroad scripts/flat_views.tcl $(METRICS_SLICE_ODB),\
	  FLAT_ODB=$(abspath $(METRICS_SLICE_ODB)) FLAT_OUT=$(FLAT_VIEWS)/dcp_slice FLAT_PARASITICS=$(METRICS_PARASITICS) $(SLICE_FLAT_WIRES) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(METRICS_OPENROAD) scripts/flat_views.tcl,^flat_views)
	$(call metrics_run,flat_views_top,openroad scripts/flat_views.tcl $(METRICS_TOP_ODB),\
	  FLAT_ODB=$(abspath $(METRICS_TOP_ODB)) FLAT_OUT=$(FLAT_VIEWS)/dcp_top FLAT_PARASITICS=$(METRICS_PARASITICS) $(TOP_FLAT_WIRES) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(METRICS_OPENROAD) scripts/flat_views.tcl,^flat_views)

flat-spef: flat-views
	$(call metrics_run,flat_spef,python3 scripts/flat_spef.py to $(FLAT_SPEF),\
	  taskset -c $(METRICS_CPUS) python3 scripts/flat_spef.py --top-netlist $(FLAT_VIEWS)/dcp_top.v \
	  --slice-netlist $(FLAT_VIEWS)/dcp_slice.v --top-spef $(FLAT_VIEWS)/dcp_top$(FLAT_SPEF_SUFFIX) \
	  --slice-spef $(FLAT_VIEWS)/dcp_slice$(FLAT_SPEF_SUFFIX) --out $(FLAT_SPEF),^flat_spef)

# Both corners run, so that one failing still leaves the other's figures.
flat-timing: flat-spef
	@status=0; \
	for corner in SS FF; do \
	  $(MAKE) --no-print-directory flat-timing-corner FLAT_CORNER=$$corner || status=1; \
	done; \
	exit $$status

.PHONY: flat-timing-corner
flat-timing-corner:
	$(call metrics_run,flat_timing_$(FLAT_CORNER),sta scripts/flat_timing.tcl at $(FLAT_CORNER),\
	  $(FLAT_ENV) FLAT_CORNER=$(FLAT_CORNER) $(METRICS_STA) scripts/flat_timing.tcl,^flat_timing)

# LEVEL METRICS
.PHONY: metrics-slice metrics-top
metrics-slice:
	$(call metrics_input,$(METRICS_SLICE_ODB))
	$(call metrics_run,metrics_slice,openroad scripts/level_metrics.tcl $(METRICS_SLICE_ODB),\
	  $(METRICS_ENV) $(SLICE_METRICS_LIMITS) METRICS_ODB=$(abspath $(METRICS_SLICE_ODB)) \
	  METRICS_SDC=$(abspath $(METRICS_SLICE_SDC)) METRICS_OUT=$(METRICS_DIR)/dcp_slice $(METRICS_OPENROAD) scripts/level_metrics.tcl,\
	  ^\(PASS\|FAIL\|INFO\|level_metrics\))

metrics-top:
	$(call metrics_input,$(METRICS_TOP_ODB))
	$(call metrics_run,metrics_top,openroad scripts/level_metrics.tcl $(METRICS_TOP_ODB),\
	  $(METRICS_ENV) $(TOP_METRICS_LIMITS) METRICS_ODB=$(abspath $(METRICS_TOP_ODB)) \
	  METRICS_SDC=$(abspath $(METRICS_TOP_SDC)) METRICS_OUT=$(METRICS_DIR)/dcp_top $(METRICS_OPENROAD) scripts/level_metrics.tcl,\
	  ^\(PASS\|FAIL\|INFO\|level_metrics\))

# B0
# Flat timing and the level figures on the B0 databases of both levels, with
# the B0 SDCs and, at the top, the B0 slice's views. They write to a folder
# of their own, so that the A0 results stay.
B0_METRICS_BUILD ?= $(METRICS_BUILD)/b0
B0_METRICS = METRICS_BUILD=$(B0_METRICS_BUILD) METRICS_SLICE_ODB=$(B0_SLICE_DIR)/dcp_slice.odb \
	METRICS_TOP_ODB=$(B0_TOP_DIR)/dcp_top.odb METRICS_SLICE_VIEWS=$(B0_SLICE_VIEWS) \
	METRICS_SLICE_SDC=constraints/dcp_slice.b0.func.sdc METRICS_TOP_SDC=constraints/dcp_top.b0.func.sdc

.PHONY: flat-timing-b0 metrics-slice-b0 metrics-top-b0
flat-timing-b0 metrics-slice-b0 metrics-top-b0: %-b0:
	$(MAKE) --no-print-directory $* $(B0_METRICS)
