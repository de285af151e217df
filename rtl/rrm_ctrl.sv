// Occasion control and sequencer

module rrm_ctrl (
  input  logic         clk_bb,
  input  logic         clk_eng,
  input  logic         rst_n,

  input  logic         occ_start,
  input  logic         mem_pending,
  output logic         occ_busy,
  output logic         occ_end,
  output logic         occ_timeout,
  output logic         occ_overrun,
  output logic         occ_not_fit,
  output logic [7:0]   occ_measured,
  output logic [15:0]  ssb_cycles,
  output logic [15:0]  occ_count,
  output logic         eng_clock_enable,

  input  logic [1:0]   cfg_nbs,
  input  logic [2:0]   cfg_npos,
  input  logic [10:0]  cfg_sss_offset,
  input  logic [167:0] cfg_pos_time,

  output logic         plan_req,
  input  logic         plan_done,
  input  logic [167:0] plan_start,
  input  logic [15:0]  plan_step,
  input  logic [7:0]   plan_measured,
  input  logic         plan_not_fit,

  output logic         capture_arm,
  output logic         capture_wait,
  output logic         bound_write,
  output logic [2:0]   bound_cell,
  output logic [21:0]  bound_start,
  output logic [21:0]  bound_end,
  output logic         capture_enable,
  output logic [21:0]  capture_last_end,
  input  logic         capture_burst_start,
  input  logic         capture_timeout,
  input  logic         capture_done,
  input  logic         capture_overrun,

  output logic         phase_start,
  output logic         phase_sss,
  output logic         phase_first,
  output logic [2:0]   phase_beam,
  input  logic         phase_read_start,
  input  logic         phase_write_last,

  output logic         post_start,
  output logic         post_timeout,
  output logic         post_overrun,
  output logic [15:0]  post_count,
  input  logic         post_done
);

  localparam logic [10:0] SSS_OFFSET_MIN = 11'd384;

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_PLAN,
    SEQ_BOUNDS,
    SEQ_ENABLE,
    SEQ_WAIT_USER,
    SEQ_WAIT_CAPTURE,
    SEQ_PHASE,
    SEQ_NEXT,
    SEQ_POST,
    SEQ_POST_WAIT,
    SEQ_FINISH
  } sequence_state_t;

  // Always-on part
  logic            occasion_active;
  logic            sequence_end;

  // Sequencer
  sequence_state_t state;
  logic [1:0]      burst_set;
  logic [2:0]      position;
  logic            timeout_seen;

  // Segment bounds
  logic [3:0]      bound_index;
  logic            bound_busy;
  logic [10:0]     sss_offset;
  logic            select_valid;
  logic [2:0]      select_cell;
  logic            select_measured;
  logic [20:0]     select_position_time;
  logic [20:0]     select_cell_start;
  logic [10:0]     select_offset;
  logic [8:0]      select_length;
  logic            base_valid;
  logic [2:0]      base_cell;
  logic            base_measured;
  logic [22:0]     base_time;
  logic [8:0]      base_length;
  logic [22:0]     base_end;
  logic            bound_measured;

  // Position timing
  logic            measuring;
  logic [15:0]     position_cycles;

  // Busy, OCC_COUNT, MEASURED and the STATUS event bits all change at the
  // edge that ends this pulse, so a read finds the occasion running or ended.
  assign occ_end = sequence_end & occasion_active;

  // Open the engine clock for an occasion, a reset or a memory access
  always_ff @(posedge clk_bb) begin
    if (!rst_n) begin
      occasion_active <= 1'b0;
      occ_count <= 16'd0;
      eng_clock_enable <= 1'b1;
    end else begin
      if (occ_start && !occasion_active) begin
        occasion_active <= 1'b1;
      end else if (occ_end) begin
        occasion_active <= 1'b0;
        occ_count <= occ_count + 16'd1;
      end
      eng_clock_enable <= occ_start || occasion_active || mem_pending;
    end
  end

  assign occ_busy = occasion_active;
  assign occ_timeout = timeout_seen;
  assign occ_overrun = post_overrun;
  assign occ_not_fit = plan_not_fit;
  assign occ_measured = plan_measured;

  // Step through plan, burst sets, positions and phases
  always_ff @(posedge clk_eng) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      burst_set <= 2'd0;
      position <= 3'd0;
      phase_sss <= 1'b0;
      timeout_seen <= 1'b0;
      plan_req <= 1'b0;
      capture_arm <= 1'b0;
      capture_wait <= 1'b0;
      capture_enable <= 1'b0;
      phase_start <= 1'b0;
      post_start <= 1'b0;
      post_timeout <= 1'b0;
      post_overrun <= 1'b0;
      post_count <= 16'd0;
      sequence_end <= 1'b0;
      ssb_cycles <= 16'd0;
    end else begin
      plan_req <= 1'b0;
      capture_arm <= 1'b0;
      capture_wait <= 1'b0;
      capture_enable <= 1'b0;
      phase_start <= 1'b0;
      post_start <= 1'b0;
      sequence_end <= 1'b0;
      case (state)
        SEQ_IDLE: begin
          if (occasion_active) begin
            burst_set <= 2'd0;
            position <= 3'd0;
            phase_sss <= 1'b0;
            timeout_seen <= 1'b0;
            plan_req <= 1'b1;
            state <= SEQ_PLAN;
          end
        end
        SEQ_PLAN: begin
          if (plan_done) begin
            state <= SEQ_BOUNDS;
          end
        end
        SEQ_BOUNDS: begin
          if (!bound_busy) begin
            state <= SEQ_ENABLE;
          end
        end
        SEQ_ENABLE: begin
          capture_enable <= 1'b1;
          if (position == 3'd0 && !phase_sss) begin
            capture_arm <= burst_set == 2'd0;
            capture_wait <= 1'b1;
            state <= SEQ_WAIT_USER;
          end else begin
            state <= SEQ_WAIT_CAPTURE;
          end
        end
        SEQ_WAIT_USER: begin
          if (capture_timeout) begin
            timeout_seen <= 1'b1;
            state <= SEQ_POST;
          end else if (capture_burst_start) begin
            state <= SEQ_WAIT_CAPTURE;
          end
        end
        SEQ_WAIT_CAPTURE: begin
          if (capture_timeout) begin
            timeout_seen <= 1'b1;
            state <= SEQ_POST;
          end else if (capture_done) begin
            if (plan_measured != 8'd0) begin
              phase_start <= 1'b1;
              state <= SEQ_PHASE;
            end else begin
              state <= SEQ_NEXT;
            end
          end
        end
        SEQ_PHASE: begin
          if (phase_write_last) begin
            state <= SEQ_NEXT;
          end
        end
        SEQ_NEXT: begin
          state <= SEQ_BOUNDS;
          if (!phase_sss) begin
            phase_sss <= 1'b1;
          end else begin
            phase_sss <= 1'b0;
            ssb_cycles <= position_cycles;
            if (position != cfg_npos) begin
              position <= position + 3'd1;
            end else if (burst_set != cfg_nbs) begin
              burst_set <= burst_set + 2'd1;
              position <= 3'd0;
            end else begin
              state <= SEQ_POST;
            end
          end
        end
        SEQ_POST: begin
          post_start <= 1'b1;
          post_timeout <= timeout_seen;
          post_overrun <= capture_overrun;
          post_count <= occ_count + 16'd1;
          state <= SEQ_POST_WAIT;
        end
        SEQ_POST_WAIT: begin
          if (post_done) begin
            sequence_end <= 1'b1;
            state <= SEQ_FINISH;
          end
        end
        default: begin
          if (!occasion_active) begin
            state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  assign phase_first = burst_set == 2'd0;
  assign phase_beam = position;

  // Compute the bounds of one cell a cycle: select, add, then limit
  assign sss_offset = cfg_sss_offset < SSS_OFFSET_MIN ? SSS_OFFSET_MIN : cfg_sss_offset;

  always_ff @(posedge clk_eng) begin
    if (!rst_n) begin
      bound_index <= 4'd0;
      bound_busy <= 1'b0;
      select_valid <= 1'b0;
      base_valid <= 1'b0;
      bound_write <= 1'b0;
    end else begin
      if ((state == SEQ_PLAN && plan_done) || state == SEQ_NEXT) begin
        bound_index <= 4'd0;
        bound_busy <= 1'b1;
      end else if (bound_index != 4'd8) begin
        bound_index <= bound_index + 4'd1;
      end else if (!select_valid && !base_valid && !bound_write) begin
        bound_busy <= 1'b0;
      end
      select_valid <= bound_busy && bound_index != 4'd8;
      base_valid <= select_valid;
      bound_write <= base_valid;
    end
  end

  always_ff @(posedge clk_eng) begin
    select_cell <= bound_index[2:0];
    select_measured <= plan_measured[bound_index[2:0]];
    select_position_time <= cfg_pos_time[21 * position +: 21];
    select_cell_start <= plan_start[21 * bound_index[2:0] +: 21];
    select_offset <= phase_sss ? sss_offset : 11'd0;
    case (plan_step[2 * bound_index[2:0] +: 2])
      2'd0: select_length <= 9'd286;
      2'd1: select_length <= 9'd316;
      default: select_length <= 9'd376;
    endcase
  end

  always_ff @(posedge clk_eng) begin
    base_cell <= select_cell;
    base_measured <= select_measured;
    base_time <= 23'(select_position_time) + 23'(select_cell_start) + 23'(select_offset);
    base_length <= select_length;
  end

  // A bound at or beyond 2^21 is never reached by the saturating counter
  assign base_end = base_time + 23'(base_length);

  always_ff @(posedge clk_eng) begin
    bound_cell <= base_cell;
    bound_measured <= base_measured;
    bound_start <= base_time[22:21] != 2'd0 ? 22'h20_0000 : {1'b0, base_time[20:0]};
    bound_end <= base_end[22:21] != 2'd0 ? 22'h20_0000 : {1'b0, base_end[20:0]};
  end

  always_ff @(posedge clk_eng) begin
    if (state == SEQ_NEXT || (state == SEQ_PLAN && plan_done)) begin
      capture_last_end <= 22'd0;
    end else if (bound_write && bound_measured && bound_end > capture_last_end) begin
      capture_last_end <= bound_end;
    end
  end

  // Count the busy cycles of both phases of a position
  always_ff @(posedge clk_eng) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      position_cycles <= 16'd0;
    end else begin
      measuring <= phase_read_start || (measuring && !phase_write_last);
      if (state == SEQ_IDLE || (state == SEQ_NEXT && phase_sss)) begin
        position_cycles <= 16'd0;
      end else if ((phase_read_start || measuring) && position_cycles != 16'hFFFF) begin
        position_cycles <= position_cycles + 16'd1;
      end
    end
  end

endmodule
