# Parasitics of a database for the timing reports, written as SPEF
# KIT_PARASITICS = extract reads the routed wires with KIT_EXTRACT_RULES. estimate takes the
# global route's guides with the platform's layer RC (KIT_RC = platform) or the updated kit's
# (KIT_RC = kit).
source flow/lib/kit.tcl
source flow/scripts/eco_kit_lib.tcl
open_stage
if {$::env(KIT_PARASITICS) eq "estimate"} {
  if {$::env(KIT_RC) eq "kit"} {
    set_kit_rc
  } else {
    set_flow_rc
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -global_routing -spef_file $::env(STAGE_OUT)
} else {
  extract_with_rules $::env(KIT_EXTRACT_RULES) $::env(STAGE_OUT)
}
