// ----------------------------------------------------------------------------
// mdbf_sram_models.sv : kit SRAM models with input pin monitors
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// Cleared by a bench only while test mode lets rst_n reach the memory
// interface registers directly.
package mdbf_sram_check;
  bit enabled = 1'b1;
endpackage

// ===========================================================================
// Pin monitor
// ===========================================================================
// A register-driven pin changes in the time step of its clock edge, but not
// always after the edge's own event. A change is therefore judged 50 ps
// later against the time of the latest rising edge. Values settled at time
// zero are not changes.
module mdbf_sram_pin_monitor #(
  parameter int WIDTH = 32
) (
  input logic             clock,
  input logic             enable,
  input logic             write,
  input logic             read,
  input logic [7:0]       address,
  input logic [WIDTH-1:0] data,
  input logic [WIDTH-1:0] mask
);

  localparam realtime SETTLE_NS = 0.05;

  typedef struct packed {
    logic             enable;
    logic             write;
    logic             read;
    logic [7:0]       address;
    logic [WIDTH-1:0] data;
    logic [WIDTH-1:0] mask;
  } pins_t;

  pins_t   pins;
  pins_t   latest;
  pins_t   previous;
  realtime edge_time   = -1.0;
  realtime change_time = 0.0;

  // changes made away from a clock edge, waiting to be judged
  realtime suspect_times [$];
  pins_t   suspect_pins  [$];
  int      suspects      = 0;
  realtime at;
  pins_t   from;
  string   moved;

  assign pins = '{enable, write, read, address, data, mask};

  always @(posedge clock) edge_time = $realtime;

  always @(pins) begin
    if ($realtime != change_time) begin
      previous    = latest;
      change_time = $realtime;
      if (mdbf_sram_check::enabled && edge_time != change_time) begin
        suspect_times.push_back(change_time);
        suspect_pins.push_back(previous);
        suspects++;
      end
    end
    latest = pins;
  end

  always begin
    wait (suspects != 0);
    #(suspect_times[0] + SETTLE_NS - $realtime);
    at   = suspect_times.pop_front();
    from = suspect_pins.pop_front();
    suspects--;
    if (edge_time != at) begin
      moved = "";
      if (pins.enable !== from.enable)   moved = {moved, $sformatf(" MEN %b to %b", from.enable, pins.enable)};
      if (pins.write !== from.write)     moved = {moved, $sformatf(" WEN %b to %b", from.write, pins.write)};
      if (pins.read !== from.read)       moved = {moved, $sformatf(" REN %b to %b", from.read, pins.read)};
      if (pins.address !== from.address) moved = {moved, $sformatf(" ADDR %h to %h", from.address, pins.address)};
      if (pins.data !== from.data)       moved = {moved, $sformatf(" DIN %h to %h", from.data, pins.data)};
      if (pins.mask !== from.mask)       moved = {moved, $sformatf(" BM %h to %h", from.mask, pins.mask)};
      $error("%m: inputs changed at %0.3f ns with no rising clock edge:%s", at, moved);
    end
  end

endmodule

// ===========================================================================
// Table SRAM, two ports
// ===========================================================================
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  mdbf_sram_pin_monitor #(.WIDTH(32)) u_port_a_pins (
    .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .data (A_DIN), .mask (A_BM));

  mdbf_sram_pin_monitor #(.WIDTH(32)) u_port_b_pins (
    .clock (B_CLK), .enable (B_MEN), .write (B_WEN), .read (B_REN), .address (B_ADDR), .data (B_DIN), .mask (B_BM));

endmodule

// ===========================================================================
// Capture SRAMs, one port
// ===========================================================================
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  mdbf_sram_pin_monitor #(.WIDTH(32)) u_port_a_pins (
    .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .data (A_DIN), .mask (A_BM));

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  mdbf_sram_pin_monitor #(.WIDTH(64)) u_port_a_pins (
    .clock (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .data (A_DIN), .mask (A_BM));

endmodule
