# Kit-update ECO on the routed base
# Included after the base's stages. The ECO has its own build folder, and reads the base's
# routed database, which make rebuilds from the frozen RTL and scripts. KIT_ECO_BASE names
# another routed database for a trial.

.PHONY: kit-tech kit-eco kit-eco-base-report kit-eco-report kit-eco-estimate-report kit-eco-repair-report \
        kit-eco-check \
        kit-eco-signoff

KIT_ECO_DIR     ?= build/$(DESIGN)_eco
KIT_DIR          = $(KIT_ECO_DIR)/kit
KIT_ECO_BASE    ?= $(BUILD_DIR)/6_eco.odb
KIT_ECO_SNAPSHOT = $(KIT_ECO_DIR)/base_cells.txt
KIT_RULES        = $(KIT_DIR)/rcx_patterns.rules

# Three quarters of the base's cells are barred and nearly every signal net loses a pin, so every
# signal wire is removed and the block is routed globally again after each session's edits.
# touched removes only the wires on changed cells and routes globally by increments, for a small
# change.
KIT_ECO_REROUTE ?= all
KIT_ECO_CORNERS  = SS FF TT
KIT_HOLD_MARGIN  = 5
# Barred cells whose output has less slack than this in the base, at the updated RC, get the
# replacement that delays their latest input least
KIT_REMAP_SLACK ?= 150
# Every violating endpoint is worked on, since the replacement slows paths all over the block
KIT_REPAIR_TNS  ?= 100
# Each global route of the whole block moves the worst paths by a few picoseconds, so setup is
# repaired with a margin, and SS and FF repair again in rounds after legalisation
KIT_SETUP_MARGIN  ?= 10
KIT_REPAIR_ROUNDS ?= 2
# Useful skew at the solver's word registers, on top of the base tree's own buffer
KIT_SKEW_PINS   ?= u_solver.word[*]_reg/CLK
KIT_SKEW_BUFFER ?= BUFx4_ASAP7_75t_L
KIT_SKEW_KEEP   ?= 60
# The successor's detailed route runs beside the base's sign-off, not beside another route
KIT_ROUTE_THREADS ?= 11
KIT_ROUTE_LOCK    ?= $(ROUTE_LOCK)
# Report sessions of one thread each that run side by side
KIT_REPORT_JOBS   ?= 3
# Threshold swaps on the routed wires (below): margins in ps, and rounds of each walk. They are
# set here, ahead of the stamps, which expand them where they are defined.
KIT_SWAP_SETUP_MARGIN ?= 10
KIT_SWAP_HOLD_MARGIN  ?= 3
KIT_SWAP_SETUP_KEEP   ?= 50
KIT_SWAP_ROUNDS       ?= 4

kit-tech: $(KIT_DIR)/exclusion.txt $(KIT_DIR)/setRC.tcl $(KIT_RULES)
kit-eco: $(KIT_ECO_DIR)/7_final.gds $(KIT_RULES)

# Content stamps, as for the base stages, kept in the ECO's own folder
define kit_stamp
$(KIT_ECO_DIR)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(foreach v,$(3),$(v)=$($(v)))'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "kit $(1): inputs changed"; fi
endef

# Technology of the updated kit, derived from the installed platform
KIT_TECH_PY      = flow/tech/kit.py
KIT_SS_LIBERTY   = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*))
EXCLUSION_INPUTS = flow/tech/exclusion.py $(KIT_TECH_PY) $(KIT_SS_LIBERTY)
LAYER_RC_INPUTS  = flow/tech/layer_rc.py $(KIT_TECH_PY) $(PLATFORM_DIR)/setRC.tcl
RULES_INPUTS     = flow/tech/rcx_rules.py flow/tech/layer_rc.py $(KIT_TECH_PY) $(PLATFORM_DIR)/rcx_patterns.rules

KIT_TECH  = $(KIT_DIR)/exclusion.txt $(KIT_DIR)/remap.tcl $(KIT_DIR)/choices.tcl $(KIT_DIR)/setRC.tcl
KIT_STAGE = flow/lib/kit.tcl flow/lib/backend.tcl flow/scripts/eco_kit_lib.tcl $(KIT_TECH) $(SDC_FUNC)
KIT_STAGE_VARS = MACROS VT_LIST CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER KIT_ECO_REROUTE \
                 ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_TOP ROUTE_ITERATIONS
