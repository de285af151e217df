// Report stream

module rrm_report
  import rrm_pkg::*;
(
  input  logic                      clk_eng,
  input  logic                      rst_bb_n_sync,

  input  logic                      post_start,
  input  logic                      post_timeout,
  input  logic                      post_overrun,
  input  logic [15:0]               post_count,
  output logic                      post_done,

  input  logic [7:0]                plan_measured,
  input  logic                      plan_not_fit,

  input  logic                      rec_valid,
  input  logic [2:0]                rec_cell,
  input  logic [2:0]                rec_beam,
  input  logic                      rec_measured,
  input  logic                      rec_detected,
  input  logic                      rec_edge,
  input  logic [15:0]               rec_rsrp_code,
  input  logic [TIMING_BITS-1:0]    rec_timing,
  input  logic [3:0]                rec_age,
  input  logic [1:0]                rec_step,
  output logic                      rec_ready,
  input  logic                      update_done,

  output logic [63:0]               m_rpt_tdata,
  output logic                      m_rpt_tvalid,
  output logic                      m_rpt_tlast,
  input  logic                      m_rpt_tready
);

  localparam int DEPTH = 8;

  logic [63:0] fifo_data [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fifo_count;
  logic fifo_full;
  logic fifo_push;
  logic fifo_pop;
  logic [63:0] push_data;

  logic status_pending;
  logic status_push;
  logic occasion_timeout;
  logic occasion_overrun;
  logic [15:0] occasion_count;
  logic [63:0] beam_word;
  logic [63:0] status_word;

  // Latch the occasion status
  always_ff @(posedge clk_eng) begin
    if (post_start) begin
      occasion_timeout <= post_timeout;
      occasion_overrun <= post_overrun;
      occasion_count <= post_count;
    end
  end

  // Queue the status word after the last beam word
  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      status_pending <= 1'b0;
    end else if ((post_start && post_timeout) || update_done) begin
      status_pending <= 1'b1;
    end else if (status_push) begin
      status_pending <= 1'b0;
    end
  end

  // Format beam and status words
  always_comb begin
    beam_word = '0;
    beam_word[15:0] = rec_rsrp_code;
    beam_word[40:16] = rec_timing;
    beam_word[44:41] = rec_age;
    beam_word[46:45] = rec_step;
    beam_word[47] = rec_edge;
    beam_word[48] = rec_detected;
    beam_word[49] = rec_measured;
    beam_word[52:50] = rec_beam;
    beam_word[55:53] = rec_cell;
  end

  always_comb begin
    status_word = '0;
    status_word[63] = 1'b1;
    status_word[0] = occasion_timeout;
    status_word[1] = occasion_overrun;
    status_word[2] = plan_not_fit;
    status_word[15:8] = plan_measured;
    status_word[31:16] = occasion_count;
  end

  // Push into the FIFO
  assign fifo_full = (fifo_count == 4'(DEPTH));
  assign rec_ready = !fifo_full && !status_pending;
  assign status_push = status_pending && !fifo_full;
  assign fifo_push = status_push || (rec_valid && rec_ready);
  assign push_data = status_push ? status_word : beam_word;

  always_ff @(posedge clk_eng) begin
    if (fifo_push) begin
      fifo_data[write_pointer] <= push_data;
    end
  end

  // Refill the output register when it is empty or taken
  assign fifo_pop = (!m_rpt_tvalid || m_rpt_tready) && (fifo_count != 4'd0);

  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (fifo_push && !fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_pop && !fifo_push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // Drive the stream from flops
  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      m_rpt_tvalid <= 1'b0;
      m_rpt_tlast <= 1'b0;
      post_done <= 1'b0;
    end else begin
      post_done <= m_rpt_tvalid && m_rpt_tready && m_rpt_tlast;
      if (fifo_pop) begin
        m_rpt_tvalid <= 1'b1;
        // Only a status word, the last of an occasion, has bit 63 set
        m_rpt_tlast <= fifo_data[read_pointer][63];
      end else if (m_rpt_tready) begin
        m_rpt_tvalid <= 1'b0;
        m_rpt_tlast <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (fifo_pop) begin
      m_rpt_tdata <= fifo_data[read_pointer];
    end
  end

endmodule
