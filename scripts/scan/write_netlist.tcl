read_db $::env(CHECK_ODB)

# PHYSICAL-ONLY MASTERS
# Taps, fillers, decaps and antenna diodes have no function and are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
        || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
puts "NETLIST leaving out [llength $physical] physical-only masters"

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
