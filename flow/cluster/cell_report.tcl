# cell usage of the top
# The cluster total counts each tile at the cell count of the tile's synthesis report.
proc report_cluster_cells {title} {
  global tile_master sram_master
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {total 0 flops 0 buffers 0 inverters 0 ties 0 taps 0 logic 0 tiles 0 srams 0 L 0 R 0 SL 0}
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $tile_master} {
      incr count(tiles)
      continue
    }
    if {$name eq $sram_master} {
      incr count(srams)
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr count(taps)
      continue
    }
    incr count(total)
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      incr count($flavour)
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      incr count(flops)
    } elseif {[regexp {^(BUF|HB)} $name]} {
      incr count(buffers)
    } elseif {[regexp {^INV} $name]} {
      incr count(inverters)
    } elseif {[regexp {^TIE} $name]} {
      incr count(ties)
    } else {
      incr count(logic)
    }
  }

  set tile_cells 0
  set tile_report $::env(TILE_BUILD)/reports/1_synth_cells.txt
  if {[file exists $tile_report]} {
    regexp {cells without buffers and ties\s+(\d+)} [read [open $tile_report]] -> tile_cells
  }
  if {$tile_cells == 0} {
    error "no cell count in $tile_report"
  }

  set own [expr {$count(total) - $count(buffers) - $count(ties)}]
  set total [expr {max(1, $count(total))}]
  puts "cell usage: $title"
  puts [format "  %-40s %7d" "top cells (taps excluded)" $count(total)]
  puts [format "  %-40s %7d" "top cells without buffers and ties" $own]
  puts [format "  %-40s %7d" "flops" $count(flops)]
  puts [format "  %-40s %7d" "combinational logic" $count(logic)]
  puts [format "  %-40s %7d" "inverters" $count(inverters)]
  puts [format "  %-40s %7d" "buffers" $count(buffers)]
  puts [format "  %-40s %7d" "tie cells" $count(ties)]
  puts [format "  %-40s %7d" "taps" $count(taps)]
  foreach flavour {L R SL} label {LVT RVT SLVT} {
    puts [format "  %-40s %7d  %5.1f%%" $label $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
  }
  puts [format "  %-40s %10.1f" "top cell area, um2" $area]
  puts [format "  %-40s %7d" "tiles" $count(tiles)]
  puts [format "  %-40s %7d" "SRAMs" $count(srams)]
  puts [format "  %-40s %7d" "cells of one tile (its synthesis)" $tile_cells]
  puts [format "  %-40s %7d" "cluster cells with 16 tiles" [expr {$own + $count(tiles) * $tile_cells}]]
  return [array get count]
}
