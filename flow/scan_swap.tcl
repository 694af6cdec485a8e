# ============================================================================
# scan_swap.tcl  Replace every DFFHQN flop by the SDFH flop of its Vt
# ============================================================================

source flow/setup.tcl
read_stage 2_1_floorplan

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# OpenROAD's scan_replace fails on ASAP7, so each flop is rebuilt under its
# own name with the same drive and Vt, in the same placement group, with
# scan enable on the port and the scan input left open for stitching
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr left
  }
}
if {$left} {
  error "scan_swap: $left flops left without scan"
}
puts "scan_swap: $swapped flops replaced"

write_stage 2_2_scan_swap