REMAP_INPUTS  = $(KIT_ECO_BASE) flow/scripts/eco_kit_remap.tcl $(KIT_STAGE)
REMAP_VARS    = $(KIT_STAGE_VARS) KIT_REMAP_SLACK
REPAIR_INPUTS = $(KIT_ECO_DIR)/1_remap.odb flow/scripts/eco_kit_repair.tcl $(KIT_STAGE)
REPAIR_VARS   = $(KIT_STAGE_VARS) KIT_ECO_CORNERS KIT_HOLD_MARGIN KIT_REPAIR_TNS KIT_REPAIR_ROUNDS \
                KIT_SKEW_PINS KIT_SKEW_BUFFER KIT_SKEW_KEEP KIT_SETUP_MARGIN PLACE_MAX_UTIL
ROUTE_STAGE_INPUTS = $(KIT_ECO_DIR)/2_repair.odb flow/scripts/eco_kit_route.tcl $(KIT_STAGE)
SPEF_INPUTS   = $(KIT_ECO_DIR)/3_route.odb flow/scripts/eco_kit_extract.tcl $(KIT_RULES) flow/scripts/eco_kit_lib.tcl
SWAP_INPUTS   = $(KIT_ECO_DIR)/3_route.odb $(KIT_ECO_DIR)/3_route.spef flow/scripts/eco_kit_swap.tcl $(KIT_STAGE)
SWAP_VARS     = MACROS VT_LIST KIT_SWAP_SETUP_MARGIN KIT_SWAP_HOLD_MARGIN KIT_SWAP_SETUP_KEEP KIT_SWAP_ROUNDS
FINAL_INPUTS  = $(KIT_ECO_DIR)/3_swap.odb flow/scripts/finish.tcl flow/lib/kit.tcl

$(eval $(call kit_stamp,kit_exclusion,$(EXCLUSION_INPUTS),PLATFORM_DIR))
$(eval $(call kit_stamp,kit_layer_rc,$(LAYER_RC_INPUTS),PLATFORM_DIR))
$(eval $(call kit_stamp,kit_rules,$(RULES_INPUTS),PLATFORM_DIR))
$(eval $(call kit_stamp,1_remap,$(REMAP_INPUTS),$(REMAP_VARS)))
$(eval $(call kit_stamp,2_repair,$(REPAIR_INPUTS),$(REPAIR_VARS)))
$(eval $(call kit_stamp,3_route,$(ROUTE_STAGE_INPUTS),$(KIT_STAGE_VARS)))
$(eval $(call kit_stamp,3_spef,$(SPEF_INPUTS),))
$(eval $(call kit_stamp,3_swap,$(SWAP_INPUTS),$(SWAP_VARS)))
$(eval $(call kit_stamp,7_final,$(FINAL_INPUTS),MACROS VT_LIST FILL_CELLS GDS_ALLOW_EMPTY))

$(KIT_DIR)/exclusion.txt $(KIT_DIR)/remap.tcl $(KIT_DIR)/choices.tcl $(KIT_DIR)/families.txt &: \
  $(KIT_ECO_DIR)/kit_exclusion.md5
	python3 flow/tech/exclusion.py $(KIT_DIR)

$(KIT_DIR)/setRC.tcl: $(KIT_ECO_DIR)/kit_layer_rc.md5
	@mkdir -p $(@D)
	python3 flow/tech/layer_rc.py $@

$(KIT_RULES): $(KIT_ECO_DIR)/kit_rules.md5
	@mkdir -p $(@D)
	python3 flow/tech/rcx_rules.py $@

# Replacement, legalisation and global route
$(KIT_ECO_DIR)/1_remap.odb $(KIT_ECO_SNAPSHOT) &: $(KIT_ECO_DIR)/1_remap.md5
	STAGE_IN=$(KIT_ECO_BASE) STAGE_OUT=$(KIT_ECO_DIR)/1_remap.odb \
	  $(OPENROAD) -log $(KIT_ECO_DIR)/1_remap.log flow/scripts/eco_kit_remap.tcl

# Repair at the updated RC, one corner a session
# SS repairs slew, fanout, setup and hold, FF and TT hold, each on the global route's parasitics.
$(KIT_ECO_DIR)/2_repair.odb: $(KIT_ECO_DIR)/2_repair.md5
	in=$(KIT_ECO_DIR)/1_remap.odb; for corner in $(KIT_ECO_CORNERS); do \
	  STAGE_IN=$$in STAGE_OUT=$(KIT_ECO_DIR)/2_repair_$$corner.odb KIT_CORNER=$$corner \
	    $(OPENROAD) -log $(KIT_ECO_DIR)/2_repair_$$corner.log flow/scripts/eco_kit_repair.tcl || exit 1; \
	  in=$(KIT_ECO_DIR)/2_repair_$$corner.odb; \
	done; cp $$in $@

