// ----------------------------------------------------------------------------
// mdbf_slot_sequencer.sv : broadcast capture, slot counter and apply timing
// ----------------------------------------------------------------------------

module mdbf_slot_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bcast_valid,
  input  logic [143:0] bcast_data,
  input  logic         cfg_apply,
  output logic         apply_copy,
  output logic         slot_valid,
  output logic [2:0]   slot,
  output logic [11:0]  c0_i,
  output logic [11:0]  c0_q,
  output logic [11:0]  c1_i,
  output logic [11:0]  c1_q,
  output logic [11:0]  c2_i,
  output logic [11:0]  c2_q
);

  logic         capture_clk;
  logic [143:0] bcast_q;
  logic         apply_pending;
  logic         running;
  logic [2:0]   count;
  logic [71:0]  beam_word;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count   <= '0;
    end else if (bcast_valid) begin
      running <= 1'b1;
      count   <= '0;
    end else if (running) begin
      running <= (count != 3'd7);
      count   <= count + 3'd1;
    end
  end

  assign slot_valid = running;
  assign slot       = count;

  // apply at the next sample boundary
  assign apply_copy = bcast_valid & (apply_pending | cfg_apply);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
    end else begin
      apply_pending <= !bcast_valid & (apply_pending | cfg_apply);
    end
  end

  // operands of the current pair's beam
  assign beam_word = count[0] ? bcast_q[143:72] : bcast_q[71:0];

  assign c0_i = beam_word[11:0];
  assign c0_q = beam_word[23:12];
  assign c1_i = beam_word[35:24];
  assign c1_q = beam_word[47:36];
  assign c2_i = beam_word[59:48];
  assign c2_q = beam_word[71:60];

endmodule
