// ----------------------------------------------------------------------------
// mdbf_ring_node.sv : register ring node, ring clock side
// ----------------------------------------------------------------------------

module mdbf_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        main_ready,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request,
  input  logic        acknowledge,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_data,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_FETCH = 2'd3;

  localparam logic [2:0] STATUS_ACCEPTED  = 3'd1;
  localparam logic [2:0] STATUS_BUSY      = 3'd2;
  localparam logic [2:0] STATUS_NOT_READY = 3'd3;
  localparam logic [2:0] STATUS_BAD_OP    = 3'd7;

  logic             in_step;
  logic             take;
  logic [3:0]       byte_index;
  logic             ready_sample;
  logic             executing;
  logic [1:0]       operation;
  logic [2:0]       status;
  logic [2:0]       access_status;
  logic [2:0]       status_byte;
  logic             acknowledge_sync;
  logic             handshake_idle;
  logic             access_frame;
  logic             fetch_frame;
  logic             frame_clk;
  logic [15:0]      frame_address;
  logic [31:0]      frame_data;
  logic             access_decision;
  logic             access_start;
  logic             held_clk;
  logic             read_pending;
  logic             read_done;
  logic [2:0]       response_status;
  logic             fetch_hold;
  logic             access_complete;
  logic             response_clk;
  logic [31:0]      response_data;
  logic [3:0][7:0]  response_bytes;
  logic [7:0]       forward_data;

  // The main side's reset clears the first stage through the ready flag, so
  // an acknowledge that rst_n withdrew before the second stage took it
  // cannot complete the access. The main side then performs it again after
  // its reset, and only that acknowledge completes it.
  mdbf_sync2_clear u_acknowledge_sync (
    .clk     (ring_clk),
    .rst_n   (rst_n),
    .clear_n (main_ready),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // frame alignment after reset
  // A reset can end in mid-frame. Bytes are taken only after ring_in_valid
  // has been sampled low once, so a data byte never starts a frame.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= 1'b0;
    end else if (!ring_in_valid) begin
      in_step <= 1'b1;
    end
  end

  assign take = ring_in_valid & in_step;

  // frame byte counter
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 4'd0;
    end else if (!take || byte_index == 4'd8) begin
      byte_index <= 4'd0;
    end else begin
      byte_index <= byte_index + 4'd1;
    end
  end

  // main-domain ready flag
  // The flag is cleared asynchronously by rst_n, so this is the only flop
  // that samples it. The sample is taken with byte 7 and used a full ring
  // clock period later with byte 8, which gives it time to settle.
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_sample <= 1'b0;
    end else if (take && byte_index == 4'd7) begin
      ready_sample <= main_ready;
    end
  end

  // frame header and status
  assign handshake_idle  = ~request & ~acknowledge_sync;
  assign access_frame    = executing & (operation == OP_WRITE || operation == OP_READ);
  assign fetch_frame     = executing & (operation == OP_FETCH);
  assign access_decision = take & (byte_index == 4'd8) & access_frame;
  assign access_start    = access_decision & ready_sample & handshake_idle;
  assign response_status = {1'b1, ~(read_pending | read_done), read_pending};

  always_comb begin
    if (!ready_sample) begin
      access_status = STATUS_NOT_READY;
    end else if (!handshake_idle) begin
      access_status = STATUS_BUSY;
    end else begin
      access_status = STATUS_ACCEPTED;
    end
  end

  assign status_byte = access_frame ? access_status : status;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      executing <= 1'b0;
      operation <= 2'd0;
      status    <= 3'd0;
    end else if (take) begin
      if (byte_index == 4'd0) begin
        executing <= (ring_in_data == 8'd0);
      end
      if (byte_index == 4'd1) begin
        operation <= (ring_in_data[7:2] == 6'd0) ? ring_in_data[1:0] : 2'd0;
        status    <= (ring_in_data[7:2] == 6'd0) ? STATUS_ACCEPTED : STATUS_BAD_OP;
      end
      if (byte_index == 4'd3 && fetch_frame) begin
        status <= response_status;
      end
    end
  end

  // address and data bytes
  mdbf_clock_gate u_frame_gate (
    .clk       (ring_clk),
    .enable    (take & access_frame & (byte_index >= 4'd2) & (byte_index <= 4'd7)),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_address <= 16'd0;
      frame_data    <= 32'd0;
    end else begin
      {frame_address, frame_data} <= {frame_address[7:0], frame_data, ring_in_data};
    end
  end

  // Held words have no reset. They load only while the handshake is idle and
  // are read by the main side only while the request is up.
  mdbf_clock_gate u_held_gate (
    .clk       (ring_clk),
    .enable    (access_start),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write   <= (operation == OP_WRITE);
    held_address <= frame_address;
    held_data    <= frame_data;
  end

  // request and response
  // A fetch holds off the completion from its decision to its last data byte,
  // so that status and data come from one response snapshot.
  assign fetch_hold      = take & fetch_frame & (byte_index >= 4'd3) & (byte_index <= 4'd7);
  assign access_complete = request & acknowledge_sync & ~fetch_hold;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      request      <= 1'b0;
      read_pending <= 1'b0;
      read_done    <= 1'b0;
    end else if (access_start) begin
      request <= 1'b1;
      if (operation == OP_READ) begin
        read_pending <= 1'b1;
        read_done    <= 1'b0;
      end
    end else if (access_complete) begin
      request <= 1'b0;
      if (read_pending) begin
        read_pending <= 1'b0;
        read_done    <= 1'b1;
      end
    end
  end

  mdbf_clock_gate u_response_gate (
    .clk       (ring_clk),
    .enable    (access_complete & read_pending),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= 32'd0;
    end else begin
      response_data <= read_data;
    end
  end

  // forwarding
  assign response_bytes = response_data;

  always_comb begin
    forward_data = ring_in_data;
    if (byte_index == 4'd0) begin
      forward_data = ring_in_data - 8'd1;
    end else if (fetch_frame && byte_index >= 4'd4 && byte_index <= 4'd7) begin
      forward_data = response_bytes[~byte_index[1:0]];
    end else if (executing && byte_index == 4'd8) begin
      forward_data = {5'd0, status_byte};
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= take;
      ring_out_data  <= forward_data;
    end
  end

endmodule
