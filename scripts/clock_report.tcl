# ==============================================================================
# clock_report.tcl : clock tree insertion, skew and slew by corner
# ==============================================================================

source flow/settings/common.tcl
source flow/settings/pins.tcl
source flow/settings/cts.tcl

set FLOW_DIR     $::env(FLOW_DIR)
set CHECKS_DIR   $::env(CHECKS_DIR)
set CLOCK_DEF    $FLOW_DIR/7_cts.def
set CLOCK_REPORT $CHECKS_DIR/clock_report.txt
if {[info exists ::env(CLOCK_DEF)]}    { set CLOCK_DEF $::env(CLOCK_DEF) }
if {[info exists ::env(CLOCK_REPORT)]} { set CLOCK_REPORT $::env(CLOCK_REPORT) }

set CORNERS        {SS TT FF}
set CLOCKS         {clk_mc clk_ref}
set SLEW_CORNER    TT
set MAX_SLEW       60
set PORT_SKEW_PCT  5
set PORT_SKEW_PS   30
set MACRO_OFFSET   45

file mkdir $CHECKS_DIR

# ------------------------------------------------------------------------------
# One corner
# ------------------------------------------------------------------------------

# Each corner runs in a session of its own, with that corner's Liberty alone,
# and writes its figures for the table below.
if {[info exists ::env(CLOCK_CORNER)]} {
  set corner $::env(CLOCK_CORNER)

  read_lef $TECH_LEF
  foreach lef [concat $SC_LEFS $MACRO_LEFS] {
    read_lef $lef
  }
  foreach lib [corner_lib_files $corner] {
    read_liberty $lib
  }
  if {[file extension $CLOCK_DEF] eq ".odb"} {
    read_db $CLOCK_DEF
  } else {
    read_def $CLOCK_DEF
  }

  # A test case may change the design here, to show that the report fails.
  if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    source $::env(CLOCK_CASE)
  }

  # The port budgets play no part here, so the constraints are read as before
  # the tree, and only the clocks are propagated.
  read_sdc $SDC_FILE
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted, $::env(CLOCK_SPEF)"
  } else {
    source $PLATFORM_DIR/setRC.tcl
    set_wire_rc -clock -layer $CTS_WIRE_LAYER
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on $CTS_WIRE_LAYER"
  }

  proc stats {values} {
    if {![llength $values]} { return {0 0 0 0 0} }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list [llength $values] $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
  }

  proc slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
  }

  # Latency of the rising edge, midway between early and late, so that the
  # derates of the constraints cancel.
  proc insertion {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }

  # registers on port paths
  set data_ports [get_ports [list $NORTH_PINS $WEST_PINS $EAST_PINS]]
  set port_flops {}
  foreach inst [sta::get_fanout -from [get_ports -filter "direction == input" $data_ports] -endpoints_only -flat -only_cells] {
    dict set port_flops [get_full_name $inst] 1
  }
  foreach inst [sta::get_fanin -to [get_ports -filter "direction == output" $data_ports] -startpoints_only -flat -only_cells] {
    dict set port_flops [get_full_name $inst] 1
  }

  set rows {}
  foreach clock $CLOCKS {
    set period [get_property [get_clocks $clock] period]
    set source [[[ord::get_db_block] findBTerm [get_property [lindex [get_property [get_clocks $clock] sources] 0] name]] getNet]
    set queue  [list [get_nets [$source getName]]]
    set seen   {}
    set kinds  {flop {} gate {} macro {} other {}}
    set port   {}
    set worst  0.0
    set worst_pin ""
    set sink_slew 0.0
    set tree_pins 0
    set over      {}

    # Walk the clock network from the port through buffers, inverters and
    # clock gates, down to the clock pins of flops and macros.
    while {[llength $queue]} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net] {
        incr tree_pins
        set value [slew $pin]
        if {$value > $MAX_SLEW} { lappend over [list $value [get_full_name $pin]] }
        if {$value > $worst} {
          set worst $value
          set worst_pin [get_full_name $pin]
        }
        if {[get_property $pin direction] ne "input"} continue
        set inst    [$pin instance]
        set outputs [lmap out [get_pins -of_objects $inst -filter "direction == output"] {
          if {![sta::is_clock $out]} continue
          set out
        }]
        if {[get_property $inst ref_name] in [list $RAM_MASTER $RF_MASTER]} {
          set kind macro
        } elseif {[get_property $inst is_clock_gate]} {
          set kind gate
        } elseif {[get_property $pin is_register_clock]} {
          set kind flop
        } elseif {[llength $outputs]} {
          set kind ""
        } else {
          set kind other
        }
        if {$kind ne ""} {
          set time [insertion $pin]
          dict lappend kinds $kind $time
          set sink_slew [expr {max($sink_slew, $value)}]
          if {$kind eq "flop" && [dict exists $port_flops [get_full_name $inst]]} { lappend port $time }
        }
        foreach out $outputs {
          foreach next [get_nets -of_objects $out] { lappend queue $next }
        }
      }
    }

    set sinks     [concat [dict get $kinds flop] [dict get $kinds gate] [dict get $kinds macro]]
    set flop_mean [lindex [stats [dict get $kinds flop]] 2]
    set port_off  0.0
    foreach time $port {
      set port_off [expr {max($port_off, abs($time - $flop_mean))}]
    }
    set macro_off 0.0
    foreach time [dict get $kinds macro] {
      set macro_off [expr {max($macro_off, abs($time - $flop_mean))}]
    }
    lappend rows [dict create clock $clock corner $corner period $period \
      gate_times [stats [dict get $kinds gate]] macro_times [stats [dict get $kinds macro]] macro_off $macro_off \
      sinks [stats $sinks] flops [stats [dict get $kinds flop]] gates [llength [dict get $kinds gate]] \
      macros [llength [dict get $kinds macro]] others [llength [dict get $kinds other]] \
      ports [stats $port] port_off $port_off tree_pins $tree_pins \
      slew $worst slew_pin $worst_pin sink_slew $sink_slew over [llength $over] \
      worst_pins [lrange [lsort -real -decreasing -index 0 $over] 0 9] parasitics $parasitics]
  }

  set out [open $CHECKS_DIR/clock_$corner.dict w]
  puts $out $rows
  close $out
  exit 0
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

