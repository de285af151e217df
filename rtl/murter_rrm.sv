// Murter-RRM top level

module murter_rrm
  import rrm_pkg::*;
(
  input  logic         clk_bb,
  input  logic         rst_bb_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // Samples
  input  logic [47:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,

  // Pass-through bus
  input  logic [255:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [255:0] pt_out_data,
  output logic         pt_out_valid,

  // Reports
  output logic [63:0]  m_rpt_tdata,
  output logic         m_rpt_tvalid,
  output logic         m_rpt_tlast,
  input  logic         m_rpt_tready,

  // Register ring
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic rst_bb_n_sync;
  logic rst_ring_n_sync;
  logic clk_eng;
  logic eng_clock_enable;

  // Ring node to crossing
  logic ring_launch;
  logic ring_write;
  logic [15:0] ring_addr;
  logic [31:0] ring_wdata;
  logic ring_ready;
  logic ring_done;
  logic [1:0] ring_status;
  logic [31:0] ring_rdata;

  // Crossing to register file
  logic bus_valid;
  logic bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic bus_ready;
  logic bus_resp_valid;
  logic [1:0] bus_resp_status;
  logic [31:0] bus_resp_rdata;
  logic bus_aborted;

  // Occasion control
  logic occ_start;
  logic occ_busy;
  logic occ_end;
  logic occ_timeout;
  logic occ_overrun;
  logic occ_not_fit;
  logic [7:0] occ_measured;
  logic [15:0] ssb_cycles;
  logic [15:0] occ_count;
  logic mem_pending;

  // Configuration
  logic [1:0] cfg_nbs;
  logic [2:0] cfg_npos;
  logic [2:0] cfg_width;
  logic [TIME_BITS-1:0] cfg_period;
  logic [10:0] cfg_sss_offset;
  logic [3:0] cfg_shift;
  logic [31:0] cfg_threshold;
  logic [8*TIME_BITS-1:0] cfg_pos_time;
  logic [7:0] cfg_cell_enable;
  logic [15:0] cfg_cell_root;
  logic [8*TIME_BITS-1:0] cfg_cell_start;
  logic [7:0] cell_written;

  // Memory access ports
  logic ref_req;
  logic ref_we;
  logic [8:0] ref_addr;
  logic [63:0] ref_wdata;
  logic ref_ack;
  logic [63:0] ref_rdata;
  logic drift_req;
  logic drift_we;
  logic [6:0] drift_addr;
  logic [63:0] drift_wdata;
  logic drift_ack;
  logic [63:0] drift_rdata;
  logic energy_req;
  logic [9:0] energy_addr;
  logic energy_ack;
  logic [63:0] energy_rdata;

  // Plan
  logic plan_req;
  logic plan_done;
  logic [8*TIME_BITS-1:0] plan_start;
  logic [15:0] plan_step;
  logic [7:0] plan_measured;
  logic plan_not_fit;

  // Capture
  logic capture_arm;
  logic capture_wait;
  logic bound_write;
  logic [2:0] bound_cell;
  logic [21:0] bound_start;
  logic [21:0] bound_end;
  logic capture_enable;
  logic [21:0] capture_last_end;
  logic capture_burst_start;
  logic capture_timeout;
  logic capture_done;
  logic capture_overrun;
  logic [79:0] segment_address;
  logic [3:0] ring_read_enable;
  logic [31:0] ring_read_word;
  logic [191:0] ring_read_data;

  // Correlation phases
  logic phase_start;
  logic phase_sss;
  logic phase_first;
  logic [2:0] phase_beam;
  logic phase_read_start;
  logic phase_write_last;
  logic ref_read_enable;
  logic [8:0] ref_read_address;
  logic [63:0] ref_read_data;
  logic result_valid;
  logic [24:0] result_i;
  logic [24:0] result_q;
  logic [9:0] result_address;
  logic result_odd;
  logic result_first;
  logic result_last;

  // Post-processing
  logic post_start;
  logic post_timeout;
  logic post_overrun;
  logic [15:0] post_count;
  logic post_done;
  logic en_rd_req;
  logic [9:0] en_rd_addr;
  logic en_rd_valid;
  logic [63:0] en_rd_data;
  logic res_valid;
  logic [2:0] res_cell;
  logic [2:0] res_beam;
  logic res_measured;
  logic res_detected;
  logic res_edge;
  logic [15:0] res_rsrp_code;
  logic [TIMING_BITS-1:0] res_timing;
  logic res_ready;
  logic rec_valid;
  logic [2:0] rec_cell;
  logic [2:0] rec_beam;
  logic rec_measured;
  logic rec_detected;
  logic rec_edge;
  logic [15:0] rec_rsrp_code;
  logic [TIMING_BITS-1:0] rec_timing;
  logic [3:0] rec_age;
  logic [1:0] rec_step;
  logic rec_ready;
  logic update_done;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Resets and engine clock
  rrm_reset_sync u_reset_sync_bb (
    .clk       (clk_bb),
    .rst_n_in  (rst_bb_n),
    .test_mode (test_mode),
    .rst_n_out (rst_bb_n_sync)
  );

  rrm_reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (rst_ring_n_sync)
  );

  rrm_clock_gate u_clock_gate (
    .clk         (clk_bb),
    .enable      (eng_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_eng)
  );

  // Register ring and crossing
  rrm_ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .rst_ring_n_sync (rst_ring_n_sync),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .req_launch      (ring_launch),
    .req_write       (ring_write),
    .req_addr        (ring_addr),
    .req_wdata       (ring_wdata),
    .cross_ready     (ring_ready),
    .resp_done       (ring_done),
    .resp_status     (ring_status),
    .resp_rdata      (ring_rdata)
  );

  rrm_cdc_handshake u_cdc (
    .clk_ring        (clk_ring),
    .rst_ring_n_sync (rst_ring_n_sync),
    .ring_launch     (ring_launch),
    .ring_write      (ring_write),
    .ring_addr       (ring_addr),
    .ring_wdata      (ring_wdata),
    .ring_ready      (ring_ready),
    .ring_done       (ring_done),
    .ring_status     (ring_status),
    .ring_rdata      (ring_rdata),
    .clk_bb          (clk_bb),
    .rst_bb_n_sync   (rst_bb_n_sync),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (bus_ready),
    .bus_resp_valid  (bus_resp_valid),
    .bus_resp_status (bus_resp_status),
    .bus_resp_rdata  (bus_resp_rdata),
    .bus_aborted     (bus_aborted)
  );

  rrm_regs u_regs (
    .clk_bb          (clk_bb),
    .rst_bb_n_sync   (rst_bb_n_sync),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (bus_ready),
    .bus_resp_valid  (bus_resp_valid),
    .bus_resp_status (bus_resp_status),
    .bus_resp_rdata  (bus_resp_rdata),
    .bus_aborted     (bus_aborted),
    .occ_start       (occ_start),
    .occ_busy        (occ_busy),
    .occ_end         (occ_end),
    .occ_timeout     (occ_timeout),
    .occ_overrun     (occ_overrun),
    .occ_not_fit     (occ_not_fit),
    .occ_measured    (occ_measured),
    .ssb_cycles      (ssb_cycles),
    .occ_count       (occ_count),
    .mem_pending     (mem_pending),
    .cfg_nbs         (cfg_nbs),
    .cfg_npos        (cfg_npos),
    .cfg_width       (cfg_width),
    .cfg_period      (cfg_period),
    .cfg_sss_offset  (cfg_sss_offset),
    .cfg_shift       (cfg_shift),
    .cfg_threshold   (cfg_threshold),
    .cfg_pos_time    (cfg_pos_time),
    .cfg_cell_enable (cfg_cell_enable),
    .cfg_cell_root   (cfg_cell_root),
    .cfg_cell_start  (cfg_cell_start),
    .cell_written    (cell_written),
    .ref_req         (ref_req),
    .ref_we          (ref_we),
    .ref_addr        (ref_addr),
    .ref_wdata       (ref_wdata),
    .ref_ack         (ref_ack),
    .ref_rdata       (ref_rdata),
    .drift_req       (drift_req),
    .drift_we        (drift_we),
    .drift_addr      (drift_addr),
    .drift_wdata     (drift_wdata),
    .drift_ack       (drift_ack),
    .drift_rdata     (drift_rdata),
    .energy_req      (energy_req),
    .energy_addr     (energy_addr),
    .energy_ack      (energy_ack),
    .energy_rdata    (energy_rdata)
  );

  // Demodulator pass-through
  rrm_passthru u_passthru (
    .clk_bb        (clk_bb),
    .rst_bb_n_sync (rst_bb_n_sync),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid)
  );

  // Occasion sequencer
  rrm_ctrl u_ctrl (
    .clk_bb              (clk_bb),
    .clk_eng             (clk_eng),
    .rst_n               (rst_bb_n_sync),
    .occ_start           (occ_start),
    .mem_pending         (mem_pending),
    .occ_busy            (occ_busy),
    .occ_end             (occ_end),
    .occ_timeout         (occ_timeout),
    .occ_overrun         (occ_overrun),
    .occ_not_fit         (occ_not_fit),
    .occ_measured        (occ_measured),
    .ssb_cycles          (ssb_cycles),
    .occ_count           (occ_count),
    .eng_clock_enable    (eng_clock_enable),
    .cfg_nbs             (cfg_nbs),
    .cfg_npos            (cfg_npos),
    .cfg_sss_offset      (cfg_sss_offset),
    .cfg_pos_time        (cfg_pos_time),
    .plan_req            (plan_req),
    .plan_done           (plan_done),
    .plan_start          (plan_start),
    .plan_step           (plan_step),
    .plan_measured       (plan_measured),
    .plan_not_fit        (plan_not_fit),
    .capture_arm         (capture_arm),
    .capture_wait        (capture_wait),
    .bound_write         (bound_write),
    .bound_cell          (bound_cell),
    .bound_start         (bound_start),
    .bound_end           (bound_end),
    .capture_enable      (capture_enable),
    .capture_last_end    (capture_last_end),
    .capture_burst_start (capture_burst_start),
    .capture_timeout     (capture_timeout),
    .capture_done        (capture_done),
    .capture_overrun     (capture_overrun),
    .phase_start         (phase_start),
    .phase_sss           (phase_sss),
    .phase_first         (phase_first),
    .phase_beam          (phase_beam),
    .phase_read_start    (phase_read_start),
    .phase_write_last    (phase_write_last),
    .post_start          (post_start),
    .post_timeout        (post_timeout),
    .post_overrun        (post_overrun),
    .post_count          (post_count),
    .post_done           (post_done)
  );

  // Capture and sample ring
  rrm_capture u_capture (
    .clk                 (clk_eng),
    .rst_n               (rst_bb_n_sync),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tuser        (s_axis_tuser),
    .cfg_period          (cfg_period),
    .cell_measured       (plan_measured),
    .capture_arm         (capture_arm),
    .capture_wait        (capture_wait),
    .bound_write         (bound_write),
    .bound_cell          (bound_cell),
    .bound_start         (bound_start),
    .bound_end           (bound_end),
    .capture_enable      (capture_enable),
    .capture_last_end    (capture_last_end),
    .capture_burst_start (capture_burst_start),
    .capture_timeout     (capture_timeout),
    .capture_done        (capture_done),
    .capture_overrun     (capture_overrun),
    .segment_address     (segment_address),
    .ring_read_enable    (ring_read_enable),
    .ring_read_word      (ring_read_word),
    .ring_read_data      (ring_read_data)
  );

  // Correlator, references and energy table
  rrm_corr_bank u_corr_bank (
    .clk              (clk_eng),
    .rst_n            (rst_bb_n_sync),
    .phase_start      (phase_start),
    .phase_sss        (phase_sss),
    .phase_first      (phase_first),
    .phase_beam       (phase_beam),
    .phase_read_start (phase_read_start),
    .cell_measured    (plan_measured),
    .cell_step        (plan_step),
    .cell_root        (cfg_cell_root),
    .segment_address  (segment_address),
    .ring_read_enable (ring_read_enable),
    .ring_read_word   (ring_read_word),
    .ring_read_data   (ring_read_data),
    .ref_read_enable  (ref_read_enable),
    .ref_read_address (ref_read_address),
    .ref_read_data    (ref_read_data),
    .result_valid     (result_valid),
    .result_i         (result_i),
    .result_q         (result_q),
    .result_address   (result_address),
    .result_odd       (result_odd),
    .result_first     (result_first),
    .result_last      (result_last)
  );

  rrm_ref_store u_ref_store (
    .clk              (clk_eng),
    .rst_n            (rst_bb_n_sync),
    .ref_read_enable  (ref_read_enable),
    .ref_read_address (ref_read_address),
    .ref_read_data    (ref_read_data),
    .ref_req          (ref_req),
    .ref_we           (ref_we),
    .ref_addr         (ref_addr),
    .ref_wdata        (ref_wdata),
    .ref_ack          (ref_ack),
    .ref_rdata        (ref_rdata)
  );

  rrm_energy u_energy (
    .clk              (clk_eng),
    .rst_n            (rst_bb_n_sync),
    .cfg_shift        (cfg_shift),
    .result_valid     (result_valid),
    .result_i         (result_i),
    .result_q         (result_q),
    .result_address   (result_address),
    .result_odd       (result_odd),
    .result_first     (result_first),
    .result_last      (result_last),
    .phase_write_last (phase_write_last),
    .en_rd_req        (en_rd_req),
    .en_rd_addr       (en_rd_addr),
    .en_rd_valid      (en_rd_valid),
    .en_rd_data       (en_rd_data),
    .energy_req       (energy_req),
    .energy_addr      (energy_addr),
    .energy_ack       (energy_ack),
    .energy_rdata     (energy_rdata)
  );

  // Search, drift and reports
  rrm_search u_search (
    .clk_eng         (clk_eng),
    .rst_bb_n_sync   (rst_bb_n_sync),
    .post_start      (post_start),
    .post_timeout    (post_timeout),
    .cfg_cell_enable (cfg_cell_enable),
    .cfg_npos        (cfg_npos),
    .cfg_width       (cfg_width),
    .cfg_nbs         (cfg_nbs),
    .cfg_threshold   (cfg_threshold),
    .plan_measured   (plan_measured),
    .plan_start      (plan_start),
    .plan_step       (plan_step),
    .en_rd_req       (en_rd_req),
    .en_rd_addr      (en_rd_addr),
    .en_rd_valid     (en_rd_valid),
    .en_rd_data      (en_rd_data),
    .res_valid       (res_valid),
    .res_cell        (res_cell),
    .res_beam        (res_beam),
    .res_measured    (res_measured),
    .res_detected    (res_detected),
    .res_edge        (res_edge),
    .res_rsrp_code   (res_rsrp_code),
    .res_timing      (res_timing),
    .res_ready       (res_ready)
  );

  rrm_drift u_drift (
    .clk_bb          (clk_bb),
    .clk_eng         (clk_eng),
    .rst_bb_n_sync   (rst_bb_n_sync),
    .cfg_cell_enable (cfg_cell_enable),
    .cfg_cell_start  (cfg_cell_start),
    .cfg_npos        (cfg_npos),
    .cfg_sss_offset  (cfg_sss_offset),
    .cell_written    (cell_written),
    .plan_req        (plan_req),
    .plan_done       (plan_done),
    .plan_start      (plan_start),
    .plan_step       (plan_step),
    .plan_measured   (plan_measured),
    .plan_not_fit    (plan_not_fit),
    .post_start      (post_start),
    .post_timeout    (post_timeout),
    .res_valid       (res_valid),
    .res_cell        (res_cell),
    .res_beam        (res_beam),
    .res_measured    (res_measured),
    .res_detected    (res_detected),
    .res_edge        (res_edge),
    .res_rsrp_code   (res_rsrp_code),
    .res_timing      (res_timing),
    .res_ready       (res_ready),
    .rec_valid       (rec_valid),
    .rec_cell        (rec_cell),
    .rec_beam        (rec_beam),
    .rec_measured    (rec_measured),
    .rec_detected    (rec_detected),
    .rec_edge        (rec_edge),
    .rec_rsrp_code   (rec_rsrp_code),
    .rec_timing      (rec_timing),
    .rec_age         (rec_age),
    .rec_step        (rec_step),
    .rec_ready       (rec_ready),
    .update_done     (update_done),
    .drift_req       (drift_req),
    .drift_we        (drift_we),
    .drift_addr      (drift_addr),
    .drift_wdata     (drift_wdata),
    .drift_ack       (drift_ack),
    .drift_rdata     (drift_rdata)
  );

  rrm_report u_report (
    .clk_eng       (clk_eng),
    .rst_bb_n_sync (rst_bb_n_sync),
    .post_start    (post_start),
    .post_timeout  (post_timeout),
    .post_overrun  (post_overrun),
    .post_count    (post_count),
    .post_done     (post_done),
    .plan_measured (plan_measured),
    .plan_not_fit  (plan_not_fit),
    .rec_valid     (rec_valid),
    .rec_cell      (rec_cell),
    .rec_beam      (rec_beam),
    .rec_measured  (rec_measured),
    .rec_detected  (rec_detected),
    .rec_edge      (rec_edge),
    .rec_rsrp_code (rec_rsrp_code),
    .rec_timing    (rec_timing),
    .rec_age       (rec_age),
    .rec_step      (rec_step),
    .rec_ready     (rec_ready),
    .update_done   (update_done),
    .m_rpt_tdata   (m_rpt_tdata),
    .m_rpt_tvalid  (m_rpt_tvalid),
    .m_rpt_tlast   (m_rpt_tlast),
    .m_rpt_tready  (m_rpt_tready)
  );

endmodule
