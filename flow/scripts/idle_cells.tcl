# ============================================================================
# idle_cells.tcl : cells without function and the stages that made them
# ============================================================================

set stage_odbs $::env(IDLE_ODBS)
set report     $::env(IDLE_REPORT)
if { ![llength $stage_odbs] } {
  error "idle cells: IDLE_ODBS names no database"
}
foreach file $stage_odbs {
  if { ![file isfile $file] } {
    error "idle cells: no database $file"
  }
}

source [file dirname [info script]]/cell_rules.tcl

# Two cells count as back to back within this distance between centres
set adjacent_um 5.0

# ----------------------------------------------------------------------------
# Cell tests
# ----------------------------------------------------------------------------
proc buffer_master { master } {
  return [regexp {^(BUF|HB)} [$master getName]]
}

proc inverter_master { master } {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc net_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  return $loads
}

proc signal_outputs { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend outputs $iterm
    }
  }
  return $outputs
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The kind of a cell whose outputs drive nothing, or an empty string
proc unloaded_kind { inst } {
  set master [$inst getMaster]
  set outputs [signal_outputs $inst]
  if { ![llength $outputs] } {
    return ""
  }
  set unloaded 0
  foreach iterm $outputs {
    set net [$iterm getNet]
    if { $net == "NULL" || [net_loads $net] == 0 } {
      incr unloaded
    }
  }
  if { $unloaded == 0 } {
    return ""
  }
  if { $unloaded < [llength $outputs] } {
    return "cells with an unused output"
  }
  if { [string match clkload* [$inst getName]] } {
    return "clock tree dummy loads"
  }
  if { [buffer_master $master] || [inverter_master $master] } {
    set input [lindex [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] != "NULL" ? $iterm : [continue]}
    }] 0]
    if { $input != "" && [[$input getNet] getSigType] == "CLOCK" } {
      return "clock buffers without load"
    }
    return "buffers and inverters without load"
  }
  return "other cells without load"
}

