# One histogram macro with its read enables on one net at a known duty, against p x E and p x p x E.
set out $::env(OUT)
set duty $::env(DUTY)
set period 6.6667
set read_pj 26.006

# NETLIST
# Every other pin is held at its tie value through a port of its own, so that it has a known duty.
proc bus {net width} { return "{[join [lrepeat $width $net] {, }]}" }
set netlist [open $out/macro_one.v w]
puts $netlist "module macro_one (clk, en, zero, one, addr, dout);
  input clk, en, zero, one;
  input \[7:0\] addr;
  output \[31:0\] dout;
  RM_IHPSG13_2P_256x32_c2_bm_bist u_ram (.A_CLK(clk), .A_MEN(en), .A_WEN(zero), .A_REN(en), .A_ADDR(addr),
    .A_DIN([bus zero 32]), .A_DLY(one), .A_DOUT(dout), .A_BM([bus one 32]), .A_BIST_CLK(zero), .A_BIST_EN(zero),
    .A_BIST_MEN(zero), .A_BIST_WEN(zero), .A_BIST_REN(zero), .A_BIST_ADDR([bus zero 8]), .A_BIST_DIN([bus zero 32]),
    .A_BIST_BM([bus zero 32]), .B_CLK(clk), .B_MEN(zero), .B_WEN(zero), .B_REN(zero), .B_ADDR([bus zero 8]),
    .B_DIN([bus zero 32]), .B_DLY(one), .B_BM([bus one 32]), .B_BIST_CLK(zero), .B_BIST_EN(zero),
    .B_BIST_MEN(zero), .B_BIST_WEN(zero), .B_BIST_REN(zero), .B_BIST_ADDR([bus zero 8]), .B_BIST_DIN([bus zero 32]),
    .B_BIST_BM([bus zero 32]));
endmodule"
close $netlist

# POWER
read_liberty $::env(MACRO_LIB)
read_verilog $out/macro_one.v
link_design macro_one
create_clock -name clk -period $period [get_ports clk]
set_power_activity -input_ports en -activity [expr {2 * $duty * (1 - $duty)}] -duty $duty
set_power_activity -input_ports {addr* zero} -activity 0 -duty 0
set_power_activity -input_ports one -activity 0 -duty 1
set power [sta::instance_power [get_cells u_ram] [sta::cmd_scene]]
set total_mw [expr {[lindex $power 3] * 1e3}]
set frequency_mhz [expr {1e3 / $period}]
set linear_mw [expr {$duty * $read_pj * $frequency_mhz * 1e-3}]
set squared_mw [expr {$duty * $duty * $read_pj * $frequency_mhz * 1e-3}]
puts [format "duty %.2f on A_MEN and A_REN: macro %.3f mW; p x E x f %.3f mW; p x p x E x f %.3f mW" \
    $duty $total_mw $linear_mw $squared_mw]
puts "WEIGHTING DONE"
