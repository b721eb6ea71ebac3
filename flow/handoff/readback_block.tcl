set folder $::env(HANDOFF_FOLDER)
set design [file tail $folder]
set corner $::env(HANDOFF_CORNER)
source flow/lib/kit.tcl
source flow/handoff/readback.tcl
readback_open $folder/readback/block_$corner.txt

# the abstract and this corner's timing model, and a one-instance design around them
read_kit_lef
read_lef $folder/$design.lef
read_liberty $folder/${design}_$corner.lib
read_verilog $folder/work/${design}_check.v
link_design ${design}_check

# the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  readback_fail "$design.lef has no macro $design"
  error "no macro $design"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
readback_note read "$design.lef: macro $design, class [$master getType], $width x $height um"
if {[$master getType] ne "BLOCK"} {
  readback_fail "$design.lef: class [$master getType], expected BLOCK"
}
set lef_pins {}
set supplies {}
set bare {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  lappend lef_pins [$term getName]
  if {![llength [$term getMPins]]} {
    lappend bare [$term getName]
  }
}
set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
readback_note read "$design.lef: [llength $lef_pins] signal pins, supplies [lsort $supplies], obstructions on [join $layers {, }]"
if {[llength $bare]} {
  readback_fail "$design.lef: [llength $bare] signal pins without a shape: [lrange $bare 0 9]"
}
if {[llength $supplies] < 2} {
  readback_fail "$design.lef: supply pins [lsort $supplies], expected a power and a ground pin"
}

# the timing model against the abstract and the netlist's ports
set cell [get_lib_cells ${design}_$corner/$design]
set lib_pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
set bits {}
foreach pin $lib_pins {
  if {![llength [get_lib_pins -quiet ${design}_$corner/$design/$pin\[*\]]]} {
    lappend bits $pin
  }
}
readback_compare "${design}_$corner.lib pins" $bits "$design.lef pins" $lef_pins
set ports [lmap port [get_ports *] { get_full_name $port }]
readback_compare "$design.v ports" $ports "$design.lef pins" $lef_pins
readback_note read "${design}_$corner.lib: cell $design, [llength $bits] pins, area [get_property $cell area]"

# the instance placed in a floorplan with a margin around it
set margin 5.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
place_inst -name u_block -location [list $margin $margin] -status FIRM
set inst [[ord::get_db_block] findInst u_block]
set box [$inst getBBox]
readback_note read [format "placed u_block at (%.3f, %.3f) to (%.3f, %.3f) um, %s" \
  [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [$inst getPlacementStatus]]
if {![$inst isPlaced]} {
  readback_fail "u_block is not placed"
}

# every port at zero delay outside against clk_link at the functional period that the make file reads from the
# constraints, which also holds the slice ports to one cycle
create_clock -name clk_link -period $::env(HANDOFF_PERIOD_PS) [get_ports clk_link]
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name pclk -period 10000 [get_ports pclk]
}
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_link pclk}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk_link $inputs
set_output_delay 0 -clock clk_link [all_outputs]
readback_timing $folder/readback/block_$corner.paths
readback_close
