// ----------------------------------------------------------------------------
// mdbf_predistorter.sv : two-tap gain-table predistorter and element outputs
// ----------------------------------------------------------------------------

module mdbf_predistorter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               memory_rst_n,
  input  logic               test_rst_n,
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
  output logic [3:0][13:0]   elem_q,

  // output saturation per element
  output logic        [3:0]  clip_set
);

  function automatic logic signed [13:0] saturate_14(input logic signed [17:0] value);
    if (value > 18'sd8191) begin
      return 14'sd8191;
    end else if (value < -18'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  function automatic logic out_of_range_14(input logic signed [17:0] value);
    return (value > 18'sd8191) | (value < -18'sd8192);
  endfunction

  // One row of 3:2 compressors, as {sum, carry}
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // One radix-4 Booth row: x times the digit of bits {b2, b1, b0}, shifted
  // by two bits a digit, as {negated, row}. A negated row still needs +1 at
  // its shift, and a subtracted product negates every digit.
  function automatic logic [32:0] booth_row(input logic signed [13:0] x, input logic [2:0] bits,
                                            input logic subtract, input int digit);
    logic        negated;
    logic        one;
    logic        two;
    logic [31:0] multiple;
    negated  = bits[2] ^ subtract;
    one      = bits[1] ^ bits[0];
    two      = (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]);
    multiple = one ? 32'(x) : (two ? 32'(x) << 1 : 32'd0);
    return {negated, (negated ? ~multiple : multiple) << (2 * digit)};
  endfunction

  // Thirty-seven terms to a sum and a carry word, by eight levels of
  // compressors
  function automatic logic [63:0] carry_save_37(input logic [31:0] term [37]);
    logic [31:0] level1 [25];
    logic [31:0] level2 [17];
    logic [31:0] level3 [12];
    logic [31:0] level4 [8];
    logic [31:0] level5 [6];
    logic [31:0] level6 [4];
    logic [31:0] level7 [3];
    for (int k = 0; k < 12; k++) begin
      {level1[2 * k], level1[2 * k + 1]} = compress(term[3 * k], term[3 * k + 1], term[3 * k + 2]);
    end
    level1[24] = term[36];
    for (int k = 0; k < 8; k++) begin
      {level2[2 * k], level2[2 * k + 1]} = compress(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
    end
    level2[16] = level1[24];
    for (int k = 0; k < 5; k++) begin
      {level3[2 * k], level3[2 * k + 1]} = compress(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
    end
    level3[10] = level2[15];
    level3[11] = level2[16];
    for (int k = 0; k < 4; k++) begin
      {level4[2 * k], level4[2 * k + 1]} = compress(level3[3 * k], level3[3 * k + 1], level3[3 * k + 2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level5[2 * k], level5[2 * k + 1]} = compress(level4[3 * k], level4[3 * k + 1], level4[3 * k + 2]);
    end
    level5[4] = level4[6];
    level5[5] = level4[7];
    for (int k = 0; k < 2; k++) begin
      {level6[2 * k], level6[2 * k + 1]} = compress(level5[3 * k], level5[3 * k + 1], level5[3 * k + 2]);
    end
    {level7[0], level7[1]} = compress(level6[0], level6[1], level6[2]);
    level7[2] = level6[3];
    return compress(level7[0], level7[1], level7[2]);
  endfunction

  localparam logic [31:0] GAIN_UNITY = 32'h4000_0000;
  localparam logic [31:0] ROUND_14   = 32'd8192;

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
  logic signed [13:0]      pair_x [4];
  logic [16:0]             pair_gain_i [4];
  logic [16:0]             pair_gain_q [4];
  logic [3:0]              pair_subtract_i;
  logic [31:0]             gain0_used;
  logic [31:0]             gain1_used;
  logic                    tap_select;

  logic                    gain1_valid;
  logic [1:0]              gain1_element;
  logic                    gain1_tap;
  logic                    gain1_pd;
  logic [27:0]             gain1_x;
  logic [31:0]             term_i [37];
  logic [31:0]             term_q [37];
  logic [63:0]             carry_save_i;
  logic [63:0]             carry_save_q;
  logic [31:0]             gain1_sum_i;
  logic [31:0]             gain1_sum_q;
  logic [31:0]             gain1_carry_i;
  logic [31:0]             gain1_carry_q;
  logic [14:0]             low_sum_i;
  logic [14:0]             low_sum_q;

  logic                    gain2_valid;
  logic [1:0]              gain2_element;
  logic                    gain2_tap;
  logic                    gain2_pd;
  logic [27:0]             gain2_x;
  logic [17:0]             gain2_sum_i;
  logic [17:0]             gain2_sum_q;
  logic [17:0]             gain2_carry_i;
  logic [17:0]             gain2_carry_q;
  logic                    gain2_round_i;
  logic                    gain2_round_q;

  logic [17:0]             tap_sum_i;
  logic [17:0]             tap_sum_q;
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
      .enable    ((sum_valid & (sum_element == 2'(e))) | !memory_rst_n),
      .scan_en   (scan_en),
      .gated_clk (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_held <= '0;
      end else begin
        x_held <= {sum_i, sum_q};
      end
    end

    // the tap-1 address
    always_ff @(posedge history_clk or negedge test_rst_n) begin
      if (!test_rst_n) begin
        index_held <= '0;
      end else if (!memory_rst_n) begin
        index_held <= '0;
      end else begin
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
  // wire from the pin edge to gain 1 a cycle of its own.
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

  // gain 1: both complex products and their sum, in carry-save form
  // z = s0 + s1 is taken as one sum, for each part, of four products x g and
  // the rounding constant. Every gain part is Booth recoded into eight
  // digits, so each product adds eight rows of 0, x or 2x. The 32 rows, their
  // four correction words and the constant are reduced to a sum and a carry
  // word without a carry-propagate adder. The gain parts carry a zero below
  // bit 0 for the first digit, and the I part subtracts x_q G_q.
  assign pair_x          = '{operand_x_i, operand_x_q, operand_x1_i, operand_x1_q};
  assign pair_gain_i     = '{{operand_gain0[31:16], 1'b0}, {operand_gain0[15:0], 1'b0},
                             {operand_gain1[31:16], 1'b0}, {operand_gain1[15:0], 1'b0}};
  assign pair_gain_q     = '{{operand_gain0[15:0], 1'b0}, {operand_gain0[31:16], 1'b0},
                             {operand_gain1[15:0], 1'b0}, {operand_gain1[31:16], 1'b0}};
  assign pair_subtract_i = 4'b1010;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      term_i[32 + p] = '0;
      term_q[32 + p] = '0;
      for (int j = 0; j < 8; j++) begin
        {term_i[32 + p][2 * j], term_i[8 * p + j]} = booth_row(pair_x[p], pair_gain_i[p][2 * j +: 3],
                                                               pair_subtract_i[p], j);
        {term_q[32 + p][2 * j], term_q[8 * p + j]} = booth_row(pair_x[p], pair_gain_q[p][2 * j +: 3],
                                                               1'b0, j);
      end
    end
    term_i[36] = ROUND_14;
    term_q[36] = ROUND_14;
  end

  assign carry_save_i = carry_save_37(term_i);
  assign carry_save_q = carry_save_37(term_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain1_valid   <= 1'b0;
      gain1_element <= '0;
      gain1_tap     <= 1'b0;
      gain1_pd      <= 1'b0;
      gain1_x       <= '0;
      gain1_sum_i   <= '0;
      gain1_sum_q   <= '0;
      gain1_carry_i <= '0;
      gain1_carry_q <= '0;
    end else begin
      gain1_valid   <= operand_valid;
      gain1_element <= operand_element;
      gain1_tap     <= operand_tap;
      gain1_pd      <= operand_pd;
      gain1_x       <= {operand_x_i, operand_x_q};
      gain1_sum_i   <= carry_save_i[63:32];
      gain1_sum_q   <= carry_save_q[63:32];
      gain1_carry_i <= carry_save_i[31:0];
      gain1_carry_q <= carry_save_q[31:0];
    end
  end

  // gain 2: carry out of bits 13 to 0
  // Only the rounding carry of the low bits is kept, so the tap sum adds 18
  // bits.
  assign low_sum_i = {1'b0, gain1_sum_i[13:0]} + {1'b0, gain1_carry_i[13:0]};
  assign low_sum_q = {1'b0, gain1_sum_q[13:0]} + {1'b0, gain1_carry_q[13:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain2_valid   <= 1'b0;
      gain2_element <= '0;
      gain2_tap     <= 1'b0;
      gain2_pd      <= 1'b0;
      gain2_x       <= '0;
      gain2_sum_i   <= '0;
      gain2_sum_q   <= '0;
      gain2_carry_i <= '0;
      gain2_carry_q <= '0;
      gain2_round_i <= 1'b0;
      gain2_round_q <= 1'b0;
    end else begin
      gain2_valid   <= gain1_valid;
      gain2_element <= gain1_element;
      gain2_tap     <= gain1_tap;
      gain2_pd      <= gain1_pd;
      gain2_x       <= gain1_x;
      gain2_sum_i   <= gain1_sum_i[31:14];
      gain2_sum_q   <= gain1_sum_q[31:14];
      gain2_carry_i <= gain1_carry_i[31:14];
      gain2_carry_q <= gain1_carry_q[31:14];
      gain2_round_i <= low_sum_i[14];
      gain2_round_q <= low_sum_q[14];
    end
  end

  // tap sum into the holding registers
  // Bypass selects x here rather than unity gains ahead of gain 1, to keep a
  // select out of the Booth rows. The rounded sum is held at 18 bits and
  // saturated on the way to the element output registers, which keeps the
  // saturation out of the adder's cycle.
  assign tap_sum_i = gain2_sum_i + gain2_carry_i + 18'(gain2_round_i);
  assign tap_sum_q = gain2_sum_q + gain2_carry_q + 18'(gain2_round_q);
  assign x_wide_i  = 18'($signed(gain2_x[27:14]));
  assign x_wide_q  = 18'($signed(gain2_x[13:0]));
  assign z         = gain2_pd ? {tap_sum_i, tap_sum_q} : {x_wide_i, x_wide_q};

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

  // saturation at the output registers' load
  for (genvar e = 0; e < 4; e++) begin : g_clip
    assign clip_set[e] = hold_done & (out_of_range_14(hold_z[e][35:18]) | out_of_range_14(hold_z[e][17:0]));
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
