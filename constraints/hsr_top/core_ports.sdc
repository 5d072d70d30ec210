# HIT PORTS
set_input_delay {*}$clk_outside -max 450 [get_ports {hit*_valid hit*_data*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {hit*_valid hit*_data*}]
set_output_delay {*}$clk_outside -max 450 [get_ports hit*_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports hit*_ready]

# WARP PORTS
set_input_delay {*}$clk_outside -max 500 [get_ports warp*_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports warp*_ready]
set_output_delay {*}$clk_outside -max 500 [get_ports {warp*_valid warp*_data* warp*_key* warp*_mask* warp*_last}]
set_output_delay {*}$clk_outside -min 0 [get_ports {warp*_valid warp*_data* warp*_key* warp*_mask* warp*_last}]

# TEST AND BIST PORTS
set_input_delay {*}$clk_outside -max 450 [get_ports {scan_en test_mode scan_in* mbist_mode mbist_start}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode scan_in* mbist_mode mbist_start}]
set_output_delay {*}$clk_outside -max 500 [get_ports {scan_out* mbist_done mbist_fail}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out* mbist_done mbist_fail}]
