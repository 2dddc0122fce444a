# ------------------------------------------------------------------
# decap_trial.tcl    Decap cells in the free sites of a routed layout
# ------------------------------------------------------------------

source flow/backend.tcl
set_thread_count $threads
read_views slow $::env(DECAP_DB)

set out          $::env(DECAP_OUT)
set decap_cells  {sg13g2_decap_8 sg13g2_decap_4}

# Fill out, decaps in

remove_fillers

# The placer fills each gap from the widest master down and stops on a
# gap that the list cannot fill exactly, so decaps alone fail on gaps
# such as 12 sites (7 + 4 + 1). Fill_2 and fill_1 close every gap
# behind the decaps, and fill_4 and fill_8 stay out so that no fill
# cell takes a site that a decap could have.
filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
global_connect
check_placement

# Cell counts

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in [concat $decap_cells $fill_cells]} {
    dict incr counts $master
  }
}
foreach master [concat $decap_cells $fill_cells] {
  puts [format "%-16s %7d" $master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]]
}

write_def $out/decap.def
