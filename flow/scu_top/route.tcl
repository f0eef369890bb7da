# ---------------------------------------------------------------------------
# route.tcl: top detailed routing and antenna repair
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
detailed_route \
  -output_drc $stage_dir/drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# Rerouted nets can break the antenna rule again, so repair and route once
# more while any remain.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $stage_dir/antennas.txt

write_db $stage_dir/route.odb
