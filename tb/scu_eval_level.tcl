# ---------------------------------------------------------------------------
# scu_eval_level.tcl: heap level subtraction of the evaluator stays small
# ---------------------------------------------------------------------------
# Run from the project root: yosys -c tb/scu_eval_level.tcl
# heap_address clamps the level to 0 to width before it forms width - level,
# so the difference lies in 0 to width. The script proves, for every round
# value, that bits 31 to 2 of the difference are 0 for the high table
# (width 2) and bits 31 to 3 for the low and middle tables (width 7), so no
# upper bit of it is ever set. RTL may name another source folder.
if {[info exists ::env(RTL)]} {
  set rtl $::env(RTL)
} else {
  set rtl rtl
}
set work [file join [pwd] build scu_eval_level]
file mkdir $work

# Clock gates stay black boxes: the subtraction depends on the round input alone
yosys read_slang --top scu_eval --single-unit --ignore-timing --ignore-assertions \
  --blackboxed-module scu_clock_gate $rtl/scu_pkg.sv tb/models/ICGx1_ASAP7_75t_R.sv $rtl/scu_clock_gate.sv $rtl/scu_eval.sv
yosys hierarchy -top scu_eval
yosys proc
yosys flatten
yosys opt_clean

# Subtractions of heap_address, found by their source line, whose operands are
# a constant width and the clamped level
yosys tee -q -o $work/subtractions.txt dump t:\$sub a:src=*scu_eval.sv:148.* %i
set file [open $work/subtractions.txt]
set text [read $file]
close $file

set proved 0
foreach block [split [string map [list "\n  end" \x01] $text] \x01] {
  if {![regexp {connect \\A (\d+)\n} $block -> width]} {
    continue
  }
  if {![regexp {connect \\B \$heap_address\.level} $block]} {
    continue
  }
  regexp {connect \\Y (\S+)} $block -> difference
  set top [expr {$width == 2 ? 2 : 3}]
  puts "width $width: proving $difference\[31:$top\] is 0"
  yosys sat -prove "$difference\[31:$top\]" 0 -verify w:$difference %ci*
  incr proved
}

# Three calls for the low and middle tables and two for the high table
if {$proved != 5} {
  error "expected 5 level subtractions, found $proved"
}
puts "PROOF PASS: width - level stays within its table's levels"
