create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan enable and scan mode are held low in functional operation
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] ibp_common.sdc]

# west: fetch in, redirect and fetch_ready out
set fetch_inputs [get_ports {fetch_valid fetch_start fetch_flush fetch_data[*] fetch_addr[*] fetch_hist[*]}]
set_input_delay {*}$outside_clk -max 690 $fetch_inputs
set_input_delay {*}$outside_clk -min 0 $fetch_inputs
set west_outputs [get_ports {fetch_ready redirect_valid redirect_addr[*]}]
set_output_delay {*}$outside_clk -max 625 $west_outputs
set_output_delay {*}$outside_clk -min 0 $west_outputs

# east: decode
set_input_delay {*}$outside_clk -max 690 [get_ports dec_ready]
set_input_delay {*}$outside_clk -min 0 [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_slot_valid[*] dec_slot[*] dec_addr[*] dec_tag[*] dec_kill dec_kill_tag[*] dec_kill_straddle}]
set_output_delay {*}$outside_clk -max 690 $dec_outputs
set_output_delay {*}$outside_clk -min 0 $dec_outputs

# north and south: fill bus
set fill_inputs [get_ports {fill_in_*}]
set_input_delay {*}$outside_clk -max 750 $fill_inputs
set_input_delay {*}$outside_clk -min 0 $fill_inputs
set fill_outputs [get_ports {fill_out_*}]
set_output_delay {*}$outside_clk -max 750 $fill_outputs
set_output_delay {*}$outside_clk -min 0 $fill_outputs

# south: apb on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside_pclk -max 6000 $apb_inputs
set_input_delay {*}$outside_pclk -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside_pclk -max 6000 $apb_outputs
set_output_delay {*}$outside_pclk -min 0 $apb_outputs

# scan ports carry no data in func; chains 0 to 14 are held to half a core cycle each way so that every chain end stays timed
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside_clk -max 625 $clk_scan_in
set_input_delay {*}$outside_clk -min 0 $clk_scan_in
set_output_delay {*}$outside_clk -max 625 $clk_scan_out
set_output_delay {*}$outside_clk -min 0 $clk_scan_out

# chain 15 is the pclk chain
set_input_delay {*}$outside_pclk -max 625 [get_ports {scan_in[15]}]
set_input_delay {*}$outside_pclk -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside_pclk -max 625 [get_ports {scan_out[15]}]
set_output_delay {*}$outside_pclk -min 0 [get_ports {scan_out[15]}]
