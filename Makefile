include flow/config.mk
export

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place check clean

all: place

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb

$(BUILD_DIR)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/config.mk
	@mkdir -p $(BUILD_DIR)/synth
	SYNTH_DIR=$(BUILD_DIR)/synth SYNTH_NETLIST=$@ \
	  yosys -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl $(wildcard flow/lib/*.tcl) $(SDC_FUNC)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/scripts/floorplan.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/2_floorplan.odb flow/scripts/pdn.tcl $(wildcard flow/lib/*.tcl)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(BUILD_DIR)/3_pdn.log flow/scripts/pdn.tcl

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/3_pdn.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl $(wildcard flow/lib/*.tcl) $(SDC_FUNC)
	STAGE_IN=$< STAGE_OUT=$@ $(OPENROAD) -log $(BUILD_DIR)/4_place.log flow/scripts/place.tcl

check: $(BUILD_DIR)/4_place.odb
	openroad -no_init -no_splash -exit -python flow/check_floorplan.py $<

clean:
	rm -rf $(BUILD_DIR)
