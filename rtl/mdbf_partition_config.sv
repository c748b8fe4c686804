// ----------------------------------------------------------------------------
// mdbf_partition_config.sv : partition registers and configuration bus slave
// ----------------------------------------------------------------------------

module mdbf_partition_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        memory_rst_n,
  input  logic        test_rst_n,
  input  logic        scan_en,

  // configuration bus
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // pair operands
  input  logic        apply_copy,
  input  logic [7:0]  slot_select,
  output logic [11:0] slot_mu,
  output logic [11:0] slot_weight_i,
  output logic [11:0] slot_weight_q,
  output logic        pd_enable,

  // output saturation per element
  input  logic [3:0]  clip_set,

  // table port B
  input  logic        table_read,
  output logic        tap0_b_enable,
  output logic        tap1_b_enable,
  output logic        table_b_write,
  output logic [7:0]  table_b_addr,
  output logic [31:0] table_b_wdata,
  input  logic [31:0] tap0_b_rdata,
  input  logic [31:0] tap1_b_rdata
);

  logic [7:0][11:0] mu_shadow;
  logic [7:0][23:0] weight_shadow;
  logic [7:0][11:0] mu_active;
  logic [7:0][23:0] weight_active;

  logic        table_space;
  logic        register_start;
  logic        table_start;
  logic        register_write;
  logic [31:0] read_word;
  logic [31:0] register_rdata;

  logic        hold_clk;
  logic        table_pending;
  logic        table_select;
  logic        grant;
  logic [1:0]  read_granted;
  logic [1:0]  read_done;

  logic        active_clk;

  logic [3:0]  clip;
  logic [3:0]  clip_clear;

  // address decode
  assign table_space    = (cfg_addr[9:8] == 2'b01) | (cfg_addr[9:8] == 2'b10);
  assign register_start = cfg_valid & !table_space;
  assign table_start    = cfg_valid & table_space;
  assign register_write = register_start & cfg_write;

  // shadow copies
  for (genvar s = 0; s < 8; s++) begin : g_pair
    logic        mu_clk;
    logic        weight_clk;
    logic [11:0] mu_word;
    logic [23:0] weight_word;

    mdbf_clock_gate u_mu_gate (
      .clk       (clk),
      .enable    (register_write & (cfg_addr == 10'(s))),
      .scan_en   (scan_en),
      .gated_clk (mu_clk)
    );

    mdbf_clock_gate u_weight_gate (
      .clk       (clk),
      .enable    (register_write & (cfg_addr == 10'(8 + s))),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge mu_clk or negedge rst_n) begin
      if (!rst_n) begin
        mu_word <= '0;
      end else begin
        mu_word <= cfg_wdata[11:0];
      end
    end

    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_word <= '0;
      end else begin
        weight_word <= {cfg_wdata[27:16], cfg_wdata[11:0]};
      end
    end

    assign mu_shadow[s]     = mu_word;
    assign weight_shadow[s] = weight_word;
  end

  // active copies
  mdbf_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (apply_copy),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_active     <= '0;
      weight_active <= '0;
    end else begin
      mu_active     <= mu_shadow;
      weight_active <= weight_shadow;
    end
  end

  // operands of the pair in its slot
  always_comb begin
    slot_mu       = '0;
    slot_weight_i = '0;
    slot_weight_q = '0;
    for (int s = 0; s < 8; s++) begin
      slot_mu       = slot_mu | ({12{slot_select[s]}} & mu_active[s]);
      slot_weight_i = slot_weight_i | ({12{slot_select[s]}} & weight_active[s][23:12]);
      slot_weight_q = slot_weight_q | ({12{slot_select[s]}} & weight_active[s][11:0]);
    end
  end

  // CONTROL
  // pd_enable gates the port-A read, so it takes the memory reset.
  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      pd_enable <= 1'b0;
    end else if (!memory_rst_n) begin
      pd_enable <= 1'b0;
    end else if (register_write & (cfg_addr == 10'h020)) begin
      pd_enable <= cfg_wdata[0];
    end
  end

  // CLIP
  // The flags run on the ungated clock, because a write-one-to-clear can
  // come in any slot, and a set at the clearing edge wins.
  assign clip_clear = {4{register_write & (cfg_addr == 10'h021)}} & cfg_wdata[3:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip <= '0;
    end else begin
      clip <= clip_set | (clip & ~clip_clear);
    end
  end

  // register read-back
  always_comb begin
    read_word = '0;
    case (cfg_addr[9:3])
      7'h00: read_word = {20'b0, mu_shadow[cfg_addr[2:0]]};
      7'h01: read_word = {4'b0, weight_shadow[cfg_addr[2:0]][23:12], 4'b0, weight_shadow[cfg_addr[2:0]][11:0]};
      7'h02: read_word = {20'b0, mu_active[cfg_addr[2:0]]};
      7'h03: read_word = {4'b0, weight_active[cfg_addr[2:0]][23:12], 4'b0, weight_active[cfg_addr[2:0]][11:0]};
      7'h04: read_word = {28'b0, {4{cfg_addr[2:0] == 3'd1}} & clip} | {31'b0, pd_enable & (cfg_addr[2:0] == 3'd0)};
      default: read_word = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_rdata <= '0;
    end else if (register_start & !cfg_write) begin
      register_rdata <= read_word;
    end else begin
      register_rdata <= '0;
    end
  end

  // held table access
  // Everything that drives a table pin is cleared at a clk edge by the
  // memory reset, never by rst_n directly, so port B cannot see a pin change
  // inside the macro's setup and hold window.
  mdbf_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (table_start | !memory_rst_n),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      table_select  <= 1'b0;
      table_b_write <= 1'b0;
      table_b_addr  <= '0;
      table_b_wdata <= '0;
    end else if (!memory_rst_n) begin
      table_select  <= 1'b0;
      table_b_write <= 1'b0;
      table_b_addr  <= '0;
      table_b_wdata <= '0;
    end else begin
      table_select  <= cfg_addr[9];
      table_b_write <= cfg_write;
      table_b_addr  <= cfg_addr[7:0];
      table_b_wdata <= cfg_wdata;
    end
  end

  // port-B grant in a cycle without a port-A read
  assign grant         = table_pending & !table_read;
  assign tap0_b_enable = grant & !table_select;
  assign tap1_b_enable = grant & table_select;

  always_ff @(posedge clk or negedge test_rst_n) begin
    if (!test_rst_n) begin
      table_pending <= 1'b0;
    end else if (!memory_rst_n) begin
      table_pending <= 1'b0;
    end else begin
      table_pending <= table_start | (table_pending & !grant);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_granted  <= '0;
      read_done     <= '0;
    end else begin
      read_granted  <= {tap1_b_enable, tap0_b_enable} & {2{!table_b_write}};
      read_done     <= read_granted;
    end
  end

  // completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= register_start | (grant & table_b_write) | (|read_granted);
    end
  end

  assign cfg_rdata = register_rdata
                   | ({32{read_done[0]}} & tap0_b_rdata)
                   | ({32{read_done[1]}} & tap1_b_rdata);

endmodule
