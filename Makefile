# maitland-odtu build

export FLOW_HOME ?= /opt/orfs/flow
export ODTU_ROOT := $(CURDIR)
export ODTU_VIEWS := $(ODTU_ROOT)/build/views

BUILD := $(ODTU_ROOT)/build

# Copy of the inputs
# The flow and every rule with file prerequisites read the committed inputs
# from build/src. rsync updates the copy by checksum and does not keep dates,
# so a copy is dated anew only when its content changes, and a fresh checkout
# over a kept build/ rebuilds nothing. The copy is updated once for each make
# command, before any target and also under make -n, so that what make lists
# matches the checkout. ODTU_SRC=$(CURDIR) reads the checkout itself and keeps
# no copy.
export ODTU_SRC ?= $(BUILD)/src
input_folders := constraints designs flow model rtl scripts tb tests

ifneq ($(ODTU_SRC),$(ODTU_ROOT))
ifneq ($(ODTU_SRC_SYNCED),$(ODTU_SRC))
$(shell bash scripts/sync_inputs.sh $(ODTU_SRC) $(input_folders) >&2)
ifneq ($(.SHELLSTATUS),0)
$(error the copy of the inputs in $(ODTU_SRC) could not be updated)
endif
export ODTU_SRC_SYNCED := $(ODTU_SRC)
endif
endif

OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

# Thread counts are pinned so that a rerun gives the same database.
SLICE_CORES ?= 6
TOP_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given here on make's command
# line. DFFHQx4 is added because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The detailed router's peak memory fell from 25 to 30 GB to under 11 GB on the
# slice with jemalloc in place of glibc's allocator (run 34), which lets two
# routes share the machine. Where the library is missing, glibc's serves.
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2))
comma := ,
route_env := $(if $(JEMALLOC),env LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true$(comma)dirty_decay_ms:2000$(comma)muzzy_decay_ms:0)

slice_results := $(BUILD)/odtu_slice/results/asap7/odtu_slice/base
# The routed slice that the top, the slice views, the own checks and the
# hand-off take: eco2, the timing ECO on the flow's routed slice (run 84). base
# is the flow's routed slice, eco3 the ECO after eco2, and eco4 the one after eco3.
SLICE_LAYOUT_VARIANT ?= eco2
slice_layout := $(BUILD)/odtu_slice/results/asap7/odtu_slice/$(SLICE_LAYOUT_VARIANT)
top_results := $(BUILD)/odtu_top/results/asap7/odtu_top/base
top_reports := $(BUILD)/odtu_top/reports/asap7/odtu_top/base
slice_views := $(BUILD)/odtu_slice/views
slice_latency := $(slice_views)/odtu_slice_slow.latency

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ODTU_SRC)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(2) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: all views ci ci-flow ci-signoff ci-signoff-slice ci-signoff-top ci-early ci-early-slice ci-early-top ci-check ci-check-case check check-case slice-report top-report pictures slice-picture top-picture cells clean-slice clean-top

all: top-place check pictures

-include tb/bench.mk
-include model/model.mk
-include scripts/check/check.mk
-include scripts/flat/flat.mk

# SRAM views
views: $(ODTU_VIEWS)/fakeregfile_128x64_SS.lib

$(ODTU_VIEWS)/fakeregfile_128x64_SS.lib: $(ODTU_SRC)/scripts/views/sram_views.tcl
	tclsh $< $(ODTU_VIEWS)

# Slice stages
# The stage rules call the flow with a leading +, so that make -n passes the
# dry run on to the flow and lists the steps it would redo.
.PHONY: slice-synth slice-floorplan slice-gp slice-place slice-cts slice-route slice-finish slice-views

slice-synth slice-floorplan slice-place slice-cts: slice-%: views
	+$(call orfs,odtu_slice,$(SLICE_CORES)) $*

slice-route: views
	+$(route_env) $(call orfs,odtu_slice,$(SLICE_CORES)) route

# The finish follows the route target, so that the detailed router always runs
# with jemalloc.
slice-finish: slice-route
	+$(call orfs,odtu_slice,$(SLICE_CORES)) finish

