# The port budgets count from the mean clock arrival, which the constraints measure when they are
# read, so they are read after extraction.
set ::constraints_after_extraction 1
source flow/setup.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# constraints of one mode at one corner, as sign-off reads them
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(VIEWS)/$level.${mode}_$corner.sdc
