# -----------------------------------------------------------------------------
# scan_swap.tcl    Replace every flop by its scan twin
# -----------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name and on the same nets. SE goes to scan_en and SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net == "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_term connect $scan_en_net
}

# Flops to swap
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQx4_} $master]} {
    error "scan swap: [$inst getName] is $master, which has no scan twin with Q"
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    lappend flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavour"]
  }
}

# Swap, keeping the instance name and the nets of CLK, D and QN
foreach flop $flops {
  lassign $flop inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin == "NULL"} {
    error "scan swap: no master $twin_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
}

puts "scan swap: [llength $flops] flops replaced by scan flops"
