# Extracted parasitics of the final database for the flow's own timing report
source flow/lib/kit.tcl
source flow/lib/backend.tcl
open_stage
extract_routed $::env(STAGE_OUT)
