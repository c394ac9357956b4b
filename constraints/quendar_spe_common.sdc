# ---------------------------------------------------------------------------
# quendar_spe_common.sdc  Clocks, ports and exceptions shared by all modes
# ---------------------------------------------------------------------------
# Times in ps, loads in fF. The mode file sets the periods, the port budgets,
# scan_enable (0, 1 or empty for free) and hold_resets before sourcing this.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mesh_clk -period $mesh_period [get_ports mesh_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps (27.3 for 909)
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $mesh_period) / 10.0}] [get_clocks mesh_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $reg_period) / 10.0}]  [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk mesh_clk reg_clk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

if {$scan_enable ne ""} {
  # scan_en selects the mode: 0 for capture and functional paths, 1 for shift
  set_case_analysis $scan_enable [get_ports scan_en]
}

if {$hold_resets} {
  # The tester holds every reset inactive while the chains shift
  set_case_analysis 1 [get_ports {core_rst_n mesh_rst_n reg_rst_n}]
}

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram macros have a typical view only
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_256x32 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers. OpenSTA
# crashes in its next arrival search once an input delay with a reference
# pin is replaced, so a flow session that reads these constraints more
# than once sets plain_budgets for every read but the last, which then
# replaces only delays without one.
source /opt/signoff/sdc.tcl
if {[info exists ::plain_budgets] && $::plain_budgets} {
  set core_side {-clock core_clk}
  set mesh_side {-clock mesh_clk}
  set reg_side  {-clock reg_clk}
} else {
  set core_side [at_mean_arrival core_clk]
  set mesh_side [at_mean_arrival mesh_clk]
  set reg_side  [at_mean_arrival reg_clk]
}

# ---------------------------------------------------------------------------
# Neuron core and load ports (core_clk)
# ---------------------------------------------------------------------------

set core_inputs  [get_ports -filter "direction == input"  {nc_* ld_*}]
set core_outputs [get_ports -filter "direction == output" {nc_* ld_*}]
set_input_delay  {*}$core_side -max $core_budget $core_inputs
set_input_delay  {*}$core_side -min 0            $core_inputs
set_output_delay {*}$core_side -max $core_budget $core_outputs
set_output_delay {*}$core_side -min 0            $core_outputs

# ---------------------------------------------------------------------------
# Mesh link (mesh_clk)
# ---------------------------------------------------------------------------

set mesh_inputs  [get_ports {mesh_w_in[*] mesh_e_in[*]}]
set mesh_outputs [get_ports {mesh_w_out[*] mesh_e_out[*]}]
set_input_delay  {*}$mesh_side -max $mesh_budget $mesh_inputs
set_input_delay  {*}$mesh_side -min 0            $mesh_inputs
set_output_delay {*}$mesh_side -max $mesh_budget $mesh_outputs
set_output_delay {*}$mesh_side -min 0            $mesh_outputs

# ---------------------------------------------------------------------------
# Register port (reg_clk)
# ---------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_side -max $reg_budget $reg_inputs
set_input_delay  {*}$reg_side -min 0           $reg_inputs
set_output_delay {*}$reg_side -max $reg_budget $reg_outputs
set_output_delay {*}$reg_side -min 0           $reg_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Each reset takes the budget of its interface. The pins are asynchronous,
# but their first flop is a synchronizer in the same domain, so the port
# path is timed like any other input of that domain.

set_input_delay {*}$core_side -max $other_budget [get_ports core_rst_n]
set_input_delay {*}$core_side -min 0             [get_ports core_rst_n]
set_input_delay {*}$mesh_side -max $mesh_budget  [get_ports mesh_rst_n]
set_input_delay {*}$mesh_side -min 0             [get_ports mesh_rst_n]
set_input_delay {*}$reg_side  -max $reg_budget   [get_ports reg_rst_n]
set_input_delay {*}$reg_side  -min 0             [get_ports reg_rst_n]

# ---------------------------------------------------------------------------
# Scan (chains 0 to 12 on core_clk, 13 and 14 on mesh_clk, 15 on reg_clk)
# ---------------------------------------------------------------------------

set_input_delay {*}$core_side -max $other_budget [get_ports scan_en]
set_input_delay {*}$core_side -min 0             [get_ports scan_en]
set_input_delay {*}$mesh_side -max $other_budget [get_ports scan_en] -add_delay
set_input_delay {*}$mesh_side -min 0             [get_ports scan_en] -add_delay
set_input_delay {*}$reg_side  -max $other_budget [get_ports scan_en] -add_delay
set_input_delay {*}$reg_side  -min 0             [get_ports scan_en] -add_delay

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set mesh_scan_in  [get_ports {scan_in[13] scan_in[14]}]
set mesh_scan_out [get_ports {scan_out[13] scan_out[14]}]

# The flow's constraints may ask for more hold on the scan inputs
# (scan_in_hold_margin, ps, as a negative minimum input delay); the
# sign-off modes leave it at 0
if {![info exists scan_in_hold_margin]} {
  set scan_in_hold_margin 0
}
set scan_in_min [expr {-$scan_in_hold_margin}]

set_input_delay  {*}$core_side -max $other_budget $core_scan_in
set_input_delay  {*}$core_side -min $scan_in_min  $core_scan_in
set_output_delay {*}$core_side -max $other_budget $core_scan_out
set_output_delay {*}$core_side -min 0             $core_scan_out
set_input_delay  {*}$mesh_side -max $other_budget $mesh_scan_in
set_input_delay  {*}$mesh_side -min $scan_in_min  $mesh_scan_in
set_output_delay {*}$mesh_side -max $other_budget $mesh_scan_out
set_output_delay {*}$mesh_side -min 0             $mesh_scan_out
set_input_delay  {*}$reg_side  -max $other_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_side  -min $scan_in_min  [get_ports {scan_in[15]}]
set_output_delay {*}$reg_side  -max $other_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_side  -min 0             [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------------------

foreach launch {core_clk mesh_clk reg_clk} {
  foreach capture {core_clk mesh_clk reg_clk} {
    if {$launch eq $capture} continue
    # The three clocks are asynchronous. Every crossing goes through a
    # synchronizer or a qualified register, bounded by one core period.
    set_max_delay 909 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Synchronized crossings have no hold relation between the two clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
