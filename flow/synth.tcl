# ------------------------------------------------------------------
# synth.tcl    Synthesis of Naxos-UMB to the kit's cells
# ------------------------------------------------------------------

yosys -import
package require json
source flow/settings.tcl
file mkdir $build $reports

set design  [json::json2dict [read [open design.json]]]
set top     [dict get $design top]
set files   [dict get $design files]
set libs    [corner_libs slow]
set liberty [lindex $libs 0]

# ------------------------------------------------------------------
# Read
# ------------------------------------------------------------------

foreach lib $libs {
  read_liberty -lib $lib
}

set parameters {}
foreach define [dict get $design defines] {
  lappend parameters -D $define
}
if {[info exists ::env(EP_CONTEXTS)]} {
  lappend parameters -G EP_CONTEXTS=$::env(EP_CONTEXTS)
}
read_slang --ignore-assertions --top $top {*}$parameters {*}$files
hierarchy -check -top $top

# ------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------

# The steps of synth, changed for the RTL comparison, which pairs
# registers by name. State machines keep their encoding, register
# arrays are neither widened nor joined to their read registers, and
# opt runs with -keepdc, which keeps flops that only ever load a
# constant until the loop below.
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff -nowiden
opt_clean

opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -keepdc

# Identical cells are merged and constant flops removed here, one stage
# of a chain each round. A flop with an enable and no reset stays even
# if it only ever loads a constant (bit 13 of slot_threshold in
# usb_host), because until its first load it holds an unknown value,
# which the RTL comparison does not take for that constant.
while 1 {
  regexp {(\d+) objects} [tee -q -s result.string select -count t:*] -> before
  opt_merge
  opt_dff -nodffe -nosdff t:\$_*DFF* t:\$_DFFE_??_ %d
  opt_expr -keepdc
  opt_clean
  regexp {(\d+) objects} [tee -q -s result.string select -count t:*] -> after
  if {$after == $before} break
}
opt_clean -purge

# Registers keep the names of the nets they drive
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH*

# ------------------------------------------------------------------
# Mapping by unit
# ------------------------------------------------------------------
# The frontend flattens the design, so every cell is tagged with the
# unit of its source file, one module a file, and each unit is mapped
# on its own. Cells and flops can then be counted by unit.

set excluded {}
foreach cell $dont_use {
  lappend excluded -dont_use $cell
}

# Registers with a shared enable get one functional clock gate. Its
# test pin is tied low here and joined to the scan enable in the scan
# stage, so that gated registers shift too. The ULPI links are left
# ungated: their enables come from the ULPI input pads, whose round
# trip leaves no room for a gate's setup ahead of its subtree.
dffunmap -ce-only a:src=*/ulpi_link.sv:* a:src=*/pad_inout.sv:* a:src=*/pad_in.sv:*
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

dfflibmap -liberty $liberty {*}$excluded
opt

set groups [lmap file $files {file rootname [file tail $file]}]
foreach group $groups {
  setattr -set naxos_unit "\"$group\"" a:src=*/$group.sv:*
}

# Cells that passes made without a source, such as state machine
# decoders, join the unit of a neighbour.
for {set round 0} {$round < 12} {incr round} {
  foreach group $groups {
    setattr -set naxos_unit "\"$group\"" a:naxos_unit=$group %x2 a:naxos_unit %d
  }
}

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
set mapping [list -liberty $liberty {*}$excluded -D $synth_period_ps \
  -script flow/abc.script -constr $build/abc.constr]

foreach group [concat $groups top] {
  if {$group eq "top"} {
    abc {*}$mapping
  } else {
    abc {*}$mapping a:naxos_unit=$group
  }
  setattr -set naxos_unit "\"$group\"" t:sg13g2_* a:naxos_unit %d
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# ------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------

tee -q -o $reports/synth_check.txt check -assert

set areas {}
foreach lib $libs {
  lappend areas -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$areas

proc selected_area {selection} {
  global areas
  set stat [json::json2dict [tee -q -s result.string stat -json {*}$areas {*}$selection]]
  set area 0.0
  dict for {module values} [dict get $stat modules] {
    set area [expr {$area + [dict get $values area]}]
  }
  return $area
}

proc selected_count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> count
  return $count
}

set table [open $reports/synth_units.txt w]
puts $table [format "%-22s %9s %9s %12s" unit cells flops "area um2"]
set logic "t:sg13g2_* t:sg13g2_IOPad* %d"
foreach group [concat $groups top] {
  set cells [selected_count [list {*}$logic a:naxos_unit=$group %i]]
  if {!$cells} continue
  set flops [selected_count [list t:sg13g2_*df* a:naxos_unit=$group %i]]
  set area  [selected_area [list {*}$logic a:naxos_unit=$group %i]]
  puts $table [format "%-22s %9d %9d %12.0f" $group $cells $flops $area]
}
puts $table [format "%-22s %9d %9d %12.0f" total [selected_count $logic] \
  [selected_count t:sg13g2_*df*] [selected_area $logic]]
close $table

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
