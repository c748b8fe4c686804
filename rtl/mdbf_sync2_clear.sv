// ----------------------------------------------------------------------------
// mdbf_sync2_clear.sv : two-stage synchronizer, first stage clearable
// ----------------------------------------------------------------------------

module mdbf_sync2_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1_rst_n;
  logic stage1;
  logic stage2;

  assign stage1_rst_n = rst_n & clear_n;

  // The clear reaches the first stage alone, so q still changes only at clk
  // edges and stage2 resolves a clear that comes near an edge.
  always_ff @(posedge clk or negedge stage1_rst_n) begin
    if (!stage1_rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
