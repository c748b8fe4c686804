// ----------------------------------------------------------------------------
// mdbf_beam_combiner.sv : sum of the two beams per element
// ----------------------------------------------------------------------------

module mdbf_beam_combiner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               memory_rst_n,
  input  logic               test_rst_n,

  // weighted pairs in pair order
  input  logic               v_valid,
  input  logic        [2:0]  v_pair,
  input  logic signed [13:0] v_i,
  input  logic signed [13:0] v_q,

  // beam sum of one element
  output logic               sum_valid,
  output logic        [1:0]  sum_element,
  output logic signed [13:0] sum_i,
  output logic signed [13:0] sum_q
);

  function automatic logic signed [13:0] saturate_14(input logic signed [14:0] value);
    if (value > 15'sd8191) begin
      return 14'sd8191;
    end else if (value < -15'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  logic signed [13:0] beam0_i;
  logic signed [13:0] beam0_q;
  logic signed [14:0] total_i;
  logic signed [14:0] total_q;

  // Beam 0 of an element always comes one cycle ahead of its beam 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam0_i <= '0;
      beam0_q <= '0;
    end else begin
      beam0_i <= v_i;
      beam0_q <= v_q;
    end
  end

  assign total_i = beam0_i + v_i;
  assign total_q = beam0_q + v_q;

  // The sums address the tables' port A and their valid enables its read,
  // so they take the memory reset.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      sum_valid   <= 1'b0;
      sum_element <= '0;
      sum_i       <= '0;
      sum_q       <= '0;
    end else if (!memory_rst_n) begin
      sum_valid   <= 1'b0;
      sum_element <= '0;
      sum_i       <= '0;
      sum_q       <= '0;
    end else begin
      sum_valid   <= v_valid & v_pair[0];
      sum_element <= v_pair[2:1];
      sum_i       <= saturate_14(total_i);
      sum_q       <= saturate_14(total_q);
    end
  end

endmodule
