# ==============================================================================
# scan.tcl : scan flop swap and stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

proc scan_excluded {inst} {
  foreach pattern $::SCAN_EXCLUDE {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# The master that the instance has once the swap is done.
proc scan_twin {inst} {
  set master [$inst getMaster]
  if {[scan_excluded $inst]} { return $master }
  if {![regexp {^([^_]+)_(ASAP7_75t_\w+)$} [$master getName] -> kind suffix]} { return $master }
  if {![dict exists $::SCAN_SWAP $kind]} { return $master }
  return [[ord::get_db] findMaster [dict get $::SCAN_SWAP $kind]_$suffix]
}

# The twin has two more pins than the plain flop, so the flop is replaced by a
# new instance of the same name on the same nets.
proc scan_swap {} {
  set block  [ord::get_db_block]
  set enable [[$block findBTerm $::SCAN_ENABLE_PORT] getNet]
  set count  0
  foreach inst [$block getInsts] {
    set twin [scan_twin $inst]
    if {$twin eq [$inst getMaster]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to their scan twins"
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc scan_clock_port {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} { set input [$inst findITerm $pin]; break }
    }
    if {$input eq ""} { return "" }
    set iterm $input
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# A chain runs north on the west half of its stripe and back south on the east
# half, so both of its ends lie near the scan pins on the south edge.
proc scan_order {flops} {
  set xs [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set north {}
  set south {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} { lappend north $flop } else { lappend south $flop }
  }
  concat [lsort -real -increasing -index 2 $north] [lsort -real -decreasing -index 2 $south]
}

# The flop whose D pin the first stage of a synchronizer drives, through the
# inverter that the inverted output of the flop needs.
proc scan_next_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D"} { return $load }
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        foreach out [$load getITerms] {
          if {[$out getIoType] eq "OUTPUT"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  error "scan: [$inst getName] drives no second stage"
}

# Each synchronizer's second stage is taken out of the list and rides with its
# first stage, so the two follow each other in one chain.
proc scan_pair_stages {flops} {
  set later {}
  foreach flop $flops {
    set inst [lindex $flop 0 0]
    if {[string match $::SCAN_SYNC_FIRST [$inst getName]]} {
      dict set later [[scan_next_stage $inst] getName] 1
    }
  }
  set paired {}
  foreach flop $flops {
    lassign $flop insts x y
    set inst [lindex $insts 0]
    if {[dict exists $later [$inst getName]]} continue
    if {[string match $::SCAN_SYNC_FIRST [$inst getName]]} {
      lappend insts [scan_next_stage $inst]
    }
    lappend paired [list $insts $x $y]
  }
  return $paired
}

proc scan_stitch {} {
  set block  [ord::get_db_block]
  set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] "$::SCAN_IN_PORT\\\[*"]]

  # flops by clock port, with their places
  set domains {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} { error "scan: no clock port reaches [$inst getName]" }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list [list $inst] $x $y]
  }

  # chains for each clock: the listed ones first, the rest share what is left
  set plan {}
  set next 0
  foreach {port count} $::SCAN_CLOCK_CHAINS {
    dict set plan $port [list $next $count]
    incr next $count
  }
  set rest [lsearch -all -inline -not -exact [dict keys $domains] {*}[dict keys $plan]]
  if {[llength $rest] != 1} { error "scan: clocks without listed chains: $rest" }
  dict set plan [lindex $rest 0] [list $next [expr {$chains - $next}]]

  dict for {port flops} $domains {
    lassign [dict get $plan $port] first count
    set flops  [lsort -integer -index 1 [scan_pair_stages $flops]]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set index 0} {$index < $count} {incr index} {
      set part  [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      set chain [concat {*}[lmap flop [scan_order $part] { lindex $flop 0 }]]
      if {[llength $chain] > $::SCAN_MAX_LENGTH} {
        error "scan: chain [expr {$first + $index}] on $port would hold [llength $chain] flops"
      }
      scan_connect [expr {$first + $index}] $chain
      puts "scan: chain [expr {$first + $index}] on $port holds [llength $chain] flops"
    }
  }
}

proc scan_connect {index chain} {
  set block [ord::get_db_block]
  set in    [$block findBTerm "$::SCAN_IN_PORT\[$index\]"]
  set out   [$block findBTerm "$::SCAN_OUT_PORT\[$index\]"]

  set source [$in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source
    }
  }

  # The RTL ties each scan output low; the tie cell goes with its net.
  set tied [$out getNet]
  $out disconnect
  foreach iterm [$tied getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1 &&
        [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  $out connect $source
}

# ------------------------------------------------------------------------------
# Reorder by clock leaf
# ------------------------------------------------------------------------------

# The cell that drives a net, or "" where a port drives it.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The flop or port ahead of a scan input, through buffers and inverters.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { error "scan: [$inst getName] lies on a chain and is no buffer" }
    set net [$input getNet]
  }
  return ""
}

