source flow/lib/kit.tcl
source flow/lib/db.tcl

set out $::env(ECO_OUT)

# the top's views and the patched DEF, which is also the base of the splice
read_kit_lef
read_lef $kit/lef/fakeram7_64x256.lef
read_lef $::env(PART_LEF)
read_def $out/patched.def
set block [ord::get_db_block]

set file [open $out/changed.txt]
set changed [regexp -all -inline {\S+} [read $file]]
close $file
foreach name $changed {
  if {[[db_net $name] isSpecial]} {
    error "changed net $name is special"
  }
  set is_changed($name) 1
}

# changed nets keep the spacing of the clocks' rules
# A held net loses its non-default rule, so the router would keep only the default spacing from a clock wire. The
# changed nets without a rule of their own take one with the default widths and the widest spacing of those rules
# on each layer. The splice keeps the patched DEF's net headers, so this rule exists only in this session.
set spacing {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [info exists is_changed([$net getName])]} continue
  foreach layer_rule [$rule getLayerRules] {
    set name [[$layer_rule getLayer] getName]
    if {![dict exists $spacing $name] || [dict get $spacing $name] < [$layer_rule getSpacing]} {
      dict set spacing $name [$layer_rule getSpacing]
    }
  }
}
if {[dict size $spacing]} {
  set rule [odb::dbTechNonDefaultRule_create $block eco_changed_spacing]
  foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {[dict exists $spacing [$layer getName]] ? [dict get $spacing [$layer getName]] : [$layer getSpacing]}]
  }
  foreach name $changed {
    set net [db_net $name]
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
    }
  }
  puts "eco: changed nets keep the spacing $spacing"
}

# hold every other net
# The router moves neighbouring wires and clock trunks even on nets with fixed wiring or dont_touch, and fixed
# wiring stalls it. Each held net becomes special, with its wire shapes as special wires, which it never touches.
set held 0
set shapes 0
set start [clock seconds]
set shape [odb::dbShape]
set walk [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [info exists is_changed([$net getName])]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes in [expr {[clock seconds] - $start}] s"
write_def $out/held.def

# route the changed nets alone, on the top's layers or on those of the masks that the change may alter
set layers $::env(ECO_LAYERS)
set_routing_layers -signal $layers -clock $layers
global_route -congestion_report_file $out/congestion.rpt -verbose
set start [clock seconds]
file delete $out/drc.rpt
detailed_route -output_drc [file normalize $out/drc.rpt] -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"

# every changed net with two pins or more is routed, with no violation left
set routed 0
set open {}
foreach name $changed {
  set net [db_net $name]
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend open $name
  }
}
puts "eco: $routed of [llength $changed] changed nets routed"
set file [open $out/drc.rpt]
set report [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $report]
puts "eco: $violations violations in drc.rpt"

# a failed route is kept for inspection under another name, so that make never takes it as done
if {[llength $open] || [string trim $report] ne ""} {
  write_def $out/route_failed.def
  error "changed nets left unrouted: {$open}, $violations violations ([file size $out/drc.rpt] bytes in drc.rpt)"
}
write_def $out/routed.def
