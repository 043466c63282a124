# ============================================================================
# shift.sdc: scan shift constraints of the 900 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]

# Scan shift is on, so every scan flop takes its scan input and every clock
# gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# core_clk ports, scan chains 0 to 10 among them
set core_inputs  [get_ports {fe*_valid fe*_thread* fe*_op* lsu*_req_ready lsu*_load_valid lsu*_load_tag* lsu*_load_data* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {fe*_credit* redirect* complete* lsu*_req_valid lsu*_req_kind lsu*_req_tag* lsu*_req_addr* lsu*_req_data* lsu*_load_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# hclk ports, scan chain 11 among them
set hclk_inputs  [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[11]}]
set hclk_outputs [get_ports {hreadyout hresp hrdata* status_irq scan_out[11]}]
set_input_delay  {*}$hclk_outside -max 5000 $hclk_inputs
set_input_delay  {*}$hclk_outside -min 0    $hclk_inputs
set_output_delay {*}$hclk_outside -max 5000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0    $hclk_outputs
