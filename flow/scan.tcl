# Scan flops are swapped in before the power grid exists, and chains are
# stitched once the flops have places. Both work on the database directly,
# since the placer and router carry no scan commands.

# Inner entries of the lanes' delay-line banks, by register name.
proc is_segment_flop {name} {
  global segment_pattern
  return [regexp $segment_pattern [string map {\\ {}} $name]]
}

proc swap_scan_flops {} {
  global scan_pairs
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "SCAN no scan_en net"
  }
  set swapped 0
  set segment_flops 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_pairs $master_name]} {
      continue
    }
    set name [$inst getName]

    # Entries 1 to 18 of a delay-line bank stay plain. They shift from their
    # neighbour in both modes, so each bank bit is a segment of its chain.
    if {[is_segment_flop $name]} {
      incr segment_flops
      continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $master_name]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  puts "SCAN swapped $swapped flops"
  puts "SCAN kept $segment_flops plain flops in delay-line segments"

  # Synthesis ties the test enable of the gates it infers. Every gate opens
  # while the chains shift.
  set opened 0
  foreach inst [$block getInsts] {
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL" || ![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
      incr opened
    }
  }
  puts "SCAN test enable joined to scan_en on $opened clock gates"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A first synchronizer stage takes its D straight from a port, a tie cell or
