# Kit Liberty for timing sessions that may hold scan_en high

# With scan_en high the condition of the clock gate's falling arc (ENA + !ENA * SE) is always
# true, and the timer then disables the gate's unconditional arc, which carries the rising edge.
# Every register behind a clock gate loses its clock in the shift mode, and with it its paths
# and its place in the mean clock arrival. The corner's sequential Liberty is therefore read
# from a copy in folder without that condition. The gate's closed-state arc keeps its own.
proc read_timing_liberty {corner folder} {
  file mkdir $folder
  suppress_message STA 1212
  set mended 0
  foreach file [kit_liberty $corner] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set source [open $file]
      set text [read $source]
      close $source
      set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      set count [regsub -all $pattern $text {\1} text]
      if {$count} {
        set file [file join $folder [file tail $file]]
        set copy [open $file w]
        puts -nonewline $copy $text
        close $copy
        incr mended $count
      }
    }
    read_liberty $file
  }
  puts "liberty $corner: $mended clock gate arcs without the open-gate condition"
}
