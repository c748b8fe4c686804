// ----------------------------------------------------------------------------
// mdbf_control_regs.sv : top registers and capture word decode
// ----------------------------------------------------------------------------

module mdbf_control_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,
  input  logic        beam_overrun,
  input  logic        capture_busy,
  input  logic        capture_done,
  input  logic        update_busy,
  input  logic        update_done,
  input  logic [3:0]  captured_element,
  input  logic        ring_write_issue,
  output logic        capture_discard,
  output logic        cfg_apply,
  output logic        capture_start,
  output logic [3:0]  capture_element,
  output logic [7:0]  capture_delay,
  output logic        update_start,
  output logic [4:0]  update_shift,
  output logic [31:0] observation_gain,
  output logic        capture_read,
  output logic [1:0]  capture_read_select,
  output logic [7:0]  capture_read_index,
  input  logic        capture_read_done,
  input  logic [31:0] capture_read_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4D44_0001;

  localparam logic [2:0] ADDR_ID       = 3'd0;
  localparam logic [2:0] ADDR_STATUS   = 3'd1;
  localparam logic [2:0] ADDR_APPLY    = 3'd2;
  localparam logic [2:0] ADDR_CAPTURE  = 3'd3;
  localparam logic [2:0] ADDR_UPDATE   = 3'd4;
  localparam logic [2:0] ADDR_OBS_GAIN = 3'd5;

  logic        register_space;
  logic        capture_space;
  logic [5:0]  register_write;
  logic        engines_idle;
  logic        beam_overrun_flag;
  logic        captured_entry;
  logic        capture_discarded;
  logic [3:0]  capture_element_setting;
  logic [7:0]  capture_delay_setting;
  logic [4:0]  update_shift_setting;
  logic        capture_clk;
  logic        update_clk;
  logic        gain_clk;
  logic [31:0] register_read_data;

  // address decode
  assign register_space = (access_address[15:3] == 13'd0) & (access_address[2:0] <= ADDR_OBS_GAIN);
  assign capture_space  = (access_address[15:11] == 5'd0) & (access_address[10:8] >= 3'd1) & (access_address[10:8] <= 3'd4);

  for (genvar index = 0; index < 6; index++) begin : g_write
    assign register_write[index] = access_start & access_write & register_space & (access_address[2:0] == index);
  end

  // capture words
  assign capture_read        = access_start & ~access_write & capture_space;
  assign capture_read_select = access_address[9:8] - 2'd1;
  assign capture_read_index  = access_address[7:0];

  // engine starts
  assign engines_idle    = ~capture_busy & ~update_busy;
  assign capture_start   = register_write[ADDR_CAPTURE] & engines_idle;
  assign capture_element = access_write_data[3:0];
  assign capture_delay   = access_write_data[15:8];
  assign update_start    = register_write[ADDR_UPDATE] & engines_idle & capture_done;
  assign update_shift    = access_write_data[4:0];

  // capture discard on a table write
  // A ring write to a table entry of the captured element would be
  // overwritten by the update, so the capture and any update stop at the
  // edge that issues the write on the configuration bus.
  assign captured_entry  = (access_address[11:10] == captured_element[3:2])
                         & ((access_address[9:8] == 2'b01) | (access_address[9:8] == 2'b10))
                         & (access_address[7:6] == captured_element[1:0]);
  assign capture_discard = ring_write_issue & captured_entry & (capture_busy | capture_done | update_busy);

  // status and apply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_overrun_flag <= 1'b0;
      capture_discarded <= 1'b0;
      cfg_apply         <= 1'b0;
    end else begin
      beam_overrun_flag <= beam_overrun | (beam_overrun_flag & ~(register_write[ADDR_STATUS] & access_write_data[0]));
      capture_discarded <= capture_discard | (capture_discarded & ~(register_write[ADDR_STATUS] & access_write_data[5]));
      cfg_apply         <= register_write[ADDR_APPLY];
    end
  end

  // CAPTURE
  mdbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (register_write[ADDR_CAPTURE]),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_element_setting <= 4'd0;
      capture_delay_setting   <= 8'd0;
    end else begin
      capture_element_setting <= access_write_data[3:0];
      capture_delay_setting   <= access_write_data[15:8];
    end
  end

  // UPDATE
  mdbf_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (register_write[ADDR_UPDATE]),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_shift_setting <= 5'd0;
    end else begin
      update_shift_setting <= access_write_data[4:0];
    end
  end

  // OBS_GAIN
  mdbf_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (register_write[ADDR_OBS_GAIN]),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      observation_gain <= 32'h4000_0000;
    end else begin
      observation_gain <= access_write_data;
    end
  end

  // read data
  always_comb begin
    register_read_data = 32'd0;
    if (register_space) begin
      case (access_address[2:0])
        ADDR_ID:       register_read_data = BLOCK_ID;
        ADDR_STATUS:   register_read_data = {26'd0, capture_discarded, update_done, update_busy, capture_done, capture_busy, beam_overrun_flag};
        ADDR_CAPTURE:  register_read_data = {16'd0, capture_delay_setting, 4'd0, capture_element_setting};
        ADDR_UPDATE:   register_read_data = {27'd0, update_shift_setting};
        ADDR_OBS_GAIN: register_read_data = observation_gain;
        default:       register_read_data = 32'd0;
      endcase
    end
  end

  assign access_done      = (access_start & ~capture_read) | capture_read_done;
  assign access_read_data = capture_read_done ? capture_read_data : register_read_data;

endmodule
