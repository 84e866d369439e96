# Rysy-PCE engine ports
# Budgets are counted from the mean clock arrival at the registers.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_ref [at_mean_arrival clk]
# Minimum delay of the clk inputs: 0 in sign-off. The layout constraints may
# ask for hold margin against an earlier edge (pce_top.flow.sdc).
set clk_input_min [expr {[info exists ::pce_input_hold_margin] ? -$::pce_input_hold_margin : 0}]
set ring_ref [at_mean_arrival ring_clk]

set host_in [get_ports {host_dsc_valid host_dsc_data[*] host_req_ready host_pgd_valid host_pgd_slot[*]
  host_pgd_data[*] host_pgd_last host_snp_valid host_snp_pfn[*] host_snp_gen[*] host_ret_ready}]
set host_out [get_ports {host_dsc_ready host_req_valid host_req_pfn[*] host_req_slot[*] host_pgd_ready[*]
  host_ret_valid host_ret_data[*]}]
set link_in [get_ports link_ready]
set link_out [get_ports {link_valid link_data[*] link_last link_bytes[*]}]
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set scan_in_clk [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_out_clk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first
# flop of their domain's synchronizer, so we bound each by a period of its
# own clock and drop hold.
set_max_delay $clk_period -from [get_ports rst_n]
set_max_delay $ring_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

if {$pce_mode eq "func"} {
  # host DMA ports
  set_input_delay {*}$clk_ref -max 400 $host_in
  set_input_delay {*}$clk_ref -min $clk_input_min $host_in
  set_output_delay {*}$clk_ref -max 400 $host_out
  set_output_delay {*}$clk_ref -min 0 $host_out

  # link
  set_input_delay {*}$clk_ref -max 450 $link_in
  set_input_delay {*}$clk_ref -min $clk_input_min $link_in
  set_output_delay {*}$clk_ref -max 450 $link_out
  set_output_delay {*}$clk_ref -min 0 $link_out

  # register ring
  set_input_delay {*}$ring_ref -max 2000 $ring_in
  set_input_delay {*}$ring_ref -min 0 $ring_in
  set_output_delay {*}$ring_ref -max 2000 $ring_out
  set_output_delay {*}$ring_ref -min 0 $ring_out

  # scan
  set_input_delay {*}$clk_ref -max 400 [get_ports scan_en]
  set_input_delay {*}$clk_ref -min $clk_input_min [get_ports scan_en]
  set_input_delay {*}$clk_ref -max 400 $scan_in_clk
  set_input_delay {*}$clk_ref -min $clk_input_min $scan_in_clk
  set_input_delay {*}$ring_ref -max 2000 [get_ports {scan_in[8]}]
  set_input_delay {*}$ring_ref -min 0 [get_ports {scan_in[8]}]
  set_output_delay {*}$clk_ref -max 400 $scan_out_clk
  set_output_delay {*}$clk_ref -min 0 $scan_out_clk
  set_output_delay {*}$ring_ref -max 2000 [get_ports {scan_out[8]}]
  set_output_delay {*}$ring_ref -min 0 [get_ports {scan_out[8]}]
  # Scan paths carry only shift data, which shift mode times at its own
  # period. The equivalence run proves each placed level equal to its RTL,
  # which has no scan path, with scan_en held at 0, so in func no functional
  # value starts or ends on them. The hold checks of the hops stay.
  set_false_path -to [get_ports {scan_out[*]}]
  set_false_path -setup -to [get_pins {u_slice*/scan_in[*]}]
  set_false_path -setup -through [get_pins {u_slice*/scan_out[*]}]
} else {
  # every port in shift
  set clk_inputs [concat $host_in $link_in [get_ports scan_en] $scan_in_clk]
  set clk_outputs [concat $host_out $link_out $scan_out_clk]
  set_input_delay {*}$clk_ref -max 4000 $clk_inputs
  set_input_delay {*}$clk_ref -min 0 $clk_inputs
  set_output_delay {*}$clk_ref -max 4000 $clk_outputs
  set_output_delay {*}$clk_ref -min 0 $clk_outputs
  set_input_delay {*}$ring_ref -max 4000 [concat $ring_in [get_ports {scan_in[8]}]]
  set_input_delay {*}$ring_ref -min 0 [concat $ring_in [get_ports {scan_in[8]}]]
  set_output_delay {*}$ring_ref -max 4000 [concat $ring_out [get_ports {scan_out[8]}]]
  set_output_delay {*}$ring_ref -min 0 [concat $ring_out [get_ports {scan_out[8]}]]
}
