create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan enable and scan mode are held high while the chains shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] ibp_common.sdc]

# every port gets half the 10 ns shift cycle each way, on the clock of its side; chain 15 and APB are on pclk
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set clk_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk pclk rst_n presetn scan_en scan_mode} && [lsearch $pclk_inputs $port] < 0} {
    lappend clk_inputs $port
  }
}
set clk_outputs {}
foreach port [all_outputs] {
  if {[lsearch $pclk_outputs $port] < 0} {
    lappend clk_outputs $port
  }
}
set_input_delay {*}$outside_clk -max 5000 $clk_inputs
set_input_delay {*}$outside_clk -min 0 $clk_inputs
set_output_delay {*}$outside_clk -max 5000 $clk_outputs
set_output_delay {*}$outside_clk -min 0 $clk_outputs
set_input_delay {*}$outside_pclk -max 5000 $pclk_inputs
set_input_delay {*}$outside_pclk -min 0 $pclk_inputs
set_output_delay {*}$outside_pclk -max 5000 $pclk_outputs
set_output_delay {*}$outside_pclk -min 0 $pclk_outputs
