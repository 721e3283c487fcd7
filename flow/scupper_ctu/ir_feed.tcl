# Static drop of the top's grid with the slices fed at their landings

# Inputs from scripts/ir_feed_inputs.py in IR_FEED_DIR. IR_FEED_MODE is
# "landings" (each slice's current drawn at its feed points, as its own run
# draws it) or "centre" (each slice's whole power on its instance, as the
# grid analysis applies a hardened block's power). IR_FEED_SHORT lists
# layers whose resistance is set to nearly zero, to split the drop by layer.
set feed_dir $::env(IR_FEED_DIR)
set mode $::env(IR_FEED_MODE)
set net_name $::env(IR_FEED_NET)
set stem $::env(IR_FEED_STEM)
set volts 0.7

read_db $::env(IR_FEED_DB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set sheet resistances
# The platform's wire resistances per micron times each layer's minimum
# width, and its via resistances per cut. M8, M9 and the pad layer have no
# figure there and take M7's.
set ohms_per_um {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set short_layers [expr {[info exists ::env(IR_FEED_SHORT)] ? $::env(IR_FEED_SHORT) : ""}]
set m7_sheet 0
foreach {layer_name per_um} $ohms_per_um {
  set layer [$tech findLayer $layer_name]
  set sheet [expr {$per_um * [$layer getWidth] / double($dbu)}]
  $layer setResistance $sheet
  if {$layer_name eq "M7"} {
    set m7_sheet $sheet
  }
}
foreach layer_name {M8 M9 Pad} {
  [$tech findLayer $layer_name] setResistance $m7_sheet
}
foreach {layer_name cut_ohms} $via_ohms {
  [$tech findLayer $layer_name] setResistance $cut_ohms
}
foreach layer_name $short_layers {
  [$tech findLayer $layer_name] setResistance 1e-6
}
puts "ir feed: sheet resistance of M7 [format %.3f $m7_sheet] ohm, shorted: [expr {$short_layers eq {} ? {none} : $short_layers}]"

# Set supply voltages
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}

# Apply instance powers
set summary [read [open $feed_dir/summary.json]]
regexp {"slice_mw": ([0-9.eE+-]+)} $summary match slice_mw
set slices {}
set applied 0.0
set count 0
set handle [open $feed_dir/powers.tsv]
set powers [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] name cell watts
  dict set powers $name $watts
}
close $handle

# The database escapes the brackets of bus names, the power table doesn't
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} {
    utl::error FLW 990 "ir feed: no power for instance $name"
  }
  set watts [dict get $powers $name]
  if {[[$inst getMaster] getName] eq $::env(SLICE_MASTER)} {
    lappend slices $inst
    if {$mode eq "centre"} {
      set watts [expr {$slice_mw / 1000.0}]
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set applied [expr {$applied + $watts}]
  incr count
}
if {$count != [dict size $powers]} {
  utl::error FLW 992 "ir feed: [dict size $powers] powers for $count instances"
}
puts "ir feed: $count instance powers, [format %.2f [expr {$applied * 1000}]] mW on instances"

# Draw each slice's current at its feed points
# A load is a small block whose one pin sits on the slice's M6 strap under
# the top's via, so the grid sees the current where the slice takes it. Its
# view is read as a LEF library, since a master made in the database alone
# is unknown to the timing network, which the solver asks for each cell.
set loads {}
if {$mode eq "landings"} {
  set net [$block findNet $net_name]
  set m6 [$tech findLayer M6]
  set lef_name $stem.loads.lef
  set lef [open $lef_name w]
  puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  puts $lef "MACRO feed_load_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;"
  puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [string tolower [$net getSigType]] ;"
  puts $lef "    PORT\n      LAYER M6 ;\n        RECT 0.05 0.05 0.15 0.15 ;\n    END\n  END $net_name"
  puts $lef "END feed_load_$net_name\nEND LIBRARY"
  close $lef
  read_lef -library $lef_name
  set master [$db findMaster feed_load_$net_name]

  set feed_points {}
  set handle [open $feed_dir/loads_$net_name.tsv]
  while {[gets $handle line] >= 0} {
    lappend feed_points [split $line "\t"]
  }
  close $handle

  set load_watts 0.0
  foreach slice $slices {
    if {[$slice getOrient] ne "R0"} {
      utl::error FLW 991 "ir feed: [$slice getName] is not upright"
    }
    lassign [$slice getOrigin] origin_x origin_y
    set index 0
    foreach point $feed_points {
      lassign $point x y amps
      set load [odb::dbInst_create $block $master "feed_load_[$slice getName]_$index"]
      $load setOrigin [expr {$origin_x + round($x * $dbu) - $dbu / 10}] [expr {$origin_y + round($y * $dbu) - $dbu / 10}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set watts [expr {$amps * $volts}]
      set_pdnsim_inst_power -inst [$load getName] -power $watts
      set load_watts [expr {$load_watts + $watts}]
      lappend loads [$load getName]
      incr index
    }
    set_pdnsim_inst_power -inst [$slice getName] -power 0
  }
  puts "ir feed: [llength $loads] feed loads on $net_name, [format %.2f [expr {$load_watts * 1000}]] mW"
}

# Solve the rail
analyze_power_grid -net $net_name -vsrc $feed_dir/$net_name.vsrc \
  -voltage_file $stem.voltage.csv -enable_em -em_outfile $stem.current.csv
puts "ir feed: wrote $stem.voltage.csv"
