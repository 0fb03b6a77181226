# settings
BENCH_DIR ?= build/tb
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 0.909
BENCH_PYTHON ?= python3
BENCH_FLOW_HOME ?= $(FLOW_HOME)

bench_field = $(shell $(BENCH_PYTHON) -c 'import json, shlex; \
	print(" ".join(shlex.quote(x) for x in json.load(open("design.json"))$(1)))')
BENCH_RTL := $(call bench_field,["files"])
BENCH_TB := $(call bench_field,["bench"]["files"])
BENCH_TOP := natal_cnr_tb
BENCH_MODELS := sim/fakeregfile_128x64.sv sim/fakeram_256x128.sv
BENCH_KIT_CELLS := $(BENCH_FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# verilator cannot run the kit's clock gate (a UDP latch behind delayed nets), so it gets tb/'s own
BENCH_VERILATOR_SOURCES := $(filter %_pkg.sv,$(BENCH_TB)) $(BENCH_MODELS) tb/ICGx4_ASAP7_75t_R.sv \
	$(BENCH_RTL) $(filter-out %_pkg.sv,$(BENCH_TB))
BENCH_BIN := $(BENCH_DIR)/obj/$(BENCH_TOP)
BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style

# runs come from design.json, one line each, with the clock period added last as the sign-off does
# verilator's own closing lines start with '- ' and are skipped when the last line is read
BENCH_RUN_LIST := $(BENCH_DIR)/runs.txt
BENCH_RUN_LOOP = while IFS= read -r plusargs; do \
	name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	log=$(BENCH_DIR)/logs/$(1)/$$name.log; start=$$(date +%s.%N); \
	$(2) $$plusargs +period_ns=$(BENCH_PERIOD_NS) > "$$log" 2>&1; code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' "$$log" | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' "$$log"; \
	then verdict=pass; else verdict=FAIL; failed=1; fi; \
	printf '%-24s %7.2f s  %s\n' "$$name" "$$seconds" "$$verdict" | tee -a $(BENCH_DIR)/logs/$(1)/summary.txt; \
	done < $(BENCH_RUN_LIST)

.PHONY: bench bench-build bench-4state bench-random-start bench-full

$(BENCH_RUN_LIST): design.json
	@mkdir -p $(BENCH_DIR)
	$(BENCH_PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@

$(BENCH_BIN): $(BENCH_VERILATOR_SOURCES) design.json
	@mkdir -p $(BENCH_DIR)/obj
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) $(BENCH_VERILATOR_SOURCES) \
		> $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN) $(BENCH_RUN_LIST)
	@rm -rf $(BENCH_DIR)/logs/verilator && mkdir -p $(BENCH_DIR)/logs/verilator
	@failed=0; $(call BENCH_RUN_LOOP,verilator,$(BENCH_BIN)); exit $$failed

# four-state run with the kit's own cell models, zero delay
$(BENCH_DIR)/files.f: $(BENCH_TB) $(BENCH_RTL) $(BENCH_MODELS) design.json
	@mkdir -p $(BENCH_DIR)
	printf '%s\n' $(filter %_pkg.sv,$(BENCH_TB)) $(BENCH_MODELS) "-v $(BENCH_KIT_CELLS)" \
		$(BENCH_RTL) $(filter-out %_pkg.sv,$(BENCH_TB)) > $@

bench-4state: $(BENCH_DIR)/files.f $(BENCH_RUN_LIST)
	@rm -rf $(BENCH_DIR)/logs/poppy && mkdir -p $(BENCH_DIR)/logs/poppy
	@failed=0; $(call BENCH_RUN_LOOP,poppy,poppy sim -f $(BENCH_DIR)/files.f -nospecify \
		--timescale 1ns/1ps --threads $(BENCH_THREADS) --top $(BENCH_TOP) --seed $(BENCH_SEED)); \
		exit $$failed

# every variable of design and bench at random, then at all ones, as the gate-level runs start
bench-random-start: $(BENCH_VERILATOR_SOURCES) $(BENCH_RUN_LIST)
	@mkdir -p $(BENCH_DIR)/xobj
	verilator $(BENCH_FLAGS) --x-assign unique --x-initial unique --Mdir $(BENCH_DIR)/xobj -o $(BENCH_TOP) \
		$(BENCH_VERILATOR_SOURCES) > $(BENCH_DIR)/xbuild.log 2>&1 || (tail -n 40 $(BENCH_DIR)/xbuild.log; exit 1)
	@failed=0; for fill in "2 +verilator+seed+11" "2 +verilator+seed+12" "1"; do \
		rm -rf $(BENCH_DIR)/logs/start && mkdir -p $(BENCH_DIR)/logs/start; \
		echo "start: +verilator+rand+reset+$$fill"; \
		$(call BENCH_RUN_LOOP,start,$(BENCH_DIR)/xobj/$(BENCH_TOP) +verilator+rand+reset+$$fill); \
		done; exit $$failed

