set kit $::env(FLOW_HOME)/platforms/asap7

proc kit_liberty {vt corner} {
  global kit
  set nldm $kit/lib/NLDM
  set files [list \
    $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
  if {$vt in {LVT SRAM}} {
    lappend files $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# LVT and SLVT for the logic, and the kit's lowest-leakage flavour for the spare cells alone
proc kit_vts {} {
  return {LVT SLVT SRAM}
}

# flops, clock gates and clock buffers come from LVT alone
proc read_kit_liberty {} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt [kit_vts] {
      foreach file [kit_liberty $vt $tag] {
        read_liberty -corner $corner $file
      }
    }
  }
}

proc read_kit_lef {} {
  global kit
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $kit/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
}

# the kit has a single set of RC values, so the slow (max RC) and fast (min RC) corners share it; clock wires are
# estimated on M5, where the tree runs, in place of the kit's far higher clock value
proc set_kit_rc {} {
  global kit
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
}

# no flop without a scan twin, and none of the thin xp cells that crowd the pins
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* *_ASAP7_75t_SRAM}
}
