# Stage loading, saving and the checks every stage ends with

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set flow_dir $::env(FLOW_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir

source $flow_dir/lib/platform.tcl
source $flow_dir/lib/reports.tcl
source $flow_dir/$level/setup.tcl

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# A constraint that matches nothing is an error, so every warning printed
# while the SDC is read stops the stage. This works in openroad and sta.
proc read_constraints {{period ""}} {
  global constraint_files
  if {$period ne ""} {
    set ::CLOCK_PERIOD_PS $period
  }
  set ::SIGNOFF_MODE flow
  sta::redirect_string_begin
  foreach file $constraint_files {
    read_sdc $file
  }
  set log [sta::redirect_string_end]
  puts -nonewline $log
  unset -nocomplain ::CLOCK_PERIOD_PS
  if {[regexp -line {^(\[WARNING|Warning \d+:)[^\n]*} $log warning]} {
    fail "constraints: $warning"
  }
}

proc open_stage {stage} {
  global level_dir
  read_platform
  read_db $level_dir/$stage.odb
  read_constraints
  set_placement_rc
}

# The same, timed at the named corners
proc open_stage_corners {stage corners} {
  global level_dir
  read_platform_lef
  read_corner_liberty $corners
  read_db $level_dir/$stage.odb
  read_constraints
  set_placement_rc
}

proc save_stage {stage} {
  global level_dir
  write_db $level_dir/$stage.odb
}

# Every timing endpoint must have a requirement. Behind a black box an
# endpoint has no arrival and reads as unconstrained, so a level with black
# boxes is checked for the rest only.
proc check_constrained {{endpoints 1}} {
  global report_dir
  set checks {-multiple_clock -no_clock -loops -generated_clocks}
  if {$endpoints} {
    lappend checks -unconstrained_endpoints
  }
  sta::redirect_string_begin
  check_setup -verbose {*}$checks
  set log [sta::redirect_string_end]
  set file [open $report_dir/check_setup.txt w]
  puts $file $log
  close $file
  if {[string trim $log] ne ""} {
    puts $log
    fail "check_setup found unconstrained or unclocked points (reports/check_setup.txt)"
  }
}

# Every supply pin on its net, and each net's grid whole.
proc check_supplies {} {
  set block [ord::get_db_block]
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
        incr loose
        if {$loose <= 10} {
          puts "unconnected supply: [$inst getName]/[$mterm getName]"
        }
      }
    }
  }
  if {$loose} {
    fail "$loose supply pins are not on a supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
      fail "power grid of $net is not connected: $connected"
    }
  }
}

# Macros inside the core, on the grid, apart, and the rest legal.
proc check_macros {{placed 1}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $box
  }
  if {$placed && [catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}
