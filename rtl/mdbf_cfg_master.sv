// ----------------------------------------------------------------------------
// mdbf_cfg_master.sv : configuration bus master for the partitions
// ----------------------------------------------------------------------------

module mdbf_cfg_master (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            memory_rst_n,
  input  logic            test_rst_n,
  input  logic            scan_en,
  input  logic            ring_start,
  input  logic            ring_write,
  input  logic [11:0]     ring_address,
  input  logic [31:0]     ring_write_data,
  output logic            ring_done,
  output logic [31:0]     ring_read_data,
  output logic            ring_write_issue,
  input  logic            update_request,
  input  logic [11:0]     update_address,
  input  logic [31:0]     update_write_data,
  output logic            update_done,
  output logic [3:0]      cfg_valid,
  output logic            cfg_write,
  output logic [9:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata
);

  logic        ring_pending;
  logic        ring_waiting;
  logic        busy;
  logic        ring_owner;
  logic        issue;
  logic        issue_ring;
  logic        completion;
  logic [1:0]  partition;
  logic        bus_clk;

  // arbitration, ring first
  assign ring_waiting = ring_start | ring_pending;
  assign issue_ring   = ~busy & ring_waiting;
  assign issue        = ~busy & (ring_waiting | update_request);
  assign partition    = issue_ring ? ring_address[11:10] : update_address[11:10];
  assign completion   = busy & (|cfg_rvalid);

  assign ring_write_issue = issue_ring & ring_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      busy         <= 1'b0;
      ring_owner   <= 1'b0;
      cfg_valid    <= 4'd0;
    end else begin
      ring_pending <= ring_waiting & ~issue_ring;
      busy         <= issue | (busy & ~completion);
      if (issue) begin
        ring_owner <= issue_ring;
      end
      cfg_valid <= issue ? (4'd1 << partition) : 4'd0;
    end
  end

  // access words
  // A partition loads its table interface from these words, so they take the
  // memory reset and change only at clk edges when rst_n falls.
  mdbf_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (issue | !memory_rst_n),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= 10'd0;
      cfg_wdata <= 32'd0;
    end else if (!memory_rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= 10'd0;
      cfg_wdata <= 32'd0;
    end else if (issue_ring) begin
      cfg_write <= ring_write;
      cfg_addr  <= ring_address[9:0];
      cfg_wdata <= ring_write_data;
    end else begin
      cfg_write <= 1'b1;
      cfg_addr  <= update_address[9:0];
      cfg_wdata <= update_write_data;
    end
  end

  // completion and read data merge
  assign ring_done      = completion & ring_owner;
  assign update_done    = completion & ~ring_owner;
  assign ring_read_data = cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];

endmodule
