# ============================================================================
# func.sdc: functional constraints the 850 MHz layouts are built with
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]

# Scan shift is off, so every scan flop takes its functional input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# decoded ops and credits
set fe_inputs  [get_ports {fe*_valid fe*_thread* fe*_op*}]
set fe_outputs [get_ports {fe*_credit*}]
set_input_delay  {*}$core_outside -max 470 $fe_inputs
set_input_delay  {*}$core_outside -min 0   $fe_inputs
set_output_delay {*}$core_outside -max 590 $fe_outputs
set_output_delay {*}$core_outside -min 0   $fe_outputs

# redirect and completion
set result_outputs [get_ports {redirect* complete*}]
set_output_delay {*}$core_outside -max 590 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs

# load-store requests and load returns
set lsu_inputs  [get_ports {lsu*_req_ready lsu*_load_valid lsu*_load_tag* lsu*_load_data*}]
set lsu_outputs [get_ports {lsu*_req_valid lsu*_req_kind lsu*_req_tag* lsu*_req_addr* lsu*_req_data* lsu*_load_ready}]
set_input_delay  {*}$core_outside -max 530 $lsu_inputs
set_input_delay  {*}$core_outside -min 0   $lsu_inputs
set_output_delay {*}$core_outside -max 530 $lsu_outputs
set_output_delay {*}$core_outside -min 0   $lsu_outputs

# AHB-Lite slave and status, half the hclk period
set ahb_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata* status_irq}]
set_input_delay  {*}$hclk_outside -max 1250 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 1250 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# scan ports, chain 11 holds the hclk registers
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set hclk_scan_inputs  [get_ports {scan_in[11]}]
set hclk_scan_outputs [get_ports {scan_out[11]}]
set_input_delay  {*}$core_outside -max 470 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0   $core_scan_inputs
set_output_delay {*}$core_outside -max 590 $core_scan_outputs
set_output_delay {*}$core_outside -min 0   $core_scan_outputs
set_input_delay  {*}$hclk_outside -max 470 $hclk_scan_inputs
set_input_delay  {*}$hclk_outside -min 0   $hclk_scan_inputs
set_output_delay {*}$hclk_outside -max 590 $hclk_scan_outputs
set_output_delay {*}$hclk_outside -min 0   $hclk_scan_outputs
