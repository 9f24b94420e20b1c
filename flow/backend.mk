# Clock tree, routing and final views
# Included at the end of the Makefile, after the stamp definition.

.PHONY: cts route eco finish timing-report

cts: $(BUILD_DIR)/5_cts.odb
route: $(BUILD_DIR)/6_route.odb
eco: $(BUILD_DIR)/6_eco.odb
finish: $(BUILD_DIR)/7_final.gds

# Clock tree
CLOCK_WIRE_LAYER     = M5
CTS_ROOT_BUFFER      = BUFx16f_ASAP7_75t_L
CTS_BUFFERS          = BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE     = 20
CTS_CLUSTER_DIAMETER = 40
PORT_SKEW_LIMIT      = 30
# Useful skew for the solver's word registers (flow/lib/backend.tcl, delay_capture)
SKEW_LATE_PINS       = u_solver.word[*]_reg/CLK u_solver.issuing_reg/CLK
SKEW_BUFFER          = BUFx4_ASAP7_75t_L
SKEW_STAGES          = 3
CTS_REPAIR_TNS      ?= 20
HOLD_MARGIN          = 10

# Routing
# Adjustments leave room for pin access on M2 and M3, where the cells' pins and the macros'
# M4 pin fan-out crowd, and little elsewhere.
ROUTE_ADJUST_M2  = 0.5
ROUTE_ADJUST_M3  = 0.4
ROUTE_ADJUST_TOP = 0.15
ROUTE_ITERATIONS = 100
# Detailed routing is most of the run time, so this stage alone gets more threads.
ROUTE_THREADS    = 8
# A lock file, when given, keeps the memory-heavy routing runs of a shared machine one at a time.
ROUTE_LOCK      ?=
GRT_REPAIR_TNS  ?= 100
GRT_SETUP_MARGIN = 20
GRT_SLEW_MARGIN  = 20
GRT_CAP_MARGIN   = 10

# Repair on the routed wires
# One session a corner repairs on the extracted wires (SS: slew, fanout, setup and hold; FF and
# TT: hold), and a last one legalises what they changed and routes every signal net again. The
# margins cover the difference between the old wires and the new route.
ECO_CORNERS      = SS FF TT
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN  = 10

# Final views
# The filler needs cells of every threshold flavour that the rows hold.
FILL_CELLS      = $(foreach vt,$(VT_LIST),$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 \
                    DECAPx4 DECAPx6 DECAPx10))
# The macros ship without layout, so their cells stay empty in the stream.
GDS_ALLOW_EMPTY = fake(regfile|ram7?)_.*
GDS_CELLS       = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

CTS_INPUTS    = $(BUILD_DIR)/4_place.odb flow/scripts/cts.tcl flow/lib/kit.tcl flow/lib/backend.tcl \
                $(SDC_FUNC)
CTS_VARS      = MACROS VT_LIST CLOCK_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
                CTS_CLUSTER_DIAMETER PORT_SKEW_LIMIT SKEW_LATE_PINS SKEW_BUFFER SKEW_STAGES CTS_REPAIR_TNS SETUP_MARGIN \
                HOLD_MARGIN \
                PLACE_MAX_UTIL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
ROUTE_INPUTS  = $(BUILD_DIR)/5_cts.odb flow/scripts/route.tcl flow/lib/kit.tcl flow/lib/backend.tcl \
                $(SDC_FUNC)
ROUTE_VARS    = MACROS VT_LIST CLOCK_WIRE_LAYER ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_TOP \
                ROUTE_ITERATIONS GRT_REPAIR_TNS GRT_SETUP_MARGIN GRT_SLEW_MARGIN GRT_CAP_MARGIN PORT_SKEW_LIMIT SETUP_MARGIN HOLD_MARGIN PLACE_MAX_UTIL MIN_ROUTING_LAYER \
                MAX_ROUTING_LAYER
