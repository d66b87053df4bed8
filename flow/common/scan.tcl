# Scan: swap flops for scan flops, place once, stitch chains by location

source flow/common/setup.tcl
read_db [file join $build_dir floorplan.odb]
read_timing_setup

set block [ord::get_db_block]
set scan_dir [file join $build_dir scan]
file mkdir $scan_dir

# Net on a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Clock port behind a flop's clock pin, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Scan flops
# Every plain flop becomes its scan twin. SDFH has only QN, like the flop it
# replaces, so the function keeps its polarity and the chain inverts at every
# stage.
set scan_enable [port_net scan_en]
set twins [dict create {*}$kit_scan_twins]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master_name]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan flops: $swapped"

# First placement, for the order of the chains
global_placement -density $place_density

# Flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $root $inst
}
dict for {root insts} $domains {
  puts "clock $root: [llength $insts] scan flops"
}

# Chains of a domain: bands of equal count from west to east, each walked
# north along its west half and back south along its east half, so that it
# starts and ends at the south edge where the scan pins are
proc order_chains {insts count} {
  set located {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set size [expr {int(ceil([llength $located] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $band] / 2}]
    set up [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 2]
    }
    lappend chains $order
  }
  return $chains
}

# Chains by scan port, as the settings give their clocks
set chains {}
set clocks_used [lsort -unique $scan_chain_clocks]
foreach root $clocks_used {
  set ports [lsearch -all $scan_chain_clocks $root]
  if {![dict exists $domains $root]} {
    error "no scan flops on $root"
  }
  foreach port $ports order [order_chains [dict get $domains $root] [llength $ports]] {
    dict set chains $port [list $root $order]
  }
}
foreach root [dict keys $domains] {
  if {$root ni $clocks_used} {
    error "flops on $root have no chain"
  }
}

# A synchronizer's first stage may go metastable, so it never drives a scan
# output; it changes places with the flop before it
proc keep_off_end {order} {
  global scan_no_end_pattern
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $scan_no_end_pattern [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  return $order
}

# Stitching
set record [open [file join $scan_dir chains.txt] w]
puts $record "# chain clock length scan_out_inverted"
dict for {port entry} [lsort -stride 2 -integer -index 0 $chains] {
  lassign $entry root order
  set order [keep_off_end $order]
  set length [llength $order]
  if {$length > $scan_chain_limit} {
    error "chain $port has $length flops, over $scan_chain_limit"
  }
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net $inst QN]
  }

  # The scan output's net takes the last flop's loads, and its old constant
  # driver goes
  set out_net [port_net "scan_out\[$port\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  if {[llength [$previous getBTerms]]} {
    error "[[lindex $order end] getName] drives a port; it can't end chain $port"
  }
  foreach iterm [$previous getITerms] {
    $iterm disconnect
    $iterm connect $out_net
  }
  odb::dbNet_destroy $previous

  # SDFH stores the complement, so a bit comes out inverted once per flop
  puts $record "chain $port $root $length [expr {$length % 2}]"
  foreach inst $order {
    puts $record "  [$inst getName]"
  }
}
close $record

# Partition scan chains pass straight through
foreach inst [find_blocks] {
  set base [expr {$scan_chain_count + $block_chain_count * [lsearch $hard_block_order [$inst getName]]}]
  for {set chain 0} {$chain < $block_chain_count} {incr chain} {
    set pin_in [$inst findITerm "scan_in\[$chain\]"]
    $pin_in disconnect
    $pin_in connect [port_net "scan_in\[[expr {$base + $chain}]\]"]
    set out [$block findBTerm "scan_out\[[expr {$base + $chain}]\]"]
    $out disconnect
    $out connect [pin_net $inst "scan_out\[$chain\]"]
  }
}

# Scan enable tree
# Functional mode holds scan_en by case analysis, so timing repair sees no
# edge on it and would take the tree apart without minding its slew; the
# buffers and their nets are kept from repair.
# Where a load stands: a block's pin can lie far from the block's origin
proc load_place {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_buffer_tree {net fanout master} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # Loads are taken column by column, 10 um wide at the leaves and twice as
  # wide at each level above, so no cluster reaches across the die
  set level 0
  set column [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set kept {}
  while {1} {
    set columns {}
    foreach iterm $loads {
      lassign [load_place $iterm] x y
      dict lappend columns [expr {$x / $column}] [list $y $iterm]
    }
    set drivers {}
    set group 0
    foreach index [lsort -integer [dict keys $columns]] {
      set located [lsort -integer -index 0 [dict get $columns $index]]
      for {set first 0} {$first < [llength $located]} {incr first $fanout} {
        set chunk [lrange $located $first [expr {$first + $fanout - 1}]]
        set name "[$net getName]_tree_${level}_$group"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        set sum_x 0
        set sum_y 0
        foreach entry $chunk {
          set iterm [lindex $entry 1]
          lassign [load_place $iterm] x y
          incr sum_x $x
          incr sum_y $y
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $buffer setPlacementStatus PLACED
        lappend kept $buffer $branch
        lappend drivers [$buffer findITerm A]
        incr group
      }
    }
    set loads $drivers
    set column [expr {2 * $column}]
    incr level
    if {[llength $loads] == 1} break
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "[$net getName]: buffer tree of $level levels"
}
build_buffer_tree $scan_enable $scan_enable_fanout [[ord::get_db] findMaster $scan_enable_buffer]
global_connect

# Constant drivers left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal]} continue
      incr outputs
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {!$outputs || $loads} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}

check_constrained [file join $scan_dir check_setup.rpt]
write_checkpoint_files scan
