# Prints the mean clock arrival of clk and clk_half at the registers with one
# corner loaded, as sign-off times them. post_cts.tcl runs it once for each
# corner, with CORNERS naming that corner alone, on a database that it has just
# written, and reads the line that starts with TRUE_MEANS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TRUE_MEANS_ODB)] 3_place.sdc
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
estimate_parasitics -placement
puts "TRUE_MEANS $::env(CORNERS) [mean_clock_arrival clk] [mean_clock_arrival clk_half]"
