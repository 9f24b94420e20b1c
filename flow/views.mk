# Hand-off views for chip integration
# Included after the kit update's rules. make views writes the views of the base and of the
# kit-update successor. VIEWS_DB names one finished database, whose GDS lies beside it, and the
# views go to a folder named after the database's own folder, so the two keep theirs apart:
#   make views-db VIEWS_DB=build/thornback/7_final.odb

.PHONY: views views-db

VIEWS_DB      ?= $(BUILD_DIR)/7_final.odb
VIEWS_GDS     ?= $(basename $(VIEWS_DB)).gds
VIEWS_NAME    ?= $(notdir $(patsubst %/,%,$(dir $(VIEWS_DB))))
VIEWS_DIR     ?= build/views/$(VIEWS_NAME)
VIEWS_RULES   ?= $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_CORNERS  = SS TT FF
VIEWS_MODES    = func shift
VIEWS_SDC_func  = $(SDC_FUNC)
VIEWS_SDC_shift = $(SDC_SHIFT)
# Inputs without a setup arc in the timing views: the scan enable is held low in the functional
# mode, and the AHB slave never reads htrans[0].
VIEWS_UNTIMED  = scan_en ahb_htrans[0]

VIEWS_FILES = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef \
              $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib \
                $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                $(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))

# The Makefile exports every variable, so each sub-make below would otherwise take the stream,
# folder and rules of the top make's default database from its environment (the ?= above keeps
# them) and judge the successor's views up to date in the base's folder. Each sub-make is
# therefore given all of them on its command line, which overrides the environment. They stay
# exported, since the stage scripts read them from the environment.
views: $(BUILD_DIR)/7_final.gds $(KIT_ECO_DIR)/7_final.gds $(KIT_RULES)
	$(MAKE) views-db VIEWS_DB=$(BUILD_DIR)/7_final.odb VIEWS_GDS=$(BUILD_DIR)/7_final.gds \
	  VIEWS_DIR=build/views/$(notdir $(BUILD_DIR)) VIEWS_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
	$(MAKE) views-db VIEWS_DB=$(KIT_ECO_DIR)/7_final.odb VIEWS_GDS=$(KIT_ECO_DIR)/7_final.gds \
	  VIEWS_DIR=build/views/$(notdir $(KIT_ECO_DIR)) VIEWS_RULES=$(KIT_RULES)
	test build/views/$(notdir $(BUILD_DIR))/checked.log -nt $(BUILD_DIR)/7_final.odb
	test build/views/$(notdir $(KIT_ECO_DIR))/checked.log -nt $(KIT_ECO_DIR)/7_final.odb

views-db: $(VIEWS_DIR)/checked.log

# Stream, copied as the stage wrote it
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@
	cmp $< $@

# Abstract, netlists and the port list for the read-back
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v \
$(VIEWS_DIR)/ports.txt &: $(VIEWS_DB) flow/scripts/views_layout.tcl
	@mkdir -p $(@D)
	$(OPENROAD) -log $(VIEWS_DIR)/layout.log flow/scripts/views_layout.tcl

# Liberty and SPEF, one corner a session
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DB) $(VIEWS_RULES) \
  flow/scripts/views_corner.tcl flow/lib/kit.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	VIEWS_CORNER=$* $(OPENROAD) -log $(VIEWS_DIR)/corner_$*.log flow/scripts/views_corner.tcl

# Constraints of each mode at each corner, one session each on the corner's extracted layout
define views_sdc
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc: $(VIEWS_DIR)/$(DESIGN)_$(2).spef flow/scripts/views_sdc.tcl flow/lib/kit.tcl \
  flow/lib/liberty.tcl $(VIEWS_SDC_$(1))
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(VIEWS_SDC_$(1)) \
	  $$(OPENROAD) -log $(VIEWS_DIR)/sdc_$(1)_$(2).log flow/scripts/views_sdc.tcl
	@if grep -n -F -e /opt/ $(foreach path,$(PDK_ROOT) $(FLOW_HOME),-e $(path)) $$@; then \
	  echo "$$@ names installed files"; exit 1; fi
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc,$(mode),$(corner)))))

# Read-back in fresh sessions
$(VIEWS_DIR)/checked.log: $(VIEWS_FILES) $(VIEWS_DIR)/ports.txt flow/scripts/views_check_abstract.tcl \
  flow/scripts/views_check_netlist.tcl flow/scripts/views_check_physical.tcl flow/scripts/views_check_gds.py
	$(OPENROAD) -log $(VIEWS_DIR)/check_abstract.log flow/scripts/views_check_abstract.tcl
	sta -no_init -no_splash -threads $(THREADS) -exit flow/scripts/views_check_netlist.tcl \
	  > $(VIEWS_DIR)/check_netlist.log 2>&1 || { tail -20 $(VIEWS_DIR)/check_netlist.log; exit 1; }
	@if grep -n 'not found' $(VIEWS_DIR)/check_netlist.log; then echo "a view constraint matches nothing"; exit 1; fi
	$(OPENROAD) -log $(VIEWS_DIR)/check_physical.log flow/scripts/views_check_physical.tcl
	$(or $(PYTHON_EXE),python3) flow/scripts/views_check_gds.py $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/ports.txt $(DESIGN) \
	  > $(VIEWS_DIR)/check_gds.log
	grep -h -E '^(abstract|liberty|corner|netlist|parasitics|constraints|gds) ' $(VIEWS_DIR)/check_*.log > $@.new
	cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_FILES)) >> checked.log.new
	mv $@.new $@
	cat $@