# whole camera frames against the model, outside the sign-off runs; the run stops at the first mismatch
BENCH_FULL_LOG := $(BENCH_DIR)/logs/full.log

bench-full: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s); \
	$(BENCH_BIN) +test=full +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_FULL_LOG) 2>&1; code=$$?; \
	grep -E '^(MISMATCH|checked|directed|BENCH)|cycles' $(BENCH_FULL_LOG); \
	echo "full: $$(( $$(date +%s) - start )) s, log in $(BENCH_FULL_LOG)"; \
	last=$$(grep -v '^- ' $(BENCH_FULL_LOG) | tail -n 1); \
	[ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $(BENCH_FULL_LOG)

# every width from CS + 1 to 2 * CS after a 32-cell-wide frame, in parts run side by side
BENCH_NARROW_PARTS ?= 64:65:96 64:97:128 128:129:144 128:145:160 128:161:176 128:177:192 \
	128:193:208 128:209:224 128:225:240 128:241:256
BENCH_NARROW_JOBS ?= 4

.PHONY: bench-narrow
bench-narrow: $(BENCH_BIN)
	@rm -rf $(BENCH_DIR)/logs/narrow && mkdir -p $(BENCH_DIR)/logs/narrow
	@start=$$(date +%s); status=0; \
	printf '%s\n' $(BENCH_NARROW_PARTS) | xargs -P $(BENCH_NARROW_JOBS) -I{} sh -c \
		'part={}; set -- $$(echo $$part | tr : " "); log=$(BENCH_DIR)/logs/narrow/cell$$1_$$2_$$3.log; \
		$(BENCH_BIN) +test=narrow_sweep +cell=$$1 +first=$$2 +last=$$3 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		code=$$?; last=$$(grep -v "^- " $$log | tail -n 1); checked=$$(grep -h "^checked" $$log); \
		if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && [ -n "$$checked" ]; then verdict=pass; else verdict=FAIL; fi; \
		echo "cell $$1 widths $$2 to $$3: $$verdict, $${checked:-no checked line}"; [ $$verdict = pass ]' \
		|| status=1; \
	echo "narrow: $$(( $$(date +%s) - start )) s, logs in $(BENCH_DIR)/logs/narrow"; \
	exit $$status

# The review's recovery cases at their own sizes, side by side, each a +test=recovery run with the
# plusargs of RECOVERY_NAME. With BENCH_RECOVERY_EXPECT=fail every case must stop with a mismatch.
RECOVERY_G := +cell=128 +width=512 +height=385 +bursts=20:1
RECOVERY_A := +cell=128 +width=512 +height=385 +bursts=8:1/1:1,1:1,1:1
RECOVERY_B1 := +cell=128 +width=512 +height=385 +bursts=95:1/96:1/97:1/98:1/99:1/100:1/101:1/102:1
RECOVERY_B2 := +cell=128 +width=512 +height=385 +bursts=103:1/104:1/105:1/106:1/107:1/108:1/109:1/110:1
RECOVERY_C := +cell=64 +width=2048 +height=257 \
	+bursts=20:1,20:1/640:1,idle:3000,20:1/20:1,reset,20:1/640:1,idle:1500,reset,20:1
BENCH_RECOVERY_CASES ?= G A B1 B2 C
BENCH_RECOVERY_BIN ?= $(BENCH_BIN)
BENCH_RECOVERY_LOGS ?= $(BENCH_DIR)/logs/recovery
BENCH_RECOVERY_EXPECT ?= pass

.PHONY: bench-recovery
bench-recovery: $(BENCH_RECOVERY_BIN)
	@rm -rf $(BENCH_RECOVERY_LOGS) && mkdir -p $(BENCH_RECOVERY_LOGS)
	@start=$$(date +%s); status=0; \
	printf '%s\n' $(foreach case,$(BENCH_RECOVERY_CASES),"$(case) $(RECOVERY_$(case))") | xargs -P $(BENCH_THREADS) -I{} sh -c \
		'set -- {}; name=$$1; shift; log=$(BENCH_RECOVERY_LOGS)/$$name.log; begin=$$(date +%s); \
		$(BENCH_RECOVERY_BIN) +test=recovery "$$@" +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; code=$$?; \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; else verdict=fail; fi; \
		echo "case $$name: $$verdict in $$(( $$(date +%s) - begin )) s, $$(grep -h -m 1 -e "^MISMATCH" -e "^checked" $$log)"; \
		[ $$verdict = $(BENCH_RECOVERY_EXPECT) ]' \
		|| status=1; \
	echo "recovery: $$(( $$(date +%s) - start )) s, logs in $(BENCH_RECOVERY_LOGS)"; \
	exit $$status

# Builds with monitors and checkers bound into the design (tests/bench/), outside the sign-off bench.
# One build is named by its folder, its RTL files and its bound files, and its runs are the plusargs
# entries of BENCH_CHECK_RUNS, BENCH_CHECK_JOBS side by side. A run writes its log to logs/NAME.log,
# its exit code to logs/NAME.rc and its grid-store writes to streams/NAME.txt (+grid_stream). The
# verdicts are left to scripts/compare_grid_streams.py and scripts/schedule_report.py; the line
# printed here gives the bench's own verdict, read past the bound files' closing "CHECK" lines.
BENCH_CHECK_DIR ?= $(BENCH_DIR)/check
BENCH_CHECK_RTL ?= $(BENCH_RTL)
BENCH_CHECK_BINDS ?=
BENCH_CHECK_RUNS ?= $(BENCH_RUN_LIST)
BENCH_CHECK_JOBS ?= $(BENCH_THREADS)
# further options of the build, such as -GBINS=8 for the bench's bin count
BENCH_CHECK_FLAGS ?=
BENCH_CHECK_SOURCES = $(filter %_pkg.sv,$(BENCH_TB)) $(BENCH_MODELS) tb/ICGx4_ASAP7_75t_R.sv \
	$(BENCH_CHECK_RTL) $(BENCH_CHECK_BINDS) $(filter-out %_pkg.sv,$(BENCH_TB))
BENCH_CHECK_BIN = $(BENCH_CHECK_DIR)/obj/$(BENCH_TOP)

.PHONY: bench-check-build bench-check-run

$(BENCH_CHECK_BIN): $(BENCH_CHECK_SOURCES) design.json
	@mkdir -p $(BENCH_CHECK_DIR)/obj
	@echo "building $(BENCH_CHECK_DIR) (log in $(BENCH_CHECK_DIR)/build.log)"
	@verilator $(BENCH_FLAGS) $(BENCH_CHECK_FLAGS) --Mdir $(BENCH_CHECK_DIR)/obj -o $(BENCH_TOP) $(BENCH_CHECK_SOURCES) \
		> $(BENCH_CHECK_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_CHECK_DIR)/build.log; exit 1)

