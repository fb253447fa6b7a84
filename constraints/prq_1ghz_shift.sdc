# Jablonec-PRQ 1.0 GHz speed grade, scan shift mode (ps, fF)
# Written by scripts/constraints.py from constraints/shift.sdc.in; edit those, not this file.

# Clocks
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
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
# Shift holds scan_en and test_mode high, which opens the root clock gates and selects
# the scan inputs of every flop.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set port_delay [expr {0.40 * $shift_period}]
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30}
set reg_chains {31}

# core_clk: data links and scan chains 0 to 30
set core_inputs [get_ports {pr_valid pr_data[*] rp_ready fw_ready cq_valid cq_data[*]}]
lappend core_inputs {*}[get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_outputs [get_ports {pr_ready rp_valid rp_data[*] fw_valid fw_addr[*] fw_data[*] cq_ready}]
lappend core_outputs {*}[get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay {*}$core_outside -max $port_delay $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $port_delay $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# reg_clk: register port, event link and scan chain 31
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] evt_ready}]
lappend reg_inputs {*}[get_ports [lmap chain $reg_chains {string cat "scan_in\[" $chain "\]"}]]
set reg_outputs [get_ports {reg_ack reg_rdata[*] evt_valid evt_data[*]}]
lappend reg_outputs {*}[get_ports [lmap chain $reg_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay {*}$reg_outside -max $port_delay $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max $port_delay $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# Crossings between core_clk and reg_clk
# The tester runs the two clocks without a fixed phase. Chains stay inside one domain, and
# any functional crossing left in shift is bounded as in functional mode, without hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Asynchronous resets
# core_rst_n and reg_rst_n reach only the reset synchronizers, so their wire is bounded as in
# functional mode and removal is not checked.
set reset_inputs [get_ports {core_rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
