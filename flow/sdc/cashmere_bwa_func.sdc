# ============================================================================
# cashmere_bwa_func.sdc : functional mode, core_clk and ring_clk timed
# ============================================================================

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ---------------------------------------------------------------- clocks

create_clock -name core_clk -period 1176  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name test_clk -period 10000 [get_ports test_clk]

set_clock_uncertainty -setup 35  [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks {ring_clk test_clk}]
set_clock_uncertainty -hold  8   [all_clocks]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------- mode

# The clock muxes pass core_clk and ring_clk, and the scan flops load D.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(BWA_IN_FLOW)]} {
  # Scan shift is off in this mode. The flow leaves scan_en free instead, so
  # that its net of several thousand loads is buffered like any other.
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- drive, load and derates

# The hand-off timing views are written without the driving cell: the
# timing model would count it into every arc from the clock port, and the
# integrating level applies its own drivers (flow.mk, views).
if {![info exists ::env(BWA_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they carry twice the derate.
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- core_clk, line and reverse overhead

set line_inputs  [get_ports {line_valid line_start line_data[*] rovh_ready}]
set line_outputs [get_ports {line_ready rovh_valid rovh_data[*]}]

set_input_delay  {*}$core_outside -max 530 $line_inputs
set_input_delay  {*}$core_outside -min 0   $line_inputs
set_output_delay {*}$core_outside -max 530 $line_outputs
set_output_delay {*}$core_outside -min 0   $line_outputs

# ---------------------------------------------------------------- core_clk, client

set client_outputs [get_ports {client_valid client_service[*] client_data[*]}]

set_output_delay {*}$core_outside -max 470 $client_outputs
set_output_delay {*}$core_outside -min 0   $client_outputs

# ---------------------------------------------------------------- ring_clk, control ring

set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out[*]}]

# ---------------------------------------------------------------- test_clk, scan

# scan_en holds every scan flop on D, so scan_in only reaches the first SI of
# each chain, across from test_clk. It is bounded like an asynchronous input.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The flops ignore SI in this mode.
set_false_path -hold -from [get_ports {scan_in[*]}]

# ---------------------------------------------------------------- crossings into the core domain

# Every crossing is bounded by one period of the receiving domain and has no
# hold check. The same bounds stand in shift, where test_clk clocks both
# domains and the synchronizer flops are not scanned.
set core_syncs [get_pins {u_core_rst_sync.sync_stage1*/D
                          u_cdc_bridge.u_ring_reset_sync.sync_stage1*/D
                          u_cdc_bridge.u_request_sync.sync_stage1*/D}]

# core_rst_n, ring_rst_n and the request level enter core synchronizers.
set_max_delay 1176 -ignore_clock_latency -to $core_syncs
# The synchronizers take any hold violation as metastability.
set_false_path -hold -to $core_syncs

if {![info exists ::env(BWA_IN_FLOW)]} {
  set request_held    [get_cells u_cdc_bridge.ring_held_*]
  set request_capture [get_cells {u_cdc_bridge.core_req_write* u_cdc_bridge.core_req_addr* u_cdc_bridge.core_req_wdata*}]
  # The held request is stable while the synchronized request level is high.
  set_max_delay 1176 -ignore_clock_latency -from $request_held -to $request_capture
  # Held data has no hold hazard.
  set_false_path -hold -from $request_held -to $request_capture
} else {
  # The flow swaps the held and capture flops for scan flops after reading
  # this file, which strips their pins from any exception. Here every path
  # from ring_clk to core_clk is a crossing, so the clocks carry the bound.
  set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Same paths, no hold check.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}

# ---------------------------------------------------------------- crossings into the ring domain

set ring_syncs [get_pins {u_ring_rst_sync.sync_stage1*/D
                          u_cdc_bridge.u_ack_sync.sync_stage1*/D
                          u_cdc_bridge.u_ready_sync.sync_stage1*/D
                          u_cdc_bridge.u_core_reset_sync.sync_stage1*/D}]

# ring_rst_n and the acknowledge, ready and reset levels enter ring synchronizers.
set_max_delay 10000 -ignore_clock_latency -to $ring_syncs
# The synchronizers take any hold violation as metastability.
set_false_path -hold -to $ring_syncs

if {![info exists ::env(BWA_IN_FLOW)]} {
  set response_held    [get_cells u_cdc_bridge.core_held_*]
  set response_capture [get_cells {u_cdc_bridge.ring_rsp_status* u_cdc_bridge.ring_rsp_rdata*}]
  # The held response is stable while the synchronized acknowledge is high.
  set_max_delay 10000 -ignore_clock_latency -from $response_held -to $response_capture
  # Held data has no hold hazard.
  set_false_path -hold -from $response_held -to $response_capture
} else {
  # Every path from core_clk to ring_clk is a crossing, as above.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Same paths, no hold check.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
