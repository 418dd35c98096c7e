# The clk period is the speed grade's, which make and every sign-off mode pass in CLK_PERIOD.
# A session without it gets 10.0 ns, the 100 MHz grade.
set clk_period [expr { [info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 10.0 }]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# test_mode low puts the reset synchronizers and clock gates in their functional paths
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# raw pixels
set raw_inputs [get_ports {s_raw_tvalid s_raw_tdata* s_raw_tuser s_raw_tlast}]
set_input_delay {*}$core_clock -max 4.0 $raw_inputs
set_input_delay {*}$core_clock -min 0.0 $raw_inputs
set_output_delay {*}$core_clock -max 4.0 [get_ports s_raw_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_raw_tready]

# frame-store dma: reference, state and shift
set dma_inputs [get_ports {s_ref_tvalid s_ref_tdata* s_ref_tuser s_ref_tlast m_state_tready}]
set dma_outputs [get_ports {s_ref_tready m_state_tvalid m_state_tdata* m_state_tuser m_state_tlast shift_x* shift_y* shift_valid}]
set_input_delay {*}$core_clock -max 5.5 $dma_inputs
set_input_delay {*}$core_clock -min 0.0 $dma_inputs
set_output_delay {*}$core_clock -max 5.5 $dma_outputs
set_output_delay {*}$core_clock -min 0.0 $dma_outputs

# filtered pixels
set filt_outputs [get_ports {m_filt_tvalid m_filt_tdata* m_filt_tuser m_filt_tlast}]
set_input_delay {*}$core_clock -max 4.5 [get_ports m_filt_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_filt_tready]
set_output_delay {*}$core_clock -max 4.5 $filt_outputs
set_output_delay {*}$core_clock -min 0.0 $filt_outputs

# apb
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# test ports, static in functional operation
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core_clock -max 2.0 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# resets
# Both resets assert asynchronously and release through two-flop synchronizers, so only a bound
# on their arrival at the first stages is timed; removal is left to the synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb handshake between pclk and clk
# The request and acknowledge toggles pass two-flop synchronizers, and the words behind them
# stay stable until the far side has taken them. Bound these paths to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge, read data and core reset state return the same way into pclk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
