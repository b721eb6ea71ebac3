# the changed top around release 1.4.1's change: cells and macros, with only the nets that the change rewired drawn,
# highlighted, on the area that holds their pins with 10 um around it
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"]
if {[llength $names] == 0} {
  error "no changed net listed in $::env(PICTURE_NETS)"
}
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the layout"
  }
  select -type Net -name $name -highlight 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set area [list [expr {max(0.0, $x0 / double($dbu) - 10)}] [expr {max(0.0, $y0 / double($dbu) - 10)}] \
  [expr {$x1 / double($dbu) + 10}] [expr {$y1 / double($dbu) + 10}]]
puts "changed nets [llength $names], area $area um"
save_image -area $area -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(PICTURE_OUT)