ECO_INPUTS    = $(BUILD_DIR)/6_route.odb flow/scripts/eco_repair.tcl flow/scripts/eco_route.tcl \
                flow/lib/kit.tcl flow/lib/backend.tcl $(SDC_FUNC)
ECO_VARS      = MACROS VT_LIST CLOCK_WIRE_LAYER ECO_CORNERS ECO_SETUP_MARGIN ECO_HOLD_MARGIN GRT_REPAIR_TNS \
                ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_TOP ROUTE_ITERATIONS \
                PLACE_MAX_UTIL MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FINISH_INPUTS = $(BUILD_DIR)/6_eco.odb flow/scripts/finish.tcl flow/lib/kit.tcl
FINISH_VARS   = MACROS VT_LIST FILL_CELLS GDS_ALLOW_EMPTY

$(eval $(call stamp,5_cts,$(CTS_INPUTS),$(CTS_VARS)))
$(eval $(call stamp,6_route,$(ROUTE_INPUTS),$(ROUTE_VARS)))
$(eval $(call stamp,6_eco,$(ECO_INPUTS),$(ECO_VARS)))
$(eval $(call stamp,7_final,$(FINISH_INPUTS),$(FINISH_VARS)))

$(BUILD_DIR)/5_cts.odb: $(BUILD_DIR)/5_cts.md5
	STAGE_IN=$(BUILD_DIR)/4_place.odb STAGE_OUT=$@ $(OPENROAD) -log $(BUILD_DIR)/5_cts.log flow/scripts/cts.tcl

$(BUILD_DIR)/6_route.odb: $(BUILD_DIR)/6_route.md5
	STAGE_IN=$(BUILD_DIR)/5_cts.odb STAGE_OUT=$@ THREADS=$(ROUTE_THREADS) \
	  $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(TIMED) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(BUILD_DIR)/6_route.log flow/scripts/route.tcl

$(BUILD_DIR)/6_eco.odb: $(BUILD_DIR)/6_eco.md5
	in=$(BUILD_DIR)/6_route.odb; snapshot=ECO_SNAPSHOT=$(BUILD_DIR)/6_eco_before.txt; \
	for corner in $(ECO_CORNERS); do \
	  env STAGE_IN=$$in STAGE_OUT=$(BUILD_DIR)/6_eco_$$corner.odb ECO_CORNER=$$corner $$snapshot \
	    $(OPENROAD) -log $(BUILD_DIR)/6_eco_$$corner.log flow/scripts/eco_repair.tcl || exit 1; \
	  in=$(BUILD_DIR)/6_eco_$$corner.odb; snapshot=; \
	done; \
	STAGE_IN=$$in STAGE_OUT=$@ ECO_SNAPSHOT=$(BUILD_DIR)/6_eco_before.txt THREADS=$(ROUTE_THREADS) \
	  $(if $(ROUTE_LOCK),flock $(ROUTE_LOCK)) $(TIMED) openroad -no_init -no_splash -threads $(ROUTE_THREADS) -exit -log $(BUILD_DIR)/6_eco.log \
	  flow/scripts/eco_route.tcl

$(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.def &: $(BUILD_DIR)/7_final.md5
	STAGE_IN=$(BUILD_DIR)/6_eco.odb STAGE_OUT=$(BUILD_DIR)/7_final.odb \
	  $(OPENROAD) -log $(BUILD_DIR)/7_final.log flow/scripts/finish.tcl

# Stream
# KLayout finds the LEFs relative to the DEF, so its technology is a run-time copy beside it.
$(BUILD_DIR)/7_final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/7_final.gds: $(BUILD_DIR)/7_final.def $(BUILD_DIR)/7_final.lyt
	STAGE_NAME=$(notdir $(BUILD_DIR))/7_stream $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/7_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/7_stream.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/7_stream.log; exit 1; }