# Detailed route
$(KIT_ECO_DIR)/3_route.odb: $(KIT_ECO_DIR)/3_route.md5
	STAGE_IN=$(KIT_ECO_DIR)/2_repair.odb STAGE_OUT=$@ THREADS=$(KIT_ROUTE_THREADS) \
	  $(if $(KIT_ROUTE_LOCK),flock $(KIT_ROUTE_LOCK)) $(TIMED) openroad -no_init -no_splash -threads $(KIT_ROUTE_THREADS) \
	  -exit -log $(KIT_ECO_DIR)/3_route.log flow/scripts/eco_kit_route.tcl

# Threshold swaps on the routed wires
# The global-route estimate misses a few hold and slew figures of the routed wires. An LVT cell
# and its RVT or SLVT twin share footprint and pins, so the last misses are mended by swaps with
# the wires left as they are: SLVT cells on setup paths under KIT_SWAP_SETUP_MARGIN ps and SLVT
# drivers for slew at SS, then RVT cells on the hold paths at FF and TT where SS setup keeps
# KIT_SWAP_SETUP_KEEP ps. Each corner is a session of its own on the extracted wires at the
# updated rules.
KIT_SWAP = STAGE_IN=$(KIT_ECO_DIR)/3_route.odb KIT_SPEF=$(KIT_ECO_DIR)/3_route.spef \
  KIT_SWAP_SDC=$(SDC_FUNC) KIT_SWAP_SLACK=$(KIT_ECO_DIR)/3_swap_slack.txt KIT_SWAP_ROUNDS=$(KIT_SWAP_ROUNDS)
$(KIT_ECO_DIR)/3_route.spef: $(KIT_ECO_DIR)/3_spef.md5
	STAGE_IN=$(KIT_ECO_DIR)/3_route.odb STAGE_OUT=$@ KIT_PARASITICS=extract KIT_EXTRACT_RULES=$(KIT_RULES) \
	  $(OPENROAD) -log $(KIT_ECO_DIR)/3_spef.log flow/scripts/eco_kit_extract.tcl

