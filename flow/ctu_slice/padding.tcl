# Padding of pin-dense cells

# The lane crossbars are built of AO and OA gates with five to eight inputs.
# Packed side by side, their pins leave too few ways out on M2, and the
# detailed router left its last violations over them. Each such cell gets a
# free site on both sides in every legalization.
set dense {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= 5} {
      lappend dense [$master getName]
    }
  }
}
set_placement_padding -masters $dense -left 1 -right 1
utl::info FLW 946 "padding: [llength $dense] masters with five or more inputs get a site on each side"