# Buffers left without loads once their scan input has moved away.
proc scan_sweep {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set driver [scan_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    # Repair may have kept the buffer of an untimed scan net as dont_touch,
    # but it now drives nothing.
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend nets $input }
  }
  return $removed
}

# Once the tree stands, each chain is reordered so that flops on one leaf net
# of the clock tree follow each other. Only the shift path between two leaf
# nets then needs hold repair. The leaf groups keep the order of their mean
# place in the chain stitched by location, and a synchronizer's second stage
# keeps following its first.
proc scan_reorder_by_clock {} {
  set block [ord::get_db_block]
  set next {}
  set heads {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} continue
    set source [scan_source $iterm]
    if {$source eq ""} { lappend heads $inst } else { dict set next [$source getName] $inst }
  }

  set moved 0
  set pinned 0
  set stale {}
  set groups_total 0
  foreach head $heads {
    set chain [list $head]
    while {[dict exists $next [[lindex $chain end] getName]]} {
      lappend chain [dict get $next [[lindex $chain end] getName]]
    }
    set in_net  [[$head findITerm SI] getNet]
    set tail    [lindex $chain end]
    set out_net [[$tail findITerm QN] getNet]
    set output_loads [scan_output_loads $out_net]

    # units of the chain: a flop, or a synchronizer's two stages
    set units {}
    set index 0
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set inst [lindex $chain $position]
      set unit [list $inst]
      if {[string match $::SCAN_SYNC_FIRST [$inst getName]]} {
        incr position
        lappend unit [lindex $chain $position]
      }
      set leaf [[[$inst findITerm CLK] getNet] getName]
      lappend units [list $unit $leaf $index]
      incr index
    }

    # leaf groups in the order of their mean place
    set members {}
    foreach unit $units {
      dict lappend members [lindex $unit 1] $unit
    }
    set keys {}
    dict for {leaf list} $members {
      set sum 0
      foreach unit $list { incr sum [lindex $unit 2] }
      lappend keys [list $leaf [expr {double($sum) / [llength $list]}]]
    }
    incr groups_total [llength $keys]
    # A chain whose output shares a buffer with its last flop's own loads
    # keeps that flop last.
    set order {}
    foreach key [lsort -real -index 1 $keys] {
      foreach unit [dict get $members [lindex $key 0]] {
        if {![llength $output_loads] && $tail in [lindex $unit 0]} continue
        lappend order {*}[lindex $unit 0]
      }
    }
    if {![llength $output_loads]} {
      lappend order {*}[lindex $units end 0]
      incr pinned
    }
    if {[llength $order] != [llength $chain]} { error "scan: reorder lost flops of a chain" }
    if {$order eq $chain} continue

    # reconnect the scan inputs, then the chain's output
    set source $in_net
    foreach inst $order {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne $source} {
        lappend stale [$iterm getNet]
        $iterm connect $source
        incr moved
      }
      set source [[$inst findITerm QN] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        [$inst findITerm QN] connect $source
      }
    }
    if {$source ne $out_net} {
      # The output port buffers are dont_touch, and only their input moves.
      foreach term $output_loads {
        if {![string match *dbITerm* $term]} {
          $term connect $source
          continue
        }
        set inst [$term getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term connect $source
        $inst setDoNotTouch $held
      }
      lappend stale $out_net
    }
  }
  set removed [scan_sweep $stale]
  puts "scan: [llength $heads] chains reordered over $groups_total leaf groups, $moved scan inputs moved, $removed buffers removed, $pinned chains keep their last flop"
}

# Whether a load leads to a scan output port through buffers that drive
# nothing else, so that the path can move to another flop.
proc scan_reaches_output {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst getFirstOutput] getNet]
  if {$net eq "NULL"} { return 0 }
  set loads [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }]
  set ports [$net getBTerms]
  if {[llength $ports] == 1 && [llength $loads] == 0} {
    return [string match "$::SCAN_OUT_PORT*" [[lindex $ports 0] getName]]
  }
  if {[llength $ports] == 0 && [llength $loads] == 1} {
    return [scan_reaches_output [lindex $loads 0]]
  }
  return 0
}

# The loads of a chain's last net that lead to its scan output, or "" where
# the output shares a buffer with the flop's own loads.
proc scan_output_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$::SCAN_OUT_PORT*" [$bterm getName]]} { lappend found $bterm }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] findITerm SI] ne "NULL"} continue
    if {[scan_reaches_output $iterm]} { lappend found $iterm }
  }
  return $found
}