$(KIT_ECO_DIR)/3_swap.odb: $(KIT_ECO_DIR)/3_swap.md5
	$(KIT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=slack KIT_CORNER=SS KIT_SWAP_IN= KIT_SWAP_OUT=$(KIT_ECO_DIR)/3_swap_SS.txt \
	  $(OPENROAD) -log $(KIT_ECO_DIR)/3_swap_SS.log flow/scripts/eco_kit_swap.tcl
	$(KIT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=hold KIT_CORNER=FF KIT_SWAP_IN=$(KIT_ECO_DIR)/3_swap_SS.txt \
	  KIT_SWAP_OUT=$(KIT_ECO_DIR)/3_swap_FF.txt $(OPENROAD) -log $(KIT_ECO_DIR)/3_swap_FF.log flow/scripts/eco_kit_swap.tcl
	$(KIT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=hold KIT_CORNER=TT KIT_SWAP_IN=$(KIT_ECO_DIR)/3_swap_FF.txt \
	  KIT_SWAP_OUT=$(KIT_ECO_DIR)/3_swap_TT.txt $(OPENROAD) -log $(KIT_ECO_DIR)/3_swap_TT.log flow/scripts/eco_kit_swap.tcl
	$(KIT_SWAP) STAGE_OUT=$@ KIT_SWAP_STEP=final KIT_CORNER=SS KIT_SWAP_IN=$(KIT_ECO_DIR)/3_swap_TT.txt \
	  $(OPENROAD) -log $(KIT_ECO_DIR)/3_swap_final.log flow/scripts/eco_kit_swap.tcl

# Fill, final database and DEF, stream
$(KIT_ECO_DIR)/7_final.odb $(KIT_ECO_DIR)/7_final.def &: $(KIT_ECO_DIR)/7_final.md5
	STAGE_IN=$(KIT_ECO_DIR)/3_swap.odb STAGE_OUT=$(KIT_ECO_DIR)/7_final.odb \
	  $(OPENROAD) -log $(KIT_ECO_DIR)/7_final.log flow/scripts/finish.tcl

$(KIT_ECO_DIR)/7_final.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(KIT_ECO_DIR)

$(KIT_ECO_DIR)/7_final.gds: $(KIT_ECO_DIR)/7_final.def $(KIT_ECO_DIR)/7_final.lyt
	STAGE_NAME=$(notdir $(KIT_ECO_DIR))/7_stream $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(KIT_ECO_DIR)/7_final.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(KIT_ECO_DIR)/7_stream.log 2>&1 \
	  || { tail -20 $(KIT_ECO_DIR)/7_stream.log; exit 1; }

# Timing at the old and the updated RC
# A database gets its parasitics once for each RC, and each mode and corner is then timed in a
# session of its own, with the SDC read after the parasitics as signoff reads it. The third
# argument sets the parasitics (eco_kit_extract.tcl).
KIT_REPORT_DIR = $(KIT_ECO_DIR)/reports
define kit_timing
	@mkdir -p $(KIT_REPORT_DIR)
	STAGE_IN=$(1) STAGE_OUT=$(KIT_REPORT_DIR)/$(2).spef $(3) \
	  $(OPENROAD) -log $(KIT_REPORT_DIR)/parasitics_$(2).log flow/scripts/eco_kit_extract.tcl
	for mode in func shift; do for corner in SS TT FF; do echo $$mode $$corner; done; done | \
	  xargs -P $(KIT_REPORT_JOBS) -n 2 sh -c 'STAGE_IN=$(1) REPORT_SPEF=$(KIT_REPORT_DIR)/$(2).spef \
	    REPORT_MODE=$$0 REPORT_CORNER=$$1 REPORT_SDC=constraints/$(DESIGN)_$$0.sdc THREADS=1 \
	    openroad -no_init -no_splash -threads 1 -exit -log $(KIT_REPORT_DIR)/timing_$(2)_$$0_$$1.log \
	    flow/scripts/report_timing.tcl > /dev/null'
	grep -h '^timing' $(foreach mode,func shift,$(foreach corner,SS TT FF,$(KIT_REPORT_DIR)/timing_$(2)_$(mode)_$(corner).log)) \
	  | sed 's/^/$(2) /' | tee $(KIT_REPORT_DIR)/$(2).txt
endef

KIT_EXTRACT_OLD = KIT_PARASITICS=extract KIT_EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
KIT_EXTRACT_NEW = KIT_PARASITICS=extract KIT_EXTRACT_RULES=$(KIT_RULES)
KIT_REPORT_INPUTS = $(KIT_RULES) $(KIT_DIR)/setRC.tcl flow/scripts/eco_kit_extract.tcl flow/scripts/report_timing.tcl \
                    flow/lib/liberty.tcl

# The base at the platform's rules and at the updated ones, before any change
kit-eco-base-report: $(KIT_ECO_BASE) $(KIT_REPORT_INPUTS)
	$(call kit_timing,$(KIT_ECO_BASE),base_old,$(KIT_EXTRACT_OLD))
	$(call kit_timing,$(KIT_ECO_BASE),base_new,$(KIT_EXTRACT_NEW))

# The successor at the updated rules
kit-eco-report: $(KIT_ECO_DIR)/7_final.odb $(KIT_REPORT_INPUTS)
	$(call kit_timing,$(KIT_ECO_DIR)/7_final.odb,eco_new,$(KIT_EXTRACT_NEW))

# Global-route estimates, for a base that is not yet routed and for the repaired successor
# before its detailed route: KIT_GRT_DB names the base's globally routed database.
KIT_GRT_DB ?= $(BUILD_DIR)/6_grt.odb
kit-eco-estimate-report: $(KIT_REPORT_INPUTS)
	$(call kit_timing,$(KIT_GRT_DB),grt_old,KIT_PARASITICS=estimate KIT_RC=platform)
	$(call kit_timing,$(KIT_GRT_DB),grt_new,KIT_PARASITICS=estimate KIT_RC=kit)
	$(call kit_timing,$(KIT_ECO_DIR)/2_repair.odb,repair_new,KIT_PARASITICS=estimate KIT_RC=kit)

# The repaired successor alone
kit-eco-repair-report: $(KIT_ECO_DIR)/2_repair.odb $(KIT_REPORT_INPUTS)
	$(call kit_timing,$(KIT_ECO_DIR)/2_repair.odb,repair_new,KIT_PARASITICS=estimate KIT_RC=kit)

# No barred instance, and macros, pins and supply wires where the base has them
KIT_CHECK_DB ?= $(KIT_ECO_DIR)/7_final.odb
kit-eco-check: $(KIT_TECH)
	KIT_CHECK_DIR=$(KIT_ECO_DIR)/check flow/checks/eco_kit.sh $(KIT_ECO_BASE) $(KIT_CHECK_DB)

# Sign-off of the successor, then its own check
kit-eco-signoff: $(KIT_ECO_DIR)/7_final.odb $(KIT_ECO_DIR)/7_final.gds $(KIT_RULES)
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml || status=1; \
	$(MAKE) kit-eco-check || status=1; \
	exit $$status
