# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# SCAN_CHAINS chains run from scan_in[k] to scan_out[k], k counted from
# SCAN_FIRST (default 0). The flops must be placed, at least globally. SDFH
# has only QN, so each stage inverts the shifted bit.
#
# SCAN_DOMAINS, where set, pairs each clock port with its count of chains
# ("clk 7 reg_clk 1"), so that no chain mixes clocks. SCAN_NOT_LAST holds
# patterns of flops that must not end a chain, such as a synchronizer's
# first stage.

set block       [ord::get_db_block]
set chains      $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST)] ? $::env(SCAN_FIRST) : 0}]
set domains     [expr {[info exists ::env(SCAN_DOMAINS)] ? $::env(SCAN_DOMAINS) : {}}]
set not_last    [expr {[info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : {}}]

# ---- Scan flops and their places -------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chains} {
  error "scan: [llength $flops] scan flops for $chains chains"
}

# ---- Clock domains ---------------------------------------------------------
# Back from a clock pin through clock gates, buffers and inverters to the
# port that drives it.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set iterm ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set iterm $input
        }
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

if {[llength $domains]} {
  set groups [dict create]
  foreach flop $flops {
    set port [clock_port [[lindex $flop 0] findITerm CLK]]
    if {![dict exists $domains $port]} {
      error "scan: [[lindex $flop 0] getName] is clocked from '$port', which SCAN_DOMAINS does not name"
    }
    dict lappend groups $port $flop
  }
  if {[tcl::mathop::+ {*}[dict values $domains]] != $chains} {
    error "scan: SCAN_DOMAINS and SCAN_CHAINS disagree on the number of chains"
  }
} else {
  set domains [list all $chains]
  set groups  [list all $flops]
}

# ---- Chain order -----------------------------------------------------------
# The die is cut into one upright strip a chain, of equal flop counts. A
# chain runs down the west half of its strip and back up the east half, in
# bands about 3 um high that it crosses by turns west and east, so that it
# starts and ends near the north edge, where its ports are.
set band [ord::microns_to_dbu 3.0]

proc snake {flops band downward} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {int([lindex $flop 2] / $band)}] $flop
  }
  set order [lsort -integer [dict keys $rows]]
  if {$downward} {
    set order [lreverse $order]
  }
  set path {}
  set eastward 1
  foreach row $order {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {!$eastward} {
      set members [lreverse $members]
    }
    lappend path {*}$members
    set eastward [expr {!$eastward}]
  }
  return $path
}

proc may_end {inst patterns} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    return 0
  }
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set strips {}
set chain  $first_chain
dict for {domain count} $domains {
  set by_x  [lsort -integer -index 1 [dict get $groups $domain]]
  set total [llength $by_x]
  if {$total < $count} {
    error "scan: $total scan flops on $domain for $count chains"
  }
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    lappend strips $chain $domain [lrange $by_x $first $last]
    incr chain
  }
}

foreach {chain domain strip} $strips {
  set half  [expr {[llength $strip] / 2}]
  set path  [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $strip $half end] $band 0]]

  # The last flop drives scan_out directly, so it must not drive a port
  # already, nor be one that SCAN_NOT_LAST names.
  set pick [expr {[llength $path] - 1}]
  while {$pick > 0 && ![may_end [lindex $path $pick 0] $not_last]} {
    incr pick -1
  }
  set flop [lindex $path $pick]
  set path [lreplace $path $pick $pick]
  lappend path $flop

  # ---- Stitch --------------------------------------------------------------
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: the design has no scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set shift_net [$in_term getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $shift_net
  }

  foreach flop $path {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $shift_net
    set output [$inst findITerm QN]
    set shift_net [$output getNet]
    if {$shift_net eq "NULL"} {
      set shift_net [odb::dbNet_create $block "[$inst getName]_shift"]
      $output connect $shift_net
    }
  }

  # The RTL ties scan_out low; that tie and its net go.
  set tied [$out_term getNet]
  if {$tied ne "NULL"} {
    $out_term disconnect
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $tied
    }
  }
  $out_term connect $shift_net

  utl::info FLW 902 "scan: chain $chain holds [llength $path] flops ($domain)"
}
