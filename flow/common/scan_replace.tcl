# ---------------------------------------------------------------------------
# scan_replace.tcl: swap plain flops for their SDFH scan twins
# ---------------------------------------------------------------------------
# The SDFH has two more pins than the DFFHQN, so dbInst swapMaster refuses
# it: each flop is rebuilt under its own name. Synchronizer flops stay
# plain, since the chains must not pass through them.
set db           [ord::get_db]
set plain_flop   {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set synchronizer {sync\.stage[12]_q}
set scan_enable  [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $plain_flop $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $synchronizer $name]} {
    incr kept
    continue
  }

  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  set group    [$inst getGroup]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }

  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_replace: $swapped flops swapped, $kept synchronizer flops kept plain"
