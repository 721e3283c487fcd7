# Scan flop swap

# Swap every plain flop for the scan flop of the same drive and Vt. The kit's
# scan flops have two more pins, so each one is rebuilt under the flop's own
# name and takes over its nets. Flops with an asynchronous reset have no scan
# twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable port
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 900 "scan swap: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

# Rebuild each flop as a scan flop
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "scan swap: no scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# Report
utl::info FLW 902 "scan swap: $swapped flops now scan flops, SE on scan_en, SI left for stitching"
dict for {master count} $kept {
  utl::info FLW 903 "scan swap: $count $master kept out of the chains (no scan twin)"
}
