// ----------------------------------------------------------------------------
// mdbf_capture.sv : observation capture and capture SRAM access
// ----------------------------------------------------------------------------

module mdbf_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             memory_rst_n,
  input  logic             test_rst_n,
  input  logic             scan_en,
  input  logic             obs_valid,
  input  logic [11:0]      obs_i,
  input  logic [11:0]      obs_q,
  input  logic             start,
  input  logic [3:0]       start_element,
  input  logic [7:0]       start_delay,
  input  logic             discard,
  output logic             busy,
  output logic             done,
  output logic [3:0]       element,
  output logic [3:0]       tap_enable,
  output logic [1:0]       tap_element,
  input  logic [3:0]       tap_valid,
  input  logic [3:0][91:0] tap_data,
  input  logic             ring_read,
  input  logic [1:0]       ring_read_select,
  input  logic [7:0]       ring_read_index,
  output logic             ring_read_done,
  output logic [31:0]      ring_read_data,
  input  logic             update_read,
  input  logic [7:0]       update_read_index,
  output logic             update_read_grant,
  output logic             update_data_valid,
  output logic [27:0]      reference_word,
  output logic [23:0]      observation_word,
  output logic [63:0]      gain_word
);

  localparam logic [1:0] SELECT_REFERENCE   = 2'd0;
  localparam logic [1:0] SELECT_OBSERVATION = 2'd1;

  logic        observation_valid;
  logic [23:0] observation_sample;
  logic        capture_clk;
  logic [7:0]  delay;
  logic        armed;
  logic [8:0]  reference_count;
  logic [8:0]  observation_count;
  logic [7:0]  skip_count;
  logic        tap_any;
  logic [91:0] tap_merged;
  logic        tap_take;
  logic        tap_clk;
  logic [91:0] tap_word;
  logic        reference_write;
  logic        observation_take;
  logic        observation_write;
  logic        ring_pending;
  logic [1:0]  ring_select;
  logic [7:0]  ring_index;
  logic        reference_ring_read;
  logic        gain_ring_read;
  logic        observation_ring_read;
  logic        ring_issue;
  logic        ring_wait;
  logic        update_wait;
  logic [7:0]  read_index;
  logic [31:0] reference_dout;
  logic [31:0] observation_dout;
  logic [63:0] gain_dout;
  logic        data_clk;

  // observation input registers
  // Every register that reaches an SRAM pin takes the memory reset, which
  // clears it at a clk edge, so no pin changes inside the macro's setup and
  // hold window when rst_n falls. Until it acts, the synchronized rst_n keeps
  // samples and tap words from being taken, so no port accepts a transfer
  // while rst_n is asserted.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      observation_valid  <= 1'b0;
      observation_sample <= 24'd0;
    end else if (!memory_rst_n) begin
      observation_valid  <= 1'b0;
      observation_sample <= 24'd0;
    end else begin
      observation_valid  <= obs_valid & rst_n;
      observation_sample <= {obs_i, obs_q};
    end
  end

  // tap selection and merge
  assign tap_element = element[1:0];

  for (genvar partition = 0; partition < 4; partition++) begin : g_tap
    assign tap_enable[partition] = busy & ~reference_count[8] & (element[3:2] == partition);
  end

  assign tap_any    = |tap_valid;
  assign tap_merged = tap_data[0] | tap_data[1] | tap_data[2] | tap_data[3];
  assign tap_take   = busy & tap_any & ~reference_count[8];

  mdbf_clock_gate u_tap_gate (
    .clk       (clk),
    .enable    ((tap_take & rst_n) | !memory_rst_n),
    .scan_en   (scan_en),
    .gated_clk (tap_clk)
  );

  always_ff @(posedge tap_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      tap_word <= 92'd0;
    end else if (!memory_rst_n) begin
      tap_word <= 92'd0;
    end else begin
      tap_word <= tap_merged;
    end
  end

  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      reference_write <= 1'b0;
    end else if (!memory_rst_n) begin
      reference_write <= 1'b0;
    end else begin
      reference_write <= tap_take & ~discard & rst_n;
    end
  end

  // observation delay counting
  // Observation samples count from the cycle that shows the first tap sample,
  // one register stage behind the port like the tap sample itself.
  assign observation_take  = busy & armed & observation_valid & ~observation_count[8];
  assign observation_write = observation_take & (skip_count == delay);

  // capture sequence
  mdbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (busy | start | discard | !memory_rst_n),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      busy              <= 1'b0;
      done              <= 1'b0;
      element           <= 4'd0;
      delay             <= 8'd0;
      armed             <= 1'b0;
      reference_count   <= 9'd0;
      observation_count <= 9'd0;
      skip_count        <= 8'd0;
    end else if (!memory_rst_n) begin
      busy              <= 1'b0;
      done              <= 1'b0;
      element           <= 4'd0;
      delay             <= 8'd0;
      armed             <= 1'b0;
      reference_count   <= 9'd0;
      observation_count <= 9'd0;
      skip_count        <= 8'd0;
    end else if (start) begin
      busy              <= 1'b1;
      done              <= 1'b0;
      element           <= start_element;
      delay             <= start_delay;
      armed             <= 1'b0;
      reference_count   <= 9'd0;
      observation_count <= 9'd0;
      skip_count        <= 8'd0;
    end else if (discard) begin
      busy              <= 1'b0;
      done              <= 1'b0;
    end else begin
      if (reference_count[8] && observation_count[8]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
      if (tap_take) begin
        armed <= 1'b1;
      end
      if (reference_write) begin
        reference_count <= reference_count + 9'd1;
      end
      if (observation_write) begin
        observation_count <= observation_count + 9'd1;
      end else if (observation_take) begin
        skip_count <= skip_count + 8'd1;
      end
    end
  end

  // SRAM port arbitration
  // Capture writes go first, ring reads next and update reads last.
  assign reference_ring_read   = ring_pending & (ring_select == SELECT_REFERENCE) & ~reference_write;
  assign gain_ring_read        = ring_pending & ring_select[1] & ~reference_write;
  assign observation_ring_read = ring_pending & (ring_select == SELECT_OBSERVATION) & ~observation_write;
  assign ring_issue            = reference_ring_read | gain_ring_read | observation_ring_read;
  assign update_read_grant     = update_read & ~ring_pending;
  assign read_index            = ring_pending ? ring_index : update_read_index;

  // The read address is latched, so a ring reset during a long wait behind
  // observation writes cannot change the word that is read.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      ring_pending <= 1'b0;
      ring_select  <= 2'd0;
      ring_index   <= 8'd0;
    end else if (!memory_rst_n) begin
      ring_pending <= 1'b0;
      ring_select  <= 2'd0;
      ring_index   <= 8'd0;
    end else if (ring_read) begin
      ring_pending <= 1'b1;
      ring_select  <= ring_read_select;
      ring_index   <= ring_read_index;
    end else if (ring_issue) begin
      ring_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wait         <= 1'b0;
      update_wait       <= 1'b0;
      update_data_valid <= 1'b0;
      ring_read_done    <= 1'b0;
    end else begin
      ring_wait         <= ring_issue;
      ring_read_done    <= ring_wait;
      update_wait       <= update_read_grant;
      update_data_valid <= update_wait;
    end
  end

  mdbf_capture_ram32 u_reference_ram (
    .clk        (clk),
    .read       (reference_ring_read | update_read_grant),
    .write      (reference_write),
    .address    (reference_write ? reference_count[7:0] : read_index),
    .write_data ({4'd0, tap_word[91:64]}),
    .read_data  (reference_dout)
  );

  mdbf_capture_ram64 u_gain_ram (
    .clk        (clk),
    .read       (gain_ring_read | update_read_grant),
    .write      (reference_write),
    .address    (reference_write ? reference_count[7:0] : read_index),
    .write_data (tap_word[63:0]),
    .read_data  (gain_dout)
  );

  mdbf_capture_ram32 u_observation_ram (
    .clk        (clk),
    .read       (observation_ring_read | update_read_grant),
    .write      (observation_write),
    .address    (observation_write ? observation_count[7:0] : read_index),
    .write_data ({8'd0, observation_sample}),
    .read_data  (observation_dout)
  );

  // read data registers, loaded straight from the macro outputs
  mdbf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (ring_wait | update_wait),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_word   <= 28'd0;
      observation_word <= 24'd0;
      gain_word        <= 64'd0;
    end else begin
      reference_word   <= reference_dout[27:0];
      observation_word <= observation_dout[23:0];
      gain_word        <= gain_dout;
    end
  end

  always_comb begin
    case (ring_select)
      2'd0:    ring_read_data = {4'd0, reference_word};
      2'd1:    ring_read_data = {8'd0, observation_word};
      2'd2:    ring_read_data = gain_word[63:32];
      default: ring_read_data = gain_word[31:0];
    endcase
  end

endmodule
