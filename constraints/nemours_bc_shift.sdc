#==============================================================================
# nemours_bc_shift.sdc: scan shift mode constraints
#==============================================================================

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------
set shift_period 10000.0

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup 300.0 [get_clocks clk]
set_clock_uncertainty -hold  8.0   [get_clocks clk]
set_clock_uncertainty -setup 300.0 [get_clocks pclk]
set_clock_uncertainty -hold  8.0   [get_clocks pclk]

#------------------------------------------------------------------------------
# Mode
#------------------------------------------------------------------------------
# Scan mode bypasses the reset synchronizers; scan_en stays free so that both data and shift paths are timed
set_case_analysis 1 [get_ports scan_mode]

#------------------------------------------------------------------------------
# Drivers, loads and derates
#------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# Core interfaces
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_input_delay  {*}$core_edge -max 4500.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0    $core_inputs
set_output_delay {*}$core_edge -max 4500.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0    $core_outputs

# APB slave
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_edge -max 4500.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0    $apb_inputs
set_output_delay {*}$apb_edge -max 4500.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0    $apb_outputs

# Scan: chains 0 to 14 on clk, chain 15 on pclk, scan_en into both domains
set core_scan_inputs  [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                  scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 4500.0 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0.0    $core_scan_inputs
set_output_delay {*}$core_edge -max 4500.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0    $core_scan_outputs
set_input_delay  {*}$apb_edge  -max 4500.0 -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_edge  -min 0.0    -add_delay [get_ports scan_en]
set_input_delay  {*}$apb_edge  -max 4500.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_edge  -min 0.0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge  -max 4500.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge  -min 0.0    [get_ports {scan_out[15]}]

#------------------------------------------------------------------------------
# Asynchronous resets
#------------------------------------------------------------------------------
# rst_n is asynchronous and reaches the flip-flops through the bypass: bound its wire to the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous and reaches the flip-flops through the bypass: bound its wire to the shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports presetn]
# presetn is asynchronous, so it has no hold check
set_false_path -hold -from [get_ports presetn]

#------------------------------------------------------------------------------
# Crossings between clk and pclk
#------------------------------------------------------------------------------
# The clocks stay asynchronous in shift; the bound is the shift period, which also covers scan_en's clk delay
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are asynchronous, so crossings have no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The clocks stay asynchronous in shift; the bound is the shift period, which also covers scan_en's pclk delay
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk and clk are asynchronous, so crossings have no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
