# every plain flop becomes its scan twin, with D, CLK and QN kept; SE goes to
# scan_en and SI to the flop's own D net until the chains are stitched, so the
# flop loads D whatever scan_en is, and no shift path needs hold buffers that
# stitching would throw away
set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan_swap: [$block getName] has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}

if {[llength $refused]} {
  error "scan_swap: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
puts "scan_swap: $swapped flops replaced by scan flops"
