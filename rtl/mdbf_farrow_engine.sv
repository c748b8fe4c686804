// ----------------------------------------------------------------------------
// mdbf_farrow_engine.sv : time-shared Farrow evaluation and weight multiply
// ----------------------------------------------------------------------------

module mdbf_farrow_engine (
  input  logic               clk,
  input  logic               rst_n,

  // operands of the pair in its slot
  input  logic               slot_valid,
  input  logic        [2:0]  slot,
  input  logic signed [11:0] c0_i,
  input  logic signed [11:0] c0_q,
  input  logic signed [11:0] c1_i,
  input  logic signed [11:0] c1_q,
  input  logic signed [11:0] c2_i,
  input  logic signed [11:0] c2_q,
  input  logic        [11:0] mu,
  input  logic signed [11:0] weight_i,
  input  logic signed [11:0] weight_q,

  // weighted pair result
  output logic               v_valid,
  output logic        [2:0]  v_pair,
  output logic signed [13:0] v_i,
  output logic signed [13:0] v_q
);

  function automatic logic signed [13:0] saturate_14(input logic signed [15:0] value);
    if (value > 16'sd8191) begin
      return 14'sd8191;
    end else if (value < -16'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  localparam logic signed [26:0] ROUND_11 = 27'sd1024;

  logic signed [12:0] mu_signed;
  logic signed [24:0] c1_offset_i;
  logic signed [24:0] c1_offset_q;
  logic signed [24:0] h1_sum_i;
  logic signed [24:0] h1_sum_q;

  logic               h1_valid;
  logic [2:0]         h1_pair;
  logic [11:0]        h1_mu;
  logic signed [12:0] h1_t_i;
  logic signed [12:0] h1_t_q;
  logic signed [11:0] h1_c0_i;
  logic signed [11:0] h1_c0_q;
  logic signed [11:0] h1_weight_i;
  logic signed [11:0] h1_weight_q;

  logic signed [12:0] h1_mu_signed;
  logic signed [25:0] c0_offset_i;
  logic signed [25:0] c0_offset_q;
  logic signed [25:0] h2_sum_i;
  logic signed [25:0] h2_sum_q;

  logic               h2_valid;
  logic [2:0]         h2_pair;
  logic signed [13:0] h2_y_i;
  logic signed [13:0] h2_y_q;
  logic signed [11:0] h2_weight_i;
  logic signed [11:0] h2_weight_q;

  logic               w1_valid;
  logic [2:0]         w1_pair;
  logic signed [25:0] w1_ii;
  logic signed [25:0] w1_qq;
  logic signed [25:0] w1_iq;
  logic signed [25:0] w1_qi;

  logic signed [26:0] w2_sum_i;
  logic signed [26:0] w2_sum_q;
  logic signed [15:0] w2_round_i;
  logic signed [15:0] w2_round_q;

  // Horner 1: t = c1 + rnd(mu c2, 12)
  // The rounding constant is placed in the empty low bits of the scaled c1.
  assign mu_signed   = $signed({1'b0, mu});
  assign c1_offset_i = {c1_i[11], c1_i, 12'h800};
  assign c1_offset_q = {c1_q[11], c1_q, 12'h800};
  assign h1_sum_i    = mu_signed * c2_i + c1_offset_i;
  assign h1_sum_q    = mu_signed * c2_q + c1_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h1_valid    <= 1'b0;
      h1_pair     <= '0;
      h1_mu       <= '0;
      h1_t_i      <= '0;
      h1_t_q      <= '0;
      h1_c0_i     <= '0;
      h1_c0_q     <= '0;
      h1_weight_i <= '0;
      h1_weight_q <= '0;
    end else begin
      h1_valid    <= slot_valid;
      h1_pair     <= slot;
      h1_mu       <= mu;
      h1_t_i      <= h1_sum_i[24:12];
      h1_t_q      <= h1_sum_q[24:12];
      h1_c0_i     <= c0_i;
      h1_c0_q     <= c0_q;
      h1_weight_i <= weight_i;
      h1_weight_q <= weight_q;
    end
  end

  // Horner 2: y = c0 + rnd(mu t, 12)
  assign h1_mu_signed = $signed({1'b0, h1_mu});
  assign c0_offset_i  = {{2{h1_c0_i[11]}}, h1_c0_i, 12'h800};
  assign c0_offset_q  = {{2{h1_c0_q[11]}}, h1_c0_q, 12'h800};
  assign h2_sum_i     = h1_mu_signed * h1_t_i + c0_offset_i;
  assign h2_sum_q     = h1_mu_signed * h1_t_q + c0_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h2_valid    <= 1'b0;
      h2_pair     <= '0;
      h2_y_i      <= '0;
      h2_y_q      <= '0;
      h2_weight_i <= '0;
      h2_weight_q <= '0;
    end else begin
      h2_valid    <= h1_valid;
      h2_pair     <= h1_pair;
      h2_y_i      <= h2_sum_i[25:12];
      h2_y_q      <= h2_sum_q[25:12];
      h2_weight_i <= h1_weight_i;
      h2_weight_q <= h1_weight_q;
    end
  end

  // weight 1: partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
      w1_pair  <= '0;
      w1_ii    <= '0;
      w1_qq    <= '0;
      w1_iq    <= '0;
      w1_qi    <= '0;
    end else begin
      w1_valid <= h2_valid;
      w1_pair  <= h2_pair;
      w1_ii    <= h2_y_i * h2_weight_i;
      w1_qq    <= h2_y_q * h2_weight_q;
      w1_iq    <= h2_y_i * h2_weight_q;
      w1_qi    <= h2_y_q * h2_weight_i;
    end
  end

  // weight 2: complex sum, round and saturate
  assign w2_sum_i   = w1_ii - w1_qq + ROUND_11;
  assign w2_sum_q   = w1_iq + w1_qi + ROUND_11;
  assign w2_round_i = w2_sum_i[26:11];
  assign w2_round_q = w2_sum_q[26:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_pair  <= '0;
      v_i     <= '0;
      v_q     <= '0;
    end else begin
      v_valid <= w1_valid;
      v_pair  <= w1_pair;
      v_i     <= saturate_14(w2_round_i);
      v_q     <= saturate_14(w2_round_q);
    end
  end

endmodule
