set folder $::env(HANDOFF_FOLDER)
set design [file tail $folder]
set mode $::env(HANDOFF_MODE)
set committed constraints/$design.$mode.sdc
source flow/lib/kit.tcl

# both corners with the hand-off parasitics, as the layout stages read the constraints
read_kit_liberty
foreach corner {slow fast} {
  foreach file $::env(HANDOFF_MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $file
  }
}
read_db $folder/$design.odb
foreach corner {slow fast} {
  read_spef -corner $corner $folder/${design}_$corner.spef
}
set ::clock_tree_built 1

# the sign-off helper is read as the committed file reads it, with each answer of at_mean_arrival recorded
set channel [open $committed]
set text [read $channel]
close $channel
set helper "source /opt/signoff/sdc.tcl"
if {[string first $helper $text] < 0 || [regexp {mean_clock_arrival|clock_arrival::} $text]} {
  error "$committed: expected '$helper' and only at_mean_arrival from it"
}
proc record_arrivals {} {
  rename ::at_mean_arrival ::helper_at_mean_arrival
  proc ::at_mean_arrival {clock} {
    set words [helper_at_mean_arrival $clock]
    set pin ""
    if {[dict exists $words -reference_pin]} {
      set pin [dict get $words -reference_pin]
    }
    dict set ::references $clock $pin
    return $words
  }
}
set references {}
set recording $folder/work/$design.$mode.recording.sdc
set channel [open $recording w]
puts -nonewline $channel [string map [list $helper "$helper\nrecord_arrivals"] $text]
close $channel
read_sdc $recording

# the table of register pins and the arrivals behind each choice
set table {}
set rows {}
dict for {clock pin} $references {
  set found [::clock_arrival::sinks $clock]
  set numbers {}
  foreach corner {slow fast} {
    if {$pin eq "" || ![dict exists $found $corner $pin]} {
      lappend numbers - -
      continue
    }
    lappend numbers [format %.1f [::clock_arrival::mean [dict get $found $corner]]] \
      [format %.1f [dict get $found $corner $pin]]
  }
  set name [expr {$pin eq "" ? "" : [get_full_name $pin]}]
  append table [format "\n#   %-10s %9s %11s %9s %11s  %s" $clock {*}$numbers [expr {$name eq "" ? "(no register)" : $name}]]
  append rows "\n    $clock {$name}"
}
set block "# port budgets count from the clock at one register pin near the mean arrival, as the router resolved\n"
append block "# it on the routed layout with the hand-off parasitics at the slow and fast corners (ps)\n"
append block [format "#   %-10s %9s %11s %9s %11s  %s" clock "slow mean" "slow at pin" "fast mean" "fast at pin" "register pin"]
append block $table "\nset reference_pins {" $rows "\n}\n"
append block "proc at_mean_arrival {clock} {\n"
append block "    set pin \[dict get \$::reference_pins \$clock\]\n"
append block "    if {\$pin eq \"\"} {\n        return \[list -clock \$clock\]\n    }\n"
append block "    list -clock \$clock -reference_pin \[get_pins \$pin\]\n}"

set channel [open $folder/$design.$mode.sdc w]
puts $channel "# $committed with the sign-off helper replaced by the answers below; written by flow/handoff/resolve.tcl\n"
puts -nonewline $channel [string map [list $helper $block] $text]
puts $channel "\n# the helper propagates every clock once the tree is built, and the layout is routed"
puts $channel "set_propagated_clock \[all_clocks\]"
close $channel
puts "resolved [dict size $references] clocks of $committed"
