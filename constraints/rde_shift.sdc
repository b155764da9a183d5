# Atikokan-RDE scan shift, in ps and fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# Registers shift through their scan inputs. The value is held on their own SE pins, because the
# port also drives the test enable of every clock gate, and OpenSTA passes no rising edge through a
# gate whose test enable is held at 1. The gates' test enable stays free, so that the clock reaches
# every register.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
# Test mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chains. Chain 0 holds the pclk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[0]}]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core -max 5000 [get_ports $core_scan_in]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core -max 5000 [get_ports $core_scan_out]

# Data ports on clk
set_input_delay {*}$core -min 0 [get_ports {fd_valid fd_data[*] fd_slot[*] fd_offset[*] tl_ready lf_valid lf_slot[*] lf_index[*] lf_data[*] cr_ready}]
set_input_delay {*}$core -max 5000 [get_ports {fd_valid fd_data[*] fd_slot[*] fd_offset[*] tl_ready lf_valid lf_slot[*] lf_index[*] lf_data[*] cr_ready}]
set_output_delay {*}$core -min 0 [get_ports {fd_ready tl_valid tl_data[*] tl_strb[*] tl_hdr[*] tl_sop tl_eop lf_ready cr_valid cr_slot[*] cr_status[*] cr_bytes[*]}]
set_output_delay {*}$core -max 5000 [get_ports {fd_ready tl_valid tl_data[*] tl_strb[*] tl_hdr[*] tl_sop tl_eop lf_ready cr_valid cr_slot[*] cr_status[*] cr_bytes[*]}]

# APB, south
set_input_delay {*}$apb -min 0 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$apb -max 5000 [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_output_delay {*}$apb -min 0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -max 5000 [get_ports {prdata[*] pready pslverr}]

# Resets, asserted asynchronously
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# The reset pins are asynchronous. In test mode each drives the synchronous resets of its domain directly, and one core cycle bounds that tree as in functional use.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A reset pin has no clock, so it has no hold relation to the registers that it resets
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan enable
# The port is static through the shift, and with the registers' SE pins held it reaches only the
# clock gates' test enable. It counts from the clock source, not from the mean register arrival,
# because the bound below ignores clock latency, as in the flow's own constraints.
set_input_delay -clock clk 0 [get_ports scan_enable]
# One core cycle bounds its tree, as in the flow's own constraints
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_enable]
# A static control has no hold relation to the clock gates that it holds open
set_false_path -hold -from [get_ports scan_enable]

# APB crossing
# The request level and the address and data that it holds pass from pclk to clk through two-flop synchronizers.
# One core cycle bounds every such path, so the held data settle before the synchronized request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are unrelated, so the pclk to clk crossing has no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge level and the read data that it holds pass back from clk to pclk in the same way, under the same bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk and pclk are unrelated, so the clk to pclk crossing has no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
