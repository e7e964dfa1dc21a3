// ============================================================================
// small.v  One flop between two port buffers, for the SDC check
// ============================================================================

module handoff_small (clk, data_in, data_out);
  input  clk;
  input  data_in;
  output data_out;

  wire data_buffered;
  wire data_low;

  BUFx2_ASAP7_75t_L input_buffer (.A(data_in), .Y(data_buffered));
  DFFHQNx1_ASAP7_75t_L data_reg (.CLK(clk), .D(data_buffered), .QN(data_low));
  INVx2_ASAP7_75t_L output_buffer (.A(data_low), .Y(data_out));
endmodule