bench-check-build: $(BENCH_CHECK_BIN)

bench-check-run: $(BENCH_CHECK_BIN) $(BENCH_CHECK_RUNS)
	@rm -rf $(BENCH_CHECK_DIR)/logs $(BENCH_CHECK_DIR)/streams
	@mkdir -p $(BENCH_CHECK_DIR)/logs $(BENCH_CHECK_DIR)/streams
	@tr '\n' '\0' < $(BENCH_CHECK_RUNS) | xargs -0 -P $(BENCH_CHECK_JOBS) -I{} sh -c \
		'plusargs="{}"; [ -n "$$plusargs" ] || exit 0; name=$$(echo "$$plusargs" | sed "s/^+//; s/ +/,/g"); \
		log=$(BENCH_CHECK_DIR)/logs/$$name.log; start=$$(date +%s.%N); \
		$(BENCH_CHECK_BIN) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
			+grid_stream=$(BENCH_CHECK_DIR)/streams/$$name.txt > $$log 2>&1; code=$$?; \
		echo $$code > $(BENCH_CHECK_DIR)/logs/$$name.rc; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v -e "^- " -e "^CHECK " $$log | tail -n 1); \
		if [ "$$last" = "BENCH PASS" ] && [ $$code -eq 0 ] && ! grep -q "BENCH FAIL" $$log; \
		then verdict=pass; else verdict=FAIL; fi; \
		printf "%-24s %7.2f s  bench %s\n" "$$name" "$$seconds" "$$verdict"'
