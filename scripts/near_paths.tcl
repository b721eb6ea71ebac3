# Near-failing setup paths and port-register clock windows of one timing session, for the speed-grade record.
# Sourced at the end of scripts/flat_timing.tcl and scripts/level_timing.tcl when NEAR_SLACK_PS is set; writes
# near.tsv (one line per endpoint with setup slack under NEAR_SLACK_PS, its worst path's cells in order) and
# windows.tsv (for each port interface of the constraints, its registers' clock arrivals against their mean).

namespace eval near_paths {
  # one line per endpoint: launch>capture clock, slack ps, start pin, end pin, then instance:master of each cell from start to end
  proc write_paths {file limit_ps} {
    set handle [open $file w]
    puts $handle "# clocks\tslack_ps\tstart\tend\tcells"
    foreach clock [all_clocks] {
      set group [get_name $clock]
      set ends [find_timing_paths -path_group $group -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {$limit_ps * 1e-12}]]
      foreach end $ends {
        # the path's pins from its startpoint on, without the clock network ahead of it
        set pins [lreverse [[$end path] pins]]
        set start [get_property $end startpoint]
        set from [lsearch -exact $pins $start]
        if {$from > 0} { set pins [lrange $pins $from end] }
        set capture [get_name [get_property $end endpoint_clock]]
        set launch [get_property $end startpoint_clock]
        set launch [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}]
        set cells {}
        set last ""
        foreach pin $pins {
          if {[$pin is_top_level_port]} {
            set name "port:[get_full_name $pin]"
            set master port
          } else {
            set inst [$pin instance]
            set name [get_full_name $inst]
            set master [get_property $inst ref_name]
          }
          if {$name ne $last} {
            lappend cells "$name:$master"
            set last $name
          }
        }
        puts $handle [join [list "$launch>$capture" [format %.1f [sta::time_sta_ui [$end slack]]] \
          [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [join $cells " "]] "\t"]
      }
    }
    close $handle
  }

  # midway between early and late arrival of the clock's rising edge at a register's clock pin, in ps
  proc arrival {pin clock} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  # for each named port list: registers that the inputs reach or that drive the outputs, on the given clock
  proc write_windows {file interfaces} {
    set handle [open $file w]
    puts $handle "# interface\tclock\tregisters\tmean_ps\tworst_ps\tworst_register"
    foreach {name clock_name ports} $interfaces {
      set clock [get_clocks -quiet $clock_name]
      if {![llength $clock]} {
        puts $handle "$name\t$clock_name\tno clock"
        continue
      }
      set regs {}
      set inputs [lsearch -all -inline -not [lmap p $ports { expr {[get_property $p direction] eq "input" ? $p : ""} }] ""]
      set outputs [lsearch -all -inline -not [lmap p $ports { expr {[get_property $p direction] eq "output" ? $p : ""} }] ""]
      # the registers that the inputs reach and that drive the outputs, through logic only
      if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
          if {![$pin is_top_level_port]} { lappend regs [$pin instance] }
        }
      }
      if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
          if {![$pin is_top_level_port]} { lappend regs [$pin instance] }
        }
      }
      set times {}
      foreach inst [lsort -unique $regs] {
        if {[get_property $inst is_macro]} continue
        set clk [get_pins -quiet -of_objects $inst -filter "direction == input && is_clock == 1"]
        if {![llength $clk]} { set clk [get_pins -quiet [get_full_name $inst]/CLK] }
        if {![llength $clk]} continue
        set at [arrival [lindex $clk 0] $clock]
        if {$at ne ""} { dict set times [get_full_name $inst] $at }
      }
      if {![dict size $times]} {
        puts $handle "$name\t$clock_name\t0"
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
      set worst 0.0
      set worst_reg ""
      dict for {reg at} $times {
        if {abs($at - $mean) > $worst} {
          set worst [expr {abs($at - $mean)}]
          set worst_reg $reg
        }
      }
      puts $handle [join [list $name $clock_name [dict size $times] [format %.1f $mean] \
        [format %.1f $worst] $worst_reg] "\t"]
    }
    close $handle
  }
}

# port interfaces by level, as the constraints group them; arrivals in the timer's unit (ps for this kit)
set near_level [expr {[info exists level] ? $level : "flat"}]
set cxl_in {h2d_rsp_* h2d_req_valid h2d_req_opcode* h2d_req_uqid* h2d_req_addr* d2h_req_crd d2h_data_crd d2h_rsp_crd}
set cxl_out {d2h_req_valid d2h_req_opcode* d2h_req_cqid* d2h_req_addr* d2h_data_* d2h_rsp_valid d2h_rsp_opcode* d2h_rsp_uqid*
  h2d_rsp_crd h2d_req_crd}
set apb {apb_* presetn}
switch $near_level {
  wbo_part {
    set near_interfaces [list \
      south_inputs clk_link [get_ports {rst_n phase_mark req_ready dsend_ready dgnt rsp_* snp_*}] \
      south_outputs clk_link [get_ports {req_valid req_opcode* req_entry* req_addr* dsend_* mem_* snpres_* err_rsp}] \
      slice_inputs clk_slc [get_ports {slc_valid slc_hdr* slc_line*}] \
      slice_outputs clk_slc [get_ports slc_ready]]
  }
  default {
    set near_interfaces [list \
      cxl_inputs clk_link [get_ports $cxl_in] \
      cxl_outputs clk_link [get_ports $cxl_out] \
      apb_inputs pclk [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* presetn}] \
      apb_outputs pclk [get_ports {apb_prdata* apb_pready apb_pslverr}]]
    if {$near_level eq "flat"} {
      foreach slice {0 1 2 3 4 5 6 7} {
        lappend near_interfaces slice${slice}_ports clk_slc [get_ports "slc${slice}_*"]
      }
    }
  }
}
if {$mode eq "func"} {
  near_paths::write_paths $out/near.tsv $::env(NEAR_SLACK_PS)
  near_paths::write_windows $out/windows.tsv $near_interfaces
}
