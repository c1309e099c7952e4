# ============================================================================
# abstract_lef.tcl : macro abstract and database pins as tables
# ============================================================================

# Reads the one MACRO of a LEF abstract. The result holds its size in um,
# and for each pin its direction, use and shapes, and the obstruction
# shapes, each shape as {layer xmin ymin xmax ymax} in database units.
# A line that the reader does not know stops it.
proc read_abstract { file dbu } {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set abstract [dict create size {} pins {} obstructions {}]
  set pin   ""
  set layer ""
  set in_obs 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if { $line == "" } { continue }
    if { [regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $line -> width height] } {
      dict set abstract size [list $width $height]
    } elseif { [regexp {^PIN (\S+)$} $line -> name] } {
      set pin [string map {\\ {}} $name]
      dict set abstract pins $pin [dict create direction {} use {} shapes {}]
    } elseif { $pin != "" && [regexp {^DIRECTION (\S+) ;$} $line -> direction] } {
      dict set abstract pins $pin direction $direction
    } elseif { $pin != "" && [regexp {^USE (\S+) ;$} $line -> use] } {
      dict set abstract pins $pin use $use
    } elseif { [regexp {^LAYER (\S+) ;$} $line -> name] } {
      set layer $name
    } elseif { [regexp {^RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;$} $line -> x1 y1 x2 y2] } {
      set shape [list $layer]
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend shape [expr {round($value * $dbu)}]
      }
      if { $in_obs } {
        dict lappend abstract obstructions $shape
      } elseif { $pin != "" } {
        set shapes [dict get $abstract pins $pin shapes]
        lappend shapes $shape
        dict set abstract pins $pin shapes $shapes
      } else {
        error "read_abstract: $file:$number: shape outside a pin or obstruction"
      }
    } elseif { [regexp {^END (\S+)$} $line -> name] && [string map {\\ {}} $name] == $pin } {
      set pin ""
    } elseif { $line == "OBS" } {
      set in_obs 1
    } elseif { [regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|MACRO|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|PORT)\M} $line] } {
      if { $line == "END" } {
        set in_obs 0
      }
    } else {
      error "read_abstract: $file:$number: unknown line '$line'"
    }
  }
  if { [dict get $abstract size] == {} || [dict size [dict get $abstract pins]] == 0 } {
    error "read_abstract: $file holds no macro with a size and pins"
  }
  return $abstract
}

# The block terminals of the open database in the same form
proc database_pins { block } {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [string map {\\ {}} [$bterm getName]] \
      [dict create direction [$bterm getIoType] use [$bterm getSigType] shapes $shapes]
  }
  return $pins
}

# Differences in name, layer and position between two pin tables, one line
# each
proc pin_differences { lef_pins db_pins } {
  set lines {}
  dict for {name pin} $db_pins {
    if { ![dict exists $lef_pins $name] } {
      lappend lines "$name is in the database and missing from the abstract"
      continue
    }
    set db_shapes  [lsort [dict get $pin shapes]]
    set lef_shapes [lsort [dict get $lef_pins $name shapes]]
    if { $db_shapes != $lef_shapes } {
      lappend lines "$name has [llength $lef_shapes] shapes in the abstract, first [lindex $lef_shapes 0],\
        and [llength $db_shapes] in the database, first [lindex $db_shapes 0]"
    }
  }
  dict for {name pin} $lef_pins {
    if { ![dict exists $db_pins $name] } {
      lappend lines "$name is in the abstract and not in the database"
    }
  }
  return $lines
}