slice-gp: views
	+$(call orfs,odtu_slice,$(SLICE_CORES)) $(slice_results)/3_3_place_gp.odb

# Views of the slice for the top, one corner a session
SLICE_VIEW_SOURCE ?= 6_final

slice-views: $(slice_views)/odtu_slice.lef $(slice_latency)

$(slice_views)/odtu_slice.lef: $(slice_layout)/$(SLICE_VIEW_SOURCE).odb $(ODTU_SRC)/flow/lib/views.tcl
	for corner in slow fast typical; do \
	  $(call orfs,odtu_slice,$(SLICE_CORES)) run CORNERS=$$corner ODTU_TIMING_VIEW=1 \
	    FLOW_VARIANT=$(SLICE_LAYOUT_VARIANT) \
	    RUN_SCRIPT=$(ODTU_SRC)/flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(slice_views) || exit 1; \
	done

# Mean register clock arrival of the routed slice at the slow corner, where the
# top's tree aims each slice clock pin
$(slice_latency): $(slice_layout)/$(SLICE_VIEW_SOURCE).odb $(ODTU_SRC)/flow/lib/latency.tcl
	$(call orfs,odtu_slice,1) run CORNERS=slow ODTU_TIMING_VIEW=1 FLOW_VARIANT=$(SLICE_LAYOUT_VARIANT) \
	  RUN_SCRIPT=$(ODTU_SRC)/flow/lib/latency.tcl RUN_LOG_NAME_STEM=latency_slow \
	  VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_DIR=$(slice_views)

$(slice_results)/3_place.odb:
	$(MAKE) slice-place

$(slice_results)/6_final.odb:
	$(MAKE) slice-finish

# Slice ECO
# The ECO starts from the routed slice and writes the flow variant eco.
ECO_CORES ?= 8
slice_eco := $(BUILD)/odtu_slice/results/asap7/odtu_slice/eco
eco_orfs = $(call orfs,odtu_slice,$(ECO_CORES)) FLOW_VARIANT=eco

.PHONY: slice-eco
slice-eco: $(slice_eco)/6_final.gds

