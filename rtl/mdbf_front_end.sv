// ----------------------------------------------------------------------------
// mdbf_front_end.sv : beam inputs, Lagrange coefficients and broadcast
// ----------------------------------------------------------------------------

module mdbf_front_end (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beam_valid,
  input  logic [11:0]  beam0_i,
  input  logic [11:0]  beam0_q,
  input  logic [11:0]  beam1_i,
  input  logic [11:0]  beam1_q,
  output logic         beam_overrun,
  output logic         bcast_valid,
  output logic [99:0]  bcast_data
);

  // channel c is beam c/2, part c%2 (0 = I, 1 = Q)
  logic              input_valid;
  logic [3:0][11:0]  input_sample;
  logic [2:0]        holdoff;
  logic              accept;
  logic              coeff_valid;
  logic              coeff_clk;
  logic              bcast_clk;
  logic [3:0][11:0]  history;
  logic [3:0][12:0]  slope;
  logic [3:0][12:0]  slope_next;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      input_sample <= '0;
    end else begin
      input_valid  <= beam_valid;
      input_sample <= {beam1_q, beam1_i, beam0_q, beam0_i};
    end
  end

  // eight-cycle drop rule
  assign accept       = input_valid & (holdoff == 3'd0);
  assign beam_overrun = input_valid & (holdoff != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
    end else if (accept) begin
      holdoff <= 3'd7;
    end else if (holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // Lagrange coefficients
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic signed [11:0] x0;
    logic signed [11:0] x1;

    assign x0 = input_sample[channel];
    assign x1 = history[channel];

    assign slope_next[channel] = 13'(x1) - 13'(x0);
  end

  mdbf_clock_gate u_coeff_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (coeff_clk)
  );

  // history is also coefficient c0
  always_ff @(posedge coeff_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      slope   <= '0;
    end else begin
      history <= input_sample;
      slope   <= slope_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coeff_valid <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      coeff_valid <= accept;
      bcast_valid <= coeff_valid;
    end
  end

  // broadcast launch
  mdbf_clock_gate u_bcast_gate (
    .clk       (clk),
    .enable    (coeff_valid),
    .scan_en   (scan_en),
    .gated_clk (bcast_clk)
  );

  always_ff @(posedge bcast_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_data <= '0;
    end else begin
      for (int beam = 0; beam < 2; beam++) begin
        bcast_data[50*beam +: 50] <= {slope[2*beam+1], slope[2*beam],
                                      history[2*beam+1], history[2*beam]};
      end
    end
  end

endmodule
