# ---------------------------------------------------------------------------
# place.tcl: top placement, scan stitching and design repair
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The spine and end columns hold the top's cells at about a tenth of their
# room, so a target density of 0.6 keeps the multipliers and buses compact.
set density 0.60

global_placement -timing_driven -density $density -skip_io

# ---------------------------------------------------------------------------
# ECO spares and scan chains
# ---------------------------------------------------------------------------
source flow/scu_top/spares.tcl
source flow/common/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density -skip_io

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# Repair buffers that stand inside a region join it, because the legalizer
# keeps all other cells out of a region and would carry them far off. The
# exclusive ECO region takes none.
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    continue
  }
  set group  [$block findGroup [$region getName]]
  set boxes  [$region getBoundaries]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "region [$region getName]: $joined repair cells joined"
}

detailed_placement
check_placement -verbose
source flow/common/check_macros.tcl
source flow/common/check_supply.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
source flow/common/place_reports.tcl

write_db      $stage_dir/place.odb
write_def     $stage_dir/place.def
write_verilog $stage_dir/place.v
