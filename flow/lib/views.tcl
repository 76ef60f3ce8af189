proc read_physical_views {tech_lef lefs} {
  read_lef $tech_lef
  foreach lef $lefs {
    read_lef $lef
  }
}

proc read_timing_views {libs} {
  foreach lib $libs {
    read_liberty $lib
  }
}

# a name that matches nothing is only a warning to the timer, so it is made an
# error here before it can leave a path unconstrained
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    error "$sdc: $message"
  }
  set unmatched [regexp -all -line -inline {^.*not found\.$} $log]
  if {[llength $unmatched]} {
    error "$sdc: [llength $unmatched] names match nothing"
  }
}

proc save_stage {path} {
  write_db $path.odb
  write_def $path.def
}
