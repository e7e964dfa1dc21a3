// ============================================================================
// macro_fault_pkg.sv  Macro fault variables for the Icarus checks
// ============================================================================

// The macro model reads its fault variables from the bench package, which
// Icarus cannot compile. The checks load this package of the same name
// instead, with no fault selected.
package wcb_tb_pkg;

  string sram_fault_scope = "";
  int    sram_fault_bit   = 0;
  bit    sram_fault_value = 1'b0;
  string sram_fault_bank  = "";

endpackage