puts "clock_report: $CLOCK_DEF at corners $CORNERS"
set jobs {}
foreach corner $CORNERS {
  file delete $CHECKS_DIR/clock_$corner.dict
  lappend jobs $corner [open [list | env CLOCK_CORNER=$corner openroad -no_init -no_splash -threads 1 \
    -exit [info script] >& $CHECKS_DIR/clock_$corner.log] w]
}

set failures 0
set rows {}
foreach {corner job} $jobs {
  if {[catch {close $job}] || ![file exists $CHECKS_DIR/clock_$corner.dict]} {
    incr failures
    puts "clock_report: corner $corner failed, see $CHECKS_DIR/clock_$corner.log"
    continue
  }
  set in [open $CHECKS_DIR/clock_$corner.dict]
  lappend rows {*}[read $in]
  close $in
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set lines {}
lappend lines "Clock tree of $CLOCK_DEF"
lappend lines "Mode: func, from $SDC_FILE"
lappend lines "Parasitics: [expr {[llength $rows] ? [dict get [lindex $rows 0] parasitics] : {none}}]"
lappend lines "Insertion delay is the rising edge's latency from the clock port, midway between early and late."
lappend lines "Sinks are flop, clock gate and macro clock pins at every level of the tree. Port registers are"
lappend lines "flops fed from a data input port through logic, or feeding a data output port; their offset is"
lappend lines "the largest distance from the mean of all flops, against the larger of $PORT_SKEW_PCT% of the period and $PORT_SKEW_PS ps."
lappend lines "Slew is the largest at any pin of the tree, clock pins included; the limit is $MAX_SLEW ps at $SLEW_CORNER."
lappend lines ""
set format "%-7s %-3s %6s %6s %5s %6s %6s %6s %6s %6s %6s %5s %6s %6s %6s %6s %6s %-9s %s"
lappend lines [format $format clock cnr sinks flops gates macros ins ins ins skew flop port port port slew sink pins mark "worst tree pin"]
lappend lines [format $format "" "" "" "" "" "" min mean max "" skew regs skew offset max slew over "" ""]
foreach row $rows {
  lassign [dict get $row sinks] count low mean high skew
  lassign [dict get $row flops] flops - - - flop_skew
  lassign [dict get $row ports] port_count - - - port_skew
  set bound [expr {max($PORT_SKEW_PCT / 100.0 * [dict get $row period], $PORT_SKEW_PS)}]
  set mark  [expr {[dict get $row port_off] <= $bound ? "" : "port"}]
  if {[dict get $row corner] eq $SLEW_CORNER && [dict get $row slew] > $MAX_SLEW} {
    incr failures
    set mark [string trim "$mark SLEW"]
  }
  if {$count == 0} {
    incr failures
    set mark [string trim "$mark NOSINK"]
  }
  lappend lines [format "%-7s %-3s %6d %6d %5d %6d %6.1f %6.1f %6.1f %6.1f %6.1f %5d %6.1f %6.1f %6.1f %6.1f %6d %-9s %s" \
    [dict get $row clock] [dict get $row corner] $count $flops [dict get $row gates] [dict get $row macros] \
    $low $mean $high $skew $flop_skew $port_count $port_skew [dict get $row port_off] \
    [dict get $row slew] [dict get $row sink_slew] [dict get $row over] $mark [dict get $row slew_pin]]
  if {[dict get $row others]} {
    lappend lines "  [dict get $row others] loads of [dict get $row clock] are neither tree cells nor clock pins"
  }
}
lappend lines ""
lappend lines "Insertion by kind of sink. Clock gates sit above their registers by design; each macro's clock"
lappend lines "pin must lie within $MACRO_OFFSET ps of the mean arrival at the flops of its clock."
lappend lines ""
set format "%-7s %-3s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s %-6s"
lappend lines [format $format clock cnr flop flop flop gate gate gate macro macro macro macro mark]
lappend lines [format $format "" "" min mean max min mean max min mean max offset ""]
foreach row $rows {
  lassign [dict get $row flops] - flop_low flop_mean flop_high
  lassign [dict get $row gate_times] - gate_low gate_mean gate_high
  lassign [dict get $row macro_times] macro_count macro_low macro_mean macro_high
  set mark ""
  if {$macro_count && [dict get $row macro_off] > $MACRO_OFFSET} {
    incr failures
    set mark MACRO
  }
  lappend lines [format "%-7s %-3s %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %-6s" \
    [dict get $row clock] [dict get $row corner] $flop_low $flop_mean $flop_high $gate_low $gate_mean $gate_high \
    $macro_low $macro_mean $macro_high [dict get $row macro_off] $mark]
}
foreach row $rows {
  if {[dict get $row corner] ne $SLEW_CORNER || ![dict get $row over]} continue
  lappend lines ""
  lappend lines "Worst tree pins of [dict get $row clock] over $MAX_SLEW ps at $SLEW_CORNER, of [dict get $row over]:"
  foreach entry [dict get $row worst_pins] {
    lappend lines [format "  %6.1f ps  %s" {*}$entry]
  }
}
if {[llength $rows] != [llength $CORNERS] * [llength $CLOCKS]} {
  incr failures
  lappend lines "[llength $rows] of [expr {[llength $CORNERS] * [llength $CLOCKS]}] clock and corner rows measured"
}

set out [open $CLOCK_REPORT w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]

if {$failures} {
  puts "clock_report: $failures faults, see $CLOCK_REPORT"
  exit 1
}
puts "clock_report: clock slew within $MAX_SLEW ps at $SLEW_CORNER, see $CLOCK_REPORT"
