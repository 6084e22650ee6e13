# Shared stage setup

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$design/settings.tcl

proc read_lefs {} {
  global platform srams blocks build
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  foreach block $blocks {
    read_lef [file dirname $build]/$block/abstract/$block.lef
  }
}

# Copy an SRAM view with a usable output load limit
# The kit gives A_DOUT a max_capacitance of 6.4e-14 in a file whose unit is the picofarad, which stops repair_design
# (RSZ-0169). The copy takes the last point of the pin's load table, 0.064 pF, which the SDC also sets.
proc sram_view {path} {
  global build
  file mkdir $build/views
  set copy $build/views/[file tail $path]
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Read the views of some corners
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_libraries {{corners {slow fast}}} {
  global platform srams blocks corner_views build
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_views $corner] cells sram_corner
    read_liberty -corner $corner $platform/lib/$cells.lib
    foreach sram $srams {
      read_liberty -corner $corner [sram_view $platform/lib/${sram}_$sram_corner.lib]
    }
    foreach block $blocks {
      read_liberty -corner $corner [file dirname $build]/$block/abstract/${block}_$corner.lib
    }
  }
}

# Run a command and stop on any warning it prints
proc strict {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings} {
    error "[lindex $args 0]: $warnings warnings, treated as errors"
  }
  return $log
}

# Read the functional constraints
# The flow leaves scan_en free, so that shift paths are repaired along with the functional ones.
proc read_constraints {} {
  global platform sdc
  strict read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
}

# Check that every endpoint is constrained
proc check_constraints {} {
  set log [strict check_setup -verbose]
  if {[string trim $log] ne ""} {
    error "check_setup found unconstrained or unclocked paths"
  }
}

proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Read extracted parasitics for each loaded corner
# The extraction rules are nominal. Sign-off takes 1.12 times their capacitance at the slow corner and 0.88 times at
# the fast one, so each corner reads a copy whose capacitance unit is scaled to match.
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

proc read_corner_parasitics {spef corners} {
  global capacitance_scale
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF" copy]} {
      error "$spef has no capacitance unit of 1 PF"
    }
    set file [open $scaled w]
    puts -nonewline $file $copy
    close $file
    read_spef -corner $corner $scaled
  }
}
