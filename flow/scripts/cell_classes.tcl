# ============================================================================
# cell_classes.tcl : instance counts and area by origin and stage
# ============================================================================

set stage_odbs $::env(CELL_ODBS)
set report     $::env(CELL_REPORT)
if { ![llength $stage_odbs] } {
  error "cell classes: CELL_ODBS names no database"
}
foreach file $stage_odbs {
  if { ![file isfile $file] } {
    error "cell classes: no database $file"
  }
}

source [file dirname [info script]]/cell_rules.tcl

proc lookup { values key default } {
  if { [dict exists $values $key] } {
    return [dict get $values $key]
  }
  return $default
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each database is read on its own, and an instance counts as added by the
# first stage whose database holds its name.
set stages    {}
set seen      [dict create]
set count     [dict create]
set cell_area [dict create]
set added     [dict create]
set removed   [dict create]
set previous  [dict create]
set unknown   {}
foreach file $stage_odbs {
  set stage [file rootname [file tail $file]]
  lappend stages $stage
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set dbu   [$block getDbUnitsPerMicron]
  set names [dict create]

  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    set class  [classify $name [$master getName]]
    if { $class == "" } {
      lappend unknown "$stage $name [$master getName]"
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr count $stage,$class
    dict set cell_area $stage,$class [expr {[lookup $cell_area $stage,$class 0.0] + $area}]
    if { ![dict exists $seen $name] } {
      dict incr added $stage,$class
      if { $class ne "fill and decap" } {
        dict set seen $name $class
      }
    }
    if { $class ne "fill and decap" } {
      dict set names $name $class
    }
  }
  dict for {name class} $previous {
    if { ![dict exists $names $name] } {
      dict incr removed $stage,$class
    }
  }
  set previous $names
  odb::dbDatabase_destroy $db
  puts "cell classes: $stage read"
}

if { [llength $unknown] } {
  puts [join [lrange $unknown 0 19] \n]
  error "cell classes: [llength $unknown] instances match no class"
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# reStructuredText simple tables: one column of classes, one per stage.
proc number { value digits } {
  set text [format %.${digits}f $value]
  regexp {^(-?\d+)(\.\d+)?$} $text -> whole fraction
  while { [regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole] } {}
  return $whole$fraction
}

proc write_table { channel title rows } {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex [concat $widths 0] $column] + 0, [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  puts $channel ".. table:: $title\n"
  set index 0
  foreach row $rows {
    if { $index < 2 } {
      puts $channel "   $rule"
    }
    set cells {}
    set column 0
    foreach cell $row {
      set width [lindex $widths $column]
      if { $column } {
        lappend cells [format %${width}s $cell]
      } else {
        lappend cells [format %-${width}s $cell]
      }
      incr column
    }
    puts $channel "   [join $cells { }]"
    incr index
  }
  puts $channel "   $rule\n"
}

set header [concat class $stages]
set count_rows  [list $header]
set area_rows   [list $header]
set change_rows [list $header]
foreach class $classes {
  set counts {}
  set areas  {}
  set changes {}
  foreach stage $stages {
    lappend counts [number [lookup $count $stage,$class 0] 0]
    lappend areas  [number [lookup $cell_area $stage,$class 0.0] 1]
    set change {}
    if { [dict exists $added $stage,$class] } {
      lappend change +[number [dict get $added $stage,$class] 0]
    }
    if { [dict exists $removed $stage,$class] } {
      lappend change -[number [dict get $removed $stage,$class] 0]
    }
    if { ![llength $change] } {
      set change .
    }
    lappend changes [join $change " "]
  }
  lappend count_rows  [concat [list $class] $counts]
  lappend area_rows   [concat [list $class] $areas]
  lappend change_rows [concat [list $class] $changes]
}

# Totals, all instances and cells without SRAMs, taps and fill
foreach {label skip} [list "all instances" {} "cells" $physical] {
  set counts {}
  set areas  {}
  foreach stage $stages {
    set total 0
    set total_area 0.0
    foreach class $classes {
      if { $class in $skip } { continue }
      incr total [lookup $count $stage,$class 0]
      set total_area [expr {$total_area + [lookup $cell_area $stage,$class 0.0]}]
    }
    lappend counts [number $total 0]
    lappend areas  [number $total_area 1]
  }
  lappend count_rows [concat [list $label] $counts]
  lappend area_rows  [concat [list $label] $areas]
}

set channel [open $report w]
write_table $channel "Instances by class and stage" $count_rows
write_table $channel "Cell area by class and stage (um2)" $area_rows
write_table $channel "Instances added and removed by each stage" $change_rows
close $channel
puts [exec cat $report]
