# ---------------------------------------------------------------------------
# checks.tcl: constraints of one mode, macros and supplies of a level
# ---------------------------------------------------------------------------
# Run in a session that stops at any warning: a constraint that names
# nothing, or any gap that check_setup finds, ends it with an error.
source flow/common/setup.tcl

check_setup -verbose
puts "check_setup: $sdc_mode mode clean"

source flow/common/check_macros.tcl
source flow/common/check_supply.tcl
