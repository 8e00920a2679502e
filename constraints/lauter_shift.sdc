# ----------------------------------------------------------------------------
# lauter_shift.sdc
# Scan shift mode constraints, units ps and fF
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_period   10000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]

# The functional window of axil_clk against clk still holds in shift.
set_clock_latency -source -early 0  [get_clocks axil_clk]
set_clock_latency -source -late  60 [get_clocks axil_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free, so that its tree to the SE pins of the scan flops
# and clock gates is timed here against its input delay below. The SI and D
# paths are both timed as a result, the D paths at the shift period.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its delays get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]
set port_budget [expr {0.3 * $shift_period}]

# ----------------------------------------------------------------------------
# clk: every port but AXI4-Lite
# ----------------------------------------------------------------------------

set core_inputs [get_ports {rst_n scan_en scan_in[*]
                            s_axis_smp_tdata[*] s_axis_smp_tuser[*] s_axis_smp_tvalid s_axis_smp_tlast
                            s_axis_tap_tdata[*] s_axis_tap_tvalid s_axis_tap_tlast}]
set core_outputs [get_ports {scan_out[*] s_axis_smp_tready s_axis_tap_tready
                             m_axis_sum_tdata[*] m_axis_sum_tvalid m_axis_sum_tlast}]
set_input_delay  {*}$core -max $port_budget $core_inputs
set_input_delay  {*}$core -min 0            $core_inputs
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0            $core_outputs

# ----------------------------------------------------------------------------
# axil_clk: AXI4-Lite and its reset
# ----------------------------------------------------------------------------

set axil_inputs [get_ports {axil_rst_n s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rresp[*] s_axil_rdata[*]}]
set_input_delay  {*}$axil -max $port_budget $axil_inputs
set_input_delay  {*}$axil -min 0            $axil_inputs
set_output_delay {*}$axil -max $port_budget $axil_outputs
set_output_delay {*}$axil -min 0            $axil_outputs
