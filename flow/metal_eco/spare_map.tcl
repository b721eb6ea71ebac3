# map a change, gate by gate, onto the nearest free spare cells of a placed top, and write the edits and the map
source flow/wbo_top/setup.tcl

read_db $::env(SPARE_MAP_DB)
set block [ord::get_db_block]
set change_file $::env(SPARE_MAP_CHANGE)
set out $::env(SPARE_MAP_OUT)
file mkdir $out

# registers by their RTL name, ports by the net that their buffer drives
set registers {}
foreach inst [$block getInsts] {
  if {![spare_is_flop $inst] || [string match spare_* [$inst getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  regsub {\$.*$} $name {} name
  dict set registers $name $inst
}

proc port_net {name} {
  set net [[db_bterm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1} {
    set buffer [lindex $loads 0]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "the change reads register $name, which the layout lacks"
  }
  dict get $registers $name
}

# free spares by kind, with their places in um
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName]] || [string match *_tie [$inst getName]]} continue
  lassign [inst_center $inst] x y
  if {[regexp {^spare_c\d+_flop_(\w+)_\d+$} [$inst getName] -> domain]} {
    set kind flop_$domain
  } else {
    regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind
  }
  dict lappend free $kind [list [spare_microns $x] [spare_microns $y] $inst]
}

# the change: gates and flops in order from their inputs, and the register pins that they take over
set gates {}
set order {}
set rewires {}
set source [open $change_file]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  switch [lindex $line 0] {
    gate {
      lassign $line - name kind pins
      dict set gates $name [dict create kind $kind pins $pins output Y]
      lappend order $name
    }
    flop {
      lassign $line - name domain rtl pins
      dict set gates $name [dict create kind flop_$domain pins $pins output QN rtl $rtl]
      lappend order $name
    }
    rewire {
      lassign $line - reg pin signal
      lappend rewires [list $reg $pin $signal]
    }
    default {
      error "$change_file: cannot read '$line'"
    }
  }
}
close $source

# a signal's net and a place that stands for its driver
proc signal {text} {
  global gates mapped
  if {[regexp {^qn:(.+)$} $text -> name]} {
    if {[dict exists $gates $name]} {
      return [list net eco_$name place [dict get $mapped $name place]]
    }
    set inst [register $name]
    return [list net [[$inst findITerm QN] getNet] place [inst_center_um $inst]]
  }
  if {[regexp {^d:(.+)$} $text -> name]} {
    set inst [register $name]
    return [list net [[$inst findITerm D] getNet] place [inst_center_um $inst]]
  }
  if {[regexp {^port:(.+)$} $text -> name]} {
    set net [port_net $name]
    set driver [$net getFirstOutput]
    set place [expr {$driver ne "NULL" ? [inst_center_um [$driver getInst]] : {}}]
    return [list net $net place $place]
  }
  if {[dict exists $gates $text]} {
    return [list net eco_$text place [dict get $mapped $text place]]
  }
  error "unknown signal $text"
}

proc inst_center_um {inst} {
  lassign [inst_center $inst] x y
  list [spare_microns $x] [spare_microns $y]
}

# each gate takes the free spare of its kind nearest to the mean place of its inputs
set mapped {}
set edits {}
set rows {}
foreach name $order {
  set gate [dict get $gates $name]
  set kind [dict get $gate kind]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  set inputs {}
  foreach {pin text} [dict get $gate pins] {
    set resolved [signal $text]
    lappend inputs $pin [dict get $resolved net]
    set place [dict get $resolved place]
    if {[llength $place] == 2} {
      set sum_x [expr {$sum_x + [lindex $place 0]}]
      set sum_y [expr {$sum_y + [lindex $place 1]}]
      incr count
    }
  }
  if {!$count} {
    error "gate $name has no input with a place"
  }
  set target_x [expr {$sum_x / $count}]
  set target_y [expr {$sum_y / $count}]
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    error "no free spare of kind $kind for $name"
  }
  set best -1
  set best_distance 0
  set index 0
  foreach candidate [dict get $free $kind] {
    lassign $candidate x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex [dict get $free $kind] $best] x y spare
  dict set free $kind [lreplace [dict get $free $kind] $best $best]
  dict set mapped $name [dict create spare $spare place [list $x $y]]

  lappend edits "net eco_$name"
  foreach {pin net} $inputs {
    set net_name [expr {[string match eco_* $net] ? $net : [$net getName]}]
    lappend edits "connect [$spare getName] $pin $net_name"
  }
  lappend edits "connect [$spare getName] [dict get $gate output] eco_$name"
  set rtl [expr {[dict exists $gate rtl] ? [dict get $gate rtl] : ""}]
  lappend rows [list $name $kind [$spare getName] [format %.1f $x] [format %.1f $y] [format %.1f $best_distance] $rtl]
}

foreach rewire $rewires {
  lassign $rewire reg pin signal
  set inst [register $reg]
  lappend edits "connect [$inst getName] $pin eco_$signal"
}

set file [open $out/edits.txt w]
puts $file [join $edits \n]
close $file

# the map as a table
set file [open $out/map.rst w]
puts $file "=================== ======= ================================ ======= ======= ========== ================================"
puts $file "gate                kind    spare                            x um    y um    from inputs RTL register"
puts $file "=================== ======= ================================ ======= ======= ========== ================================"
foreach row $rows {
  lassign $row name kind spare x y distance rtl
  puts $file [format "%-19s %-7s %-32s %7s %7s %10s %s" $name [string map {flop_ {}} $kind] $spare $x $y $distance $rtl]
}
puts $file "=================== ======= ================================ ======= ======= ========== ================================"
close $file
puts "spare map: [llength $rows] cells of the change on spares, [llength $rewires] register pins rewired"
