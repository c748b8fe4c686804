// ----------------------------------------------------------------------------
// mdbf_memory_reset.sv : clock-edge reset for SRAM interface registers
// ----------------------------------------------------------------------------

module mdbf_memory_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_sync_n,
  input  logic test_mode,
  output logic memory_rst_n,
  output logic test_rst_n
);

  logic stage1;
  logic stage2;

  // assertion synchronizer, no reset of its own
  always_ff @(posedge clk) begin
    stage1 <= rst_sync_n;
    stage2 <= stage1;
  end

  // The registers on this reset clear synchronously, so SRAM pins change
  // only after clk edges. Assertion waits for stage2, and release follows
  // rst_sync_n at once, at the same edge as every other register.
  assign memory_rst_n = rst_sync_n | stage2;

  // scan drives the same registers asynchronously in test mode
  assign test_rst_n = rst_n | !test_mode;

endmodule
