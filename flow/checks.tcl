source flow/load.tcl
read_db $build/3_1_global.odb

set block [ord::get_db_block]
set failures {}

# every sdc command finds its objects
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_messages \n] {
  if {[regexp -nocase {warning|error|not found} $line]} {
    puts "constraints: $line"
    lappend failures constraints
  }
}

# nothing left unconstrained
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
       -multiple_clock -loops -generated_clocks]} {
  lappend failures timing_setup
}

# fixed cells and macros
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list $x [$row getOrient] [[$row getSite] getWidth]]
}
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    puts "placement: $name lies outside the core"
    lappend failures placement
  }
  if {[[$inst getMaster] isCore]} {
    if {![dict exists $rows [$box yMin]]} {
      puts "placement: $name is not on a row"
      lappend failures placement
    } else {
      lassign [dict get $rows [$box yMin]] row_x row_orient site
      set flipped [dict get {R0 MY MY R0 MX R180 R180 MX} $row_orient]
      if {([$box xMin] - $row_x) % $site != 0 || [$inst getOrient] ni [list $row_orient $flipped]} {
        puts "placement: $name is off the site grid or in the wrong orientation"
        lappend failures placement
      }
    }
  }
  lappend fixed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set by_row [dict create]
foreach cell $fixed {
  dict lappend by_row [lindex $cell 2] $cell
}
dict for {y cells} $by_row {
  set previous {}
  foreach cell [lsort -integer -index 1 $cells] {
    if {$previous ne "" && [lindex $previous 3] > [lindex $cell 1]} {
      puts "placement: [lindex $cell 0] overlaps [lindex $previous 0]"
      lappend failures placement
    }
    set previous $cell
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach cell $fixed {
    lassign $cell name x0 y0 x1 y1
    if {$name ne [$inst getName] && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      puts "placement: macro [$inst getName] overlaps $name"
      lappend failures placement
    }
  }
}
puts "placement: [llength $fixed] fixed cells checked"

# pin edges and layers
# the tiles abut, so every north pin must lie straight above its south partner.
set die [$block getDieArea]
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    puts "pins: $name is not placed as one shape"
    lappend failures pins
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer_name [[$box getTechLayer] getName]
  dict set pin_boxes $name [list [$box xMin] [$box xMax]]
  if {[regexp {^(dsp_|pi_code)} $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin] && $layer_name in {M4 M6}}]
  } elseif {[regexp {^(bus|ring|mon|scan)_in} $name]} {
    set side south
    set ok [expr {[$box yMin] == [$die yMin] && $layer_name eq "M5"}]
  } elseif {[regexp {^(bus|ring|mon|scan)_out} $name]} {
    set side north
    set ok [expr {[$box yMax] == [$die yMax] && $layer_name eq "M5"}]
  } else {
    set side east
    set ok [expr {[$box xMax] == [$die xMax] && $layer_name in {M4 M6}}]
  }
  if {!$ok} {
    puts "pins: $name is not on the $side edge on its layer ($layer_name)"
    lappend failures pins
  }
}
dict for {name box} $pin_boxes {
  if {[regexp {^(bus|ring|mon|scan)_in(.*)$} $name -> group rest]} {
    set partner ${group}_out$rest
    if {![dict exists $pin_boxes $partner] || [dict get $pin_boxes $partner] ne $box} {
      puts "pins: $partner does not lie above $name"
      lappend failures pins
    }
  }
}

# supply connections and grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      lappend failures supply
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    puts "supply: $message"
    lappend failures supply
  }
}

if {[llength $failures] > 0} {
  puts "checks failed: [lsort -unique $failures]"
  exit 1
}
puts "checks passed: constraints, timing setup, fixed placement, pins, supplies"
