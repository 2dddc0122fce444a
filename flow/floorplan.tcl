# ------------------------------------------------------------------
# floorplan.tcl    Die, pad ring, macros and rows of Naxos-UMB
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads
file mkdir $build $reports

foreach lef [list $tech_lef $cell_lef $pad_lef $bond_lef] {
  read_lef $lef
}
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lib [corner_libs slow] {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design naxos_umb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------
# The core is square, at the side that RTL freeze fixed. Its utilization
# counts every flop at the size of its scan twin, which the placement
# stage puts in its place.

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core corners lie on the common grid of sites and rows
set grid      30.24
if {abs($core_side / $grid - round($core_side / $grid)) > 1e-6} {
  error "floorplan: core side $core_side um is off the $grid um grid"
}
set core_low  [expr {ceil(($ring_depth + $core_margin) / $grid) * $grid}]
set die_side  [expr {$core_side + 2 * $core_low}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $core_low $core_low [expr {$core_low + $core_side}] [expr {$core_low + $core_side}]]

set summary [open $reports/floorplan.txt w]
puts $summary [format "%-22s %12.0f um2" "standard cells" $cell_area]
puts $summary [format "%-22s %12.0f um2" "macros" $macro_area]
puts $summary [format "%-22s %12.2f um" "core side" $core_side]
puts $summary [format "%-22s %12.2f um" "die side" $die_side]
puts $summary [format "%-22s %12.1f %%" "utilization" [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
close $summary

# ------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$} -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^VSS$} -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# ------------------------------------------------------------------
# Pad ring
# ------------------------------------------------------------------
# Pads are found by the port they serve, supply pads by master. Each
# side carries one core VDD and VSS pair at its middle, with an IOVDD
# and IOVSS pad beside it.

proc pad_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "pad_of: no pad on port $port"
}

set supply_pads {}
foreach master {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_IOPadVdd sg13g2_IOPadVss} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $master [lsort -dictionary $names]
}

proc supply {master} {
  global supply_pads
  set names [dict get $supply_pads $master]
  dict set supply_pads $master [lrange $names 1 end]
  return [lindex $names 0]
}

proc supply_group {} {
  return [list [supply sg13g2_IOPadIOVss] [supply sg13g2_IOPadVdd] [supply sg13g2_IOPadVss] [supply sg13g2_IOPadIOVdd]]
}

proc ulpi_side {port} {
  set low  {}
  set high {}
  foreach bit {0 1 2 3} {
    lappend low [pad_of ulpi_${port}_data\[$bit\]]
  }
  lappend low [pad_of ulpi_${port}_dir] [pad_of ulpi_${port}_nxt]
  lappend high [pad_of ulpi_${port}_clk] [pad_of ulpi_${port}_stp]
  foreach bit {4 5 6 7} {
    lappend high [pad_of ulpi_${port}_data\[$bit\]]
  }
  return [list $low $high]
}

# West and east run from south to north, north and south from west to east
lassign [ulpi_side a] west_low west_high
lassign [ulpi_side b] east_low east_high
lassign [ulpi_side d] south_low south_high
set north_low  [lmap port {test_mode scan_en rst_n core_clk usb_clk spi_sclk spi_cs_n spi_mosi spi_miso} {pad_of $port}]
set north_high [lmap port {vbus_a vbus_b overcurrent_n port_power irq} {pad_of $port}]

set sides {}
foreach side {west east south north} {
  dict set sides $side [concat [set ${side}_low] [supply_group] [set ${side}_high]]
}

# The fifth core pair goes to the slot of least static drop among the
# thirteen compared (runs/2026-12-23_fifth_pad_slot.rst), counted in
# the side's pad order without the pair.
set side_pads [dict get $sides $fifth_pair_side]
dict set sides $fifth_pair_side [linsert $side_pads $fifth_pair_slot [supply sg13g2_IOPadVss] [supply sg13g2_IOPadVdd]]

dict for {master names} $supply_pads {
  if {[llength $names]} {
    error "supply pads left without a side: $names"
  }
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr {$ring_depth - 180.0}]

foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  place_pads -row $row {*}[dict get $sides $side]
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells
remove_io_rows
global_connect

set pad_report [open $reports/pads.txt w]
dict for {side names} $sides {
  puts $pad_report [format "%-6s %s" $side $names]
}
close $pad_report

# ------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------
# The cells' grid is 0.48 um across and 0.42 um up on Metal1 to Metal5.

make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
# Each host's four payload banks form a column inward of its device
# logic, as two pairs whose pin edges face one channel. The descriptor
# macros face each other across the merger in the lower centre. Every
# macro stays upright (R0 or MX), so its Metal4 supply pins run
# vertical under the Metal5 stripes.

proc macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_at {name x y orientation} {
  global core_low site_width row_height
  set x [expr {$core_low + round(($x - $core_low) / $site_width) * $site_width}]
  set y [expr {$core_low + round(($y - $core_low) / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

set bank_width   416.64
set bank_height  191.34
set desc_width   596.48
set desc_height  118.78

set device_strip  230.0
set north_strip   160.0
set south_strip   150.0
set bank_channel  80.0
set merger_gap    140.0
set back_gap      [expr {2 * $macro_halo}]

set core_high  [expr {$core_low + $core_side}]
set core_mid   [expr {$core_low + $core_side / 2}]
set column_top [expr {$core_high - $north_strip}]
set columns [dict create \
  u_store_a [expr {$core_low + $device_strip}] \
  u_store_b [expr {$core_high - $device_strip - $bank_width}]]

set channels {}
set channel_banks {}
dict for {store x} $columns {
  set banks [macros_named RM_IHPSG13_1P_512x32_c2_bm_bist "^$store\\."]
  if {[llength $banks] != 4} {
    error "$store has [llength $banks] payload banks"
  }
  set top $column_top
  set column_channels {}
  set column_pairs {}
  foreach {upper lower} $banks {
    place_at $upper $x [expr {$top - $bank_height}] R0
    place_at $lower $x [expr {$top - 2 * $bank_height - $bank_channel}] MX
    lappend column_channels [list $x [expr {$top - $bank_height - $bank_channel}] [expr {$x + $bank_width}] [expr {$top - $bank_height}]]
    lappend column_pairs [list $upper $lower]
    set top [expr {$top - 2 * $bank_height - $bank_channel - $back_gap}]
  }
  lappend channels {*}$column_channels
  # The density blockages below list each column's channels from south to north
  foreach channel [lreverse $column_channels] pair [lreverse $column_pairs] {
    lappend channel_banks [list $channel $pair]
  }
  set column_bottom $top
}

set desc_x [expr {$core_mid - $desc_width / 2}]
set desc_low [expr {$core_low + $south_strip}]
lassign [macros_named RM_IHPSG13_1P_256x48_c2_bm_bist {^u_queue_[ab]\.}] queue_a queue_b
if {$queue_b eq ""} {
  error "two descriptor macros expected"
}
place_at $queue_b $desc_x $desc_low MX
place_at $queue_a $desc_x [expr {$desc_low + $desc_height + $merger_gap}] R0

# Macros must stay inside the core, apart by their halos
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set outline [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  lassign $outline x1 y1 x2 y2
  if {$x1 < $core_low || $y1 < $core_low || $x2 > $core_high || $y2 > $core_high} {
    error "[$inst getName] leaves the core"
  }
  foreach {name other} $boxes {
    lassign $other u1 v1 u2 v2
    if {$x1 < $u2 + $macro_halo && $u1 < $x2 + $macro_halo && $y1 < $v2 + $macro_halo && $v1 < $y2 + $macro_halo} {
      error "[$inst getName] and $name are closer than their halos"
    }
  }
  lappend boxes [$inst getName] $outline
}

# ------------------------------------------------------------------
# Rows and blockages
# ------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages keep the placer from filling the channel mouths
set mouth 20.0
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  foreach {left right} [list $x1 [expr {$x1 + $mouth}] [expr {$x2 - $mouth}] $x2] {
    set blockage [odb::dbBlockage_create $block \
      [expr {round($left * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($right * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
  }
}

# Between its mouths, each channel takes cells at half the density. At the
# core fixed at RTL freeze, the placer had filled host A's lower channel
# with endpoint table logic and its clock gates' trees, and global route
# overflowed there after the clock tree and repair. The blockage runs from
# the lower bank's top edge to the upper bank's bottom edge, each edge
# rounded to 0.1 um. It is soft: the detailed placer takes a blockage
# that is not soft as a hard one, which had left the channels empty, with
# no room for the SRAM output registers beside their pins.
set channel_density 50.0
foreach channel_bank $channel_banks {
  lassign $channel_bank channel pair
  lassign $channel x1 y1 x2 y2
  lassign $pair upper lower
  set north [expr {[[[$block findInst $upper] getBBox] yMin] / double($dbu)}]
  set south [expr {[[[$block findInst $lower] getBBox] yMax] / double($dbu)}]
  set box {}
  foreach value [list [expr {$x1 + $mouth}] $south [expr {$x2 - $mouth}] $north] {
    lappend box [expr {int(round($value * 10) / 10.0 * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity $channel_density
  $blockage setSoft
}


write_db $build/2_1_floorplan.odb
