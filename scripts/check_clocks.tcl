# ---------------------------------------------------------------------------
# check_clocks.tcl: clock arrivals and tree slews of a final layout
# ---------------------------------------------------------------------------
# Run from the project root by check_targets.py, one session a corner and
# mode, because a session with several corners mixes their latencies.

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------
# Standard cells come first, because the first library sets the units.
foreach lib $env(CLOCK_LIBS) {
  read_liberty $lib
}
foreach lef $env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $env(CLOCK_DEF)

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
# Arrivals are read with no driving cell on the ports, as in the lane's
# timing views, so that the lane's insertion delay counts from its clock pin
# and adds to the top's arrival there. Slews keep the SDC's drivers.
set tree [expr {$env(CLOCK_TREE) eq "1"}]
if {!$tree} {
  set ::scu_view_without_drivers 1
}
read_sdc $env(CLOCK_SDC)

# Skew and insertion are the tree's own, without the derates that the
# timing analysis adds on top of it.
unset_timing_derate
if {$env(CLOCK_SPEF) eq "estimate"} {
  source $env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $env(CLOCK_SPEF)
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Register and macro clock pins
# ---------------------------------------------------------------------------
# Late rising arrivals, without derates, in the library's unit (ps).
# The SDC's own period of each clock goes first, so that the reader can
# confirm the unit. Arrivals are brought up to date before the registers
# are listed, because all_registers -clock left out the ECO spare flops on
# the port's own net before that.
report_worst_slack -max
set table [open $env(CLOCK_TABLE) w]
puts $table "kind\tclock\tpin\tmaster\tarrival\tslew"
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $table "period\t$name\t-\t-\t[get_property $clock period]\t-"
  if {$tree} {
    continue
  }
  foreach pin [all_registers -clock $name -clock_pins] {
    set master  [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    set slew    [get_property $pin slew_max]
    puts $table "sink\t$name\t[get_full_name $pin]\t$master\t$arrival\t$slew"
  }
}

# ---------------------------------------------------------------------------
# Every pin of the clock tree
# ---------------------------------------------------------------------------
# Buffers, gates, muxes and sinks alike, read only when an SDC limits the
# slew on clock paths.
if {$tree} {
  foreach db_net [sta::find_all_clk_nets] {
    foreach pin [get_pins -of_objects [sta::find_net [$db_net getName]]] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      puts $table "tree\t-\t[get_full_name $pin]\t$master\t-\t[get_property $pin slew_max]"
    }
  }
}
close $table
puts "check_clocks: table written to $env(CLOCK_TABLE)"
