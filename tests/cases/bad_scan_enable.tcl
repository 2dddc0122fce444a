# ------------------------------------------------------------------
# bad_scan_enable.tcl    Placed design with one scan enable tied low
# ------------------------------------------------------------------

source flow/settings.tcl

foreach lef [list $tech_lef $cell_lef $pad_lef $bond_lef] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_db $build/3_place.odb
set block [ord::get_db_block]

# One scan flop's SCE moved to a tie cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] bad_scan_enable_tie]
set net [odb::dbNet_create $block bad_scan_enable_net]
[$tie findITerm L_LO] connect $net
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set sce [$inst findITerm SCE]
    $sce disconnect
    $sce connect $net
    break
  }
}

write_db $build/bad_scan_enable.odb