# a register of another clock, with nothing but buffers between.
proc is_first_sync_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $driver_master]} {
      return 1
    }
    if {[dict exists $domain_of [$driver getName]]} {
      return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    if {![string match sg13g2_buf_* $driver_master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc stitch_scan_chains {} {
  global scan_pairs scan_chains scan_stripe
  set block [ord::get_db_block]
  set scan_masters [dict values $scan_pairs]

  # DELAY-LINE SEGMENTS
  # A plain segment flop follows the flop that drives its D, and a segment
  # starts at the scan flop in front of its first plain flop. The segment
  # is one chain element, from its head's SCD to its tail's Q.
  set follower {}
  set heads {}
  set plain_count 0
  foreach inst [$block getInsts] {
    if {![is_segment_flop [$inst getName]]} {
      continue
    }
    incr plain_count
    set source NULL
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL"} {
      foreach candidate [$data getITerms] {
        if {[$candidate isOutputSignal]} {
          set source [$candidate getInst]
        }
      }
    }
    if {$source eq "NULL"} {
      error "SCAN segment flop [$inst getName] takes its D from no cell"
    }
    if {[dict exists $follower $source]} {
      error "SCAN [$source getName] drives the D of two segment flops"
    }
    dict set follower $source $inst
    if {[[$source getMaster] getName] in $scan_masters} {
      lappend heads $source
    } elseif {![is_segment_flop [$source getName]]} {
      error "SCAN segment flop [$inst getName] takes its D from [$source getName], which is no flop of a segment"
    }
  }
  set segments {}
  set segment_flops 0
  foreach head $heads {
    set members [list $head]
    while {[dict exists $follower [lindex $members end]]} {
      lappend members [dict get $follower [lindex $members end]]
    }
    set clock [[$head findITerm CLK] getNet]
    foreach member $members {
      if {[[$member findITerm CLK] getNet] ne $clock} {
        error "SCAN segment of [$head getName] is clocked by more than one net"
      }
    }
    dict set segments $head $members
    incr segment_flops [llength $members]
  }
  if {$segment_flops - [llength $heads] != $plain_count} {
    error "SCAN [llength $heads] segments hold [expr {$segment_flops - [llength $heads]}] of $plain_count plain flops"
  }
  set lengths [lsort -unique -integer [lmap members [dict values $segments] {llength $members}]]
  puts "SCAN [llength $heads] delay-line segments of $lengths flops, $segment_flops flops"

  # Segments of a bank follow each other by bit, which is the dictionary
  # order of their head names.
  set segment_rank {}
  set rank 0
  foreach name [lsort -dictionary [lmap head $heads {$head getName}]] {
    dict set segment_rank $name $rank
    incr rank
  }

  # FLOPS BY DOMAIN
  set domain_of {}
  set banks {}
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {$port eq ""} {
      error "SCAN no clock port found for [$inst getName]"
    }
    set element [list $inst]
    if {[dict exists $segments $inst]} {
      set element [dict get $segments $inst]
    }
    set bank [list $port [[[$inst findITerm CLK] getNet] getName]]
    foreach member $element {
      dict set domain_of [$member getName] $port
      set box [$member getBBox]
      dict lappend places $bank [list \
        [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
    dict lappend banks $bank $element
  }

  # ORDER BY BANK
  # The flops behind one clock gate, or on the ungated clock, follow each
  # other, so that a scan hop joins two branches only where one bank ends.
  # Banks take their turn by the place of their centre. In a bank the
  # segments come first, then the other flops by their own place.
  set flops {}
  dict for {bank elements} $banks {
    lassign $bank port net
    set bank_places [dict get $places $bank]
    set count [llength $bank_places]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap place $bank_places {lindex $place 0}]] / $count}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap place $bank_places {lindex $place 1}]] / $count}]
    set bank_stripe [expr {int($centre_y / $scan_stripe)}]
    set bank_along [expr {$bank_stripe % 2 ? -$centre_x : $centre_x}]
    foreach element $elements {
      set head [lindex $element 0]
      if {[llength $element] > 1} {
        set stripe -1
        set along [dict get $segment_rank [$head getName]]
      } else {
        set box [$head getBBox]
        set stripe [expr {int(([$box yMin] + [$box yMax]) / 2000.0 / $scan_stripe)}]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set along [expr {$stripe % 2 ? -$x : $x}]
      }
      dict lappend flops $port [list $bank_stripe $bank_along $net $stripe $along $element]
    }
  }

  # CHAINS BY LOCATION
  # Lengths count flops, so a segment that would take a chain past its
  # length starts the next chain, and the chain is filled up with the next
  # single flops in order.
  set chains_of {}
  foreach {index domain} $scan_chains {
    dict lappend chains_of $domain $index
  }
  set chain_members {}
  dict for {domain indexes} $chains_of {
    if {![dict exists $flops $domain]} {
      error "SCAN no flops on $domain"
    }
    set ordered {}
    set entries [lsort -index 4 -real [dict get $flops $domain]]
    set entries [lsort -index 3 -integer $entries]
    set entries [lsort -index 2 $entries]
    set entries [lsort -index 1 -real $entries]
    foreach entry [lsort -index 0 -integer $entries] {
      lappend ordered [lindex $entry 5]
    }
    set count [tcl::mathop::+ {*}[lmap element $ordered {llength $element}]]
    set chain_count [llength $indexes]
    set taken {}
    set next 0
    set position 0
    foreach index $indexes {
      set length [expr {$count / $chain_count + ($position < $count % $chain_count)}]
      set members {}
      set size 0
      while {$next < [llength $ordered]} {
        if {[dict exists $taken $next]} {
          incr next
          continue
        }
        set element [lindex $ordered $next]
        if {$size + [llength $element] > $length} {
          break
        }
        lappend members $element
        incr size [llength $element]
        incr next
      }

      set filled 0
      for {set k $next} {$size < $length && $k < [llength $ordered]} {incr k} {
        if {[llength [lindex $ordered $k]] == 1 && ![dict exists $taken $k]} {
          lappend members [lindex $ordered $k]
          dict set taken $k 1
          incr size
          incr filled
        }
      }
      if {$size != $length} {
        error "SCAN chain $index on $domain holds $size of its $length flops, with no single flop left to fill it"
      }
      if {$filled > 0} {
        puts "SCAN chain $index filled with $filled single flops from further on"
      }
      dict set chain_members $index $members
      incr position
    }
  }
  foreach domain [dict keys $flops] {
    if {![dict exists $chains_of $domain]} {
      error "SCAN flops on $domain belong to no chain"
    }
  }

  # STITCH
  foreach index [lsort -integer [dict keys $chain_members]] {
    set members [dict get $chain_members $index]
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [is_first_sync_stage [lindex $members $last end] $domain_of]} {
      incr last -1
    }
    if {$last < 0} {
      error "SCAN chain $index holds only synchronizer stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL" || [$scan_out getNet] eq "NULL"} {
      error "SCAN ports of chain $index missing"
    }
    set previous [$scan_in getNet]
    foreach element $members {
      [[lindex $element 0] findITerm SCD] connect $previous
      set previous [net_of_output [lindex $element end] Q]
    }

    # The scan output leaves its constant for the last flop. The constant's
    # driver goes if nothing else reads it.
    set constant [$scan_out getNet]
    $scan_out connect $previous
    if {[llength [$constant getBTerms]] == 0 && [llength [$constant getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
      odb::dbNet_destroy $constant
    }
    set flop_count [llength [concat {*}$members]]
    puts "SCAN chain $index on [dict get $domain_of [[lindex $members 0 0] getName]]: $flop_count flops"
  }
}
