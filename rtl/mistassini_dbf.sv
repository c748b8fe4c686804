// ----------------------------------------------------------------------------
// mistassini_dbf.sv : Mistassini-DBF top level
// ----------------------------------------------------------------------------

module mistassini_dbf (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out,
  input  logic        beam_valid,
  input  logic [11:0] beam0_i,
  input  logic [11:0] beam0_q,
  input  logic [11:0] beam1_i,
  input  logic [11:0] beam1_q,
  input  logic        obs_valid,
  input  logic [11:0] obs_i,
  input  logic [11:0] obs_q,
  output logic [3:0]  elem_valid,
  output logic [13:0] elem00_i,
  output logic [13:0] elem00_q,
  output logic [13:0] elem01_i,
  output logic [13:0] elem01_q,
  output logic [13:0] elem02_i,
  output logic [13:0] elem02_q,
  output logic [13:0] elem03_i,
  output logic [13:0] elem03_q,
  output logic [13:0] elem04_i,
  output logic [13:0] elem04_q,
  output logic [13:0] elem05_i,
  output logic [13:0] elem05_q,
  output logic [13:0] elem06_i,
  output logic [13:0] elem06_q,
  output logic [13:0] elem07_i,
  output logic [13:0] elem07_q,
  output logic [13:0] elem08_i,
  output logic [13:0] elem08_q,
  output logic [13:0] elem09_i,
  output logic [13:0] elem09_q,
  output logic [13:0] elem10_i,
  output logic [13:0] elem10_q,
  output logic [13:0] elem11_i,
  output logic [13:0] elem11_q,
  output logic [13:0] elem12_i,
  output logic [13:0] elem12_q,
  output logic [13:0] elem13_i,
  output logic [13:0] elem13_q,
  output logic [13:0] elem14_i,
  output logic [13:0] elem14_q,
  output logic [13:0] elem15_i,
  output logic [13:0] elem15_q
);


  // resets
  logic              main_rst_n;
  logic              memory_rst_n;
  logic              test_rst_n;
  logic              ring_side_rst_n;
  logic              main_ready;

  // front end and configuration bus
  logic              beam_overrun;
  logic              bcast_valid;
  logic [99:0]       bcast_data;
  logic [3:0]        cfg_valid;
  logic              cfg_write;
  logic [9:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic              cfg_apply;
  logic [3:0]        cfg_rvalid;
  logic [3:0][31:0]  cfg_rdata;

  // tap bus
  logic [3:0]        tap_enable;
  logic [1:0]        tap_element;
  logic [3:0]        tap_valid;
  logic [3:0][91:0]  tap_data;

  // register ring handshake
  logic              request;
  logic              acknowledge;
  logic              held_write;
  logic [15:0]       held_address;
  logic [31:0]       held_data;
  logic [31:0]       held_read_data;
  logic              partition_start;
  logic              partition_done;
  logic [31:0]       partition_read_data;
  logic              ring_write_issue;
  logic              local_start;
  logic              local_done;
  logic [31:0]       local_read_data;

  // capture and update
  logic              capture_start;
  logic [3:0]        capture_start_element;
  logic [7:0]        capture_start_delay;
  logic              capture_busy;
  logic              capture_done;
  logic [3:0]        capture_element;
  logic              capture_discard;
  logic              capture_read;
  logic [1:0]        capture_read_select;
  logic [7:0]        capture_read_index;
  logic              capture_read_done;
  logic [31:0]       capture_read_data;
  logic              update_start;
  logic [4:0]        update_shift;
  logic [31:0]       observation_gain;
  logic              update_busy;
  logic              update_done;
  logic              update_read;
  logic [7:0]        update_read_index;
  logic              update_read_grant;
  logic              update_data_valid;
  logic [27:0]       reference_word;
  logic [23:0]       observation_word;
  logic [63:0]       gain_word;
  logic              update_write;
  logic [11:0]       update_write_address;
  logic [31:0]       update_write_data;
  logic              update_write_done;

  // ==========================================================================
  // Resets
  // ==========================================================================

  mdbf_reset_sync u_main_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (main_rst_n)
  );

  // reset of the capture SRAM interfaces, asserted at a clk edge
  mdbf_memory_reset u_memory_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_sync_n   (main_rst_n),
    .test_mode    (test_mode),
    .memory_rst_n (memory_rst_n),
    .test_rst_n   (test_rst_n)
  );

  mdbf_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_side_rst_n)
  );

  // main-domain ready flag for the ring side
  mdbf_reset_sync u_main_ready_sync (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (main_ready)
  );

  // ==========================================================================
  // Beam front end
  // ==========================================================================

  mdbf_front_end u_front_end (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .beam_valid   (beam_valid),
    .beam0_i      (beam0_i),
    .beam0_q      (beam0_q),
    .beam1_i      (beam1_i),
    .beam1_q      (beam1_q),
    .beam_overrun (beam_overrun),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  mdbf_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_side_rst_n),
    .scan_en        (scan_en),
    .main_ready     (main_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .request        (request),
    .acknowledge    (acknowledge),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_data      (held_data),
    .read_data      (held_read_data)
  );

  mdbf_ring_bridge u_ring_bridge (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .request             (request),
    .acknowledge         (acknowledge),
    .address_page        (held_address[15:12]),
    .read_data           (held_read_data),
    .partition_start     (partition_start),
    .partition_done      (partition_done),
    .partition_read_data (partition_read_data),
    .local_start         (local_start),
    .local_done          (local_done),
    .local_read_data     (local_read_data)
  );

  // ==========================================================================
  // Configuration bus and top registers
  // ==========================================================================

  mdbf_cfg_master u_cfg_master (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .memory_rst_n      (memory_rst_n),
    .test_rst_n        (test_rst_n),
    .scan_en           (scan_en),
    .ring_start        (partition_start),
    .ring_write        (held_write),
    .ring_address      (held_address[11:0]),
    .ring_write_data   (held_data),
    .ring_done         (partition_done),
    .ring_read_data    (partition_read_data),
    .ring_write_issue  (ring_write_issue),
    .update_request    (update_write),
    .update_address    (update_write_address),
    .update_write_data (update_write_data),
    .update_done       (update_write_done),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata)
  );

  mdbf_control_regs u_control_regs (
    .clk                 (clk),
    .rst_n               (main_rst_n),
    .scan_en             (scan_en),
    .access_start        (local_start),
    .access_write        (held_write),
    .access_address      (held_address),
    .access_write_data   (held_data),
    .access_done         (local_done),
    .access_read_data    (local_read_data),
    .beam_overrun        (beam_overrun),
    .capture_busy        (capture_busy),
    .capture_done        (capture_done),
    .update_busy         (update_busy),
    .update_done         (update_done),
    .captured_element    (capture_element),
    .ring_write_issue    (ring_write_issue),
    .capture_discard     (capture_discard),
    .cfg_apply           (cfg_apply),
    .capture_start       (capture_start),
    .capture_element     (capture_start_element),
    .capture_delay       (capture_start_delay),
    .update_start        (update_start),
    .update_shift        (update_shift),
    .observation_gain    (observation_gain),
    .capture_read        (capture_read),
    .capture_read_select (capture_read_select),
    .capture_read_index  (capture_read_index),
    .capture_read_done   (capture_read_done),
    .capture_read_data   (capture_read_data)
  );

  // ==========================================================================
  // Capture and update
  // ==========================================================================

  mdbf_capture u_capture (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .memory_rst_n      (memory_rst_n),
    .test_rst_n        (test_rst_n),
    .scan_en           (scan_en),
    .obs_valid         (obs_valid),
    .obs_i             (obs_i),
    .obs_q             (obs_q),
    .start             (capture_start),
    .start_element     (capture_start_element),
    .start_delay       (capture_start_delay),
    .discard           (capture_discard),
    .busy              (capture_busy),
    .done              (capture_done),
    .element           (capture_element),
    .tap_enable        (tap_enable),
    .tap_element       (tap_element),
    .tap_valid         (tap_valid),
    .tap_data          (tap_data),
    .ring_read         (capture_read),
    .ring_read_select  (capture_read_select),
    .ring_read_index   (capture_read_index),
    .ring_read_done    (capture_read_done),
    .ring_read_data    (capture_read_data),
    .update_read       (update_read),
    .update_read_index (update_read_index),
    .update_read_grant (update_read_grant),
    .update_data_valid (update_data_valid),
    .reference_word    (reference_word),
    .observation_word  (observation_word),
    .gain_word         (gain_word)
  );

  mdbf_update_engine u_update_engine (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .memory_rst_n     (memory_rst_n),
    .test_rst_n       (test_rst_n),
    .scan_en          (scan_en),
    .start            (update_start),
    .start_shift      (update_shift),
    .start_gain       (observation_gain),
    .element          (capture_element),
    .discard          (capture_discard),
    .busy             (update_busy),
    .done             (update_done),
    .read_request     (update_read),
    .read_index       (update_read_index),
    .read_grant       (update_read_grant),
    .data_valid       (update_data_valid),
    .reference_word   (reference_word),
    .observation_word (observation_word),
    .gain_word        (gain_word),
    .write_request    (update_write),
    .write_address    (update_write_address),
    .write_data       (update_write_data),
    .write_done       (update_write_done)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================

  element_partition u_partition0 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_apply   (cfg_apply),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .tap_enable  (tap_enable[0]),
    .tap_element (tap_element),
    .tap_valid   (tap_valid[0]),
    .tap_data    (tap_data[0]),
    .elem_valid  (elem_valid[0]),
    .elem0_i     (elem00_i),
    .elem0_q     (elem00_q),
    .elem1_i     (elem01_i),
    .elem1_q     (elem01_q),
    .elem2_i     (elem02_i),
    .elem2_q     (elem02_q),
    .elem3_i     (elem03_i),
    .elem3_q     (elem03_q)
  );

  element_partition u_partition1 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_apply   (cfg_apply),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .tap_enable  (tap_enable[1]),
    .tap_element (tap_element),
    .tap_valid   (tap_valid[1]),
    .tap_data    (tap_data[1]),
    .elem_valid  (elem_valid[1]),
    .elem0_i     (elem04_i),
    .elem0_q     (elem04_q),
    .elem1_i     (elem05_i),
    .elem1_q     (elem05_q),
    .elem2_i     (elem06_i),
    .elem2_q     (elem06_q),
    .elem3_i     (elem07_i),
    .elem3_q     (elem07_q)
  );

  element_partition u_partition2 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_apply   (cfg_apply),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .tap_enable  (tap_enable[2]),
    .tap_element (tap_element),
    .tap_valid   (tap_valid[2]),
    .tap_data    (tap_data[2]),
    .elem_valid  (elem_valid[2]),
    .elem0_i     (elem08_i),
    .elem0_q     (elem08_q),
    .elem1_i     (elem09_i),
    .elem1_q     (elem09_q),
    .elem2_i     (elem10_i),
    .elem2_q     (elem10_q),
    .elem3_i     (elem11_i),
    .elem3_q     (elem11_q)
  );

  element_partition u_partition3 (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .bcast_valid (bcast_valid),
    .bcast_data  (bcast_data),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_apply   (cfg_apply),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .tap_enable  (tap_enable[3]),
    .tap_element (tap_element),
    .tap_valid   (tap_valid[3]),
    .tap_data    (tap_data[3]),
    .elem_valid  (elem_valid[3]),
    .elem0_i     (elem12_i),
    .elem0_q     (elem12_q),
    .elem1_i     (elem13_i),
    .elem1_q     (elem13_q),
    .elem2_i     (elem14_i),
    .elem2_q     (elem14_q),
    .elem3_i     (elem15_i),
    .elem3_q     (elem15_q)
  );

  // top scan chains, tied low until scan insertion
  assign scan_out[10:8] = 3'b000;

endmodule
