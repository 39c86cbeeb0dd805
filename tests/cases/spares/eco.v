module spare_case (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clknet_0_clk;
 wire clknet_leaf_0_clk;
 wire gated_clk;
 wire n_eco;
 wire n_enable;
 wire n_gated_q;
 wire n_logic;
 wire n_reg_q;
 wire net1;
 wire spare_0_dff_0_scan_q;
 wire spare_0_dff_1_scan_q;
 wire spare_0_nor_1_y;
 wire spare_0_tie_lo;
 wire spare_1_dff_0_scan_q;
 wire spare_1_dff_1_scan_q;
 wire spare_1_tie_lo;

 SDFHx1_ASAP7_75t_L spare_0_dff_0 (.CLK(clknet_leaf_0_clk),
    .D(spare_0_tie_lo),
    .SE(net1),
    .SI(n_gated_q),
    .QN(spare_0_dff_0_scan_q));
 NAND2x1_ASAP7_75t_L spare_0_nand_0 (.A(spare_0_tie_lo),
    .B(spare_0_tie_lo));
 NOR2x1_ASAP7_75t_L spare_0_nor_0 (.A(spare_0_tie_lo),
    .B(spare_0_tie_lo));
 INVx1_ASAP7_75t_L spare_0_inv_0 (.A(spare_0_tie_lo));
 AND2x2_ASAP7_75t_L spare_0_and (.A(spare_0_tie_lo),
    .B(spare_0_tie_lo));
 BUFx4_ASAP7_75t_L spare_0_buf_0 (.A(spare_0_tie_lo));
 SDFHx1_ASAP7_75t_L spare_0_dff_1 (.CLK(clknet_leaf_0_clk),
    .D(spare_0_tie_lo),
    .SE(net1),
    .SI(spare_0_dff_0_scan_q),
    .QN(spare_0_dff_1_scan_q));
 NAND2x1_ASAP7_75t_L spare_0_nand_1 (.A(spare_0_tie_lo),
    .B(spare_0_tie_lo));
 NOR2x1_ASAP7_75t_L spare_0_nor_1 (.A(spare_0_tie_lo),
    .B(spare_0_tie_lo),
    .Y(spare_0_nor_1_y));
 INVx1_ASAP7_75t_L spare_0_inv_1 (.A(spare_0_tie_lo));
 OR2x2_ASAP7_75t_L spare_0_or (.A(spare_0_tie_lo),
    .B(spare_0_tie_lo));
 BUFx4_ASAP7_75t_L spare_0_buf_1 (.A(spare_0_tie_lo));
 XOR2x1_ASAP7_75t_L spare_0_xor (.A(spare_0_tie_lo),
    .B(spare_0_tie_lo));
 AOI22x1_ASAP7_75t_L spare_0_aoi (.A1(spare_0_tie_lo),
    .A2(spare_0_tie_lo),
    .B1(spare_0_tie_lo),
    .B2(spare_0_tie_lo));
 OAI22x1_ASAP7_75t_L spare_0_oai (.A1(spare_0_tie_lo),
    .A2(spare_0_tie_lo),
    .B1(spare_0_tie_lo),
    .B2(spare_0_tie_lo));
 TIELOx1_ASAP7_75t_L spare_0_tie (.L(spare_0_tie_lo));
 SDFHx1_ASAP7_75t_L spare_1_dff_0 (.CLK(clknet_leaf_0_clk),
    .D(spare_1_tie_lo),
    .SE(net1),
    .SI(spare_0_dff_1_scan_q),
    .QN(spare_1_dff_0_scan_q));
 NAND2x1_ASAP7_75t_L spare_1_nand_0 (.A(n_gated_q),
    .B(n_reg_q),
    .Y(n_eco));
 NOR2x1_ASAP7_75t_L spare_1_nor_0 (.A(spare_1_tie_lo),
    .B(spare_1_tie_lo));
 INVx1_ASAP7_75t_L spare_1_inv_0 (.A(spare_1_tie_lo));
 AND2x2_ASAP7_75t_L spare_1_and (.A(spare_1_tie_lo),
    .B(spare_1_tie_lo));
 BUFx4_ASAP7_75t_L spare_1_buf_0 (.A(spare_1_tie_lo));
 SDFHx1_ASAP7_75t_L spare_1_dff_1 (.CLK(clknet_leaf_0_clk),
    .D(spare_1_tie_lo),
    .SE(net1),
    .SI(spare_1_dff_0_scan_q),
    .QN(spare_1_dff_1_scan_q));
 NAND2x1_ASAP7_75t_L spare_1_nand_1 (.A(spare_1_tie_lo),
    .B(spare_1_tie_lo));
 NOR2x1_ASAP7_75t_L spare_1_nor_1 (.A(spare_1_tie_lo),
    .B(spare_1_tie_lo));
 INVx1_ASAP7_75t_L spare_1_inv_1 (.A(spare_1_tie_lo));
 OR2x2_ASAP7_75t_L spare_1_or (.A(spare_1_tie_lo),
    .B(spare_1_tie_lo));
 BUFx4_ASAP7_75t_L spare_1_buf_1 (.A(spare_1_tie_lo));
 XOR2x1_ASAP7_75t_L spare_1_xor (.A(spare_1_tie_lo),
    .B(spare_1_tie_lo));
 AOI22x1_ASAP7_75t_L spare_1_aoi (.A1(spare_1_tie_lo),
    .A2(spare_1_tie_lo),
    .B1(spare_1_tie_lo),
    .B2(spare_1_tie_lo));
 OAI22x1_ASAP7_75t_L spare_1_oai (.A1(spare_1_tie_lo),
    .A2(spare_1_tie_lo),
    .B1(spare_1_tie_lo),
    .B2(spare_1_tie_lo));
 TIELOx1_ASAP7_75t_L spare_1_tie (.L(spare_1_tie_lo));
 BUFx2_ASAP7_75t_L input1 (.A(scan_en),
    .Y(net1));
 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx4_ASAP7_75t_L clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clknet_0_clk),
    .ENA(n_eco),
    .SE(net1),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L \u_data_q[0]  (.CLK(clknet_leaf_0_clk),
    .D(n_logic),
    .SE(net1),
    .SI(scan_in[0]),
    .QN(n_reg_q));
 SDFHx1_ASAP7_75t_L u_gated_q (.CLK(gated_clk),
    .D(n_reg_q),
    .SE(net1),
    .SI(n_reg_q),
    .QN(n_gated_q));
 NAND2x1_ASAP7_75t_L u_logic (.A(n_gated_q),
    .B(n_reg_q),
    .Y(n_logic));
 INVx1_ASAP7_75t_L u_enable (.A(n_logic),
    .Y(n_enable));
 BUFx2_ASAP7_75t_L hold1 (.A(spare_1_dff_1_scan_q),
    .Y(scan_out[0]));
endmodule
