# ---------------------------------------------------------------------------
# check_eco_budgets.tcl: ECO port paths at one corner
# ---------------------------------------------------------------------------
# Run by check_eco.py, one session a corner as sign-off times them. The
# parasitics come before the constraints, because the port budgets count
# from the mean clock arrival that the SDC measures as it is read.

# ---------------------------------------------------------------------------
# Libraries, layout and constraints
# ---------------------------------------------------------------------------
foreach lib $env(BUDGET_LIBS) {
  read_liberty $lib
}
foreach lef $env(BUDGET_LEFS) {
  read_lef $lef
}
read_def $env(BUDGET_DEF)
read_spef $env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $env(BUDGET_SDC)
set_propagated_clock [all_clocks]
write_sdc $env(BUDGET_DELAYS)

# ---------------------------------------------------------------------------
# Worst paths from and to each port group
# ---------------------------------------------------------------------------
# Slacks in ps. The SDC's own period of core_clk goes first, so that the
# reader can confirm the unit.
set table [open $env(BUDGET_TABLE) w]
puts $table "kind\tgroup\tside\tcheck\tslack\tpath"
puts $table "period\tcore_clk\t-\t-\t[get_property [get_clocks core_clk] period]\t-"
foreach {group inputs outputs} $env(BUDGET_GROUPS) {
  foreach side {input output} {
    set ports [expr {$side eq "input" ? [get_ports $inputs] : [get_ports $outputs]}]
    set direction [expr {$side eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set path_end [lindex [find_timing_paths -path_delay $delay $direction $ports -group_path_count 1] 0]
      if {$path_end eq ""} {
        continue
      }
      set pins [[$path_end path] pins]
      set path "[get_full_name [lindex $pins end]] to [get_full_name [$path_end pin]]"
      puts $table [format "slack\t%s\t%s\t%s\t%.2f\t%s" $group $side $check [expr {[$path_end slack] * 1e12}] $path]
    }
  }
}
close $table
puts "check_eco_budgets: table written to $env(BUDGET_TABLE)"
