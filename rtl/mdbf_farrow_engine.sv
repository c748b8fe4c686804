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
  input  logic signed [12:0] c1_i,
  input  logic signed [12:0] c1_q,
  input  logic        [11:0] mu,
  input  logic signed [11:0] weight_i,
  input  logic signed [11:0] weight_q,

  // weighted pair result
  output logic               v_valid,
  output logic        [2:0]  v_pair,
  output logic signed [13:0] v_i,
  output logic signed [13:0] v_q
);

  localparam logic signed [24:0] ROUND_11 = 25'sd1024;

  logic               operand_valid;
  logic [2:0]         operand_pair;
  logic [11:0]        operand_mu;
  logic signed [11:0] operand_c0_i;
  logic signed [11:0] operand_c0_q;
  logic signed [12:0] operand_c1_i;
  logic signed [12:0] operand_c1_q;
  logic signed [11:0] operand_weight_i;
  logic signed [11:0] operand_weight_q;

  logic signed [12:0] mu_signed;
  logic signed [24:0] c0_offset_i;
  logic signed [24:0] c0_offset_q;
  logic signed [24:0] horner_sum_i;
  logic signed [24:0] horner_sum_q;

  logic               horner_valid;
  logic [2:0]         horner_pair;
  logic signed [11:0] horner_y_i;
  logic signed [11:0] horner_y_q;
  logic signed [11:0] horner_weight_i;
  logic signed [11:0] horner_weight_q;

  logic               w1_valid;
  logic [2:0]         w1_pair;
  logic signed [23:0] w1_ii;
  logic signed [23:0] w1_qq;
  logic signed [23:0] w1_iq;
  logic signed [23:0] w1_qi;

  logic signed [24:0] w2_sum_i;
  logic signed [24:0] w2_sum_q;

  // operand registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid    <= 1'b0;
      operand_pair     <= '0;
      operand_mu       <= '0;
      operand_c0_i     <= '0;
      operand_c0_q     <= '0;
      operand_c1_i     <= '0;
      operand_c1_q     <= '0;
      operand_weight_i <= '0;
      operand_weight_q <= '0;
    end else begin
      operand_valid    <= slot_valid;
      operand_pair     <= slot;
      operand_mu       <= mu;
      operand_c0_i     <= c0_i;
      operand_c0_q     <= c0_q;
      operand_c1_i     <= c1_i;
      operand_c1_q     <= c1_q;
      operand_weight_i <= weight_i;
      operand_weight_q <= weight_q;
    end
  end

  // Horner step: y = c0 + rnd(mu c1, 12)
  // The rounding constant is placed in the empty low bits of the scaled c0.
  // y lies between the two samples, so its top sum bit is a copy of bit 23
  // and the word is kept to 12 bits.
  assign mu_signed    = $signed({1'b0, operand_mu});
  assign c0_offset_i  = {operand_c0_i[11], operand_c0_i, 12'h800};
  assign c0_offset_q  = {operand_c0_q[11], operand_c0_q, 12'h800};
  assign horner_sum_i = mu_signed * operand_c1_i + c0_offset_i;
  assign horner_sum_q = mu_signed * operand_c1_q + c0_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_valid    <= 1'b0;
      horner_pair     <= '0;
      horner_y_i      <= '0;
      horner_y_q      <= '0;
      horner_weight_i <= '0;
      horner_weight_q <= '0;
    end else begin
      horner_valid    <= operand_valid;
      horner_pair     <= operand_pair;
      horner_y_i      <= horner_sum_i[23:12];
      horner_y_q      <= horner_sum_q[23:12];
      horner_weight_i <= operand_weight_i;
      horner_weight_q <= operand_weight_q;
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
      w1_valid <= horner_valid;
      w1_pair  <= horner_pair;
      w1_ii    <= horner_y_i * horner_weight_i;
      w1_qq    <= horner_y_q * horner_weight_q;
      w1_iq    <= horner_y_i * horner_weight_q;
      w1_qi    <= horner_y_q * horner_weight_i;
    end
  end

  // weight 2: complex sum and round
  // With y limited to -2048 to 2047 the rounded sums lie within -4096 to
  // 4096, so the 14-bit saturation never acts and is left out.
  assign w2_sum_i = w1_ii - w1_qq + ROUND_11;
  assign w2_sum_q = w1_iq + w1_qi + ROUND_11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
      v_pair  <= '0;
      v_i     <= '0;
      v_q     <= '0;
    end else begin
      v_valid <= w1_valid;
      v_pair  <= w1_pair;
      v_i     <= w2_sum_i[24:11];
      v_q     <= w2_sum_q[24:11];
    end
  end

endmodule
