// ----------------------------------------------------------------------------
// mdbf_predistorter.sv : two-tap gain-table predistorter and element outputs
// ----------------------------------------------------------------------------

module mdbf_predistorter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // beam sum of one element
  input  logic               sum_valid,
  input  logic        [1:0]  sum_element,
  input  logic signed [13:0] sum_i,
  input  logic signed [13:0] sum_q,
  input  logic               pd_enable,

  // table port A
  output logic               table_read,
  output logic        [7:0]  tap0_addr,
  output logic        [7:0]  tap1_addr,
  input  logic        [31:0] tap0_rdata,
  input  logic        [31:0] tap1_rdata,

  // tap bus
  input  logic               tap_enable,
  input  logic        [1:0]  tap_element,
  output logic               tap_valid,
  output logic        [91:0] tap_data,

  // element outputs
  output logic               elem_valid,
  output logic [3:0][13:0]   elem_i,
  output logic [3:0][13:0]   elem_q
);

  function automatic logic signed [13:0] saturate_14(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'sd8191;
    end else if (value < -18'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  localparam logic [31:0]        GAIN_UNITY = 32'h4000_0000;
  localparam logic signed [31:0] ROUND_14   = 32'sd8192;

  logic [13:0]             magnitude_i;
  logic [13:0]             magnitude_q;
  logic [13:0]             magnitude_max;
  logic [13:0]             magnitude_min;
  logic [13:0]             estimate;
  logic [5:0]              index;

  logic [3:0][27:0]        history_x;
  logic [3:0][5:0]         history_index;

  logic                    read_valid;
  logic [1:0]              read_element;
  logic                    read_pd;
  logic signed [13:0]      read_x_i;
  logic signed [13:0]      read_x_q;
  logic [27:0]             read_x1;

  logic                    data_valid;
  logic [1:0]              data_element;
  logic                    data_pd;
  logic signed [13:0]      data_x_i;
  logic signed [13:0]      data_x_q;
  logic signed [13:0]      data_x1_i;
  logic signed [13:0]      data_x1_q;

  logic                    operand_valid;
  logic [1:0]              operand_element;
  logic                    operand_pd;
  logic                    operand_tap;
  logic signed [13:0]      operand_x_i;
  logic signed [13:0]      operand_x_q;
  logic signed [13:0]      operand_x1_i;
  logic signed [13:0]      operand_x1_q;
  logic [31:0]             operand_gain0;
  logic [31:0]             operand_gain1;
  logic signed [13:0]      factor_x [8];
  logic [15:0]             factor_gain [8];
  logic [31:0]             gain0_used;
  logic [31:0]             gain1_used;
  logic                    tap_select;

  logic                    gain1_valid;
  logic [1:0]              gain1_element;
  logic                    gain1_tap;
  logic                    gain1_pd;
  logic [27:0]             gain1_x;
  logic signed [21:0]      gain1_high [8];
  logic signed [21:0]      gain1_low [8];
  logic signed [30:0]      product [8];

  logic                    gain2_valid;
  logic [1:0]              gain2_element;
  logic                    gain2_tap;
  logic                    gain2_pd;
  logic [27:0]             gain2_x;
  logic signed [30:0]      gain2_s0_i;
  logic signed [30:0]      gain2_s0_q;
  logic signed [30:0]      gain2_s1_i;
  logic signed [30:0]      gain2_s1_q;

  logic signed [31:0]      tap_sum_i;
  logic signed [31:0]      tap_sum_q;
  logic signed [17:0]      x_wide_i;
  logic signed [17:0]      x_wide_q;
  logic [35:0]             z;
  logic [3:0][35:0]        hold_z;
  logic                    hold_done;

  logic                    capture_clk;
  logic [91:0]             tap_capture;
  logic                    tap_clk;
  logic [91:0]             tap_word;
  logic                    tap_pending;

  logic                    output_clk;

  // amplitude index
  assign magnitude_i   = sum_i[13] ? 14'(-sum_i) : sum_i;
  assign magnitude_q   = sum_q[13] ? 14'(-sum_q) : sum_q;
  assign magnitude_max = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign magnitude_min = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
  assign estimate      = magnitude_max + {1'b0, magnitude_min[13:1]};
  assign index         = estimate[13] ? 6'd63 : estimate[12:7];

  // table read
  assign table_read = sum_valid & pd_enable;
  assign tap0_addr  = {sum_element, index};
  assign tap1_addr  = {sum_element, history_index[sum_element]};

  // element history
  for (genvar e = 0; e < 4; e++) begin : g_history
    logic        history_clk;
    logic [27:0] x_held;
    logic [5:0]  index_held;

    mdbf_clock_gate u_history_gate (
      .clk       (clk),
      .enable    (sum_valid & (sum_element == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_held     <= '0;
        index_held <= '0;
      end else begin
        x_held     <= {sum_i, sum_q};
        index_held <= index;
      end
    end

    assign history_x[e]     = x_held;
    assign history_index[e] = index_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_element <= '0;
      read_pd      <= 1'b0;
      read_x_i     <= '0;
      read_x_q     <= '0;
      read_x1      <= '0;
    end else begin
      read_valid   <= sum_valid;
      read_element <= sum_element;
      read_pd      <= pd_enable;
      read_x_i     <= sum_i;
      read_x_q     <= sum_q;
      read_x1      <= history_x[sum_element];
    end
  end

  // read data, gains registered at the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid   <= 1'b0;
      data_element <= '0;
      data_pd      <= 1'b0;
      data_x_i     <= '0;
      data_x_q     <= '0;
      data_x1_i    <= '0;
      data_x1_q    <= '0;
    end else begin
      data_valid   <= read_valid;
      data_element <= read_element;
      data_pd      <= read_pd;
      data_x_i     <= read_x_i;
      data_x_q     <= read_x_q;
      data_x1_i    <= read_x1[27:14];
      data_x1_q    <= read_x1[13:0];
    end
  end

  // gain operands
  // The read data registers stay at the macro pins, and this stage gives the
  // wire from the pin edge to the multipliers a cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid   <= 1'b0;
      operand_element <= '0;
      operand_pd      <= 1'b0;
      operand_tap     <= 1'b0;
      operand_x_i     <= '0;
      operand_x_q     <= '0;
      operand_x1_i    <= '0;
      operand_x1_q    <= '0;
      operand_gain0   <= '0;
      operand_gain1   <= '0;
    end else begin
      operand_valid   <= data_valid;
      operand_element <= data_element;
      operand_pd      <= data_pd;
      operand_tap     <= tap_select;
      operand_x_i     <= data_x_i;
      operand_x_q     <= data_x_q;
      operand_x1_i    <= data_x1_i;
      operand_x1_q    <= data_x1_q;
      operand_gain0   <= tap0_rdata;
      operand_gain1   <= tap1_rdata;
    end
  end

  // gain 1: products on the high and low gain bytes
  // Splitting the 16-bit gains keeps each multiplier to 14 x 8 bits. The byte
  // products are joined in gain 2 together with the complex sums. Products
  // are ordered ii, qq, iq, qi for x with G0, then for x[n-1] with G1.
  assign factor_x    = '{operand_x_i, operand_x_q, operand_x_i, operand_x_q,
                         operand_x1_i, operand_x1_q, operand_x1_i, operand_x1_q};
  assign factor_gain = '{operand_gain0[31:16], operand_gain0[15:0], operand_gain0[15:0], operand_gain0[31:16],
                         operand_gain1[31:16], operand_gain1[15:0], operand_gain1[15:0], operand_gain1[31:16]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain1_valid   <= 1'b0;
      gain1_element <= '0;
      gain1_tap     <= 1'b0;
      gain1_pd      <= 1'b0;
      gain1_x       <= '0;
      gain1_high    <= '{default: '0};
      gain1_low     <= '{default: '0};
    end else begin
      gain1_valid   <= operand_valid;
      gain1_element <= operand_element;
      gain1_tap     <= operand_tap;
      gain1_pd      <= operand_pd;
      gain1_x       <= {operand_x_i, operand_x_q};
      for (int k = 0; k < 8; k++) begin
        gain1_high[k] <= 22'(factor_x[k]) * 22'($signed(factor_gain[k][15:8]));
        gain1_low[k]  <= 22'(factor_x[k]) * 22'($signed({1'b0, factor_gain[k][7:0]}));
      end
    end
  end

  // gain 2: complex products
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product[k] = (31'(gain1_high[k]) <<< 8) + 31'(gain1_low[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain2_valid   <= 1'b0;
      gain2_element <= '0;
      gain2_tap     <= 1'b0;
      gain2_pd      <= 1'b0;
      gain2_x       <= '0;
      gain2_s0_i    <= '0;
      gain2_s0_q    <= '0;
      gain2_s1_i    <= '0;
      gain2_s1_q    <= '0;
    end else begin
      gain2_valid   <= gain1_valid;
      gain2_element <= gain1_element;
      gain2_tap     <= gain1_tap;
      gain2_pd      <= gain1_pd;
      gain2_x       <= gain1_x;
      gain2_s0_i    <= product[0] - product[1];
      gain2_s0_q    <= product[2] + product[3];
      gain2_s1_i    <= product[4] - product[5];
      gain2_s1_q    <= product[6] + product[7];
    end
  end

  // tap sum into the holding registers
  // Bypass selects x here rather than unity gains ahead of the multipliers,
  // to keep the gain stage to one multiply. The rounded sum is held at 18
  // bits and saturated on the way to the element output registers, which
  // keeps the saturation out of the adder's cycle.
  assign tap_sum_i = gain2_s0_i + gain2_s1_i + ROUND_14;
  assign tap_sum_q = gain2_s0_q + gain2_s1_q + ROUND_14;
  assign x_wide_i  = 18'($signed(gain2_x[27:14]));
  assign x_wide_q  = 18'($signed(gain2_x[13:0]));
  assign z         = gain2_pd ? {tap_sum_i[31:14], tap_sum_q[31:14]} : {x_wide_i, x_wide_q};

  for (genvar e = 0; e < 4; e++) begin : g_hold
    logic        hold_clk;
    logic [35:0] z_word;

    mdbf_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (gain2_valid & (gain2_element == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk or negedge rst_n) begin
      if (!rst_n) begin
        z_word <= '0;
      end else begin
        z_word <= z;
      end
    end

    assign hold_z[e] = z_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_done <= 1'b0;
    end else begin
      hold_done <= gain2_valid & (gain2_element == 2'd3);
    end
  end

  // tap capture and tap register
  // The capture is taken with the gains as used and moved to the tap register
  // at the tap sum, because the next sample of element 0 passes the gain stage
  // before this sample leaves on the element outputs.
  assign gain0_used = data_pd ? tap0_rdata : GAIN_UNITY;
  assign gain1_used = data_pd ? tap1_rdata : 32'd0;
  assign tap_select = data_valid & tap_enable & (data_element == tap_element);

  mdbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (tap_select),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_capture <= '0;
    end else begin
      tap_capture <= {data_x_i, data_x_q, gain0_used, gain1_used};
    end
  end

  mdbf_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (gain2_tap),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_word <= '0;
    end else begin
      tap_word <= tap_capture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_pending <= 1'b0;
    end else begin
      tap_pending <= gain2_tap | (tap_pending & !hold_done);
    end
  end

  // element output registers
  mdbf_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (hold_done),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_i <= '0;
      elem_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        elem_i[e] <= saturate_14(hold_z[e][35:18]);
        elem_q[e] <= saturate_14(hold_z[e][17:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
      tap_valid  <= 1'b0;
    end else begin
      elem_valid <= hold_done;
      tap_valid  <= hold_done & tap_pending;
    end
  end

  assign tap_data = tap_valid ? tap_word : '0;

endmodule
