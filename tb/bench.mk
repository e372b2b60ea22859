# Top-level testbench: make -f tb/bench.mk bench (from the project root)

BENCH_DIR ?= build/bench
BENCH_JOBS ?= 4

# Called through the project's make, the sources are its copy in build/src.
ODTU_SRC ?= .
bench_rtl := $(ODTU_SRC)/rtl
BENCH_DESIGN ?= $(wildcard $(bench_rtl)/common/odtu_pkg.sv) \
                $(filter-out $(bench_rtl)/common/odtu_pkg.sv,$(wildcard $(bench_rtl)/common/*.sv)) \
                $(wildcard $(bench_rtl)/models/*.v) $(wildcard $(bench_rtl)/slice/*.sv) $(wildcard $(bench_rtl)/top/*.sv)
BENCH_FILES := $(addprefix $(ODTU_SRC)/tb/,odtu_tb_pkg.sv odtu_tb_rx_line.sv odtu_tb_tx_line.sv odtu_tb.sv)
BENCH_INCLUDES := $(wildcard $(ODTU_SRC)/tb/*.svh)
BENCH_RUNS := workload aligned cm_change skew core_reset rx_stall tx_starve line_loss tx_skew resets \
              jc_errors wrap
BENCH_ARGS_resets := +verilator+rand+reset+2 +verilator+seed+7

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_DIR)/obj/Vodtu_tb

# The runs spend nearly all their time in the design's own logic, so the C++ is built with -O2
# (about a quarter faster than Verilator's default -Os). The bench's initial block becomes one
# coroutine of about 180,000 lines, which GCC takes 30 to 60 minutes over at -O1 or -O2, so
# every generated file over 4 MB is built at -O0 and without the precompiled header. Sign-off
# builds the bench its own way.
$(BENCH_DIR)/obj/Vodtu_tb: $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_DESIGN)
	@mkdir -p $(BENCH_DIR)/obj
	verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
	  -I$(ODTU_SRC)/tb --top-module odtu_tb -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) $(BENCH_DESIGN)
	for file in $$(find $(BENCH_DIR)/obj -name 'Vodtu_tb*.cpp' -size +4M); do \
	  object=$$(basename $${file%.cpp}).o; \
	  echo "$$object: override OPT_FAST = -O0" >> $(BENCH_DIR)/obj/Vodtu_tb.mk; \
	  echo "$$object: override VK_PCH_I_FAST =" >> $(BENCH_DIR)/obj/Vodtu_tb.mk; \
	done
	$(MAKE) -j $(BENCH_JOBS) -C $(BENCH_DIR)/obj -f Vodtu_tb.mk OPT_FAST=-O2 OPT_GLOBAL=-O2 Vodtu_tb

bench: $(addprefix bench-,$(BENCH_RUNS))

$(addprefix bench-,$(BENCH_RUNS)): bench-%: bench-build
	@mkdir -p $(BENCH_DIR)/log
	@start=$$(date +%s.%N); \
	$(BENCH_DIR)/obj/Vodtu_tb +test=$* $(BENCH_ARGS_$*) +period_ns=1 > $(BENCH_DIR)/log/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	printf '%-12s %-10s %6.1f s\n' $* "$$(grep '^BENCH' $(BENCH_DIR)/log/$*.log | tail -n 1 | cut -c1-10)" \
	  $$(echo "$$end - $$start" | bc)

# Known cases outside the 12 runs, as TEST:DELAY or TEST:DELAY:FLAG (DELAY goes to
# +phase_delay, FLAG=1 is passed as a plusarg). BENCH_KNOWN may be set on the command line.
#
# Phases of tx_skew and tx_starve, and tx_starve's full fabric stall compared per tributary
BENCH_KNOWN ?= tx_skew:150 tx_starve:50 tx_starve:0:stall_exact

# tx fetch side: a back-to-back framer, a full line, long stalls, a framer away, the order of
# words through stalls, and the slots of a restarted tributary
BENCH_KNOWN += fetch_back_to_back:0 fetch_full_line:0 fetch_long_stall:0 fetch_framer_away:0 \
               fetch_stall_order:0 fetch_restart:108

# tx contexts and store: credits after stops and drains, a tributary enabled while its lines run
# and one moved to a new region, the Cm with a full fabric and with slower clients, the zeros
# of a line that returns too late for the next restart, and TX_EN set after the enables
BENCH_KNOWN += credit_drain:0 enable_running:0 region_move:0 cm_full_fabric:0 cm_client:0 \
               late_return:0 tx_enable_late:0

# TX_EN set while the framers run, for 80 one-slot tributaries at two phases and for one alone
# after 100,000 idle cycles, and the Cm of a mix of regions following clients at 93% and 89%
BENCH_KNOWN += tx_enable_running:3000 tx_enable_running:15000 tx_enable_idle:0 cm_client_rate:0:share93 \
               cm_client_rate:0:share89 cm_client_rate:0:share905

# Underrun counts through tx restarts: a spanning tributary's line away and back, and a frame
# start a request early
BENCH_KNOWN += tx_line_restart:0 tx_early_start:0

# rx at full load: all 80 slots at Cm 952, the fabric ready in 92% of the cycles, and stalls
# as long as RX_STALL_LIMIT. The delay of these cases is the seed of their random mix.
BENCH_KNOWN += rx_full_rate:1 rx_full_rate:2 rx_full_rate:3 rx_ready_share:1 rx_ready_share:2 \
               rx_ready_share:3 rx_stall_limit:1 rx_stall_limit:2 rx_stall_limit:3

# rx, JC codec and register access: Table D.3 patterns both ways, a wrong-phase relock, a silent
# line, a back-to-back framer, RX_EN set after the enables, a late block meeting its row's fill,
# and an AXI reset behind a context access
BENCH_KNOWN += jc_tx_patterns:0 jc_rx_patterns:0 rx_relock_phase:0 rx_line_silent:0 \
               rx_back_to_back:0 rx_enable_late:0 rx_late_fill:0 axi_reset_context_write:0 \
               axi_reset_context_read:0

# A line that stops right after the last word of a frame, beside a tributary over all four lines
BENCH_KNOWN += rx_line_silent_last:0

.PHONY: bench-known

# The cases run BENCH_JOBS at a time, and the last line counts them.
bench-known: bench-build
	@mkdir -p $(BENCH_DIR)/log
	@for case in $(BENCH_KNOWN); do echo $$case; done | \
	  xargs -P $(BENCH_JOBS) -I CASE sh -c 'case=CASE; test=$${case%%:*}; rest=$${case#*:}; delay=$${rest%%:*}; flag=; \
	    if [ "$$rest" != "$$delay" ]; then flag="+$${rest#*:}=1"; fi; \
	    $(BENCH_DIR)/obj/Vodtu_tb +test=$$test +phase_delay=$$delay $$flag +period_ns=1 \
	      > $(BENCH_DIR)/log/$$(echo $$case | tr : -).log 2>&1' ; \
	passed=0; failed=0; \
	for case in $(BENCH_KNOWN); do \
	  log=$(BENCH_DIR)/log/$$(echo $$case | tr : -).log; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1 | cut -c1-10); \
	  if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); verdict="$${verdict:-no verdict}"; fi; \
	  printf '%-28s %s\n' $$case "$$verdict"; \
	done; \
	echo "bench-known: $$passed passed, $$failed failed"

# Slice bench: odtu_slice alone, its store side, Cm port and index driven by a model of the top
SLICE_DESIGN ?= $(wildcard $(bench_rtl)/common/odtu_pkg.sv) \
                $(filter-out $(bench_rtl)/common/odtu_pkg.sv,$(wildcard $(bench_rtl)/common/*.sv)) \
                $(wildcard $(bench_rtl)/models/*.v) $(wildcard $(bench_rtl)/slice/*.sv)
SLICE_FILES := $(addprefix $(ODTU_SRC)/tb/,odtu_tb_pkg.sv odtu_tb_rx_line.sv odtu_tb_tx_line.sv odtu_slice_tb.sv)

.PHONY: bench-slice bench-slice-build bench-slice-known

bench-slice-build: $(BENCH_DIR)/slice/Vodtu_slice_tb

$(BENCH_DIR)/slice/Vodtu_slice_tb: $(SLICE_FILES) $(SLICE_DESIGN)
	@mkdir -p $(BENCH_DIR)/slice
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	  -I$(ODTU_SRC)/tb --top-module odtu_slice_tb -Mdir $(BENCH_DIR)/slice $(SLICE_FILES) $(SLICE_DESIGN)

bench-slice: bench-slice-build
	@mkdir -p $(BENCH_DIR)/log
	@$(BENCH_DIR)/slice/Vodtu_slice_tb > $(BENCH_DIR)/log/slice.log 2>&1; \
	printf '%-12s %s\n' slice "$$(grep '^BENCH' $(BENCH_DIR)/log/slice.log | tail -n 1 | cut -c1-10)"

# Slice cases outside bench-slice's own run, as TEST:SEED. An rx line that stops inside a frame,
# before and after the slice's first rx multiframe start after its lock
SLICE_KNOWN ?= rx_silent_early:1 rx_silent_early:2 rx_silent_early:3 rx_silent_frame:1 rx_silent_frame:2

bench-slice-known: bench-slice-build
	@mkdir -p $(BENCH_DIR)/log
	@passed=0; failed=0; \
	for case in $(SLICE_KNOWN); do \
	  log=$(BENCH_DIR)/log/slice-$$(echo $$case | tr : -).log; \
	  $(BENCH_DIR)/slice/Vodtu_slice_tb +test=$${case%%:*} +seed=$${case#*:} > $$log 2>&1; \
	  verdict=$$(grep '^BENCH' $$log | tail -n 1 | cut -c1-10); \
	  if [ "$$verdict" = "BENCH PASS" ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); verdict="$${verdict:-no verdict}"; fi; \
	  printf '%-28s %s\n' $$case "$$verdict"; \
	done; \
	echo "bench-slice-known: $$passed passed, $$failed failed"
