set design wbo_top
set build $::env(TOP_BUILD)

foreach part {kit db pins scan spares checks report} {
  source flow/lib/$part.tcl
}
source flow/wbo_top/lib_extra.tcl

# cells, SRAM and partition views at both corners; the SRAM has one typical view
read_kit_liberty
foreach corner {slow fast} {
  read_liberty -corner $corner $kit/lib/NLDM/fakeram7_64x256.lib
}
read_liberty -corner slow $::env(PART_SLOW_LIB)
read_liberty -corner fast $::env(PART_FAST_LIB)
