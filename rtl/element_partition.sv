// ----------------------------------------------------------------------------
// element_partition.sv : four-element beamformer partition
// ----------------------------------------------------------------------------

module element_partition (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // broadcast
  input  logic         bcast_valid,
  input  logic [99:0]  bcast_data,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         cfg_apply,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // tap bus
  input  logic         tap_enable,
  input  logic [1:0]   tap_element,
  output logic         tap_valid,
  output logic [91:0]  tap_data,

  // element outputs
  output logic         elem_valid,
  output logic [13:0]  elem0_i,
  output logic [13:0]  elem0_q,
  output logic [13:0]  elem1_i,
  output logic [13:0]  elem1_q,
  output logic [13:0]  elem2_i,
  output logic [13:0]  elem2_q,
  output logic [13:0]  elem3_i,
  output logic [13:0]  elem3_q
);

  logic             rst_sync_n;
  logic             memory_rst_n;
  logic             test_rst_n;

  logic             apply_copy;
  logic             slot_valid;
  logic [2:0]       slot;
  logic [7:0]       slot_select;
  logic [11:0]      c0_i;
  logic [11:0]      c0_q;
  logic [12:0]      c1_i;
  logic [12:0]      c1_q;

  logic [11:0]      slot_mu;
  logic [11:0]      slot_weight_i;
  logic [11:0]      slot_weight_q;
  logic             pd_enable;
  logic [3:0]       clip_set;

  logic             v_valid;
  logic [2:0]       v_pair;
  logic [13:0]      v_i;
  logic [13:0]      v_q;

  logic             sum_valid;
  logic [1:0]       sum_element;
  logic [13:0]      sum_i;
  logic [13:0]      sum_q;

  logic             table_read;
  logic [7:0]       tap0_a_addr;
  logic [7:0]       tap1_a_addr;
  logic [31:0]      tap0_a_rdata;
  logic [31:0]      tap1_a_rdata;
  logic             tap0_b_enable;
  logic             tap1_b_enable;
  logic             table_b_write;
  logic [7:0]       table_b_addr;
  logic [31:0]      table_b_wdata;
  logic [31:0]      tap0_b_rdata;
  logic [31:0]      tap1_b_rdata;

  logic [3:0][13:0] elem_i;
  logic [3:0][13:0] elem_q;

  // reset synchronizer
  mdbf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // reset of the table interfaces, asserted at a clk edge
  mdbf_memory_reset u_memory_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_sync_n   (rst_sync_n),
    .test_mode    (test_mode),
    .memory_rst_n (memory_rst_n),
    .test_rst_n   (test_rst_n)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

  // broadcast capture and slots
  mdbf_slot_sequencer u_slot_sequencer (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .cfg_apply   (cfg_apply),
    .apply_copy  (apply_copy),
    .slot_valid  (slot_valid),
    .slot        (slot),
    .slot_select (slot_select),
    .c0_i        (c0_i),
    .c0_q        (c0_q),
    .c1_i        (c1_i),
    .c1_q        (c1_q)
  );

  // configuration registers
  mdbf_partition_config u_config (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .memory_rst_n  (memory_rst_n),
    .test_rst_n    (test_rst_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rdata     (cfg_rdata),
    .apply_copy    (apply_copy),
    .slot_select   (slot_select),
    .slot_mu       (slot_mu),
    .slot_weight_i (slot_weight_i),
    .slot_weight_q (slot_weight_q),
    .pd_enable     (pd_enable),
    .clip_set      (clip_set),
    .table_read    (table_read),
    .tap0_b_enable (tap0_b_enable),
    .tap1_b_enable (tap1_b_enable),
    .table_b_write (table_b_write),
    .table_b_addr  (table_b_addr),
    .table_b_wdata (table_b_wdata),
    .tap0_b_rdata  (tap0_b_rdata),
    .tap1_b_rdata  (tap1_b_rdata)
  );

  // Farrow and weight engine
  mdbf_farrow_engine u_farrow_engine (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .slot_valid (slot_valid),
    .slot       (slot),
    .c0_i       (c0_i),
    .c0_q       (c0_q),
    .c1_i       (c1_i),
    .c1_q       (c1_q),
    .mu         (slot_mu),
    .weight_i   (slot_weight_i),
    .weight_q   (slot_weight_q),
    .v_valid    (v_valid),
    .v_pair     (v_pair),
    .v_i        (v_i),
    .v_q        (v_q)
  );

  // beam combiner
  mdbf_beam_combiner u_beam_combiner (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .memory_rst_n (memory_rst_n),
    .test_rst_n   (test_rst_n),
    .v_valid      (v_valid),
    .v_pair       (v_pair),
    .v_i          (v_i),
    .v_q          (v_q),
    .sum_valid    (sum_valid),
    .sum_element  (sum_element),
    .sum_i        (sum_i),
    .sum_q        (sum_q)
  );

  // predistorter
  mdbf_predistorter u_predistorter (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .memory_rst_n (memory_rst_n),
    .test_rst_n   (test_rst_n),
    .scan_en      (scan_en),
    .sum_valid    (sum_valid),
    .sum_element  (sum_element),
    .sum_i        (sum_i),
    .sum_q        (sum_q),
    .pd_enable    (pd_enable),
    .table_read   (table_read),
    .tap0_addr    (tap0_a_addr),
    .tap1_addr    (tap1_a_addr),
    .tap0_rdata   (tap0_a_rdata),
    .tap1_rdata   (tap1_a_rdata),
    .tap_enable   (tap_enable),
    .tap_element  (tap_element),
    .tap_valid    (tap_valid),
    .tap_data     (tap_data),
    .elem_valid   (elem_valid),
    .elem_i       (elem_i),
    .elem_q       (elem_q),
    .clip_set     (clip_set)
  );

  // gain tables
  mdbf_table_ram u_tap0_table (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .a_read   (table_read),
    .a_addr   (tap0_a_addr),
    .a_rdata  (tap0_a_rdata),
    .b_enable (tap0_b_enable),
    .b_write  (table_b_write),
    .b_addr   (table_b_addr),
    .b_wdata  (table_b_wdata),
    .b_rdata  (tap0_b_rdata)
  );

  mdbf_table_ram u_tap1_table (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .a_read   (table_read),
    .a_addr   (tap1_a_addr),
    .a_rdata  (tap1_a_rdata),
    .b_enable (tap1_b_enable),
    .b_write  (table_b_write),
    .b_addr   (table_b_addr),
    .b_wdata  (table_b_wdata),
    .b_rdata  (tap1_b_rdata)
  );

  // element outputs
  assign elem0_i = elem_i[0];
  assign elem0_q = elem_q[0];
  assign elem1_i = elem_i[1];
  assign elem1_q = elem_q[1];
  assign elem2_i = elem_i[2];
  assign elem2_q = elem_q[2];
  assign elem3_i = elem_i[3];
  assign elem3_q = elem_q[3];

endmodule
