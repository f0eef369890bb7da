# ---------------------------------------------------------------------------
# scan_restitch_bad.tcl: one broken scan chain for the restitch checks
# ---------------------------------------------------------------------------
# RESTITCH_CASE picks the fault: fork, open, clocks or sync. Each must stop
# the restitch with its own message.
source flow/common/setup.tcl
source flow/common/scan_restitch.tcl

set chains  [scan_chains]
set first   [lindex [dict keys $chains] 0]
set members [dict get $chains $first]
set other   [dict get $chains [lindex [dict keys $chains] 1]]

switch $env(RESTITCH_CASE) {
  fork {
    # A second SI on a link net
    set extra [lindex $other 5]
    [$extra findITerm SI] disconnect
    [$extra findITerm SI] connect [[[lindex $members 10] findITerm QN] getNet]
    scan_chains
  }
  open {
    # The scan_out port taken off its chain
    [$block findBTerm "scan_out\[$first\]"] disconnect
    scan_chains
  }
  clocks {
    # A flop of the chain on another clock
    set moved   [lindex $members 20]
    set foreign [odb::dbNet_create $block restitch_test_clock]
    set port    [odb::dbBTerm_create $foreign restitch_test_clock]
    $port setIoType INPUT
    [$moved findITerm CLK] disconnect
    [$moved findITerm CLK] connect $foreign
    restitch_scan_chains [dict create $first $members]
  }
  sync {
    # A synchronizer's first stage in the chain
    [lindex $members 30] rename "u_test.u_sync.stage1_q_restitch"
    restitch_scan_chains [dict create $first $members]
  }
}
puts "restitch accepted the broken chain ($env(RESTITCH_CASE))"
