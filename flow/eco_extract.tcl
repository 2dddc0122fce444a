# ------------------------------------------------------------------
# eco_extract.tcl    Parasitics of the routed layout for the ECO stages
# ------------------------------------------------------------------
# The kit's OpenRCX rules, with the resistance per cut that sign-off's
# extraction sets. The rules are nominal: the slow corner reads the
# capacitance times 1.12 and the fast corner times 0.88, as sign-off
# does, by the unit line of a copy of the parasitics file. Each copy
# is read by the hold ECO session of its corner.
#
# The database is the routed layout, or the one that INPUT names; the
# files are PREFIX.spef and PREFIX_CORNER.spef, PREFIX being
# build/flow/5_3_route unless given. The second setup round reads the
# ECO's routed layout so.

source flow/backend.tcl
set_thread_count $threads
set input  [expr {[info exists ::env(INPUT)]  ? $::env(INPUT)  : "$build/5_2_route.odb"}]
set prefix [expr {[info exists ::env(PREFIX)] ? $::env(PREFIX) : "$build/5_3_route"}]
read_views slow $input

set tech  [ord::get_db_tech]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_ohms  {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set cap_units {slow 1.12 typ 1.0 fast 0.88}

dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set nominal $prefix.spef
write_spef $nominal

set file [open $nominal]
set text [read $file]
close $file
dict for {corner unit} $cap_units {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
    error "eco_extract: no '*C_UNIT 1 PF' line in $nominal"
  }
  set file [open ${prefix}_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}
