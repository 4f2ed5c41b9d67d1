source /opt/signoff/sdc.tcl

# clk's period in ps is the part's: 941 for the block in either outline, 888 for the speed grade
# (specification, section Speed grade). The make file and each sign-off configuration set it; the
# crossings between clk and hclk are bounded to that period too.
if {![info exists ::env(TARAWA_CLK_PERIOD_PS)]} {
  error "TARAWA_CLK_PERIOD_PS, clk's period in ps, is not set"
}
set clk_period $::env(TARAWA_CLK_PERIOD_PS)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have only a typical view, so their own delays carry a wider derate
set sram_cells [get_lib_cells -of_objects [get_cells -hierarchical -filter "is_memory"]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test_mode holds the internal clk reset inactive. scan_en is left free, so that its tree to the
# scan enable of every chained flip-flop and the test enable of every clock gate is timed at the
# shift clock, with the port budget below, for its fall into capture and its rise back into shift.
# The functional paths that this opens in shift are timed at the same 10 ns.
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# clk-domain ports and chains
set clk_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid m_axis_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tvalid s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# hclk-domain ports and chain
set hclk_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[8]}]
set hclk_outputs [get_ports {hrdata* hreadyout hresp scan_out[8]}]
set hclk_outside [at_mean_arrival hclk]
set_input_delay {*}$hclk_outside -max 3000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 3000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# rst_n is asynchronous and is sampled as data by a two-stage synchronizer, so only its path to the
# first stage is bounded. The zero input delay gives that bound a start point.
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_max_delay 3000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

set clk_registers [all_registers -clock clk]
set hclk_registers [all_registers -clock hclk]

# The chains never cross between the clocks. The functional crossings keep the max bound of the
# func mode, set between the two clocks' registers, so that scan_en, whose budget counts from clk,
# is timed into the hclk chain's scan enables and clock gates at the shift period. Both clocks come
# in phase from the shift clock, so a capture cycle that pulses both launches and captures on one
# edge, and the crossings' hold is timed like that of any other path.
set_max_delay $clk_period -ignore_clock_latency -from $clk_registers -to $hclk_registers
set_max_delay $clk_period -ignore_clock_latency -from $hclk_registers -to $clk_registers
