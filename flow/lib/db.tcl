proc save_stage {folder name} {
  file mkdir $folder
  write_db $folder/$name.odb
  write_def $folder/$name.def
}

# lookups by name that stop the stage when the name matches nothing
proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance named $name"
  }
  return $inst
}

proc db_bterm {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port named $name"
  }
  return $bterm
}

proc db_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net named $name"
  }
  return $net
}

proc db_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell named $name"
  }
  return $master
}

# a query by pattern that the stage relies on
proc require_found {what items} {
  if {![llength $items]} {
    error "$what matches nothing"
  }
  return $items
}
