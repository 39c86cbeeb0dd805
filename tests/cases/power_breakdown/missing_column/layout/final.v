module boiro_tile (clk,
    in_data,
    scan_en,
    out_data);
 input clk;
 input in_data;
 input scan_en;
 output out_data;

 wire clknet_0_clk;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire _01_;
 wire _02_;
 wire \u_delay_line_0.entry_clock ;
 wire \u_delay_line_0._03_ ;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx2_ASAP7_75t_R input1 (.A(in_data),
    .Y(net1));
 BUFx2_ASAP7_75t_R hold2 (.A(net1),
    .Y(net2));
 ICGx1_ASAP7_75t_L \u_delay_line_0.g_entry[0].u_entry_gate.u_icg  (.ENA(_02_),
    .GCLK(\u_delay_line_0.entry_clock ),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 SDFHx1_ASAP7_75t_L \u_delay_line_0.g_entry[0].entry_word[0]$_DFF_P_  (.CLK(\u_delay_line_0.entry_clock ),
    .QN(_01_),
    .D(net2),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_delay_pointer.write_pointer[0]$_SDFF_PPN_  (.CLK(clknet_0_clk),
    .QN(_02_),
    .D(_02_),
    .SE(scan_en),
    .SI(_01_));
 INVx1_ASAP7_75t_R \u_delay_line_0._04_  (.A(_01_),
    .Y(\u_delay_line_0._03_ ));
 BUFx2_ASAP7_75t_R output3 (.A(\u_delay_line_0._03_ ),
    .Y(out_data));
endmodule