$(slice_eco)/6_eco.odb: $(slice_results)/6_final.odb $(ODTU_SRC)/flow/lib/eco_place.tcl $(ODTU_SRC)/flow/odtu_slice/config.mk
	$(eco_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_place.tcl \
	  RUN_LOG_NAME_STEM=6_eco_place ECO_SOURCE=$(slice_results)/6_final

$(slice_eco)/6_eco_grt.odb: $(slice_eco)/6_eco.odb $(ODTU_SRC)/flow/lib/eco_access.tcl
	rm -f $(slice_eco)/6_eco_stopped_pins.txt
	$(eco_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_access.tcl RUN_LOG_NAME_STEM=6_eco_access

# A detailed route that stops with DRT-1231 names its pin, and the rule tries
# again with that pin's net unrouted, three times at most.
eco_route_log := $(BUILD)/odtu_slice/logs/asap7/odtu_slice/eco/6_eco_route.log

$(slice_eco)/6_1_fill.odb: $(slice_eco)/6_eco_grt.odb $(ODTU_SRC)/flow/lib/eco_route.tcl
	for try in 1 2 3; do \
	  $(route_env) $(eco_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route && break; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(eco_route_log)); \
	  if [ -z "$$pin" ] || [ $$try -eq 3 ]; then exit 1; fi; \
	  echo "$$pin" >> $(slice_eco)/6_eco_stopped_pins.txt; \
	done
	cp $(slice_results)/6_final.sdc $(slice_eco)/6_1_fill.sdc

$(slice_eco)/6_final.odb $(slice_eco)/6_final.gds &: $(slice_eco)/6_1_fill.odb
	$(eco_orfs) do-6_report do-gds

# Slice ECO with little disturbance
# The variant eco2 starts from the same routed slice. It swaps Vt in place,
# delays the clock of late input registers and repairs hold, so that few nets
# are routed again (run 53). Its access, route and finish steps are those of eco.
slice_eco2 := $(BUILD)/odtu_slice/results/asap7/odtu_slice/eco2
eco2_orfs = $(call orfs,odtu_slice,$(ECO_CORES)) FLOW_VARIANT=eco2
eco2_route_log := $(BUILD)/odtu_slice/logs/asap7/odtu_slice/eco2/6_eco_route.log
ECO2_HOLD_MARGIN ?= 3
ECO2_TRIM_HOLD_MARGIN ?= 3

.PHONY: slice-eco2
slice-eco2: $(slice_eco2)/6_final.gds

$(slice_eco2)/6_eco.odb: $(slice_results)/6_final.odb $(ODTU_SRC)/flow/lib/eco_skew.tcl $(ODTU_SRC)/flow/odtu_slice/config.mk
	$(eco2_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_skew.tcl \
	  RUN_LOG_NAME_STEM=6_eco_place ECO_SOURCE=$(slice_results)/6_final ECO_HOLD_MARGIN=$(ECO2_HOLD_MARGIN)

$(slice_eco2)/6_eco_grt.odb: $(slice_eco2)/6_eco.odb $(ODTU_SRC)/flow/lib/eco_access.tcl
	rm -f $(slice_eco2)/6_eco_stopped_pins.txt
	$(eco2_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_access.tcl RUN_LOG_NAME_STEM=6_eco_access

$(slice_eco2)/6_eco_routed.odb: $(slice_eco2)/6_eco_grt.odb $(ODTU_SRC)/flow/lib/eco_route.tcl
	for try in 1 2 3; do \
	  $(route_env) $(eco2_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	    ECO_ROUTE_OUTPUT=6_eco_routed.odb && break; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(eco2_route_log)); \
	  if [ -z "$$pin" ] || [ $$try -eq 3 ]; then exit 1; fi; \
	  echo "$$pin" >> $(slice_eco2)/6_eco_stopped_pins.txt; \
	done

# Vt swaps on the routed ECO, timed on its own extraction
$(slice_eco2)/6_eco_routed.spef: $(slice_eco2)/6_eco_routed.odb $(ODTU_SRC)/flow/lib/eco_extract.tcl
	$(eco2_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract

$(slice_eco2)/6_1_fill.odb: $(slice_eco2)/6_eco_routed.spef $(ODTU_SRC)/flow/lib/eco_trim.tcl
	$(eco2_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_trim.tcl \
	  RUN_LOG_NAME_STEM=6_eco_trim ECO_HOLD_MARGIN=$(ECO2_TRIM_HOLD_MARGIN)
	cp $(slice_results)/6_final.sdc $(slice_eco2)/6_1_fill.sdc

$(slice_eco2)/6_final.odb $(slice_eco2)/6_final.gds &: $(slice_eco2)/6_1_fill.odb
	$(eco2_orfs) do-6_report do-gds

# Slice ECO after eco2
# The variant eco3 starts from the finished eco2 and repairs what its route
# left (run 77): port buffers, slew drivers, setup by sizing and hold on the
# extracted layout, as eco does, then the extraction and Vt trim of eco2.
slice_eco3 := $(BUILD)/odtu_slice/results/asap7/odtu_slice/eco3
eco3_orfs = $(call orfs,odtu_slice,$(ECO_CORES)) FLOW_VARIANT=eco3
eco3_route_log := $(BUILD)/odtu_slice/logs/asap7/odtu_slice/eco3/6_eco_route.log

.PHONY: slice-eco3
slice-eco3: $(slice_eco3)/6_final.gds

$(slice_eco3)/6_eco.odb: $(slice_eco2)/6_final.odb $(ODTU_SRC)/flow/lib/eco_place.tcl $(ODTU_SRC)/flow/odtu_slice/config.mk
	$(eco3_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_place.tcl \
	  RUN_LOG_NAME_STEM=6_eco_place ECO_SOURCE=$(slice_eco2)/6_final

$(slice_eco3)/6_eco_grt.odb: $(slice_eco3)/6_eco.odb $(ODTU_SRC)/flow/lib/eco_access.tcl
	rm -f $(slice_eco3)/6_eco_stopped_pins.txt
	$(eco3_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_access.tcl RUN_LOG_NAME_STEM=6_eco_access

$(slice_eco3)/6_eco_routed.odb: $(slice_eco3)/6_eco_grt.odb $(ODTU_SRC)/flow/lib/eco_route.tcl
	for try in 1 2 3; do \
	  $(route_env) $(eco3_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	    ECO_ROUTE_OUTPUT=6_eco_routed.odb && break; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(eco3_route_log)); \
	  if [ -z "$$pin" ] || [ $$try -eq 3 ]; then exit 1; fi; \
	  echo "$$pin" >> $(slice_eco3)/6_eco_stopped_pins.txt; \
	done

$(slice_eco3)/6_eco_routed.spef: $(slice_eco3)/6_eco_routed.odb $(ODTU_SRC)/flow/lib/eco_extract.tcl
	$(eco3_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract

$(slice_eco3)/6_1_fill.odb: $(slice_eco3)/6_eco_routed.spef $(ODTU_SRC)/flow/lib/eco_trim.tcl
	$(eco3_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_trim.tcl \
	  RUN_LOG_NAME_STEM=6_eco_trim ECO_HOLD_MARGIN=$(ECO2_TRIM_HOLD_MARGIN)
	cp $(slice_results)/6_final.sdc $(slice_eco3)/6_1_fill.sdc

$(slice_eco3)/6_final.odb $(slice_eco3)/6_final.gds &: $(slice_eco3)/6_1_fill.odb
	$(eco3_orfs) do-6_report do-gds

# Slice ECO after eco3
# The variant eco4 delays the scan input of rx_data_q[20], whose hold the
# repair left, and repeats eco3's repair on the finished eco3 (run 77).
slice_eco4 := $(BUILD)/odtu_slice/results/asap7/odtu_slice/eco4
eco4_orfs = $(call orfs,odtu_slice,$(ECO_CORES)) FLOW_VARIANT=eco4
eco4_route_log := $(BUILD)/odtu_slice/logs/asap7/odtu_slice/eco4/6_eco_route.log
# The flow expands the value once more, so each $ of a name is written four times.
ECO4_DELAY_PINS ?= rx_data_q[20]$$$$_DFF_P_/SI

.PHONY: slice-eco4
slice-eco4: $(slice_eco4)/6_final.gds

$(slice_eco4)/6_delay.odb: $(slice_eco3)/6_final.odb $(ODTU_SRC)/flow/lib/eco_delay.tcl
	$(eco4_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_delay.tcl RUN_LOG_NAME_STEM=6_eco_delay \
	  ECO_SOURCE=$(slice_eco3)/6_final ECO_DELAY_PINS='$(ECO4_DELAY_PINS)'
	cp $(slice_eco3)/6_final.spef $(slice_eco4)/6_delay.spef

$(slice_eco4)/6_eco.odb: $(slice_eco4)/6_delay.odb $(ODTU_SRC)/flow/lib/eco_place.tcl $(ODTU_SRC)/flow/odtu_slice/config.mk
	$(eco4_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_place.tcl \
	  RUN_LOG_NAME_STEM=6_eco_place ECO_SOURCE=$(slice_eco4)/6_delay

$(slice_eco4)/6_eco_grt.odb: $(slice_eco4)/6_eco.odb $(ODTU_SRC)/flow/lib/eco_access.tcl
	rm -f $(slice_eco4)/6_eco_stopped_pins.txt
	$(eco4_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_access.tcl RUN_LOG_NAME_STEM=6_eco_access

$(slice_eco4)/6_eco_routed.odb: $(slice_eco4)/6_eco_grt.odb $(ODTU_SRC)/flow/lib/eco_route.tcl
	for try in 1 2 3; do \
	  $(route_env) $(eco4_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	    ECO_ROUTE_OUTPUT=6_eco_routed.odb && break; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(eco4_route_log)); \
	  if [ -z "$$pin" ] || [ $$try -eq 3 ]; then exit 1; fi; \
	  echo "$$pin" >> $(slice_eco4)/6_eco_stopped_pins.txt; \
	done

$(slice_eco4)/6_eco_routed.spef: $(slice_eco4)/6_eco_routed.odb $(ODTU_SRC)/flow/lib/eco_extract.tcl
	$(eco4_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_extract.tcl RUN_LOG_NAME_STEM=6_eco_extract

$(slice_eco4)/6_1_fill.odb: $(slice_eco4)/6_eco_routed.spef $(ODTU_SRC)/flow/lib/eco_trim.tcl
	$(eco4_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_trim.tcl \
	  RUN_LOG_NAME_STEM=6_eco_trim ECO_HOLD_MARGIN=$(ECO2_TRIM_HOLD_MARGIN)
	cp $(slice_results)/6_final.sdc $(slice_eco4)/6_1_fill.sdc

$(slice_eco4)/6_final.odb $(slice_eco4)/6_final.gds &: $(slice_eco4)/6_1_fill.odb
	$(eco4_orfs) do-6_report do-gds

# Top stages
.PHONY: top-netlist top-synth top-floorplan top-gp top-place top-cts top-route top-finish

top-netlist: views
	+$(call orfs,odtu_top,$(TOP_CORES)) $(top_results)/1_2_yosys.v

top-synth top-floorplan top-place top-cts: top-%: views slice-views
	+$(call orfs,odtu_top,$(TOP_CORES)) $*

# The top aims its slice clock pins again after the global route, and its
# repairs then run in a session of their own on the saved database.
top-route: views slice-views $(top_results)/5_1_grt.repaired
	+$(route_env) $(call orfs,odtu_top,$(TOP_CORES)) route

$(top_results)/5_1_grt.repaired: $(top_results)/5_1_grt.odb $(ODTU_SRC)/flow/lib/route_repair_session.tcl \
  $(ODTU_SRC)/flow/lib/route_repair.tcl $(ODTU_SRC)/flow/lib/vt_round.tcl
	$(call orfs,odtu_top,$(TOP_CORES)) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/route_repair_session.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_repair
	touch $@

# The flow decides from its own prerequisites whether the global route is due.
$(top_results)/5_1_grt.odb: FORCE
	$(call orfs,odtu_top,$(TOP_CORES)) $@

.PHONY: FORCE
FORCE:

# When the flow's step after the full route loses the routes (EST-0005), its
# closing part runs again on the full route that the route hook saved.
.PHONY: top-grt-resume
top-grt-resume:
	$(call orfs,odtu_top,$(TOP_CORES)) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/route_resume.tcl \
	  RUN_LOG_NAME_STEM=5_1_grt_resume

# The finish follows the route target, so that the repairs after the global
# route run and the detailed router runs with jemalloc.
top-finish: top-route
	+$(call orfs,odtu_top,$(TOP_CORES)) finish

top-gp: views slice-views
	+$(call orfs,odtu_top,$(TOP_CORES)) $(top_results)/3_3_place_gp.odb

# Top ECO
# The ECO starts from the finished top and writes the flow variant eco: port
# buffers, slew drivers, setup by sizing and Vt, hold at SS, TT and FF on the
# extracted layout, then pin access, the global route of the changed nets, the
# detailed route and the finish, as the slice's first ECO does (run 46).
top_eco := $(BUILD)/odtu_top/results/asap7/odtu_top/eco
top_eco_orfs = $(call orfs,odtu_top,$(TOP_CORES)) FLOW_VARIANT=eco
top_eco_route_log := $(BUILD)/odtu_top/logs/asap7/odtu_top/eco/6_eco_route.log

.PHONY: top-eco top-eco-place
top-eco: $(top_eco)/6_final.gds
top-eco-place: $(top_eco)/6_eco.odb

# The flavour swaps come first, on the extracted layout at SS, and the SPEF of
# the routed top stays valid for them.
top_eco_sdc := $(ODTU_SRC)/constraints/odtu_top_eco.sdc

$(top_eco)/6_vt.odb: $(top_results)/6_final.odb $(ODTU_SRC)/flow/odtu_top/eco_vt.tcl $(ODTU_SRC)/flow/lib/vt_round.tcl \
  $(top_eco_sdc) $(ODTU_SRC)/constraints/odtu_top.sdc $(ODTU_SRC)/constraints/odtu_top_func.sdc
	$(top_eco_orfs) run CORNERS=slow RUN_SCRIPT=$(ODTU_SRC)/flow/odtu_top/eco_vt.tcl \
	  RUN_LOG_NAME_STEM=6_eco_vt ECO_SOURCE=$(top_results)/6_final ODTU_SDC=$(top_eco_sdc)
	cp $(top_results)/6_final.spef $(top_eco)/6_vt.spef

$(top_eco)/6_eco.odb: $(top_eco)/6_vt.odb $(ODTU_SRC)/flow/lib/eco_place.tcl $(ODTU_SRC)/flow/odtu_top/config.mk
	$(top_eco_orfs) run CORNERS="slow typical fast" RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_place.tcl \
	  RUN_LOG_NAME_STEM=6_eco_place ECO_SOURCE=$(top_eco)/6_vt ODTU_SDC=$(top_eco_sdc) \
	  ECO_DRC_REPORT=$(top_reports)/5_route_drc.rpt

$(top_eco)/6_eco_grt.odb: $(top_eco)/6_eco.odb $(ODTU_SRC)/flow/lib/eco_access.tcl
	rm -f $(top_eco)/6_eco_stopped_pins.txt
	$(top_eco_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_access.tcl RUN_LOG_NAME_STEM=6_eco_access

$(top_eco)/6_1_fill.odb: $(top_eco)/6_eco_grt.odb $(ODTU_SRC)/flow/lib/eco_route.tcl
	for try in 1 2 3; do \
	  $(route_env) $(top_eco_orfs) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route && break; \
	  pin=$$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(top_eco_route_log)); \
	  if [ -z "$$pin" ] || [ $$try -eq 3 ]; then exit 1; fi; \
	  echo "$$pin" >> $(top_eco)/6_eco_stopped_pins.txt; \
	done
	cp $(top_results)/6_final.sdc $(top_eco)/6_1_fill.sdc

$(top_eco)/6_final.odb $(top_eco)/6_final.gds &: $(top_eco)/6_1_fill.odb
	$(top_eco_orfs) do-6_report do-gds

# Flow gate and own checks
ci-flow: slice-gp
	$(call orfs,odtu_slice,4) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/gate.tcl RUN_LOG_NAME_STEM=gate \
	  GATE_DB=$(slice_results)/3_3_place_gp.odb

floorplan_check = $(call orfs,$(1),4) run RUN_SCRIPT=$(ODTU_SRC)/scripts/check/floorplan_check.tcl \
	RUN_LOG_NAME_STEM=$(3) CHECK_DB=$(2)

check: $(slice_results)/3_place.odb
	$(call floorplan_check,odtu_slice,$(slice_results)/3_place.odb,floorplan_check)
	if [ -f $(top_results)/3_place.odb ]; then \
	  $(call floorplan_check,odtu_top,$(top_results)/3_place.odb,floorplan_check); \
	fi

# A copy of the placed slice with a macro turned and a pin moved to the wrong
# edge must fail the check.
check-case: $(slice_results)/3_place.odb
	$(call orfs,odtu_slice,4) run RUN_SCRIPT=$(ODTU_SRC)/tests/cases/slice_bad_floorplan.tcl \
	  RUN_LOG_NAME_STEM=bad_floorplan CHECK_DB=$(slice_results)/3_place.odb \
	  BAD_DB=$(BUILD)/odtu_slice/bad_floorplan.odb
	if $(call floorplan_check,odtu_slice,$(BUILD)/odtu_slice/bad_floorplan.odb,bad_floorplan_check); then \
	  echo "check-case: the damaged floorplan passed"; exit 1; \
	else \
	  echo "check-case: the damaged floorplan failed, as it must"; \
	fi

# Placed timing and Vt mix
report = for corner in slow fast; do \
	  $(call orfs,$(1),$(2)) run CORNERS=$$corner RUN_SCRIPT=$(ODTU_SRC)/flow/lib/report.tcl \
	    RUN_LOG_NAME_STEM=report_$$corner REPORT_DB=$(3) || exit 1; \
	done

REPORT_SOURCE ?= 3_place

slice-report:
	$(call report,odtu_slice,$(SLICE_CORES),$(slice_results)/$(REPORT_SOURCE).odb)

top-report:
	$(call report,odtu_top,$(TOP_CORES),$(top_results)/$(REPORT_SOURCE).odb)

# Clock-pin slew under the clock gates at TT with placement parasitics, of a
# saved slice stage (a report; sign-off judges the routed layout)
CLOCK_SLEW_SOURCE ?= 4_cts

.PHONY: slice-clock-slew
slice-clock-slew:
	$(call orfs,odtu_slice,2) run CORNERS=typical ODTU_TIMING_VIEW=1 RUN_SCRIPT=$(ODTU_SRC)/flow/lib/clock_slew.tcl \
	  RUN_LOG_NAME_STEM=clock_slew_$(CLOCK_SLEW_SOURCE) CLOCK_SLEW_DB=$(slice_results)/$(CLOCK_SLEW_SOURCE).odb \
	  CLOCK_SLEW_LIMIT=60 CLOCK_SLEW_REPORT=$(BUILD)/odtu_slice/clock_slew_$(CLOCK_SLEW_SOURCE).txt
	tail -n 1 $(BUILD)/odtu_slice/clock_slew_$(CLOCK_SLEW_SOURCE).txt

# Pictures and cell counts
pictures: slice-picture top-picture

slice-picture: $(BUILD)/odtu_slice/odtu_slice_place.png

top-picture: $(BUILD)/odtu_top/odtu_top_place.png

picture = PICTURE_DB=$(1) PICTURE_SHAPES=$(2:.png=.txt) \
	$(OPENROAD) -no_init -no_splash -exit -log $(2:.png=.log) $(ODTU_SRC)/flow/lib/picture.tcl && \
	PICTURE_SHAPES=$(2:.png=.txt) PICTURE_PNG=$(2) $(KLAYOUT) -zz -r $(ODTU_SRC)/flow/lib/picture.py

$(BUILD)/odtu_slice/odtu_slice_place.png: $(slice_results)/3_place.odb $(ODTU_SRC)/flow/lib/picture.tcl $(ODTU_SRC)/flow/lib/picture.py
	$(call picture,$<,$@)

$(BUILD)/odtu_top/odtu_top_place.png: $(top_results)/3_place.odb $(ODTU_SRC)/flow/lib/picture.tcl $(ODTU_SRC)/flow/lib/picture.py
	$(call picture,$<,$@)

# Routed pictures from the GDS
.PHONY: routed-pictures
routed-pictures: $(BUILD)/odtu_slice/odtu_slice_routed.png $(BUILD)/odtu_top/odtu_top_routed.png

routed_picture = PICTURE_GDS=$(1) PICTURE_PNG=$(2) PICTURE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	$(KLAYOUT) -zz -r $(ODTU_SRC)/flow/lib/picture_routed.py

$(BUILD)/odtu_slice/odtu_slice_routed.png: $(slice_layout)/6_final.gds $(ODTU_SRC)/flow/lib/picture_routed.py
	$(call routed_picture,$<,$@)

$(BUILD)/odtu_top/odtu_top_routed.png: $(top_results)/6_final.gds $(ODTU_SRC)/flow/lib/picture_routed.py
	$(call routed_picture,$<,$@)

cells:
	@for level in odtu_slice odtu_top; do \
	  report=$(BUILD)/$$level/reports/asap7/$$level/base/synth_stat.txt; \
	  if [ -f $$report ]; then printf '%-11s ' $$level; grep -m1 -E '^ +[0-9]+ +[0-9.]+ +cells$$' $$report || grep -m1 'cells' $$report; fi; \
	done

# Logic timing of the top before placement, on the netlist of make top-netlist
LOGIC_TIMING_PATHS ?= 20

.PHONY: top-logic-timing
top-logic-timing:
	$(call orfs,odtu_top,2) run RUN_SCRIPT=$(ODTU_SRC)/scripts/check/logic_timing.tcl \
	  RUN_LOG_NAME_STEM=logic_timing LOGIC_TIMING_PATHS=$(LOGIC_TIMING_PATHS) \
	  LOGIC_TIMING_REPORT=$(BUILD)/odtu_top/logic_timing.txt > /dev/null
	cat $(BUILD)/odtu_top/logic_timing.txt

# CI
# Three lanes run side by side: the slice flow, the top's netlist and their
# checks, sign-off's function checks of the slice with the four-state check, and
# those of the top. Every step runs even when an earlier one failed, and the last
# line counts them. The top's mutants take most of the time, so that lane gets
# the most cores.
ci_lanes := flow slice top
ci_lane_flow := ci-flow ci-check ci-check-case ci-early-slice ci-early-top
ci_lane_slice := ci-signoff-slice xcheck xcheck-case
ci_lane_top := ci-signoff-top
CI_SLICE_CORES ?= 4
CI_TOP_CORES ?= 8

ci_lane = passed=0; failed=0; \
	for step in $(2); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed $$failed" > $(BUILD)/ci_$(1).count

ci:
	@mkdir -p $(BUILD); rm -f $(BUILD)/ci_*.count
	$(MAKE) --no-print-directory views
	@$(foreach lane,$(ci_lanes),($(call ci_lane,$(lane),$(ci_lane_$(lane)))) > $(BUILD)/ci_$(lane).log 2>&1 &) \
	wait
	@cat $(foreach lane,$(ci_lanes),$(BUILD)/ci_$(lane).log)
	@grep -h "^== " $(foreach lane,$(ci_lanes),$(BUILD)/ci_$(lane).log) | grep -E "passed$$|FAILED$$"
	@set -- $$(cat $(foreach lane,$(ci_lanes),$(BUILD)/ci_$(lane).count) 2>/dev/null); \
	if [ $$# -ne 6 ]; then echo "0 passed, 1 failed"; exit 1; fi; \
	passed=$$(($$1 + $$3 + $$5)); failed=$$(($$2 + $$4 + $$6)); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-check-case: ci-flow
	$(call orfs,odtu_slice,4) run RUN_SCRIPT=$(ODTU_SRC)/tests/cases/slice_bad_floorplan.tcl \
	  RUN_LOG_NAME_STEM=bad_floorplan_gp CHECK_DB=$(slice_results)/3_3_place_gp.odb \
	  BAD_DB=$(BUILD)/odtu_slice/bad_floorplan_gp.odb
	if $(call floorplan_check,odtu_slice,$(BUILD)/odtu_slice/bad_floorplan_gp.odb,bad_floorplan_gp_check) CHECK_GLOBAL_PLACEMENT=1; then \
	  echo "ci-check-case: the damaged floorplan passed"; exit 1; \
	else \
	  echo "ci-check-case: the damaged floorplan failed, as it must"; \
	fi

ci-check: ci-flow
	$(call floorplan_check,odtu_slice,$(slice_results)/3_3_place_gp.odb,floorplan_check_gp) CHECK_GLOBAL_PLACEMENT=1

ci-signoff: ci-signoff-slice ci-signoff-top

ci-signoff-slice:
	$(SIGNOFF) run -j $(CI_SLICE_CORES) signoff/odtu_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_slice

ci-signoff-top:
	$(SIGNOFF) run -j $(CI_TOP_CORES) signoff/odtu_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top

ci-early: ci-early-slice ci-early-top

ci-early-slice: ci-flow
	$(SIGNOFF) run signoff/odtu_slice.toml --early $(slice_results)/3_3_place_gp.odb

ci-early-top: top-netlist
	$(SIGNOFF) run signoff/odtu_top.toml --early $(top_results)/1_2_yosys.v

clean-slice:
	rm -rf $(BUILD)/odtu_slice

clean-top:
	rm -rf $(BUILD)/odtu_top

# Trial global route of the top's placement, to judge a floorplan before its tree
.PHONY: top-trial-route
top-trial-route: $(top_results)/3_place.odb
	$(call orfs,odtu_top,$(TOP_CORES)) run RUN_SCRIPT=$(ODTU_SRC)/flow/lib/trial_route.tcl RUN_LOG_NAME_STEM=trial_route
