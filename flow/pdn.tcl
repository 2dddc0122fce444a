# ------------------------------------------------------------------
# pdn.tcl    Core ring, straps, rails and macro grids
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads

foreach lef [list $tech_lef $cell_lef $pad_lef $bond_lef] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $build/2_1_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------
# The ring sits between the pad ring and the core and takes its supply
# from the core VDD and VSS pads. TopMetal1 runs north to south and
# TopMetal2 east to west across the whole core.

define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 \
  -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------
# An SRAM's supply pins (VDD!, VDDARRAY!, VSS!) run vertical on Metal4,
# so horizontal Metal5 stripes cross them and reach up to TopMetal1.
# Metal5 is the only routing layer over an SRAM. Stripes every 6 um
# left global route no capacity there, and the nets that spill out of
# the bank channels overflowed over the SRAMs, so the stripes are
# spread to 15 um.

foreach macro $macros {
  define_pdn_grid -name $macro -macro -cells $macro -voltage_domains CORE
  add_pdn_stripe -grid $macro -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0
  add_pdn_connect -grid $macro -layers {Metal4 Metal5}
  add_pdn_connect -grid $macro -layers {Metal5 TopMetal1}
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

source flow/check_supply.tcl

write_db $build/2_2_pdn.odb
