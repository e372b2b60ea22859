# Own checks beside sign-off

.PHONY: own-checks scan-sim scan-sim-case xcheck xcheck-case targets-check targets-check-case

# The latest database of each level, from this build or from the results folders named here
CHECK_SLICE_RESULTS ?= $(slice_layout)
CHECK_TOP_RESULTS ?= $(top_results)
IR_SLICE_REPORT ?= $(BUILD)/signoff/odtu_slice/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/odtu_top/report.json

latest_db = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
check_slice_db := $(call latest_db,$(CHECK_SLICE_RESULTS))
check_top_db := $(call latest_db,$(CHECK_TOP_RESULTS))

own-checks: scan-sim xcheck targets-check

# Scan shift
scan_dir := $(BUILD)/scan
cell_models := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,empty.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
	asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
sram_models := $(addprefix $(ODTU_SRC)/rtl/models/,fakeregfile_128x64.v fakeram7_128x64.v)

# $(1) folder, $(2) database, $(3) chain table of the slice inside a top
scan_netlist = mkdir -p $(1) && SCAN_DB=$(2) SCAN_OUT=$(1) $(if $(3),SCAN_BLOCK_CHAINS=$(3)) \
	$(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(1)/netlist.log scripts/check/scan_netlist.tcl > /dev/null

# $(1) folder, $(2) level, $(3) netlists, $(4) compile options, $(5) run options
scan_shift = iverilog -g2012 -gspecify $(4) -o $(1)/shift.vvp -s scan_shift_tb tb/scan_shift_tb.sv $(3) \
	  $(sram_models) $(cell_models) > $(1)/compile.log 2>&1 && \
	vvp -n $(1)/shift.vvp +chains=$(1)/$(2).chains +sdf=$(1)/$(2).sdf $(5) > $(1)/shift.log 2>&1; \
	grep -q "^SCAN PASS" $(1)/shift.log

# Both levels' simulations run side by side, since the top's takes the longest.
scan_word = $$(grep -h -m1 -E '^SCAN (PASS|FAIL)|ERROR' $(1)/netlist.log $(1)/shift.log 2>/dev/null | sed 's/^SCAN PASS: //' || true)

scan-sim:
	@result=PASS; words=""; slice=$(scan_dir)/odtu_slice; top=$(scan_dir)/odtu_top; \
	rm -rf $$slice $$top; mkdir -p $$slice $$top; \
	if [ -z "$(check_slice_db)" ]; then \
	  echo "scan-sim FAIL: odtu_slice has no placed database in $(CHECK_SLICE_RESULTS)"; exit 1; \
	fi; \
	if $(call scan_netlist,$$slice,$(check_slice_db)); then \
	  ($(call scan_shift,$$slice,odtu_slice,$$slice/odtu_slice.v)) & \
	  if [ -n "$(check_top_db)" ] && $(call scan_netlist,$$top,$(check_top_db),$$slice/odtu_slice.chains); then \
	    ($(call scan_shift,$$top,odtu_top,$$top/odtu_top.v $$slice/odtu_slice.v,-DODTU_TOP,+slice_sdf=$$slice/odtu_slice.sdf)) & \
	  fi; \
	  wait; \
	fi; \
	grep -q "^SCAN PASS" $$slice/shift.log 2>/dev/null || result=FAIL; \
	words="odtu_slice $(call scan_word,$$slice)"; \
	if [ -z "$(check_top_db)" ]; then \
	  result=FAIL; words="$$words; odtu_top has no placed database in $(CHECK_TOP_RESULTS)"; \
	else \
	  grep -q "^SCAN PASS" $$top/shift.log 2>/dev/null || result=FAIL; \
	  words="$$words; odtu_top $(call scan_word,$$top)"; \
	fi; \
	echo "scan-sim $$result: $$words"; \
	[ $$result = PASS ]

# A copy of the placed slice with one clock gate's test enable tied low must fail.
scan-sim-case:
	@rm -rf $(scan_dir)/bad_slice; mkdir -p $(scan_dir)/bad_slice; \
	if [ -z "$(check_slice_db)" ]; then echo "scan-sim-case FAIL: odtu_slice has no placed database"; exit 1; fi; \
	CHECK_DB=$(check_slice_db) BAD_DB=$(scan_dir)/bad_slice/bad.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(scan_dir)/bad_slice/damage.log tests/cases/slice_bad_scan.tcl > /dev/null || \
	  { echo "scan-sim-case FAIL: the damaged copy was not made"; exit 1; }; \
	if $(call scan_netlist,$(scan_dir)/bad_slice,$(scan_dir)/bad_slice/bad.odb) && \
	   $(call scan_shift,$(scan_dir)/bad_slice,odtu_slice,$(scan_dir)/bad_slice/odtu_slice.v); then \
	  echo "scan-sim-case FAIL: the damaged slice shifted cleanly"; exit 1; \
	elif grep -q "^SCAN FAIL" $(scan_dir)/bad_slice/shift.log; then \
	  echo "scan-sim-case PASS: the damaged slice failed, as it must ($$(sed -n 's/^SCAN FAIL: //p' $(scan_dir)/bad_slice/shift.log))"; \
	else \
	  echo "scan-sim-case FAIL: the simulation did not run, see $(scan_dir)/bad_slice"; exit 1; \
	fi

# Four-state reset
xcheck_dir := $(BUILD)/xcheck
rtl_common := $(ODTU_SRC)/rtl/common/odtu_pkg.sv \
	$(filter-out $(ODTU_SRC)/rtl/common/odtu_pkg.sv,$(wildcard $(ODTU_SRC)/rtl/common/*.sv))
rtl_slice := $(sram_models) $(xcheck_dir)/odtu_slice.v

$(xcheck_dir)/odtu_top.v: $(ODTU_SRC)/scripts/check/top_verilog.ys $(wildcard $(ODTU_SRC)/rtl/*/*.sv) $(sram_models)
	@mkdir -p $(@D)
	yosys -q -l $(xcheck_dir)/top_verilog.log -s scripts/check/top_verilog.ys > /dev/null

$(xcheck_dir)/odtu_slice.v: $(ODTU_SRC)/scripts/check/slice_verilog.ys $(rtl_common) $(wildcard $(ODTU_SRC)/rtl/slice/*.sv) \
	$(sram_models)
	@mkdir -p $(@D)
	yosys -q -l $(xcheck_dir)/slice_verilog.log -s scripts/check/slice_verilog.ys > /dev/null

$(xcheck_dir)/odtu_slice.vvp: $(ODTU_SRC)/tb/reset_x_tb.sv $(rtl_slice)
	iverilog -g2012 -o $@ -s reset_x_tb $^ > $(xcheck_dir)/odtu_slice.compile.log 2>&1

$(xcheck_dir)/odtu_top.vvp: $(ODTU_SRC)/tb/reset_x_tb.sv $(rtl_slice) $(xcheck_dir)/odtu_top.v
	iverilog -g2012 -DODTU_TOP -o $@ -s reset_x_tb $^ \
	  > $(xcheck_dir)/odtu_top.compile.log 2>&1

xcheck_run = vvp -n $(xcheck_dir)/$(1).vvp $(2) > $(xcheck_dir)/$(1)$(3).log 2>&1; \
	line=$$(grep -h -m1 "^XCHECK" $(xcheck_dir)/$(1)$(3).log || echo "XCHECK FAIL: the simulation gave no verdict")

xcheck: $(xcheck_dir)/odtu_slice.vvp $(xcheck_dir)/odtu_top.vvp
	@result=PASS; words=""; \
	for level in odtu_slice odtu_top; do \
	  $(call xcheck_run,$$level); \
	  case "$$line" in "XCHECK PASS"*) ;; *) result=FAIL;; esac; \
	  words="$$words$${words:+; }$$level $${line#XCHECK * }"; \
	done; \
	echo "xcheck $$result: $$words"; \
	[ $$result = PASS ]

# A run whose resets are never asserted must fail at both levels.
xcheck_case_args := $(shell grep -v '^\#' tests/cases/reset_never.args)

xcheck-case: $(xcheck_dir)/odtu_slice.vvp $(xcheck_dir)/odtu_top.vvp
	@result=PASS; words=""; \
	for level in odtu_slice odtu_top; do \
	  $(call xcheck_run,$$level,$(xcheck_case_args),.case); \
	  case "$$line" in "XCHECK FAIL"*"unknown"*) ;; *) result=FAIL;; esac; \
	  words="$$words$${words:+; }$$level $${line#XCHECK }"; \
	done; \
	if [ $$result = PASS ]; then echo "xcheck-case PASS: without reset both levels failed, as they must ($$words)"; \
	else echo "xcheck-case FAIL: a level passed or did not run without reset ($$words)"; exit 1; fi

# Targets: floorplan_check judges utilization and channels, targets_check the SLVT share
# and the SRAMs, and ir_sum the drops of both levels added
targets_dir := $(BUILD)/targets

# $(1) level, $(2) database, $(3) log stem, $(4) slice database for a top
targets_run = mkdir -p $(targets_dir); \
	$(call floorplan_check,$(1),$(2),$(3)_floorplan) > $(targets_dir)/$(3)_floorplan.log 2>&1; \
	CHECK_DB=$(2) SLICE_DB=$(4) $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  -log $(targets_dir)/$(3)_targets.log scripts/check/targets_check.tcl > /dev/null 2>&1; \
	misses=$$(grep -h -E "^FAIL|^\[ERROR|^Error" $(targets_dir)/$(3)_floorplan.log $(targets_dir)/$(3)_targets.log \
	  | sed 's/^FAIL *//' | paste -s -d ';' -); \
	figures=$$(grep -h -E "^ok +(utilization|SLVT|[0-9]+ SRAMs|channel of [0-9.]+ um between)" \
	  $(targets_dir)/$(3)_floorplan.log $(targets_dir)/$(3)_targets.log | sed 's/^ok *//' | paste -s -d ';' -); \
	grep -q "check of $(1): clean" $(targets_dir)/$(3)_floorplan.log && \
	grep -q "check of $(1): clean" $(targets_dir)/$(3)_targets.log

# $(1) slice report, $(2) top report, $(3) log
ir_run = mkdir -p $(dir $(3)); tclsh scripts/check/ir_sum.tcl $(1) $(2) > $(3) 2>&1; \
	ir=$$(grep -h -E "^(ok|FAIL) " $(3) | sed 's/^[a-zA-Z]* *//' | paste -s -d ';' -); \
	grep -q "IR check: clean" $(3)

targets-check:
	@result=PASS; words=""; \
	if [ -z "$(check_slice_db)" ]; then \
	  result=FAIL; words="odtu_slice has no placed database in $(CHECK_SLICE_RESULTS)"; \
	elif $(call targets_run,odtu_slice,$(check_slice_db),odtu_slice); then \
	  words="odtu_slice $(notdir $(check_slice_db)) $$figures"; \
	else \
	  result=FAIL; words="odtu_slice $(notdir $(check_slice_db)) missed $$misses"; \
	fi; \
	if [ -z "$(check_top_db)" ]; then \
	  result=FAIL; words="$$words; odtu_top has no placed database in $(CHECK_TOP_RESULTS)"; \
	elif [ -z "$(check_slice_db)" ]; then \
	  result=FAIL; words="$$words; odtu_top not judged without the slice's database"; \
	elif $(call targets_run,odtu_top,$(check_top_db),odtu_top,$(check_slice_db)); then \
	  words="$$words; odtu_top $(notdir $(check_top_db)) $$figures"; \
	else \
	  result=FAIL; words="$$words; odtu_top $(notdir $(check_top_db)) missed $$misses"; \
	fi; \
	if $(call ir_run,$(IR_SLICE_REPORT),$(IR_TOP_REPORT),$(targets_dir)/ir.log); then \
	  words="$$words; $$ir"; \
	else \
	  result=FAIL; words="$$words; missed $$ir"; \
	fi; \
	echo "targets-check $$result: $$words"; \
	[ $$result = PASS ]

# A copy of the slice with every RVT cell made SLVT, one staging SRAM and every fifth cell
# removed, a copy of the top with u_slice3 moved north, and reports of the two levels whose
# VDD drops add to 3.3%, must miss every target.
targets-check-case:
	@mkdir -p $(targets_dir)/case; \
	if [ -z "$(check_slice_db)" ]; then echo "targets-check-case FAIL: odtu_slice has no placed database"; exit 1; fi; \
	CHECK_DB=$(check_slice_db) BAD_DB=$(targets_dir)/case/bad_slice.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(targets_dir)/case/damage.log \
	  tests/cases/slice_bad_targets.tcl > /dev/null || \
	  { echo "targets-check-case FAIL: the damaged copy was not made"; exit 1; }; \
	$(call targets_run,odtu_slice,$(targets_dir)/case/bad_slice.odb,case_slice); \
	$(call ir_run,tests/cases/ir_over/odtu_slice.json,tests/cases/ir_over/odtu_top.json,$(targets_dir)/case/ir.log); \
	missing=""; \
	for target in utilization SLVT SRAMs; do \
	  echo "$$misses" | grep -q "$$target" || missing="$$missing $$target"; \
	done; \
	grep -q "^FAIL  IR drop of VDD" $(targets_dir)/case/ir.log || missing="$$missing IR"; \
	channel="no placed top database to damage"; \
	if [ -n "$(check_top_db)" ]; then \
	  CHECK_DB=$(check_top_db) BAD_DB=$(targets_dir)/case/bad_top.odb \
	    $(OPENROAD) -no_init -no_splash -exit -threads 1 -log $(targets_dir)/case/damage_top.log \
	    tests/cases/top_bad_channel.tcl > /dev/null; \
	  $(call floorplan_check,odtu_top,$(targets_dir)/case/bad_top.odb,case_top_floorplan) > $(targets_dir)/case_top_floorplan.log 2>&1; \
	  channel=$$(grep -h -m1 "^FAIL  channel of" $(targets_dir)/case_top_floorplan.log | sed 's/^FAIL *//'); \
	fi; \
	echo "$$channel" | grep -q "^channel of" || missing="$$missing channels ($$channel)"; \
	if [ -z "$$missing" ]; then \
	  echo "targets-check-case PASS: every target was missed, as it must be ($$(echo "$$misses" | tr ';' '\n' | grep -E 'utilization|SLVT|SRAMs' | paste -s -d ';' -); $$(grep -h '^FAIL  IR' $(targets_dir)/case/ir.log | sed 's/^FAIL *//'); $$channel)"; \
	else \
	  echo "targets-check-case FAIL: not caught:$$missing"; exit 1; \
	fi
