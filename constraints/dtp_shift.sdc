# test clock on all three clock ports
create_clock -name ck_test -period 40.0 [get_ports {ck_data ck_servo pclk}]
set_clock_uncertainty -setup 1.2 [get_clocks ck_test]
set_clock_uncertainty -hold 0.05 [get_clocks ck_test]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# test mode on
set_case_analysis 1 [get_ports test_mode]

# scan shift on
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {ck_data ck_servo pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# tester ports, por_n included
set outside [at_mean_arrival ck_test]
set quarter [expr {0.25 * 40.0}]
set_input_delay {*}$outside -max $quarter [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $quarter [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
