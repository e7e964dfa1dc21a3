// ============================================================================
// scan_small_sync_end.v  Chain 1 ends on a synchronizer first stage
// ============================================================================

module scan_small (clk_a,
    clk_b,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_a;
 input clk_b;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] data_in;
 output [1:0] data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clknet_a;
 wire clknet_a_gated;
 wire clknet_b;
 wire scan_enable_buffered;
 wire capture;
 wire \chain_a/q_0 ;
 wire \chain_a/q_1 ;
 wire \chain_a/q_1_buffered ;
 wire \chain_a/q_2 ;
 wire \chain_a/q_3 ;
 wire \chain_a/q_3_inverted ;
 wire \chain_a/q_4 ;
 wire \chain_b/q_0 ;
 wire \chain_b/q_1 ;
 wire \chain_b/q_2 ;
 wire \chain_c/q_0 ;
 wire \chain_c/q_1 ;
 wire \chain_c/q_2 ;
 wire \chain_c/q_3 ;
 wire _00_;
 wire _01_;
 wire _02_;

 // Clocks and scan enable
 BUFx4_ASAP7_75t_L clkbuf_a (.A(clk_a),
    .Y(clknet_a));
 BUFx4_ASAP7_75t_L clkbuf_b (.A(clk_b),
    .Y(clknet_b));
 ICGx1_ASAP7_75t_L \gate_a/u_icg  (.CLK(clknet_a),
    .ENA(capture),
    .SE(scan_enable_buffered),
    .GCLK(clknet_a_gated));
 BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en),
    .Y(scan_enable_buffered));

 // Chain 0 on clk_a, with a buffer and an inverter between flops
 SDFHx1_ASAP7_75t_L \chain_a/flop_0  (.CLK(clknet_a),
    .D(data_in[0]),
    .QN(\chain_a/q_0 ),
    .SE(scan_enable_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain_a/flop_1  (.CLK(clknet_a),
    .D(_02_),
    .QN(\chain_a/q_1 ),
    .SE(scan_enable_buffered),
    .SI(\chain_a/q_0 ));
 BUFx2_ASAP7_75t_R hold_buffer_0 (.A(\chain_a/q_1 ),
    .Y(\chain_a/q_1_buffered ));
 SDFHx2_ASAP7_75t_L \chain_a/flop_2  (.CLK(clknet_a_gated),
    .D(_00_),
    .QN(\chain_a/q_2 ),
    .SE(scan_enable_buffered),
    .SI(\chain_a/q_1_buffered ));
 SDFHx1_ASAP7_75t_L \chain_a/flop_3  (.CLK(clknet_a_gated),
    .D(data_in[1]),
    .QN(\chain_a/q_3 ),
    .SE(scan_enable_buffered),
    .SI(\chain_a/q_2 ));
 INVx1_ASAP7_75t_L scan_inverter_0 (.A(\chain_a/q_3 ),
    .Y(\chain_a/q_3_inverted ));
 SDFHx1_ASAP7_75t_L \chain_a/flop_4  (.CLK(clknet_a),
    .D(_01_),
    .QN(\chain_a/q_4 ),
    .SE(scan_enable_buffered),
    .SI(\chain_a/q_3_inverted ));

 // Chain 1 on clk_b, ending on a synchronizer
 SDFHx1_ASAP7_75t_L \chain_b/flop_0  (.CLK(clknet_b),
    .D(data_in[1]),
    .QN(\chain_b/q_0 ),
    .SE(scan_enable_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \chain_b/flop_1  (.CLK(clknet_b),
    .D(_01_),
    .QN(\chain_b/q_1 ),
    .SE(scan_enable_buffered),
    .SI(\chain_b/q_0 ));
 SDFHx1_ASAP7_75t_L \chain_b/u_sync.first_stage$_DFF_P_  (.CLK(clknet_b),
    .D(_00_),
    .QN(\chain_b/q_2 ),
    .SE(scan_enable_buffered),
    .SI(\chain_b/q_1 ));

 // Chain 2 on clk_a
 SDFHx1_ASAP7_75t_L \chain_c/flop_0  (.CLK(clknet_a),
    .D(data_in[2]),
    .QN(\chain_c/q_0 ),
    .SE(scan_enable_buffered),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain_c/flop_1  (.CLK(clknet_a),
    .D(_02_),
    .QN(\chain_c/q_1 ),
    .SE(scan_enable_buffered),
    .SI(\chain_c/q_0 ));
 SDFHx1_ASAP7_75t_L \chain_c/flop_2  (.CLK(clknet_a),
    .D(data_in[0]),
    .QN(\chain_c/q_2 ),
    .SE(scan_enable_buffered),
    .SI(\chain_c/q_1 ));
 SDFHx1_ASAP7_75t_L \chain_c/flop_3  (.CLK(clknet_a),
    .D(data_in[3]),
    .QN(\chain_c/q_3 ),
    .SE(scan_enable_buffered),
    .SI(\chain_c/q_2 ));

 // Functional logic
 NAND2xp5_ASAP7_75t_R _10_ (.A(\chain_a/q_0 ),
    .B(\chain_a/q_1 ),
    .Y(_00_));
 NOR2xp33_ASAP7_75t_R _11_ (.A(\chain_b/q_0 ),
    .B(\chain_c/q_3 ),
    .Y(_01_));
 XOR2xp5_ASAP7_75t_R _12_ (.A(\chain_c/q_0 ),
    .B(rst_n),
    .Y(_02_));
 AND2x2_ASAP7_75t_R _13_ (.A(\chain_a/q_4 ),
    .B(test_mode),
    .Y(capture));
 INVx1_ASAP7_75t_R _14_ (.A(\chain_b/q_2 ),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_R _15_ (.A(\chain_c/q_2 ),
    .Y(data_out[1]));

 // Scan outputs
 BUFx2_ASAP7_75t_R output_buffer_1 (.A(\chain_b/q_2 ),
    .Y(scan_out[1]));
 assign scan_out[0] = \chain_a/q_4 ;
 assign scan_out[2] = \chain_c/q_3 ;
endmodule
