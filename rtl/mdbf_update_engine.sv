// ----------------------------------------------------------------------------
// mdbf_update_engine.sv : gain table update from the capture
// ----------------------------------------------------------------------------

module mdbf_update_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        test_rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [4:0]  start_shift,
  input  logic [31:0] start_gain,
  input  logic [3:0]  element,
  input  logic        discard,
  output logic        busy,
  output logic        done,
  output logic        read_request,
  output logic [7:0]  read_index,
  input  logic        read_grant,
  input  logic        data_valid,
  input  logic [27:0] reference_word,
  input  logic [23:0] observation_word,
  input  logic [63:0] gain_word,
  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  input  logic        write_done
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_FETCH   = 3'd1;
  localparam logic [2:0] STATE_LOAD    = 3'd2;
  localparam logic [2:0] STATE_COMPUTE = 3'd3;
  localparam logic [2:0] STATE_WRITE0  = 3'd4;
  localparam logic [2:0] STATE_WRITE1  = 3'd5;

  logic               engine_clk;
  logic [2:0]         state;
  logic [7:0]         entry;
  logic [2:0]         pair;
  logic [2:0]         beat;
  logic               advance;
  logic [4:0]         shift;
  logic [31:0]        gain;
  logic signed [13:0] x_i;
  logic signed [13:0] x_q;
  logic signed [13:0] previous_i;
  logic signed [13:0] previous_q;
  logic [5:0]         index;
  logic [5:0]         previous_index;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic [63:0]        gains;
  logic signed [14:0] error_i;
  logic signed [14:0] error_q;
  logic               swap;
  logic               subtract;
  logic signed [14:0] operand_a_select;
  logic signed [14:0] operand_a_next;
  logic signed [15:0] operand_b_next;
  logic signed [14:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [18:0] nibble_product [4];
  logic signed [31:0] product;
  logic               half_beat;
  logic               shift_beat;
  logic signed [31:0] half;
  logic signed [31:0] half_word;
  logic signed [31:0] accumulator;
  logic [16:0]        sum_low;
  logic [15:0]        sum_high_carry0;
  logic [15:0]        sum_high_carry1;
  logic signed [31:0] sum;
  logic [4:0]         amount;
  logic signed [14:0] error_next;
  logic signed [15:0] gain_next;

  function automatic logic [5:0] amplitude_index(input logic signed [13:0] part_i,
                                                 input logic signed [13:0] part_q);
    logic [13:0] magnitude_i;
    logic [13:0] magnitude_q;
    logic [13:0] larger;
    logic [13:0] smaller;
    logic [13:0] sum;
    magnitude_i = part_i[13] ? 14'(-part_i) : 14'(part_i);
    magnitude_q = part_q[13] ? 14'(-part_q) : 14'(part_q);
    larger      = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    smaller     = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
    sum         = larger + (smaller >> 1);
    amplitude_index = sum[13] ? 6'd63 : sum[12:7];
  endfunction

  function automatic logic signed [14:0] saturate14(input logic signed [31:0] value);
    if (value > 32'sd8191) begin
      saturate14 = 15'sd8191;
    end else if (value < -32'sd8192) begin
      saturate14 = -15'sd8192;
    end else begin
      saturate14 = value[14:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'sh7FFF;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'sh8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Clamping to 18 bits before the gain is added leaves every saturated
  // result unchanged and keeps the carry chain of the last beat short.
  function automatic logic signed [31:0] clamp18(input logic signed [31:0] value);
    if (value > 32'sd131071) begin
      clamp18 = 32'sd131071;
    end else if (value < -32'sd131072) begin
      clamp18 = -32'sd131072;
    end else begin
      clamp18 = value;
    end
  endfunction

  mdbf_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (busy | start | !memory_rst_n),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // entry sequence
  assign busy          = (state != STATE_IDLE);
  assign read_request  = (state == STATE_FETCH);
  assign read_index    = entry;
  assign write_request = (state == STATE_WRITE0) | (state == STATE_WRITE1);
  assign advance       = write_done & ((state == STATE_WRITE1) | (entry == 8'd0));

  // The entry sequence drives the capture SRAMs' read enable and address, so
  // it takes the memory reset.
  always_ff @(posedge engine_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      state <= STATE_IDLE;
      done  <= 1'b0;
      entry <= 8'd0;
      pair  <= 3'd0;
      beat  <= 3'd0;
      half_beat  <= 1'b0;
      shift_beat <= 1'b0;
      shift <= 5'd0;
      gain  <= 32'd0;
    end else if (!memory_rst_n) begin
      state <= STATE_IDLE;
      done  <= 1'b0;
      entry <= 8'd0;
      pair  <= 3'd0;
      beat  <= 3'd0;
      half_beat  <= 1'b0;
      shift_beat <= 1'b0;
      shift <= 5'd0;
      gain  <= 32'd0;
    end else if (discard) begin
      state <= STATE_IDLE;
    end else begin
      half_beat  <= (state == STATE_COMPUTE) & (beat == 3'd1);
      shift_beat <= (state == STATE_COMPUTE) & (beat == 3'd4);
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_FETCH;
            done  <= 1'b0;
            entry <= 8'd0;
            shift <= start_shift;
            gain  <= start_gain;
          end
        end
        STATE_FETCH: begin
          if (read_grant) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          pair <= 3'd0;
          beat <= 3'd0;
          if (data_valid) begin
            state <= STATE_COMPUTE;
          end
        end
        STATE_COMPUTE: begin
          if (beat == 3'd6) begin
            beat <= 3'd0;
            pair <= pair + 3'd1;
            if (pair == 3'd3) begin
              state <= STATE_WRITE0;
            end else if (pair == 3'd5) begin
              state <= STATE_WRITE1;
            end
          end else begin
            beat <= beat + 3'd1;
          end
        end
        default: begin
          if (advance) begin
            entry <= entry + 8'd1;
            if (entry == 8'd255) begin
              state <= STATE_IDLE;
              done  <= 1'b1;
            end else begin
              state <= STATE_FETCH;
            end
          end else if (write_done) begin
            state <= STATE_COMPUTE;
          end
        end
      endcase
    end
  end

  // operands of the entry
  // They load in every LOAD cycle, and the last one holds the read data.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_i            <= 14'sd0;
      x_q            <= 14'sd0;
      y_i            <= 12'sd0;
      y_q            <= 12'sd0;
      previous_i     <= 14'sd0;
      previous_q     <= 14'sd0;
      previous_index <= 6'd0;
    end else begin
      if (state == STATE_LOAD) begin
        x_i <= reference_word[27:14];
        x_q <= reference_word[13:0];
        y_i <= observation_word[23:12];
        y_q <= observation_word[11:0];
      end
      if (advance) begin
        previous_i     <= x_i;
        previous_q     <= x_q;
        previous_index <= index;
      end
    end
  end

  assign index = amplitude_index(x_i, x_q);

  // multiplier operands
  // Each pair of products takes seven beats: first operands, second
  // operands, rounding offset, first product, second product, shift,
  // result. Pairs
  // 0 and 1 give the error, pairs 2 and 3 the new G0, pairs 4 and 5 the new G1.
  // A subtracted product has its first operand negated, which cannot overflow
  // because the error and the observation stay inside 15 bits.
  assign swap     = beat[0] ^ pair[0];
  assign subtract = (pair == 3'd0) | (pair == 3'd3) | (pair == 3'd5);

  always_comb begin
    if (pair[2:1] == 2'd0) begin
      operand_a_select = beat[0] ? 15'(y_q) : 15'(y_i);
      operand_b_next   = swap ? gain[15:0] : gain[31:16];
    end else begin
      operand_a_select = swap ? error_q : error_i;
      if (pair[2]) begin
        operand_b_next = beat[0] ? 16'(previous_q) : 16'(previous_i);
      end else begin
        operand_b_next = beat[0] ? 16'(x_q) : 16'(x_i);
      end
    end
  end

  assign operand_a_next = (subtract & beat[0]) ? -operand_a_select : operand_a_select;

  // rounding offset and shift
  always_comb begin
    if (pair[2:1] == 2'd0) begin
      half   = 32'sd8192;
      amount = 5'd14;
    end else begin
      half   = (shift == 5'd0) ? 32'sd0 : (32'sd1 <<< (shift - 5'd1));
      amount = shift;
    end
  end

  // accumulate adder, carry select
  // Synthesis maps a plain 32-bit add as one ripple chain, which ran 1 ns
  // past the period at the top's global route. The upper half is formed
  // for both carries and picked by the lower half's carry.
  assign sum_low         = {1'b0, accumulator[15:0]} + {1'b0, product[15:0]};
  assign sum_high_carry0 = accumulator[31:16] + product[31:16];
  assign sum_high_carry1 = accumulator[31:16] + product[31:16] + 16'd1;
  assign sum             = {(sum_low[16] ? sum_high_carry1 : sum_high_carry0), sum_low[15:0]};

  // multiply and accumulate
  // Operand b is split into nibbles. Their products are added in the next
  // beat, and the sum is accumulated in the beat after, so a product is
  // ready two beats after its operands. The rounding offset is registered
  // too, since pair and shift hold through a pair's beats, and it is loaded
  // into the accumulator one beat before the first product, which keeps
  // the adder's inputs free of a select. These registers load in every
  // beat, and the beats that do not use them leave unread values.
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a         <= 15'sd0;
      operand_b         <= 16'sd0;
      nibble_product[0] <= 19'sd0;
      nibble_product[1] <= 19'sd0;
      nibble_product[2] <= 19'sd0;
      nibble_product[3] <= 19'sd0;
      product           <= 32'sd0;
      half_word         <= 32'sd0;
      accumulator       <= 32'sd0;
    end else begin
      operand_a         <= operand_a_next;
      operand_b         <= operand_b_next;
      nibble_product[0] <= operand_a * $signed({1'b0, operand_b[3:0]});
      nibble_product[1] <= operand_a * $signed({1'b0, operand_b[7:4]});
      nibble_product[2] <= operand_a * $signed({1'b0, operand_b[11:8]});
      nibble_product[3] <= operand_a * $signed(operand_b[15:12]);
      product           <= 32'(nibble_product[0]) + (32'(nibble_product[1]) <<< 4)
                         + (32'(nibble_product[2]) <<< 8) + (32'(nibble_product[3]) <<< 12);
      half_word         <= half;
      if (shift_beat) begin
        accumulator <= clamp18(accumulator >>> amount);
      end else if (half_beat) begin
        accumulator <= half_word;
      end else begin
        accumulator <= sum;
      end
    end
  end

  // results
  // The gain halves rotate through the top of the register in the order G0 I,
  // G0 Q, G1 I, G1 Q, so each finished table word ends up in the low half.
  assign error_next = (pair[0] ? 15'(x_q) : 15'(x_i)) - saturate14(accumulator);
  assign gain_next  = saturate16(19'($signed(gains[63:48])) + $signed(accumulator[18:0]));

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_i <= 15'sd0;
      error_q <= 15'sd0;
      gains   <= 64'd0;
    end else if (state == STATE_LOAD) begin
      gains <= gain_word;
    end else if (state == STATE_COMPUTE && beat == 3'd6) begin
      if (pair[2:1] == 2'd0) begin
        error_i <= error_q;
        error_q <= error_next;
      end else begin
        gains <= {gains[47:0], gain_next};
      end
    end
  end

  // table writes
  assign write_address = (state == STATE_WRITE1) ? {element[3:2], 2'b10, element[1:0], previous_index}
                                                 : {element[3:2], 2'b01, element[1:0], index};
  assign write_data    = gains[31:0];

endmodule
