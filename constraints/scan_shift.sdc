# Both clocks come from one tester edge in shift, so clk and pclk are timed together and the
# lockup latch between their chain segments gets setup and hold checks.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode high opens every clock gate and passes the reset pins around their synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan chains
set_input_delay {*}$core_clock -max 10.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# streams and shift
set stream_inputs [get_ports {s_raw_tvalid s_raw_tdata* s_raw_tuser s_raw_tlast s_ref_tvalid s_ref_tdata* s_ref_tuser s_ref_tlast m_state_tready m_filt_tready}]
set stream_outputs [get_ports {s_raw_tready s_ref_tready m_state_tvalid m_state_tdata* m_state_tuser m_state_tlast m_filt_tvalid m_filt_tdata* m_filt_tuser m_filt_tlast shift_x* shift_y* shift_valid}]
set_input_delay {*}$core_clock -max 10.0 $stream_inputs
set_input_delay {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 10.0 $stream_outputs
set_output_delay {*}$core_clock -min 0.0 $stream_outputs

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# resets
# The bound is the speed grade's clk period, as in func, because no mode may bound a path
# longer than that. A session without CLK_PERIOD gets 10.0 ns, the 100 MHz grade.
set clk_period [expr { [info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 10.0 }]
# In test mode both reset pins reach the flops directly. The tester holds them deasserted
# through the shift and changes them only between patterns, so their arrival is bounded
# and removal is not timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# functional crossings
# Shift holds scan_en high, so no flop captures its D pin, and the crossings between clk and pclk that
# end on one are left out of hold as they are in func. Scan inputs and the lockup latch keep their checks.
set_false_path -hold -from [get_clocks clk] \
  -to [get_pins -of_objects [all_registers -clock pclk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks pclk] \
  -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
