source flow/lib/db.tcl

set out $::env(ECO_OUT)
file mkdir $out

# edits
# a line is one of: connect INST PIN NET, disconnect INST PIN, net NAME
set edits {}
set file [open $::env(ECO_EDITS)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} continue
  # placing, removing or resizing a cell changes the base layers, which this change must not
  if {"[lindex $words 0]/[llength $words]" ni {connect/4 disconnect/3 net/2}} {
    error "$::env(ECO_EDITS):$number: not a metal-only edit: $line"
  }
  lappend edits [list "$::env(ECO_EDITS):$number" {*}$words]
}
close $file
if {![llength $edits]} {
  error "$::env(ECO_EDITS) holds no edit"
}

read_db $::env(ECO_START)
set block [ord::get_db_block]
write_def $out/start.def

# base layers before the edit
proc base_layers {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}
set before [base_layers $block]

proc signal_iterm {inst_name pin} {
  set iterm [[db_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$inst_name/$pin is a supply pin"
  }
  return $iterm
}

proc signal_net {name} {
  set net [db_net $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "$name is a supply or special net"
  }
  return $net
}

# apply
set changed {}
foreach edit $edits {
  set words [lassign $edit where verb]
  switch $verb {
    connect {
      lassign $words inst_name pin net_name
      set iterm [signal_iterm $inst_name $pin]
      set net [signal_net $net_name]
      set old [$iterm getNet]
      if {$old eq $net} {
        error "$where: $inst_name/$pin is already on $net_name"
      }
      # spare cells and their tie nets are kept from repair by dont_touch, which also bars this edit, so it is
      # lifted for the edit and set again
      set inst [$iterm getInst]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      if {$old ne "NULL"} {
        lappend changed [$old getName]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
      }
      $iterm connect $net
      $inst setDoNotTouch $kept
      lappend changed $net_name
      puts "eco: $inst_name/$pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
    }
    disconnect {
      lassign $words inst_name pin
      set iterm [signal_iterm $inst_name $pin]
      set old [$iterm getNet]
      if {$old eq "NULL"} {
        error "$where: $inst_name/$pin is on no net"
      }
      # a floating input is never a metal fix, so only outputs come off their nets
      if {![$iterm isOutputSignal]} {
        error "$where: $inst_name/$pin is an input and would float"
      }
      lappend changed [$old getName]
      $iterm disconnect
      puts "eco: $inst_name/$pin off [$old getName]"
    }
    net {
      set net_name [lindex $words 0]
      if {[$block findNet $net_name] ne "NULL"} {
        error "$where: net $net_name exists"
      }
      odb::dbNet_create $block $net_name
      lappend changed $net_name
      puts "eco: new net $net_name"
    }
  }
}
set changed [lsort -unique $changed]

# the base layers must be exactly as they were
set after [base_layers $block]
if {$after ne $before} {
  error "the edit changed the base layers: [llength $before] cells before, [llength $after] after"
}
puts "eco: [llength $after] cells unchanged in master, place and orientation"

# a changed net has at most one driver, and one wherever it has loads
foreach name $changed {
  set net [db_net $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads && !$drivers)} {
    error "$name has $drivers drivers and $loads loads after the edit"
  }
  puts "eco: $name, drivers $drivers, loads $loads"
}

# unroute the changed nets
foreach name $changed {
  set net [db_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

write_def $out/patched.def
set list [open $out/changed.txt w]
puts $list [join $changed \n]
close $list
puts "eco: [llength $changed] nets changed: $changed"
