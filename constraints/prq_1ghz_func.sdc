# Jablonec-PRQ 1.0 GHz speed grade, functional mode (ps, fF)
# Written by scripts/constraints.py from constraints/func.sdc.in; edit those, not this file.

# Clocks
set core_period 1000
set reg_period 5000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Clock edges are held to 60 ps at every corner, derived again for 1.000 ns (Jablonec-PRQ
# specification, Speed grade). A slow edge costs absolute time, about 5 ps of a register-to-
# register path at SS for every 40 ps of clock slew and a skew term near 6 ps that differs
# between corners. Neither grows as the period shrinks, and hold keeps its 8 ps, so the limit
# that holds that term at 1.111 ns holds it at 1.000 ns. The tree is built to an aim below the
# limit (Jablonec-PRQ floorplan, Clock tree aim).
set_max_transition -clock_path 60 [get_clocks {core_clk reg_clk}]

# Test controls
# scan_en and test_mode are tied low in functional use. Shift is timed in its own mode,
# where both are held at 1, so neither pin keeps one value in every mode.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take twice the cells' derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30}
set reg_chains {31}

# core_clk: page requests and root-port responses (west)
set west_inputs [get_ports {pr_valid pr_data[*] rp_ready}]
set west_outputs [get_ports {pr_ready rp_valid rp_data[*]}]
set_input_delay {*}$core_outside -max 450 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 450 $west_outputs
set_output_delay {*}$core_outside -min 0 $west_outputs

# core_clk: fabric writes (east)
set fabric_inputs [get_ports fw_ready]
set fabric_outputs [get_ports {fw_valid fw_addr[*] fw_data[*]}]
set_input_delay {*}$core_outside -max 600 $fabric_inputs
set_input_delay {*}$core_outside -min 0 $fabric_inputs
set_output_delay {*}$core_outside -max 600 $fabric_outputs
set_output_delay {*}$core_outside -min 0 $fabric_outputs

# core_clk: guest responses from the command queue (east)
set queue_inputs [get_ports {cq_valid cq_data[*]}]
set queue_outputs [get_ports cq_ready]
set_input_delay {*}$core_outside -max 500 $queue_inputs
set_input_delay {*}$core_outside -min 0 $queue_inputs
set_output_delay {*}$core_outside -max 500 $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# core_clk: scan chains 0 to 30
set core_scan_inputs [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# reg_clk: register port and event link (north)
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] evt_ready}]
set register_outputs [get_ports {reg_ack reg_rdata[*] evt_valid evt_data[*]}]
set_input_delay {*}$reg_outside -max 2000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# reg_clk: scan chain 31
set reg_scan_inputs [get_ports [lmap chain $reg_chains {string cat "scan_in\[" $chain "\]"}]]
set reg_scan_outputs [get_ports [lmap chain $reg_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] $reg_scan_inputs
set_input_delay {*}$reg_outside -min 0 $reg_scan_inputs
set_output_delay {*}$reg_outside -max [expr {0.40 * $reg_period}] $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0 $reg_scan_outputs

# Crossings between core_clk and reg_clk
# The clocks are asynchronous and every crossing passes a synchronizer, a held word behind
# a synchronized toggle or the Gray-coded event FIFO. The path is bounded to one core_clk
# period so that a word settles before the toggle that releases it, and hold does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Asynchronous resets
# core_rst_n and reg_rst_n assert asynchronously and reach only the reset synchronizers of
# both domains, which release them on a clock edge. The wire is bounded to one core_clk
# period, and removal is not checked because the synchronizers take care of deassertion.
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