# The flow's own timing of the final database
# Each mode and corner in a session of its own on the flow's extraction, as signoff times them.
REPORT_DIR = $(BUILD_DIR)/reports
timing-report: $(BUILD_DIR)/7_final.odb
	mkdir -p $(REPORT_DIR)
	STAGE_IN=$< STAGE_OUT=$(REPORT_DIR)/7_final.spef $(OPENROAD) -log $(REPORT_DIR)/extract.log \
	  flow/scripts/extract.tcl
	for mode in func shift; do for corner in SS TT FF; do \
	  STAGE_IN=$< REPORT_SPEF=$(REPORT_DIR)/7_final.spef REPORT_MODE=$$mode REPORT_CORNER=$$corner \
	    REPORT_SDC=constraints/$(DESIGN)_$$mode.sdc THREADS=1 \
	    openroad -no_init -no_splash -threads 1 -exit -log $(REPORT_DIR)/timing_$${mode}_$$corner.log \
	    flow/scripts/report_timing.tcl > /dev/null & \
	done; done; wait
	cat $(REPORT_DIR)/timing_*.log | grep '^timing'

# Sign-off
# Every check of signoff on the base's final database and GDS with the project's own checks, then
# the same for the kit-update successor, which is built from the base's 6_eco.odb while the base
# is judged. Each part runs even when the other fails, and the target fails if either did. A run
# of record passes SIGNOFF_ARGS=--record, and its runs/signoff.csv is committed.
# A detailed route (about 25 GB) and a sign-off run do not fit in the machine's 48 GB together,
# so the base's sign-off holds the route lock (taken before the successor's build starts, and
# closed in every child), and the successor's detailed route, which takes the same lock, waits
# until the sign-off has ended. Without ROUTE_LOCK the lock is a file in the build folder.
# Every step's length and peak memory, and the machine's memory every 20 s, go to build/run/,
# and the run ends with a table of them.
.PHONY: signoff own-checks run-log
SIGNOFF_ARGS ?=
SIGNOFF_LOCK  = $(or $(ROUTE_LOCK),$(abspath $(BUILD_DIR))/signoff.lock)
RUN_DIR       = build/run
signoff: export STAGE_TIMES = $(abspath $(RUN_DIR))/stage_times.txt
signoff: run-log $(BUILD_DIR)/7_final.odb $(BUILD_DIR)/7_final.gds
	@mkdir -p $(KIT_ECO_DIR)
	status=0; \
	exec 9>$(SIGNOFF_LOCK) && flock 9 || exit 1; \
	$(MAKE) kit-eco -o $(KIT_ECO_BASE) KIT_ROUTE_LOCK=$(SIGNOFF_LOCK) 9>&- > $(KIT_ECO_DIR)/make.log 2>&1 & \
	successor=$$!; \
	$(TIMED) signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) 9>&- || status=1; \
	exec 9>&-; \
	$(MAKE) -k own-checks || status=1; \
	wait $$successor || { tail -20 $(KIT_ECO_DIR)/make.log; status=1; }; \
	$(TIMED) signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) kit-eco-check || status=1; \
	python3 flow/run/stage_report.py $(RUN_DIR)/stage_times.txt $(RUN_DIR)/memory.txt \
	  | tee $(RUN_DIR)/stage_report.txt || status=1; \
	exit $$status

# The machine's memory in use, sampled for as long as the make that asked for it runs
run-log:
	@mkdir -p $(RUN_DIR)
	@nohup flow/run/memory_log.sh $(abspath $(RUN_DIR))/memory.txt $$PPID > /dev/null 2>&1 &

# Targets that signoff does not judge
.PHONY: targets
TARGETS_DB   ?= $(BUILD_DIR)/7_final.odb
TARGETS_SPEF ?=
targets:
	TARGETS_DIR=$(BUILD_DIR)/targets flow/checks/targets.sh $(TARGETS_DB)

# Scan shift through every chain of the final database, and the four-state run after reset
.PHONY: scan-shift four-state
scan-shift: $(BUILD_DIR)/7_final.odb
	tests/scan_shift.sh $< $(BUILD_DIR)/scan_shift

four-state:
	tests/four_state.sh $(BUILD_DIR)/four_state

own-checks: targets scan-shift four-state
