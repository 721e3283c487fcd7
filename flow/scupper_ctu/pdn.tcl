# Power grid of scupper_ctu

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slices and the memories
set slice_x {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $::env(SLICE_MASTER)} {
    lappend slice_x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    set slice_width [expr {[$master getWidth] / double($dbu)}]
  } elseif {[$master getName] ni $memories} {
    lappend memories [$master getName]
  }
}
set slice_x [lsort -real $slice_x]
if {[llength $slice_x] != 4} {
  utl::error FLW 930 "pdn: found [llength $slice_x] slices of $::env(SLICE_MASTER)"
}

# M7 pitch over the slices
# Twelve pitches per slice pitch, so that every copy sees its M7 landings at the
# same places, and the pattern is centred on the slice.
set slice_pitch [expr {[lindex $slice_x 1] - [lindex $slice_x 0]}]
set m7_pitch [expr {round($slice_pitch / 12.0 * 1000) / 1000.0}]
set m7_width 0.544
set m7_half [expr {$m7_pitch / 2.0}]
set m7_straps [expr {int($slice_width / $m7_half)}]
set m7_first [expr {[lindex $slice_x 0] + ($slice_width - $m7_straps * $m7_half) / 2.0}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {fmod($m7_first - $core_x, $m7_pitch)}]
utl::info FLW 931 [format "pdn: M7 straps %.3f um wide, %.3f um between VDD and VSS, %.3f um per rail" \
  $m7_width $m7_half $m7_pitch]

# Mesh over the whole top
# M8 and M9 carry power only, so they are as dense as their wide-metal
# spacing allows. M1 to M6 serve the band's rows and macros. The M5 straps
# give each rail one every 2.7 um, because the single-cut stacks from the
# M2 rails and the rails' own run to them held a third of the drop under
# the band's south edge at 5.4 um.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_half - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 5.2 -offset 1.0

# Vias between the layers
# Cuts of V6 and V7 need 45 nm and those of V8 57 nm between them, which
# the default via arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Their supply pins are M6 straps, which the M7 straps cross.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $::env(SLICE_MASTER) \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Memories
# Their rails are on M4, under the M5 straps that pass over them.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memories \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
