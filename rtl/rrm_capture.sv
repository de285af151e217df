// Sample capture and ring

module rrm_capture (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [47:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tuser,

  input  logic [20:0]  cfg_period,
  input  logic [7:0]   cell_measured,

  input  logic         capture_arm,
  input  logic         capture_wait,
  input  logic         bound_write,
  input  logic [2:0]   bound_cell,
  input  logic [21:0]  bound_start,
  input  logic [21:0]  bound_end,
  input  logic         capture_enable,
  input  logic [21:0]  capture_last_end,
  output logic         capture_burst_start,
  output logic         capture_timeout,
  output logic         capture_done,
  output logic         capture_overrun,
  output logic [79:0]  segment_address,

  input  logic [3:0]   ring_read_enable,
  input  logic [31:0]  ring_read_word,
  output logic [191:0] ring_read_data
);

  localparam logic [20:0] TIME_MAX = 21'h1F_FFFF;

  // Port registers
  logic [47:0] input_data;
  logic        input_valid;
  logic        input_user;

  // Sample time
  logic [47:0] sample_data;
  logic        sample_valid;
  logic [20:0] sample_time;
  logic        waiting;
  logic [21:0] limit_sum;
  logic [20:0] timeout_last;
  logic        limit_reached;
  logic        saturated;

  // Segments
  logic [21:0] segment_start [8];
  logic [21:0] segment_end [8];
  logic [7:0]  segment_enable;
  logic [21:0] last_end;
  logic [7:0]  segment_inside;
  logic [7:0]  segment_at_start;
  logic        storing;

  // Gate stage
  logic        store_valid;
  logic [47:0] store_data;
  logic [7:0]  store_start_hit;
  logic        store_ends;

  // Ring writes
  logic        capture_active;
  logic        ends_seen;
  logic [7:0]  start_seen;
  logic [9:0]  write_pointer;
  logic        hold_valid;
  logic [9:0]  hold_address;
  logic [47:0] hold_data;
  logic        write_go;
  logic        done_now;
  logic        stuck;

  // Ring banks
  logic [3:0]  bank_write;
  logic [3:0]  bank_ce;
  logic [7:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];
  logic [3:0]  bank_read_pending;

  // Register the stream at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_user <= 1'b0;
    end else begin
      input_valid <= s_axis_tvalid;
      input_user <= s_axis_tuser;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= s_axis_tdata;
  end

  // Count accepted samples, restart at the awaited tuser. The sample that
  // brings the counter to PERIOD + 1024 without tuser ends the wait at once.
  assign limit_reached = sample_time >= timeout_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_time <= 21'd0;
      waiting <= 1'b0;
      capture_burst_start <= 1'b0;
      capture_timeout <= 1'b0;
    end else begin
      capture_burst_start <= 1'b0;
      capture_timeout <= stuck && !capture_timeout;
      if (capture_arm) begin
        sample_valid <= 1'b0;
        sample_time <= 21'd0;
      end else begin
        sample_valid <= input_valid;
        if (input_valid) begin
          if (input_user && waiting) begin
            sample_time <= 21'd0;
            waiting <= 1'b0;
            capture_burst_start <= 1'b1;
          end else begin
            if (sample_time != TIME_MAX) begin
              sample_time <= sample_time + 21'd1;
            end
            if (waiting && limit_reached) begin
              waiting <= 1'b0;
              capture_timeout <= 1'b1;
            end
          end
        end
      end
      if (capture_wait) begin
        waiting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      sample_data <= input_data;
    end
  end

  // Time-out threshold and counter saturation
  assign limit_sum = {1'b0, cfg_period} + 22'd1023;

  always_ff @(posedge clk) begin
    if (capture_arm) begin
      timeout_last <= limit_sum[21] ? TIME_MAX - 21'd1 : limit_sum[20:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || capture_arm) begin
      saturated <= 1'b0;
    end else begin
      saturated <= sample_time == TIME_MAX;
    end
  end

  assign stuck = capture_active && !waiting && !ends_seen && saturated;

  // Load the segment bounds
  always_ff @(posedge clk) begin
    if (bound_write) begin
      segment_start[bound_cell] <= bound_start;
      segment_end[bound_cell] <= bound_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      segment_enable <= 8'd0;
      last_end <= 22'd0;
    end else if (capture_enable) begin
      segment_enable <= cell_measured;
      last_end <= capture_last_end;
    end
  end

  // Compare the sample time with every bound. The counter, the bound
  // registers and these comparators must be placed together, because this
  // path has one cycle from the counter to the gate register.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      segment_inside[index] = segment_enable[index]
                          && {1'b0, sample_time} >= segment_start[index]
                          && {1'b0, sample_time} <= segment_end[index];
      segment_at_start[index] = segment_enable[index] && {1'b0, sample_time} == segment_start[index];
    end
    storing = sample_valid && capture_active && !waiting;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      store_start_hit <= 8'd0;
      store_ends <= 1'b0;
    end else begin
      store_valid <= storing && |segment_inside;
      store_start_hit <= storing ? segment_at_start : 8'd0;
      store_ends <= storing && {1'b0, sample_time} >= last_end;
    end
  end

  always_ff @(posedge clk) begin
    store_data <= sample_data;
  end

  // Write through the holding register into a bank the correlator leaves free
  assign write_go = hold_valid && !ring_read_enable[hold_address[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      write_pointer <= 10'd0;
    end else begin
      if (capture_enable) begin
        write_pointer <= 10'd0;
      end
      if (store_valid) begin
        write_pointer <= write_pointer + 10'd1;
        if (!hold_valid || write_go) begin
          hold_valid <= 1'b1;
        end
      end else if (write_go) begin
        hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_valid && (!hold_valid || write_go)) begin
      hold_address <= write_pointer;
      hold_data <= store_data;
    end
  end

  // Record where each segment starts in the ring
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      if (store_valid && store_start_hit[index]) begin
        segment_address[10 * index +: 10] <= write_pointer;
      end
    end
  end

  // Finish when the last end is stored. A segment whose first sample was
  // not at its start time counts as an overrun.
  assign done_now = capture_active && !waiting && ends_seen && !store_valid && !hold_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      ends_seen <= 1'b0;
      start_seen <= 8'd0;
      capture_done <= 1'b0;
      capture_overrun <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (capture_arm) begin
        capture_overrun <= 1'b0;
      end
      if (store_valid && hold_valid && !write_go) begin
        capture_overrun <= 1'b1;
      end
      if (capture_enable) begin
        capture_active <= 1'b1;
        ends_seen <= cell_measured == 8'd0;
        start_seen <= 8'd0;
      end else begin
        if (store_ends) begin
          ends_seen <= 1'b1;
        end
        if (store_valid) begin
          start_seen <= start_seen | store_start_hit;
        end
        if (done_now) begin
          capture_active <= 1'b0;
          capture_done <= 1'b1;
          if ((segment_enable & ~start_seen) != 8'd0) begin
            capture_overrun <= 1'b1;
          end
        end
        if (stuck) begin
          capture_active <= 1'b0;
        end
      end
    end
  end

  // Ring banks with the correlator's read port
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank] = write_go && hold_address[1:0] == 2'(bank);
      bank_ce[bank] = ring_read_enable[bank] || bank_write[bank];
      bank_addr[bank] = ring_read_enable[bank] ? ring_read_word[8 * bank +: 8] : hold_address[9:2];
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rrm_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_addr[bank]),
      .wdata ({16'd0, hold_data}),
      .rdata (bank_rdata[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read_pending[bank] <= 1'b0;
      end else begin
        bank_read_pending[bank] <= ring_read_enable[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read_pending[bank]) begin
        ring_read_data[48 * bank +: 48] <= bank_rdata[bank][47:0];
      end
    end
  end

endmodule
