# Timing view and parasitics of one corner
source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set work [file join $views work]
file mkdir $work

# One corner a session
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output. The macros have only their typical view, which every corner reads.
suppress_message STA 1212
foreach file [kit_liberty $corner] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)

# Extraction
# The technology LEF has no cut resistance, so the cuts take the kit's values from setRC.tcl
# (in kohm), as sign-off does. Extraction changes the database, which is not written back.
set rc [open [kit_path setRC.tcl]]
set cuts [regexp -all -inline {set_layer_rc -via (V[0-9]) -resistance (\S+)} [read $rc]]
close $rc
if {![llength $cuts]} {
  error "no via resistance found in [kit_path setRC.tcl]"
}
foreach {match cut kohms} $cuts {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohms * 1000.0}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Constraints without board drivers
# write_timing_model counts a clock port's driving cell into every arc, so the model is written
# from the functional SDC less its set_driving_cell commands.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set view_sdc $work/${design}_func_view.sdc
set copy [open $view_sdc w]
puts -nonewline $copy [regsub -all -line {^\s*set_driving_cell\s.*$} $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Timing model
set model $work/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Supply pins and the estimate note
# The model writes the supply ports as plain inputs, so they become pg_pins on the voltages of
# the corner. The note goes into the library's comment attribute.
set source [open $model]
set text [read $source]
close $source
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> volts
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    dict set supplies [$bterm getName] $type
  }
}
set maps {}
dict for {name type} $supplies {
  set pg_type [dict get {POWER primary_power GROUND primary_ground} $type]
  set pg_pin "pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}"
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $name]
  if {![regsub $pattern $text $pg_pin text]} {
    error "supply port $name not found in $model"
  }
  append maps "  voltage_map ($name, [expr {$type eq "POWER" ? $volts : 0.0}]);\n"
}
set note "Estimate: paths through the SRAM macros use their typical-only Liberty at every corner"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$note.\";\n$maps" text]} {
  error "no library comment in $model"
}
set final [open $views/${design}_$corner.lib w]
puts -nonewline $final $text
close $final
