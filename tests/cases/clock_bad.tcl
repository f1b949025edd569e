# ==============================================================================
# clock_bad.tcl : one branch without its lower buffers, one macro on the port
# ==============================================================================

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

proc is_tree_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

# Clock pins below a net, and the tree buffers between, through every level.
proc branch {net} {
  set pins    {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      lappend buffers $inst
      lassign [branch [[$inst findITerm Y] getNet]] below_pins below_buffers
      lappend pins {*}$below_pins
      lappend buffers {*}$below_buffers
    } else {
      lappend pins $iterm
    }
  }
  list $pins $buffers
}

# The first flop that hangs on a tree buffer
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm D] eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set driver [driver_of [$clock_pin getNet]]
  if {$driver ne "NULL" && [is_tree_buffer $driver]} break
}

# Up the tree until the branch holds at least 200 clock pins
set net [$clock_pin getNet]
while {[llength [lindex [branch $net] 0]] < 200} {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_tree_buffer $driver]} break
  set net [[$driver findITerm A] getNet]
}

# Every buffer below that net is taken out, and its clock pins move up to it.
lassign [branch $net] pins buffers
foreach pin $pins {
  if {[$pin getNet] eq $net} continue
  $pin disconnect
  $pin connect $net
}
foreach buffer $buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "clock_bad: [llength $buffers] buffers below [$net getName] removed, [llength $pins] clock pins on it"

# One macro's clock pins move to the clock port's own net, far ahead of the
# flops.
set port_net [[$block findBTerm clk_mc] getNet]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    $iterm disconnect
    $iterm connect $port_net
  }
  puts "clock_bad: clock pins of [$inst getName] moved to [$port_net getName]"
  break
}
