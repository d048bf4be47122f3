# ----------------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints of geneve_decap
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clock ports carry the 100 MHz tester clock in phase
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# SRAM views exist for the typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is on, so every scan flop takes its scan input and every clock
# gate is held open by its test enable
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

# Scan chains
set_input_delay  {*}$core_outside -max 3000 [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$core_outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0    [get_ports scan_out*]

# The tester drives and strobes the functional ports on the same shift clock,
# with the same budget as the chains
set stream_in  [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid m_axis_tready m_desc_ready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid m_desc_data* m_desc_valid}]
set_input_delay  {*}$core_outside -max 3000 $stream_in
set_input_delay  {*}$core_outside -min 0    $stream_in
set_output_delay {*}$core_outside -max 3000 $stream_out
set_output_delay {*}$core_outside -min 0    $stream_out

set control_in  [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                            s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay  {*}$cfg_outside -max 3000 $control_in
set_input_delay  {*}$cfg_outside -min 0    $control_in
set_output_delay {*}$cfg_outside -max 3000 $control_out
set_output_delay {*}$cfg_outside -min 0    $control_out

# ============================================================================
# Resets
# ============================================================================

# Each reset pin is asynchronous and enters a three-flop synchronizer on its own
# clock. Its wire to the first stage keeps the functional bound rather than being
# cut, so that the shift mode asks no less of it.
set_max_delay 833.3 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# An asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
