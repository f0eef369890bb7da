# ---------------------------------------------------------------------------
# supply_open.tcl: lane with one flop's VDD pin off its net
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

source flow/common/check_supply.tcl
