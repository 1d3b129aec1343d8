# Top constraints with their reference pins resolved, for flat timing

set corner $::env(CORNER)
set modes $::env(MODES)
set out_dir $::env(REPORT_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

source flow/hist_top.tcl

foreach lib [set ${corner}_lib_files] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design hist_top

foreach mode $modes {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_lib_files]
}
read_spef $::env(TOP_SPEF)

# The port budgets count from the register nearest the mean clock arrival.
# Read here, with the partitions as views, that mean covers the top's own
# registers as at sign-off. Read in the flat netlist it would also count the
# partitions' registers and pick another reference.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  read_sdc -mode $mode constraints/hist_top_$mode.sdc
  set_propagated_clock [all_clocks]
}

foreach mode $modes {
  set_mode $mode
  write_sdc -no_timestamp $out_dir/hist_top_${mode}_$corner.sdc
}
