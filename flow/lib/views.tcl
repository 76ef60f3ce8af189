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

# the kit names its corners SS, TT and FF in every file name, and the macro
# has one typical view that serves them all
proc corner_libs {libs corner} {
  string map [list _SS_ [dict get {slow _SS_ typical _TT_ fast _FF_} $corner]] $libs
}

proc read_corner_views {corners libs macro_libs} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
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
