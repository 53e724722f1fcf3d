# ==========================================================================
# scan_swap.tcl : replace flip-flops by their scan versions
# ==========================================================================

# The scan master for a plain flip-flop, or "" where there is none
proc scan_master_name {name} {
  if {[regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_\w+)$} $name -> edge drive vt]} {
    return SDF${edge}${drive}${vt}
  }
  if {[regexp {^DFF([HL])Q(x4)(_ASAP7_75t_\w+)$} $name -> edge drive vt]} {
    return SDF${edge}${drive}${vt}
  }
  return ""
}

# First stages of synchronizers stay off the chains
proc is_synchronizer_stage {name} {
  return [regexp {meta_q(_reg)?(\[[0-9]+\])?(\$_\w+)?$} $name]
}

# Standard-cell area with every flip-flop counted at its scan version
proc scan_inserted_area {block} {
  set db_handle [ord::get_db]
  set dbu [$block getDefUnits]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set scan_name [scan_master_name [$master getName]]
    if {$scan_name != "" && ![is_synchronizer_stage [$inst getName]]} {
      set master [$db_handle findMaster $scan_name]
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  return $area
}

# Swap every flip-flop but synchronizer first stages, enable tied to scan_en
proc swap_scan_flops {} {
  set db_handle   [ord::get_db]
  set block       [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable == "NULL"} {
    error "scan_swap: no scan_en net"
  }

  set swapped 0
  set skipped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set scan_name [scan_master_name $master_name]
    if {$scan_name == ""} {
      continue
    }
    if {[is_synchronizer_stage [$inst getName]]} {
      incr skipped
      continue
    }
    set scan_master [$db_handle findMaster $scan_name]
    if {$scan_master == "NULL"} {
      error "scan_swap: no master $scan_name for [$inst getName]"
    }

    # The database swaps masters only with equal pin lists, so the flop is
    # rebuilt under its own name. A flip-flop with a true output gets the
    # scan cell's QN through an inverter, since ASAP7 scan cells have QN only.
    set name [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net != "NULL" && ![$term isSpecial]} {
        dict set nets [[$term getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      if {[dict exists $nets $pin]} {
        [$inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$inst findITerm SE] connect $scan_enable
    if {[dict exists $nets Q]} {
      set inverter [odb::dbInst_create $block [$db_handle findMaster INVx2_ASAP7_75t_R] ${name}_q_inv]
      set qn_net [odb::dbNet_create $block ${name}_qn]
      [$inst findITerm QN] connect $qn_net
      [$inverter findITerm A] connect $qn_net
      [$inverter findITerm Y] connect [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }

  puts "scan_swap: $swapped flip-flops swapped, $inverted with an output inverter, $skipped synchronizer stages kept"
}
