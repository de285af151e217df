// Delay window search

module rrm_search
  import rrm_pkg::*;
(
  input  logic                      clk_eng,
  input  logic                      rst_bb_n_sync,

  input  logic                      post_start,
  input  logic                      post_timeout,

  input  logic [7:0]                cfg_cell_enable,
  input  logic [2:0]                cfg_npos,
  input  logic [2:0]                cfg_width,
  input  logic [1:0]                cfg_nbs,
  input  logic [31:0]               cfg_threshold,

  input  logic [7:0]                plan_measured,
  input  logic [8*TIME_BITS-1:0]    plan_start,
  input  logic [15:0]               plan_step,

  output logic                      en_rd_req,
  output logic [9:0]                en_rd_addr,
  input  logic                      en_rd_valid,
  input  logic [63:0]               en_rd_data,

  output logic                      res_valid,
  output logic [2:0]                res_cell,
  output logic [2:0]                res_beam,
  output logic                      res_measured,
  output logic                      res_detected,
  output logic                      res_edge,
  output logic [15:0]               res_rsrp_code,
  output logic [TIMING_BITS-1:0]    res_timing,
  input  logic                      res_ready
);

  typedef enum logic [3:0] {
    SEARCH_IDLE,
    SEARCH_CELL,
    SEARCH_SCAN,
    SEARCH_WINDOW_SETUP,
    SEARCH_WINDOW,
    SEARCH_DIVIDE_SETUP,
    SEARCH_DIVIDE,
    SEARCH_FINISH,
    SEARCH_OUTPUT
  } search_state_t;

  localparam int SCALED_BITS = 37;
  localparam logic [5:0] RSRP_STEPS = 6'(SCALED_BITS);
  localparam logic [2:0] CENTROID_STEPS = 3'd7;

  search_state_t state;
  logic [2:0] cell_index;
  logic [2:0] beam_index;
  logic [TIME_BITS-1:0] cell_start;
  logic [1:0] cell_step;

  logic [3:0] read_word;
  logic [3:0] read_last;
  logic read_active;
  logic read_gap;
  logic [3:0] receive_word;

  logic lag_valid;
  logic lag_upper_pending;
  logic [4:0] lag_index;
  logic [4:0] next_lag_index;
  logic [63:0] lag_pair;
  logic [31:0] lag_energy;

  logic [7:0][31:0] delay_line;
  logic stage1_valid;
  logic [4:0] stage1_index;
  logic [32:0] lag_delta;
  logic [34:0] prefix_sum;
  logic stage2_valid;
  logic [4:0] stage2_index;
  logic [34:0] window_sum;
  logic [34:0] prefix_gap;

  logic [34:0] best_sum;
  logic [4:0] best_lag;
  logic [4:0] window_last;
  logic [36:0] moment;
  logic [6:0] lag_offset;
  logic [21:0] lag_time;
  logic in_window;
  logic scan_done;
  logic window_done;

  logic [SCALED_BITS-1:0] rsrp_quotient;
  logic [1:0] rsrp_remainder;
  logic [2:0] rsrp_shifted;
  logic [2:0] burst_sets;
  logic [5:0] rsrp_count;
  logic rsrp_done;
  logic [6:0] centroid_quotient;
  logic [34:0] centroid_remainder;
  logic [35:0] centroid_shifted;
  logic [35:0] centroid_trial;
  logic [2:0] centroid_count;
  logic centroid_done;
  logic [31:0] rsrp;
  logic [31:0] rsrp_saturated;
  logic [31:0] norm_value;
  logic [4:0] norm_exponent;
  logic norm_busy;
  logic [8:0] centroid;

  logic last_beam;
  logic [4:0] edge_lag;

  // Decode iteration limits
  assign last_beam = (beam_index == cfg_npos);
  assign edge_lag = 5'd31 - {2'b00, cfg_width};
  assign window_last = best_lag + {2'b00, cfg_width};

  // Sequence cells, beams and passes
  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      state <= SEARCH_IDLE;
      cell_index <= '0;
      beam_index <= '0;
      res_valid <= 1'b0;
    end else begin
      unique case (state)
        SEARCH_IDLE: begin
          if (post_start && !post_timeout) begin
            cell_index <= '0;
            beam_index <= '0;
            state <= SEARCH_CELL;
          end
        end

        SEARCH_CELL: begin
          if (!cfg_cell_enable[cell_index]) begin
            beam_index <= '0;
            cell_index <= cell_index + 3'd1;
            if (cell_index == 3'd7) begin
              state <= SEARCH_IDLE;
            end
          end else if (plan_measured[cell_index]) begin
            state <= SEARCH_SCAN;
          end else begin
            res_valid <= 1'b1;
            state <= SEARCH_OUTPUT;
          end
        end

        SEARCH_SCAN: begin
          if (scan_done) begin
            state <= SEARCH_WINDOW_SETUP;
          end
        end

        SEARCH_WINDOW_SETUP: begin
          state <= SEARCH_WINDOW;
        end

        SEARCH_WINDOW: begin
          if (window_done) begin
            state <= SEARCH_DIVIDE_SETUP;
          end
        end

        SEARCH_DIVIDE_SETUP: begin
          state <= SEARCH_DIVIDE;
        end

        SEARCH_DIVIDE: begin
          if (rsrp_done && centroid_done) begin
            state <= SEARCH_FINISH;
          end
        end

        SEARCH_FINISH: begin
          if (!norm_busy) begin
            res_valid <= 1'b1;
            state <= SEARCH_OUTPUT;
          end
        end

        SEARCH_OUTPUT: begin
          if (res_ready) begin
            res_valid <= 1'b0;
            if (last_beam) begin
              beam_index <= '0;
              cell_index <= cell_index + 3'd1;
              if (cell_index == 3'd7) begin
                state <= SEARCH_IDLE;
              end else begin
                state <= SEARCH_CELL;
              end
            end else begin
              beam_index <= beam_index + 3'd1;
              state <= SEARCH_CELL;
            end
          end
        end

        default: begin
          state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // Latch the planned window of the cell_index
  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_CELL) begin
      cell_start <= plan_start[cell_index*TIME_BITS +: TIME_BITS];
      cell_step <= plan_step[cell_index*2 +: 2];
    end
  end

  // Issue energy reads every other cycle
  // A word carries two lags, and the pipeline below takes one lag a cycle.
  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      read_active <= 1'b0;
      read_gap <= 1'b0;
      en_rd_req <= 1'b0;
    end else if (state == SEARCH_CELL && cfg_cell_enable[cell_index] && plan_measured[cell_index]) begin
      read_active <= 1'b1;
      read_gap <= 1'b0;
      en_rd_req <= 1'b0;
    end else if (state == SEARCH_WINDOW_SETUP) begin
      read_active <= 1'b1;
      read_gap <= 1'b0;
      en_rd_req <= 1'b0;
    end else if (read_active && !read_gap) begin
      en_rd_req <= 1'b1;
      read_gap <= 1'b1;
      if (read_word == read_last) begin
        read_active <= 1'b0;
      end
    end else begin
      en_rd_req <= 1'b0;
      read_gap <= 1'b0;
    end
  end

  // Select the word range of each pass
  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_CELL) begin
      read_word <= 4'd0;
      read_last <= 4'd15;
      receive_word <= 4'd0;
    end else if (state == SEARCH_WINDOW_SETUP) begin
      read_word <= best_lag[4:1];
      read_last <= window_last[4:1];
      receive_word <= best_lag[4:1];
    end else begin
      if (read_active && !read_gap) begin
        en_rd_addr <= {cell_index, beam_index, read_word};
        read_word <= read_word + 4'd1;
      end
      if (en_rd_valid) begin
        receive_word <= receive_word + 4'd1;
      end
    end
  end

  // Split each returned word into its even and odd lag
  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      lag_valid <= 1'b0;
      lag_upper_pending <= 1'b0;
    end else if (en_rd_valid) begin
      lag_valid <= 1'b1;
      lag_upper_pending <= 1'b1;
    end else begin
      lag_valid <= lag_upper_pending;
      lag_upper_pending <= 1'b0;
    end
  end

  assign next_lag_index = en_rd_valid ? {receive_word, 1'b0} : lag_index + 5'd1;

  always_ff @(posedge clk_eng) begin
    if (en_rd_valid) begin
      lag_pair <= en_rd_data;
    end else if (lag_upper_pending) begin
      lag_pair <= {32'd0, lag_pair[63:32]};
    end
    if (en_rd_valid || lag_upper_pending) begin
      lag_index <= next_lag_index;
      in_window <= (next_lag_index >= best_lag) && (next_lag_index <= window_last);
    end
  end

  assign lag_energy = lag_pair[31:0];

  // Enter each lag W places before the end of the delay line, so the lag leaving
  // the window is always the last entry and no select lies before the subtract.
  // The line starts empty for every beam.
  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_CELL) begin
      for (int i = 0; i < 8; i++) begin
        delay_line[i] <= '0;
      end
    end else if (lag_valid && state == SEARCH_SCAN) begin
      for (int i = 0; i < 8; i++) begin
        if (3'(i) == 3'd7 - cfg_width) begin
          delay_line[i] <= lag_energy;
        end else if (i > 0) begin
          delay_line[i] <= delay_line[i-1];
        end
      end
    end
  end

  // Stage 1: lag entering minus lag leaving the window, or the prefix sum
  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_WINDOW_SETUP) begin
      prefix_sum <= '0;
    end else if (lag_valid && state == SEARCH_WINDOW && in_window) begin
      prefix_sum <= prefix_sum + {3'd0, lag_energy};
    end
    if (lag_valid) begin
      lag_delta <= {1'b0, lag_energy} - {1'b0, delay_line[7]};
      stage1_index <= lag_index;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= lag_valid && (state == SEARCH_SCAN || in_window);
      stage2_valid <= stage1_valid;
    end
  end

  // Stage 2: running window sum, or the gap from the prefix to the window sum
  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_CELL) begin
      window_sum <= '0;
    end else if (stage1_valid && state == SEARCH_SCAN) begin
      window_sum <= window_sum + {{2{lag_delta[32]}}, lag_delta};
    end
    if (stage1_valid) begin
      prefix_gap <= best_sum - prefix_sum;
      stage2_index <= stage1_index;
    end
  end

  // Stage 3: first maximum of the window sum, or the moment about the window start
  // The moment is the sum over the window of (window sum - prefix sum), which equals
  // the sum of i * E[k + i] without a multiplier.
  assign scan_done = stage2_valid && (stage2_index == 5'd31);
  assign window_done = stage2_valid && (stage2_index == window_last);

  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_SCAN && stage2_valid && stage2_index >= {2'b00, cfg_width}) begin
      if (stage2_index == {2'b00, cfg_width} || window_sum > best_sum) begin
        best_sum <= window_sum;
        best_lag <= stage2_index - {2'b00, cfg_width};
      end
    end
  end

  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_SCAN) begin
      moment <= '0;
    end else if (state == SEARCH_WINDOW && stage2_valid) begin
      moment <= moment + {2'b00, prefix_gap};
    end
  end

  // Compute the window start time in samples
  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_WINDOW_SETUP) begin
      lag_offset <= {2'd0, best_lag} << cell_step;
    end
    if (state == SEARCH_WINDOW) begin
      lag_time <= {1'b0, cell_start} + {15'd0, lag_offset};
    end
  end

  // Divide RSRP by the burst set count
  // The window sum is scaled by s^2 / 4 first, which is exact because
  // floor(floor(x / 4) / n) = floor(x / (4 n)).
  assign burst_sets = {1'b0, cfg_nbs} + 3'd1;
  assign rsrp_shifted = {rsrp_remainder, rsrp_quotient[SCALED_BITS-1]};
  assign rsrp_done = (rsrp_count == RSRP_STEPS);

  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_DIVIDE_SETUP) begin
      rsrp_quotient <= SCALED_BITS'(({4'd0, best_sum} << {cell_step, 1'b0}) >> 2);
      rsrp_remainder <= '0;
      rsrp_count <= '0;
    end else if (state == SEARCH_DIVIDE && !rsrp_done) begin
      if (rsrp_shifted >= burst_sets) begin
        rsrp_remainder <= 2'(rsrp_shifted - burst_sets);
        rsrp_quotient <= {rsrp_quotient[SCALED_BITS-2:0], 1'b1};
      end else begin
        rsrp_remainder <= rsrp_shifted[1:0];
        rsrp_quotient <= {rsrp_quotient[SCALED_BITS-2:0], 1'b0};
      end
      rsrp_count <= rsrp_count + 6'd1;
    end
  end

  // Divide 16 M by the window sum
  // The quotient is below 16 (W - 1) < 128, so the remainder starts with all but the
  // last 7 dividend bits, and 7 restoring steps finish the division.
  assign centroid_shifted = {centroid_remainder, centroid_quotient[6]};
  assign centroid_trial = centroid_shifted - {1'b0, best_sum};
  assign centroid_done = (centroid_count == CENTROID_STEPS);

  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_DIVIDE_SETUP) begin
      centroid_remainder <= {1'b0, moment[36:3]};
      centroid_quotient <= {moment[2:0], 4'd0};
      if (best_sum == '0) begin
        centroid_count <= CENTROID_STEPS;
      end else begin
        centroid_count <= '0;
      end
    end else if (state == SEARCH_DIVIDE && !centroid_done) begin
      if (!centroid_trial[35]) begin
        centroid_remainder <= centroid_trial[34:0];
        centroid_quotient <= {centroid_quotient[5:0], 1'b1};
      end else begin
        centroid_remainder <= centroid_shifted[34:0];
        centroid_quotient <= {centroid_quotient[5:0], 1'b0};
      end
      centroid_count <= centroid_count + 3'd1;
    end
  end

  // Saturate RSRP and scale the centroid by the step
  assign rsrp_saturated = (rsrp_quotient[SCALED_BITS-1:32] != '0) ? 32'hFFFF_FFFF : rsrp_quotient[31:0];

  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_DIVIDE && rsrp_done && centroid_done) begin
      rsrp <= rsrp_saturated;
      if (best_sum == '0) begin
        centroid <= '0;
      end else begin
        centroid <= {2'd0, centroid_quotient} << cell_step;
      end
    end
  end

  // Normalize RSRP into its 16-bit code, one shift a cycle
  always_ff @(posedge clk_eng) begin
    if (!rst_bb_n_sync) begin
      norm_busy <= 1'b0;
    end else if (state == SEARCH_DIVIDE && rsrp_done && centroid_done) begin
      norm_busy <= 1'b1;
    end else if (norm_busy && norm_value[31:11] == '0) begin
      norm_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_DIVIDE && rsrp_done && centroid_done) begin
      norm_value <= rsrp_saturated;
      norm_exponent <= '0;
    end else if (norm_busy && norm_value[31:11] != '0) begin
      norm_value <= norm_value >> 1;
      norm_exponent <= norm_exponent + 5'd1;
    end
  end

  // Register the result
  always_ff @(posedge clk_eng) begin
    if (state == SEARCH_CELL) begin
      res_cell <= cell_index;
      res_beam <= beam_index;
      res_measured <= 1'b0;
      res_detected <= 1'b0;
      res_edge <= 1'b0;
      res_rsrp_code <= '0;
      res_timing <= '0;
    end else if (state == SEARCH_FINISH) begin
      res_measured <= 1'b1;
      res_detected <= (rsrp >= cfg_threshold);
      res_edge <= (best_lag == 5'd0) || (best_lag == edge_lag);
      res_rsrp_code <= {norm_exponent, norm_value[10:0]};
      res_timing <= TIMING_BITS'({lag_time, 4'd0} + {17'd0, centroid});
    end
  end

endmodule