# The kind of a buffer or inverter whose input net is driven by a cell of
# its own kind that drives nothing else, with that driver, or an empty list
proc pair_kind { inst } {
  set master [$inst getMaster]
  set buffer [buffer_master $master]
  if { !$buffer && ![inverter_master $master] } {
    return {}
  }
  set input NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set input $iterm
    }
  }
  if { $input == "NULL" } {
    return {}
  }
  set net [$input getNet]
  if { [net_loads $net] != 1 } {
    return {}
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" } {
    return {}
  }
  set driver_master [$driver getMaster]
  if { $buffer && [buffer_master $driver_master] } {
    set kind "buffer pairs"
  } elseif { !$buffer && [inverter_master $driver_master] } {
    set kind "inverter pairs"
  } else {
    return {}
  }
  set classes [list [classify [$driver getName] [$driver_master getName]] [classify [$inst getName] [$master getName]]]
  if { [$net getSigType] == "CLOCK" } {
    set kind "clock $kind"
  } elseif { [llength [lsearch -all -regexp $classes {^hold}]] } {
    set kind "hold buffer chains"
  }
  return [list $kind $driver]
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
proc read_stage { file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

set final_file [lindex $stage_odbs end]
set db    [read_stage $final_file]
set block [[$db getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]

# Each finding is {kind name master class detail}
set findings {}
set ties     [dict create]
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set class  [classify $name $master]
  if { $class == "" } {
    error "idle cells: $name ($master) matches no class"
  }
  if { $class in $physical } { continue }

  set kind [unloaded_kind $inst]
  if { $kind != "" } {
    lappend findings [list $kind $name $master $class ""]
  }

  # A tree buffer whose only load is a dummy load drives nothing of use
  if { $class == "clock tree dummy loads" } {
    set input [$inst findITerm A]
    if { $input != "NULL" && [$input getNet] != "NULL" && [net_loads [$input getNet]] == 1 } {
      foreach iterm [[$input getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
          set driver_master [[$driver getMaster] getName]
          lappend findings [list "clock buffers with only a dummy load" [$driver getName] $driver_master \
            [classify [$driver getName] $driver_master] "drives $name"]
        }
      }
    }
    continue
  }

  set pair [pair_kind $inst]
  if { [llength $pair] } {
    lassign $pair kind driver
    lassign [centre $driver] x0 y0
    lassign [centre $inst] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if { $distance <= $adjacent_um } {
      lappend findings [list $kind $name $master $class [format "after %s, %.1f um" [$driver getName] $distance]]
    } else {
      lappend findings [list "$kind, apart" $name $master $class [format "after %s, %.1f um" [$driver getName] $distance]]
    }
  }

  if { [regexp {^(TIE(HI|LO))} $master -> tie] } {
    dict lappend ties $tie $name
  }
}
dict for {tie names} $ties {
  foreach name [lrange $names 1 end] {
    lappend findings [list "duplicate tie cells" $name $tie "tie cells" "same as [lindex $names 0]"]
  }
}
odb::dbDatabase_destroy $db

# ----------------------------------------------------------------------------
# Earlier stages
# ----------------------------------------------------------------------------
# For every finding, the first stage whose database holds the cell, and the
# first from which the finding holds without a break to the final one.
set stages [lmap file $stage_odbs { file rootname [file tail $file] }]
set made  [dict create]
set since [dict create]
foreach file $stage_odbs stage $stages {
  set db    [read_stage $file]
  set block [[$db getChip] getBlock]
  foreach finding $findings {
    lassign $finding kind name
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      dict unset since $name,$kind
      continue
    }
    if { ![dict exists $made $name] } {
      dict set made $name $stage
    }
    if { $kind == "duplicate tie cells" } {
      set holds 1
    } elseif { [regexp {pairs|chains} $kind] } {
      set holds [expr {[llength [pair_kind $inst]] > 0}]
    } elseif { $kind == "clock buffers with only a dummy load" } {
      set output [lindex [signal_outputs $inst] 0]
      set holds [expr {[$output getNet] != "NULL" && [net_loads [$output getNet]] == 1}]
    } else {
      set holds [expr {[unloaded_kind $inst] == $kind}]
    }
    if { !$holds } {
      dict unset since $name,$kind
    } elseif { ![dict exists $since $name,$kind] } {
      dict set since $name,$kind $stage
    }
  }
  odb::dbDatabase_destroy $db
  puts "idle cells: $stage read"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Counts of each stage name, in flow order
proc tally { values } {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set text {}
  foreach stage [concat $::stages .] {
    if { [dict exists $counts $stage] } {
      lappend text "$stage [dict get $counts $stage]"
    }
  }
  return [join $text ", "]
}

set listing [open $report.txt w]
puts $listing [format "%-40s %-36s %-24s %-24s %-10s %-10s %s" kind cell master class made since detail]
set kinds {}
foreach finding $findings {
  lassign $finding kind name master class detail
  if { $kind ni $kinds } {
    lappend kinds $kind
  }
  set stage_made  [expr {[dict exists $made $name] ? [dict get $made $name] : "."}]
  set stage_since [expr {[dict exists $since $name,$kind] ? [dict get $since $name,$kind] : "."}]
  dict lappend by_kind $kind [list $name $class $stage_made $stage_since]
  puts $listing [format "%-40s %-36s %-24s %-24s %-10s %-10s %s" $kind $name $master $class $stage_made $stage_since $detail]
}
close $listing

set order {
  "clock buffers without load" "clock buffers with only a dummy load"
  "buffers and inverters without load" "other cells without load"
  "cells with an unused output" "clock tree dummy loads" "duplicate tie cells"
  "inverter pairs" "buffer pairs" "clock inverter pairs" "clock buffer pairs" "hold buffer chains"
  "inverter pairs, apart" "buffer pairs, apart" "clock inverter pairs, apart"
  "clock buffer pairs, apart" "hold buffer chains, apart"
}
foreach kind $kinds {
  if { $kind ni $order } {
    error "idle cells: kind $kind has no place in the table"
  }
}

# One row for each kind and name class. Pairs more than the distance apart
# act as repeaters and stay in the listing only.
set rows [list [list kind "name class" cells "made by" "idle since"]]
foreach kind $order {
  if { [string match "*, apart" $kind] } { continue }
  if { ![dict exists $by_kind $kind] } {
    lappend rows [list $kind . 0 . .]
    continue
  }
  set by_class [dict create]
  foreach member [dict get $by_kind $kind] {
    dict lappend by_class [lindex $member 1] $member
  }
  dict for {class members} $by_class {
    lappend rows [list $kind $class [llength $members] [tally [lmap member $members { lindex $member 2 }]] \
      [tally [lmap member $members { lindex $member 3 }]]]
  }
}

set widths {}
foreach row $rows {
  foreach cell $row column {0 1 2 3 4} {
    lset widths $column [expr {max([lindex [concat $widths 0] $column] + 0, [string length $cell])}]
  }
}
set rule [join [lmap width $widths { string repeat = $width }] " "]
set summary [open $report.rst w]
puts $summary $rule
set index 0
foreach row $rows {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format %-${width}s $cell]
  }
  puts $summary [string trimright [join $cells " "]]
  if { $index == 0 } {
    puts $summary $rule
  }
  incr index
}
puts $summary $rule
close $summary
puts [exec cat $report.rst]
