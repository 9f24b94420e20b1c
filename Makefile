include flow/config.mk
export

# Each step's length and peak memory go to STAGE_TIMES when it is set (make signoff sets it)
TIMED    = flow/run/stage_time.sh
OPENROAD = $(TIMED) openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place check ci-flow ci-function ci clean mutant-proofs FORCE \
        ci-function-tests ci-function-signoff
.DELETE_ON_ERROR:

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

# Stage inputs and settings
SYNTH_INPUTS     = $(RTL_FILES) flow/synth.tcl
SYNTH_VARS       = DESIGN RTL_FILES SYNTH_PARAMS MACROS VT_PRIMARY VT_BLACKBOX CLOCK_PERIOD_PS \
                   SYNTH_DONT_USE ABC_DRIVER ABC_LOAD_FF
FLOORPLAN_INPUTS = $(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                   flow/scripts/macros.tcl flow/scripts/pins.tcl flow/lib/kit.tcl $(SDC_FUNC)
FLOORPLAN_VARS   = DESIGN MACROS VT_LIST CORE_UTIL FREEZE_AREA DIE_ASPECT CORE_MARGIN \
                   MACRO_HALO COEF_CHANNEL ROW_MIN_WIDTH TAP_DISTANCE TAP_CELL PIN_LAYER_HOR PIN_LAYER_VER
PDN_INPUTS       = $(BUILD_DIR)/2_floorplan.odb flow/scripts/pdn.tcl flow/lib/kit.tcl
PDN_VARS         = MACROS VT_LIST MACRO_HALO
PLACE_INPUTS     = $(BUILD_DIR)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
                   flow/lib/kit.tcl $(SDC_FUNC)
PLACE_VARS       = MACROS VT_LIST SCAN_CHAINS SCAN_HCLK_CHAIN SCAN_SYNC_FIRST PLACE_DENSITY PLACE_PAD \
                   PLACE_MAX_UTIL PORT_BUFFER SETUP_MARGIN REPAIR_TNS MIN_ROUTING_LAYER MAX_ROUTING_LAYER

# Content stamps
# Each stage depends on a stamp holding the md5 of its input files and settings. The stamp is
# rewritten only when that sum changes, so a touched but unchanged input reruns nothing.
define stamp
$(BUILD_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,1_synth,$(SYNTH_INPUTS),$(SYNTH_VARS)))
$(eval $(call stamp,2_floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_VARS)))
$(eval $(call stamp,3_pdn,$(PDN_INPUTS),$(PDN_VARS)))
$(eval $(call stamp,4_place,$(PLACE_INPUTS),$(PLACE_VARS)))

FORCE:

# Stages
$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.md5
	@mkdir -p $(BUILD_DIR)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_NETLIST=$@ \
	  $(TIMED) yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.md5
	STAGE_IN=$(BUILD_DIR)/1_synth.v STAGE_OUT=$@ $(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/scripts/floorplan.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.md5
	STAGE_IN=$(BUILD_DIR)/2_floorplan.odb STAGE_OUT=$@ $(OPENROAD) -log $(BUILD_DIR)/3_pdn.log flow/scripts/pdn.tcl

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.md5
	STAGE_IN=$(BUILD_DIR)/3_pdn.odb STAGE_OUT=$@ $(OPENROAD) -log $(BUILD_DIR)/4_place.log flow/scripts/place.tcl

check: $(BUILD_DIR)/4_place.odb
	openroad -no_init -no_splash -exit -python flow/check_floorplan.py $<

# Flow check for every landing
# OpenSTA only warns when an SDC name matches nothing, so the stage logs are searched for it.
SDC_UNMATCHED = WARNING STA-[0-9]+\] .* not found

ci-flow: $(BUILD_DIR)/4_place.odb
	$(MAKE) check
	@if grep -E '$(SDC_UNMATCHED)' $(BUILD_DIR)/2_floorplan.log $(BUILD_DIR)/4_place.log; then \
	  echo "a constraint matches nothing"; exit 1; fi
	signoff run signoff/$(DESIGN).toml --early $<

# Equivalence proofs of the surviving mutants, each with a control that must fail
mutant-proofs:
	tests/mutant_proofs.py $(BUILD_DIR)/mutant_proofs

# Function checks of every landing, in two parts that share no file and run side by side:
# the model tests, random starts, lane order, four states and mutant proofs (ci-function-tests),
# and signoff's function groups, the bench with its mutants (ci-function-signoff). -O prints each
# part's output in one piece when it ends (a recursive make's lines print at once), and -k lets
# the other finish when one fails.
CI_FUNCTION_PARTS = ci-function-tests ci-function-signoff

ci-function:
	$(MAKE) -k -j2 -Otarget $(CI_FUNCTION_PARTS)

CI_PART_START = @mkdir -p $(CI_LOGS) && date +%s > $(CI_LOGS)/$@.start
CI_PART_END   = @echo "$@: $$(( $$(date +%s) - $$(cat $(CI_LOGS)/$@.start) )) s"

ci-function-tests:
	$(CI_PART_START)
	python3 -m pytest -q tests
	tests/random_start.sh $(BUILD_DIR)/random_start
	tests/lane_order.sh $(BUILD_DIR)/lane_order
	tests/four_state.sh $(BUILD_DIR)/four_state
	tests/mutant_proofs.py $(BUILD_DIR)/mutant_proofs
	$(CI_PART_END)

ci-function-signoff:
	$(CI_PART_START)
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_function
	$(CI_PART_END)

# The test command of every landing
# The function checks and the flow check run side by side, each into its own log, and both logs
# are printed once both parts have ended. Either failing fails the target. CI_FLOW_CORES and
# CI_FUNCTION_CORES pin the parts to separate cores, and CI_FLOW_THREADS sets the flow's threads.
CI_FLOW_CORES     ?=
CI_FUNCTION_CORES ?=
CI_FLOW_THREADS   ?= $(THREADS)
CI_LOGS            = $(BUILD_DIR)/ci
pin_to             = $(if $(1),taskset -c $(1))

ci:
	@mkdir -p $(CI_LOGS)
	@run_part() { \
	  part=$$1; shift; start=$$(date +%s); \
	  "$$@" > $(CI_LOGS)/$$part.log 2>&1; status=$$?; \
	  echo "$$part: exit $$status after $$(( $$(date +%s) - start )) s" >> $(CI_LOGS)/$$part.log; \
	  return $$status; \
	}; \
	run_part flow $(call pin_to,$(CI_FLOW_CORES)) $(MAKE) ci-flow THREADS=$(CI_FLOW_THREADS) & flow=$$!; \
	run_part function $(call pin_to,$(CI_FUNCTION_CORES)) $(MAKE) ci-function & function=$$!; \
	wait $$function; function_status=$$?; \
	wait $$flow; flow_status=$$?; \
	for part in function flow; do echo "==== $$part"; cat $(CI_LOGS)/$$part.log; done; \
	tail -qn 1 $(CI_LOGS)/function.log $(CI_LOGS)/flow.log; \
	[ $$function_status -eq 0 ] && [ $$flow_status -eq 0 ]

clean:
	rm -rf $(BUILD_DIR)

# Clock tree, routing and finishing
include flow/backend.mk

# Kit-update ECO
include flow/eco.mk


# Hand-off views of the base and of the successor
include flow/views.mk
