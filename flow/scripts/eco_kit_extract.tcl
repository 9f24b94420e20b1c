# Extraction of a routed database with the given rules, for the timing reports
source flow/lib/kit.tcl
source flow/scripts/eco_kit_lib.tcl
open_stage
extract_with_rules $::env(KIT_EXTRACT_RULES) $::env(STAGE_OUT)
