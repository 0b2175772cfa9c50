module llc_slice (clk,
    rst_n,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire _00201_;
 wire _00202_;
 wire _00203_;
 wire _00204_;
 wire _00205_;
 wire _00206_;
 wire _00207_;
 wire _00208_;
 wire _00209_;
 wire _00210_;
 wire net2101;
 wire net2240;
 wire net2251;
 wire net2262;
 wire scan_en_gated;
 wire scan_enable_root2230;
 wire [1:0] bank0_scan_in;
 wire [1:0] bank0_scan_out;
 wire [1:0] bank1_scan_in;
 wire [1:0] bank1_scan_out;

 BUFx4_ASAP7_75t_R input2102 (.A(scan_en),
    .Y(net2101));
 AND3x1_ASAP7_75t_R u_scan_enable_gate (.A(net2101),
    .B(test_mode),
    .C(rst_n),
    .Y(scan_en_gated));
 BUFx12_ASAP7_75t_R scan_enable_root2231 (.A(scan_en_gated),
    .Y(scan_enable_root2230));
 BUFx24_ASAP7_75t_R load_slew2241 (.A(scan_enable_root2230),
    .Y(net2240));
 BUFx24_ASAP7_75t_R wire2252 (.A(scan_enable_root2230),
    .Y(net2251));
 assign net2262 = net2251;
 SDFHx1_ASAP7_75t_R \u_spine.req_q[0]_reg  (.CLK(clk),
    .QN(_00201_),
    .D(_00205_),
    .SE(net2240),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_spine.req_q[1]_reg  (.CLK(clk),
    .QN(_00202_),
    .D(_00206_),
    .SE(net2240),
    .SI(_00201_));
 SDFHx1_ASAP7_75t_R \u_xbar.grant_q_reg  (.CLK(clk),
    .QN(_00203_),
    .D(_00207_),
    .SE(scan_en_gated),
    .SI(scan_in[1]));
 SDFLx1_ASAP7_75t_R \u_memif.rd_q[3]_reg  (.CLK(clk),
    .QN(_00204_),
    .D(_00208_),
    .SE(net2262),
    .SI(_00203_));
 DFFHQNx1_ASAP7_75t_R \u_test.q0_reg  (.CLK(clk),
    .D(_00209_),
    .QN(_00210_));
 NAND2x1_ASAP7_75t_R _14001_ (.A(_00201_),
    .B(rst_n),
    .Y(_00205_));
 INVx1_ASAP7_75t_R _14002_ (.A(_00202_),
    .Y(_00206_));
 OR2x2_ASAP7_75t_R _14003_ (.A(_00203_),
    .B(_00204_),
    .Y(_00207_));
 INVx1_ASAP7_75t_R _14004_ (.A(_00203_),
    .Y(_00208_));
 INVx1_ASAP7_75t_R _14005_ (.A(_00210_),
    .Y(_00209_));
 llc_subbank u_bank_0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(net2251),
    .scan_in(bank0_scan_in),
    .scan_out(bank0_scan_out));
 llc_subbank u_bank_1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(net2262),
    .scan_in(bank1_scan_in),
    .scan_out(bank1_scan_out));
 assign bank0_scan_in[0] = _00202_;
 assign bank0_scan_in[1] = _00204_;
 assign bank1_scan_in[0] = bank0_scan_out[0];
 assign bank1_scan_in[1] = bank0_scan_out[1];
 assign scan_out[0] = bank1_scan_out[0];
 assign scan_out[1] = bank1_scan_out[1];
endmodule
