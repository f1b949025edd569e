# ==============================================================================
# hold_count.tcl : hold buffers on the macro inputs
# ==============================================================================

source flow/settings/common.tcl

set def_file $::env(FINAL_DEF)
set report   $::env(HOLD_REPORT)

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
read_def $def_file

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# The repair names the buffers that it adds for hold with this prefix.
set HOLD_PREFIX hold

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

set block [ord::get_db_block]
set total 0
foreach inst [$block getInsts] {
  if {[string match "${HOLD_PREFIX}*" [$inst getName]]} { incr total }
}

# Walk back from each macro input through the hold buffers in front of it.
set pins      0
set with_hold 0
set on_macros 0
set longest   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
    incr pins
    set chain 0
    set net   [$iterm getNet]
    while 1 {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match "${HOLD_PREFIX}*" [$driver getName]]} break
      incr chain
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL"} break
    }
    if {$chain} { incr with_hold }
    incr on_macros $chain
    set longest [expr {max($longest, $chain)}]
  }
}

# The same in front of the scan inputs of the flops
set scan_pins 0
set on_scan   0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  incr scan_pins
  set net [$iterm getNet]
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match "${HOLD_PREFIX}*" [$driver getName]]} break
    incr on_scan
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} break
  }
}

set out [open $report w]
puts $out "Hold buffers of $def_file"
puts $out [format "hold buffers in all:            %6d" $total]
puts $out [format "macro data inputs:              %6d" $pins]
puts $out [format "macro inputs behind hold cells: %6d" $with_hold]
puts $out [format "hold buffers in front of them:  %6d" $on_macros]
puts $out [format "longest chain at one input:     %6d" $longest]
puts $out [format "scan inputs:                    %6d" $scan_pins]
puts $out [format "hold buffers in front of them:  %6d" $on_scan]
close $out
puts "hold_count: $total hold buffers, $on_macros of them on $with_hold of $pins macro inputs, at most $longest at one, $on_scan in front of $scan_pins scan inputs"
if {$pins == 0} {
  puts "hold_count: FAIL, no macro input found"
  exit 1
}
