# ==============================================================================
# hold_count.tcl : hold buffers by kind of path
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

# ------------------------------------------------------------------------------
# Hold buffers by kind of path
# ------------------------------------------------------------------------------

# Each buffer is counted once, by the ends of its run of hold buffers: a macro
# input first, then a scan input, then a port at either end, else a path
# between registers.
proc hold_ends {inst} {
  set kinds {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set net [[$buffer getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { dict set kinds port 1 }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match "${::HOLD_PREFIX}*" [$load getName]]} {
        lappend queue $load
      } elseif {[[$load getMaster] isBlock]} {
        dict set kinds macro 1
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        dict set kinds scan 1
      }
    }
  }
  return $kinds
}

proc hold_source_is_port {inst} {
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]]} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    if {![string match "${::HOLD_PREFIX}*" [$driver getName]]} {
      set input [$driver findITerm A]
      return [expr {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]] &&
                    [llength [[$driver getMaster] getMTerms]] <= 4}]
    }
    set inst $driver
  }
}

set by_kind {macro 0 scan 0 port 0 register 0}
foreach inst [$block getInsts] {
  if {![string match "${HOLD_PREFIX}*" [$inst getName]]} continue
  set ends [hold_ends $inst]
  if {[dict exists $ends macro]} {
    set kind macro
  } elseif {[dict exists $ends scan]} {
    set kind scan
  } elseif {[dict exists $ends port] || [hold_source_is_port $inst]} {
    set kind port
  } else {
    set kind register
  }
  dict incr by_kind $kind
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
puts $out "hold buffers by kind of path:"
puts $out [format "  macro inputs:                 %6d" [dict get $by_kind macro]]
puts $out [format "  scan inputs:                  %6d" [dict get $by_kind scan]]
puts $out [format "  ports:                        %6d" [dict get $by_kind port]]
puts $out [format "  register to register:         %6d" [dict get $by_kind register]]
close $out
puts "hold_count: $total hold buffers, $on_macros of them on $with_hold of $pins macro inputs, at most $longest at one, $on_scan in front of $scan_pins scan inputs"
puts "hold_count: by kind of path, macro [dict get $by_kind macro], scan [dict get $by_kind scan], port [dict get $by_kind port], register to register [dict get $by_kind register]"
set counted [tcl::mathop::+ {*}[dict values $by_kind]]
if {$counted != $total} {
  puts "hold_count: FAIL, $counted of $total hold buffers classified"
  exit 1
}
if {$pins == 0} {
  puts "hold_count: FAIL, no macro input found"
  exit 1
}
