# INPUT GUARD BAND
# Timed flat with the partitions (own check on the parasitics of SP9 and ST10), the hit
# inputs had about 21 ps less hold slack at FF than the top's own flow gives them. There the
# reference register's clock arrives 2.7 ps earlier and the ingress registers' clock 12.4 ps
# later, and 38 inputs missed by up to 8.6 ps. Hold is therefore repaired with the clk
# inputs' hold budget 30 ps tighter. A 50 ps band put hold buffers on the full-adder branches
# of the ingress and cost 3.6 ps of setup at SS.
set input_guard 30
set guarded_inputs [get_ports {hit*_valid hit*_data* warp*_ready scan_en test_mode scan_in* mbist_mode mbist_start}]
foreach {mode sdc} $modes {
  set_mode $mode
  set_input_delay -min -$input_guard {*}[at_mean_arrival clk] $guarded_inputs
}
set_mode [lindex $modes 0]
