# ----------------------------------------------------------------------------
# lauter_func.sdc
# Functional mode constraints, units ps and fF
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_period    888.8
set axil_period    1777.6

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

# axil_clk is clk divided by two outside the block, rising edges aligned.
# Its pin arrives 0 to 60 ps after clk, taken as source latency.
set_clock_latency -source -early 0  [get_clocks axil_clk]
set_clock_latency -source -late  60 [get_clocks axil_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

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

# ----------------------------------------------------------------------------
# clk: sample input, west edge
# ----------------------------------------------------------------------------

set sample_inputs [get_ports {s_axis_smp_tdata[*] s_axis_smp_tuser[*] s_axis_smp_tvalid s_axis_smp_tlast}]
set_input_delay  {*}$core -max 578 $sample_inputs
set_input_delay  {*}$core -min 0   $sample_inputs
set_output_delay {*}$core -max 578 [get_ports s_axis_smp_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_smp_tready]

# ----------------------------------------------------------------------------
# clk: partial-sum output, east edge
# ----------------------------------------------------------------------------

set sum_outputs [get_ports {m_axis_sum_tdata[*] m_axis_sum_tvalid m_axis_sum_tlast}]
set_output_delay {*}$core -max 356 $sum_outputs
set_output_delay {*}$core -min 0   $sum_outputs

# ----------------------------------------------------------------------------
# clk: tap stream, north edge
# ----------------------------------------------------------------------------

set tap_inputs [get_ports {s_axis_tap_tdata[*] s_axis_tap_tvalid s_axis_tap_tlast}]
set_input_delay  {*}$core -max 400 $tap_inputs
set_input_delay  {*}$core -min 0   $tap_inputs
set_output_delay {*}$core -max 400 [get_ports s_axis_tap_tready]
set_output_delay {*}$core -min 0   [get_ports s_axis_tap_tready]

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------

# Functional mode holds scan_en at 0. The scan enable tree is timed in the
# shift mode, where scan_en is free, at its 10 ns period.
set_case_analysis 0 [get_ports scan_en]

set scan_budget [expr {0.3 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0            $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0            [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# axil_clk: AXI4-Lite, north edge
# ----------------------------------------------------------------------------

set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_araddr[*] s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_awvalid s_axil_wvalid s_axil_bready s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                             s_axil_arready s_axil_rvalid s_axil_rresp[*] s_axil_rdata[*]}]
set_input_delay  {*}$axil -max 889 $axil_inputs
set_input_delay  {*}$axil -min 0   $axil_inputs
set_output_delay {*}$axil -max 889 $axil_outputs
set_output_delay {*}$axil -min 0   $axil_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and axil_rst_n are asynchronous and enter only their two-stage reset
# synchronizers. The input delay of 0 gives them a launch clock, and the max
# delay then bounds their arrival to one core period whatever the tree.
set_input_delay -clock clk      0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]

# The resets have no real launch edge, so their hold check means nothing.
# The synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
