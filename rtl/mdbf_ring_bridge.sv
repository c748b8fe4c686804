// ----------------------------------------------------------------------------
// mdbf_ring_bridge.sv : register ring handshake, main clock side
// ----------------------------------------------------------------------------

module mdbf_ring_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  output logic        acknowledge,
  input  logic [3:0]  address_page,
  output logic [31:0] read_data,
  output logic        partition_start,
  input  logic        partition_done,
  input  logic [31:0] partition_read_data,
  output logic        local_start,
  input  logic        local_done,
  input  logic [31:0] local_read_data
);

  logic       request_sync;
  logic [3:0] settle_count;
  logic       settled;
  logic       active;
  logic       withdrawn;
  logic       start;
  logic       open;
  logic       done;
  logic       read_clk;

  mdbf_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // settling time after reset
  // A request still up when rst_n ends may already be complete on the ring
  // side, whose acknowledge synchronizer took the acknowledge before the
  // reset. The ring side lowers it within one ring_clk period of the fall,
  // so no access starts until 16 clk cycles after the reset, which keeps the
  // held read data stable until the ring side has taken it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = &settle_count;

  // access execution
  assign start           = request_sync & ~acknowledge & ~active & settled;
  assign open            = active | start;
  assign done            = partition_done | local_done;
  assign partition_start = start & (address_page == 4'h1);
  assign local_start     = start & (address_page != 4'h1);

  // A request that falls during an access was cleared by a ring reset. The
  // access still completes, but it must not acknowledge a later request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      active      <= open & ~done;
      withdrawn   <= open & ~done & (withdrawn | ~request_sync);
      acknowledge <= request_sync & (acknowledge | (done & ~withdrawn));
    end
  end

  // Held read data has no reset. It loads only at completion, when the
  // acknowledge is low, and stays stable while the acknowledge is up.
  mdbf_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (done),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= partition_done ? partition_read_data : local_read_data;
  end

endmodule
