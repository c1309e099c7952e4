# ============================================================================
# cell_rules.tcl : origin classes of instances by name and master
# ============================================================================

# Each rule is a class, an instance name pattern and a master pattern, and
# the first rule that matches both names the class. The names come from the
# stage that makes the cell: Yosys (_N_ and register names ending in the
# cell type), tapcell, filler_placement, scan_stitch.tcl, buffer_ports,
# the timing-driven global placement (place), repair_design (wire,
# load_slew, fanout, max_cap, max_length), repair_timing (rebuffer, split,
# clone, hold), the tree builder (clkbuf_, clkload), cts.tcl with
# clock_distribution.tcl (copies of tree cells end in _split_N), and eco.tcl.
set rules {
  SRAMs                     {\.u_macro$}                                 {^fakeram_256x128$}
  taps                      {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_}           {^TAPCELL_}
  "fill and decap"          {^(FILLER|DECAP)_}                           {^(FILLER|DECAP)}
  "tie cells"               {^_[0-9]+_$}                                 {^TIE(HI|LO)}
  "scan lockup latches"     {^scan_lockup_[0-9]+$}                       {^DLL}
  registers                 {^_[0-9]+_$|\$_[A-Z0-9_]+_$}                 {^(SDF|DFF)}
  "clock gates"             {\.u_cell$}                                  {^ICG}
  "clock gate copies"       {\.u_cell(_clone_[0-9]+)?(_split_[0-9]+)+$}   {^ICG}
  "synthesis buffers"       {^_[0-9]+_$}                                 {^BUF}
  "synthesis logic"         {^_[0-9]+_$}                                 {.}
  "port buffers"            {^(input|output)[0-9]+$|^scan_out_buffer_[0-9]+$} {^BUF}
  "placement buffers"       {^place[0-9]+$}                              {^(BUF|INV)}
  "design repair buffers"   {^(wire|load_slew|fanout|max_cap|max_length)[0-9]+$} {^(BUF|INV)}
  "setup repair cells"      {^(rebuffer|split|clone)[0-9]*$}             {.}
  "clock tree buffers"      {^clkbuf_}                                   {^BUF}
  "clock tree dummy loads"  {^clkload[0-9]+$}                            {^(BUF|INV|CKINV)}
  "clock tree own cells"    {^(clock_(group|level|port|balance)_buffer|sram_clock_buffer|clock_distribution)_} {^BUF}
  "clock gate copies"       {\.u_cell_clone_[0-9]+$}                     {^ICG}
  "hold buffers"            {^hold[0-9]+$}                               {^BUF}
  "hold leftover buffers"   {^hold_buffer_[0-9]+$}                       {^BUF}
  "ECO stage cells"         {^eco_}                                      {.}
}
set classes {}
foreach {class name_pattern master_pattern} $rules {
  if { $class ni $classes } {
    lappend classes $class
  }
}
set physical {SRAMs taps "fill and decap"}

proc classify { name master } {
  foreach {class name_pattern master_pattern} $::rules {
    if { [regexp -- $name_pattern $name] && [regexp -- $master_pattern $master] } {
      return $class
    }
  }
  return ""
}
