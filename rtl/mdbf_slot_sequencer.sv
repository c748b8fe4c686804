// ----------------------------------------------------------------------------
// mdbf_slot_sequencer.sv : broadcast capture, slot counter and apply timing
// ----------------------------------------------------------------------------

module mdbf_slot_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bcast_valid,
  input  logic [99:0] bcast_data,
  input  logic        cfg_apply,
  output logic        apply_copy,
  output logic        slot_valid,
  output logic [2:0]  slot,
  output logic [7:0]  slot_select,
  output logic [11:0] c0_i,
  output logic [11:0] c0_q,
  output logic [12:0] c1_i,
  output logic [12:0] c1_q
);

  logic        capture_clk;
  logic [99:0] bcast_q;
  logic        apply_pending;
  logic        copy_point;
  logic [49:0] beam_word;

  // broadcast capture
  mdbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (bcast_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_q <= '0;
    end else begin
      bcast_q <= bcast_data;
    end
  end

  // slot counter
  // The count is kept one-hot, so each operand select is a plain and-or
  // with no decoder in front of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_select <= '0;
    end else if (bcast_valid) begin
      slot_select <= 8'd1;
    end else begin
      slot_select <= {slot_select[6:0], 1'b0};
    end
  end

  assign slot_valid = |slot_select;
  assign slot[0]    = slot_select[1] | slot_select[3] | slot_select[5] | slot_select[7];
  assign slot[1]    = slot_select[2] | slot_select[3] | slot_select[6] | slot_select[7];
  assign slot[2]    = slot_select[4] | slot_select[5] | slot_select[6] | slot_select[7];

  // apply at the end of slot 7 or at once while idle
  // The copy must not wait for the next sample. Shadow writes made after the
  // apply while the beams are idle would otherwise join this copy.
  assign copy_point = slot_select[7] | ~slot_valid;
  assign apply_copy = copy_point & (apply_pending | cfg_apply);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= !copy_point & (apply_pending | cfg_apply);
    end
  end

  // coefficients of the current pair's beam
  assign beam_word = slot[0] ? bcast_q[99:50] : bcast_q[49:0];

  assign c0_i = beam_word[11:0];
  assign c0_q = beam_word[23:12];
  assign c1_i = beam_word[36:24];
  assign c1_q = beam_word[49:37];

endmodule
