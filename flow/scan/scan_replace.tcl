# ============================================================================
# scan_replace.tcl : swap flip-flops for mux-D scan flip-flops
# ============================================================================

# SCAN_ENABLE names the enable port (default scan_en). SCAN_EXCLUDE holds
# patterns of instance names that stay plain, such as reset synchronizers.

set block      [ord::get_db_block]
set db         [ord::get_db]
set enable     [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]
set exclude    [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set enable_term [$block findBTerm $enable]
if {$enable_term eq "NULL"} {
  error "scan: the design has no port $enable"
}
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $enable]
  $enable_term connect $enable_net
}

# ---- Swap ------------------------------------------------------------------
# DFFHQNxN becomes SDFHxN of the same threshold. Both store the complement
# of D on QN, so the function is unchanged while SE is low. DFFHQx4 (Q
# output) has no such twin and must not reach this step.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[string match DFFHQx4* $cell]} {
    error "scan: $name is a $cell, which has no scan twin; keep it out of synthesis and repair"
  }
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $cell -> drive flavour]} {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} { set skip 1 }
  }
  if {$skip} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFH${drive}_$flavour for $name"
  }

  # Same name, same nets; a new instance, because the pins differ
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 901 "scan: $swapped flip-flops swapped for scan flip-flops, $kept left plain"
