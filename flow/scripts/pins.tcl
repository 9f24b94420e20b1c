# Pins by interface: transmit west, receive and cleaned output east, the rest south
set block [ord::get_db_block]
set die [$block getDieArea]
set die_h [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Streams enter and leave in the middle third, level with the canceller datapath
set middle "[expr {$die_h / 3.0}]-[expr {2.0 * $die_h / 3.0}]"
set_io_pin_constraint -group -order -region left:$middle -pin_names [ports_like {^tx_}]
set_io_pin_constraint -group -order -region right:$middle -pin_names [concat [ports_like {^rx_}] [ports_like {^clean_}]]
set_io_pin_constraint -region bottom:* -pin_names [concat \
  [ports_like {^ahb_}] [ports_like {^(clk|hclk|rst_n|hresetn)$}] [ports_like {^scan_}]]

place_pins -hor_layers $::env(PIN_LAYER_HOR) -ver_layers $::env(PIN_LAYER_VER) -min_distance 0.2
