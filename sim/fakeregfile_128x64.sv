// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int ROWS = 128;

  logic [63:0] memory [ROWS];

  string instance_path;
  string matched_scope;
  string matched_bank;
  bit    fault_here;

  initial begin
    instance_path = $sformatf("%m");
    matched_scope = "";
    matched_bank  = "";
    fault_here    = 1'b0;
  end

  function automatic bit has_substring(string text, string pattern);
    int length;
    length = pattern.len();
    if (length == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + length <= text.len(); start++) begin
      if (text.substr(start, start + length - 1) == pattern) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Fault match
  // The match is taken again whenever the bench changes the fault
  // variables, so a run may move the fault between BIST passes.
  function automatic logic [63:0] apply_fault(logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (wcb_tb_pkg::sram_fault_scope != "") begin
      if (wcb_tb_pkg::sram_fault_scope != matched_scope || wcb_tb_pkg::sram_fault_bank != matched_bank) begin
        matched_scope = wcb_tb_pkg::sram_fault_scope;
        matched_bank  = wcb_tb_pkg::sram_fault_bank;
        fault_here    = has_substring(instance_path, matched_scope) && has_substring(instance_path, matched_bank);
      end
      if (fault_here && wcb_tb_pkg::sram_fault_bit >= 0 && wcb_tb_pkg::sram_fault_bit < 64) begin
        result[wcb_tb_pkg::sram_fault_bit] = wcb_tb_pkg::sram_fault_value;
      end
    end
    return result;
  endfunction

  // Write port
  // An unknown enable, or an unknown row under a write, leaves no row
  // trustworthy, so the whole array is made unknown.
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in === 1'b1 && $isunknown(waddr_in))) begin
      for (int row = 0; row < ROWS; row++) begin
        memory[row] <= 'x;
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  // Both clocks come from one net in this design, so a read and a write of
  // one row meet on the same edge, and the read then returns unknown.
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in === 1'b1 && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= apply_fault(memory[raddr_in]);
      end
    end
  end

endmodule
