set design wbo_part
set build $::env(PART_BUILD)

foreach part {kit db pins scan spares checks report} {
  source flow/lib/$part.tcl
}

read_kit_liberty
