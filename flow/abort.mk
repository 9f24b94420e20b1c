# Revision 1.1: the software abort, as a functional ECO on the kit-update successor
# These rules run at commit 7929daa, whose Makefile includes them after the kit update's rules.
# The tree now holds the abort in its RTL, bench and model, so the Makefile no longer includes
# this file and the patches of eco/abort/ no longer apply to it.
# At 7929daa make copies the tree into the ECO's folder, applies the patches of eco/abort/ to the
# copy, synthesises the copy, and patches the successor's routed database at gate level.

.PHONY: abort-src abort-synth abort-eco abort-report abort-kit-check abort-function abort-checks

ABORT_DIR      ?= build/$(DESIGN)_abort
ABORT_SRC       = $(ABORT_DIR)/src
ABORT_START    ?= $(KIT_ECO_DIR)/3_swap.odb
ABORT_PATCHES   = eco/abort/rtl.patch eco/abort/model.patch eco/abort/bench.patch
ABORT_GATES     = eco/abort/gates.tcl
# The tree that the copy takes: what the bench, the model tests and the own checks read
ABORT_TREE_DIRS = rtl tb model tests tools flow constraints
ABORT_TREE      = design.json $(sort $(shell find $(ABORT_TREE_DIRS) -type f -not -name '*.pyc'))
ABORT_RTL       = $(sort $(wildcard $(ABORT_SRC)/rtl/*.sv))
# Threads of the patch's detailed route. It needs as much memory as the successor's, so it takes
# the same lock as the other routes and the sign-off runs of make signoff.
ABORT_ROUTE_THREADS ?= 11
ABORT_ROUTE_LOCK    ?= $(ROUTE_LOCK)
# touched keeps every wire but the patch's nets' and routes those. It stopped twice on a pin
# without an access point (DRT-1231) on a net that the patch did not touch, so the patch routes
# every signal net again on the kept guides and mends the last misses by threshold swaps, as
# the successor does (runs/abort_eco.rst).
ABORT_REROUTE ?= all
# Pins whose nets are routed again besides the patch's own. With every other wire kept, the
# router found no access point on these and stopped (DRT-1231, runs/abort_eco.rst).
ABORT_REROUTE_PINS = _180382_/B
ABORT_REPORT_JOBS   ?= 3

abort-src: $(ABORT_DIR)/design.json
abort-synth: $(ABORT_DIR)/1_synth.v
abort-eco: $(ABORT_DIR)/7_final.gds $(ABORT_DIR)/1_synth.v

# Content stamps, as for the other stages, kept in the ECO's own folder
define abort_stamp
$(ABORT_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "abort $(1): inputs changed"; fi
endef

ABORT_STAGE      = flow/lib/kit.tcl flow/scripts/eco_kit_lib.tcl $(KIT_TECH)
ABORT_SYNTH_VARS = DESIGN SYNTH_PARAMS MACROS VT_PRIMARY VT_BLACKBOX CLOCK_PERIOD_PS SYNTH_DONT_USE \
                   ABC_DRIVER ABC_LOAD_FF
ABORT_PATCH_VARS = MACROS VT_LIST CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                   ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_TOP ABORT_REROUTE_PINS ABORT_REROUTE

$(eval $(call abort_stamp,src,$(ABORT_TREE) $(ABORT_PATCHES) flow/scripts/patched_design.py,))
$(eval $(call abort_stamp,1_synth,$(ABORT_DIR)/src.md5 flow/synth.tcl,$(ABORT_SYNTH_VARS)))
$(eval $(call abort_stamp,1_patch,$(ABORT_START) $(ABORT_GATES) flow/scripts/eco_abort_patch.tcl $(ABORT_STAGE),$(ABORT_PATCH_VARS)))
$(eval $(call abort_stamp,2_route,$(ABORT_DIR)/1_patch.odb flow/scripts/eco_abort_route.tcl $(ABORT_STAGE),$(ABORT_PATCH_VARS) ABORT_ROUTE_THREADS))
$(eval $(call abort_stamp,2_spef,$(ABORT_DIR)/2_route.odb flow/scripts/eco_kit_extract.tcl $(KIT_RULES) flow/scripts/eco_kit_lib.tcl,))
$(eval $(call abort_stamp,3_swap,$(ABORT_DIR)/2_route.odb $(ABORT_DIR)/2_route.spef flow/scripts/eco_kit_swap.tcl $(ABORT_STAGE) $(SDC_FUNC),$(SWAP_VARS)))
$(eval $(call abort_stamp,7_final,$(ABORT_DIR)/3_swap.odb flow/scripts/finish.tcl flow/lib/kit.tcl,MACROS VT_LIST FILL_CELLS GDS_ALLOW_EMPTY))

# Patched copy
# The copy keeps its own design file, for the scripts that run inside it, and the ECO's folder
# gets one whose paths count from the project's root, for signoff.
$(ABORT_DIR)/design.json: $(ABORT_DIR)/src.md5
	rm -rf $(ABORT_SRC)
	mkdir -p $(ABORT_SRC)
	cp -r design.json $(ABORT_TREE_DIRS) $(ABORT_SRC)/
	for patch in $(ABORT_PATCHES); do \
	  patch -p1 -s -d $(ABORT_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 flow/scripts/patched_design.py $(ABORT_SRC) $@

# Synthesis of the patched copy, for equivalence with the patched database
$(ABORT_DIR)/1_synth.v: $(ABORT_DIR)/1_synth.md5 $(ABORT_DIR)/design.json
	@mkdir -p $(ABORT_DIR)/synth
	SYNTH_DIR=$(ABORT_DIR)/synth SYNTH_NETLIST=$@ RTL_FILES="$(ABORT_RTL)" \
	  $(TIMED) yosys -q -l $(ABORT_DIR)/1_synth.log -c flow/synth.tcl

# Gate-level patch, legalisation and guides
$(ABORT_DIR)/1_patch.odb: $(ABORT_DIR)/1_patch.md5
	STAGE_IN=$(ABORT_START) STAGE_OUT=$@ ABORT_GATES=$(ABORT_GATES) \
	  $(OPENROAD) -log $(ABORT_DIR)/1_patch.log flow/scripts/eco_abort_patch.tcl

# Detailed route of the touched nets, with every other wire kept
$(ABORT_DIR)/2_route.odb: $(ABORT_DIR)/2_route.md5
	STAGE_IN=$(ABORT_DIR)/1_patch.odb STAGE_OUT=$@ THREADS=$(ABORT_ROUTE_THREADS) \
	  ABORT_NETS=$(ABORT_DIR)/1_patch_nets.txt \
	  $(if $(ABORT_ROUTE_LOCK),flock $(ABORT_ROUTE_LOCK)) $(TIMED) openroad -no_init -no_splash \
	  -threads $(ABORT_ROUTE_THREADS) -exit \
	  -log $(ABORT_DIR)/2_route.log flow/scripts/eco_abort_route.tcl

# Threshold swaps on the routed wires, as for the successor (flow/eco.mk)
ABORT_SWAP = STAGE_IN=$(ABORT_DIR)/2_route.odb KIT_SPEF=$(ABORT_DIR)/2_route.spef \
  KIT_SWAP_SDC=$(SDC_FUNC) KIT_SWAP_SLACK=$(ABORT_DIR)/3_swap_slack.txt KIT_SWAP_ROUNDS=$(KIT_SWAP_ROUNDS)
$(ABORT_DIR)/2_route.spef: $(ABORT_DIR)/2_spef.md5
	STAGE_IN=$(ABORT_DIR)/2_route.odb STAGE_OUT=$@ KIT_PARASITICS=extract KIT_EXTRACT_RULES=$(KIT_RULES) \
	  $(OPENROAD) -log $(ABORT_DIR)/2_spef.log flow/scripts/eco_kit_extract.tcl

$(ABORT_DIR)/3_swap.odb: $(ABORT_DIR)/3_swap.md5
	$(ABORT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=slack KIT_CORNER=SS KIT_SWAP_IN= KIT_SWAP_OUT=$(ABORT_DIR)/3_swap_SS.txt \
	  $(OPENROAD) -log $(ABORT_DIR)/3_swap_SS.log flow/scripts/eco_kit_swap.tcl
	$(ABORT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=hold KIT_CORNER=FF KIT_SWAP_IN=$(ABORT_DIR)/3_swap_SS.txt \
	  KIT_SWAP_OUT=$(ABORT_DIR)/3_swap_FF.txt $(OPENROAD) -log $(ABORT_DIR)/3_swap_FF.log flow/scripts/eco_kit_swap.tcl
	$(ABORT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=hold KIT_CORNER=TT KIT_SWAP_IN=$(ABORT_DIR)/3_swap_FF.txt \
	  KIT_SWAP_OUT=$(ABORT_DIR)/3_swap_TT.txt $(OPENROAD) -log $(ABORT_DIR)/3_swap_TT.log flow/scripts/eco_kit_swap.tcl
	$(ABORT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=final KIT_CORNER=SS KIT_SWAP_IN=$(ABORT_DIR)/3_swap_TT.txt \
	  $(OPENROAD) -log $(ABORT_DIR)/3_swap_final.log flow/scripts/eco_kit_swap.tcl

# Fill, final database and DEF, stream
$(ABORT_DIR)/7_final.odb $(ABORT_DIR)/7_final.def &: $(ABORT_DIR)/7_final.md5
	STAGE_IN=$(ABORT_DIR)/3_swap.odb STAGE_OUT=$(ABORT_DIR)/7_final.odb \
	  $(OPENROAD) -log $(ABORT_DIR)/7_final.log flow/scripts/finish.tcl

$(ABORT_DIR)/7_final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(ABORT_DIR)

$(ABORT_DIR)/7_final.gds: $(ABORT_DIR)/7_final.def $(ABORT_DIR)/7_final.lyt
	STAGE_NAME=$(notdir $(ABORT_DIR))/7_stream $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ABORT_DIR)/7_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ABORT_DIR)/7_stream.log 2>&1 \
	  || { tail -20 $(ABORT_DIR)/7_stream.log; exit 1; }

# Timing of the patched database at the updated RC, each mode and corner in a session of its own
ABORT_REPORT_DIR = $(ABORT_DIR)/reports
abort-report: $(ABORT_DIR)/2_route.odb $(KIT_REPORT_INPUTS)
	@mkdir -p $(ABORT_REPORT_DIR)
	STAGE_IN=$< STAGE_OUT=$(ABORT_REPORT_DIR)/abort_new.spef $(KIT_EXTRACT_NEW) \
	  $(OPENROAD) -log $(ABORT_REPORT_DIR)/parasitics_abort_new.log flow/scripts/eco_kit_extract.tcl
	for mode in func shift; do for corner in SS TT FF; do echo $$mode $$corner; done; done | \
	  xargs -P $(ABORT_REPORT_JOBS) -n 2 sh -c 'STAGE_IN=$< REPORT_SPEF=$(ABORT_REPORT_DIR)/abort_new.spef \
	    REPORT_MODE=$$0 REPORT_CORNER=$$1 REPORT_SDC=constraints/$(DESIGN)_$$0.sdc THREADS=1 \
	    openroad -no_init -no_splash -threads 1 -exit -log $(ABORT_REPORT_DIR)/timing_abort_new_$$0_$$1.log \
	    flow/scripts/report_timing.tcl > /dev/null'
	grep -h '^timing' $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ABORT_REPORT_DIR)/timing_abort_new_$(mode)_$(corner).log)) \
	  | sed 's/^/abort_new /' | tee $(ABORT_REPORT_DIR)/abort_new.txt

# The kit update's own targets on the patched database
abort-kit-check: $(KIT_TECH)
	KIT_CHECK_DIR=$(ABORT_DIR)/check flow/checks/eco_kit.sh $(KIT_ECO_BASE) $(ABORT_DIR)/7_final.odb

# Function checks on the patched copy: the model tests, random starts, the lane order, four
# states and the proofs of the surviving mutants, each run inside the copy
ABORT_CHECKS = $(abspath $(ABORT_DIR))
abort-function: $(ABORT_DIR)/design.json
	cd $(ABORT_SRC) && python3 -m pytest -q tests
	$(ABORT_SRC)/tests/random_start.sh $(ABORT_CHECKS)/random_start
	$(ABORT_SRC)/tests/lane_order.sh $(ABORT_CHECKS)/lane_order
	$(ABORT_SRC)/tests/four_state.sh $(ABORT_CHECKS)/four_state
	$(ABORT_SRC)/tests/mutant_proofs.py $(ABORT_CHECKS)/mutant_proofs

# The own checks of the patched database: the kit update's targets, the targets that signoff
# does not judge, and a shift through every scan chain with the patched copy's bench
abort-checks: abort-kit-check abort-function
	TARGETS_DIR=$(ABORT_DIR)/targets TARGETS_UTILISATION=report \
	  TARGETS_SIGNOFF_DIR=build/signoff/$(DESIGN)_abort flow/checks/targets.sh $(ABORT_DIR)/7_final.odb
	$(ABORT_SRC)/tests/scan_shift.sh $(abspath $(ABORT_DIR))/7_final.odb $(ABORT_CHECKS)/scan_shift
