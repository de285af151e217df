// Correlator bank

module rrm_corr_bank
  import rrm_pkg::*;
#(
  parameter int LANES = N_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         phase_start,
  input  logic         phase_sss,
  input  logic         phase_first,
  input  logic [2:0]   phase_beam,
  output logic         phase_read_start,

  input  logic [7:0]   cell_measured,
  input  logic [15:0]  cell_step,
  input  logic [15:0]  cell_root,
  input  logic [79:0]  segment_address,

  output logic [3:0]   ring_read_enable,
  output logic [31:0]  ring_read_word,
  input  logic [191:0] ring_read_data,

  output logic         ref_read_enable,
  output logic [8:0]   ref_read_address,
  input  logic [63:0]  ref_read_data,

  output logic         result_valid,
  output logic [24:0]  result_i,
  output logic [24:0]  result_q,
  output logic [9:0]   result_address,
  output logic         result_odd,
  output logic         result_first,
  output logic         result_last
);

  localparam int WIDTHS = (32 + LANES - 1) / LANES;
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS = (LANES + GROUP_SIZE - 1) / GROUP_SIZE;
  localparam logic [5:0] PAIR_FILL = 6'(LANES / 2);
  localparam logic [5:0] SINGLE_FILL = 6'(LANES);
  localparam logic [5:0] DRAIN_LAST = 6'(LANES - 1);

  typedef struct packed {
    logic       pass_end;
    logic [1:0] width;
    logic [2:0] cell_number;
    logic       first_update;
    logic       final_pass;
  } pass_tag_t;

  typedef struct packed {
    logic       fill;
    logic [1:0] bank_first;
    logic [1:0] bank_second;
    logic       antenna;
    logic       shift_one;
    logic       shift_two;
    logic       tap_load;
    logic [1:0] code;
    logic       step_first;
    pass_tag_t  tag;
  } pass_event_t;

  // Phase
  logic       sss_phase;
  logic       first_phase;
  logic [2:0] beam;
  logic       launching;
  logic [1:0] launch_delay;

  // Pass order
  logic [7:0] cells_above;
  logic [2:0] first_cell;
  logic [2:0] next_cell;
  logic       successor_found_next;
  logic [1:0] successor_width_next;
  logic [2:0] successor_cell_next;
  logic       successor_antenna_next;
  logic       successor_found;
  logic [1:0] successor_width;
  logic [2:0] successor_cell;
  logic       successor_antenna;
  logic [1:0] successor_code;
  logic [9:0] successor_segment;
  logic [9:0] successor_offset;
  logic [1:0] successor_root;
  logic       upcoming_found;
  logic [1:0] upcoming_width;
  logic [2:0] upcoming_cell;
  logic       upcoming_antenna;
  logic [1:0] upcoming_code;
  logic [9:0] upcoming_read_address;
  logic [8:0] upcoming_ref_address;

  // Current pass
  logic       pass_running;
  logic       pass_opening;
  logic [8:0] pass_cycle;
  logic [1:0] pass_width;
  logic [2:0] pass_cell;
  logic       pass_antenna;
  logic [1:0] pass_code;
  logic [5:0] fill_cycles;
  logic [8:0] last_cycle;
  logic [2:0] tap_mask;
  logic [9:0] read_address;
  logic [8:0] ref_address;
  logic       boundary;

  // Events of the current cycle
  logic       in_refill;
  logic       pair_read;
  logic       single_read;
  logic       any_read;
  logic [9:0] stride;
  logic [9:0] second_address;
  logic [2:0] tap_offset;
  logic       tap_event;
  pass_event_t event_now;

  // Event pipeline, one stage a cycle after the read request
  pass_event_t event_read;
  pass_event_t event_return;
  pass_event_t event_fill;
  logic        multiply_step_first;
  pass_tag_t   multiply_tag;
  pass_tag_t   accumulate_tag;
  pass_tag_t   load_tag;

  // Sample and reference paths
  logic [47:0] fill_word_first;
  logic [47:0] fill_word_second;
  logic [23:0] fill_first;
  logic [23:0] fill_second;
  logic [63:0] ref_word;
  logic [7:0]  broadcast_tap;

  // Delay line and result chain
  logic [LANES-1:0][23:0] delay_line;
  logic [24:0] chain_i [LANES + 1];
  logic [24:0] chain_q [LANES + 1];

  // Result drain
  logic       drain_active;
  logic [5:0] drain_count;
  logic [5:0] drain_lag;
  logic [2:0] drain_cell;
  logic       drain_first;
  logic       drain_final;

  // Latch the phase request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sss_phase <= 1'b0;
      first_phase <= 1'b0;
      beam <= 3'd0;
    end else if (phase_start) begin
      sss_phase <= phase_sss;
      first_phase <= phase_first;
      beam <= phase_beam;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launching <= 1'b0;
      launch_delay <= 2'd0;
    end else if (phase_start) begin
      launching <= 1'b1;
      launch_delay <= 2'd2;
    end else if (launching) begin
      if (launch_delay == 2'd0) begin
        launching <= 1'b0;
      end else begin
        launch_delay <= launch_delay - 2'd1;
      end
    end
  end

  // Find the first measured cell and the next one above the current cell
  always_comb begin
    cells_above = cell_measured & (8'hFE << pass_cell);
    first_cell = 3'd0;
    next_cell = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (cell_measured[index]) begin
        first_cell = 3'(index);
      end
      if (cells_above[index]) begin
        next_cell = 3'(index);
      end
    end
  end

  // Order passes by lane-width, cell, antenna
  always_comb begin
    successor_found_next = 1'b1;
    successor_width_next = pass_width;
    successor_cell_next = pass_cell;
    successor_antenna_next = 1'b0;
    if (launching) begin
      successor_found_next = |cell_measured;
      successor_width_next = 2'd0;
      successor_cell_next = first_cell;
    end else if (!pass_antenna) begin
      successor_antenna_next = 1'b1;
    end else if (|cells_above) begin
      successor_cell_next = next_cell;
    end else if (pass_width != 2'(WIDTHS - 1)) begin
      successor_width_next = pass_width + 2'd1;
      successor_cell_next = first_cell;
    end else begin
      successor_found_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    successor_found <= successor_found_next;
    successor_width <= successor_width_next;
    successor_cell <= successor_cell_next;
    successor_antenna <= successor_antenna_next;
  end

  // Prepare the successor's start addresses
  always_comb begin
    successor_code = cell_step[2 * successor_cell +: 2];
    if (successor_code == 2'd3) begin
      successor_code = 2'd2;
    end
    successor_segment = segment_address[10 * successor_cell +: 10];
    successor_offset = 10'(successor_width * LANES) << successor_code;
    successor_root = cell_root[2 * successor_cell +: 2];
  end

  always_ff @(posedge clk) begin
    upcoming_found <= successor_found;
    upcoming_width <= successor_width;
    upcoming_cell <= successor_cell;
    upcoming_antenna <= successor_antenna;
    upcoming_code <= successor_code;
    upcoming_read_address <= successor_segment + successor_offset;
    if (sss_phase) begin
      upcoming_ref_address <= {1'b1, successor_cell, 5'd0};
    end else begin
      upcoming_ref_address <= {2'b00, successor_root, 5'd0};
    end
  end

  // Step through the pass
  assign boundary = (launching && launch_delay == 2'd0) || (pass_running && pass_cycle == last_cycle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_running <= 1'b0;
      pass_opening <= 1'b0;
      pass_cycle <= 9'd0;
    end else if (boundary) begin
      pass_running <= upcoming_found;
      pass_opening <= launching;
      pass_cycle <= 9'd0;
    end else if (pass_running) begin
      pass_opening <= 1'b0;
      pass_cycle <= pass_cycle + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      pass_width <= upcoming_width;
      pass_cell <= upcoming_cell;
      pass_antenna <= upcoming_antenna;
      pass_code <= upcoming_code;
    end
  end

  // The pass's fill length, last cycle and tap spacing follow from its code alone, so they are decoded
  // from pass_code rather than stored beside it
  always_comb begin
    if (pass_code == 2'd2) begin
      fill_cycles = SINGLE_FILL;
      last_cycle = 9'(SINGLE_FILL) + 9'd63;
      tap_mask = 3'd1;
    end else if (pass_code == 2'd1) begin
      fill_cycles = PAIR_FILL;
      last_cycle = 9'(PAIR_FILL) + 9'd127;
      tap_mask = 3'd3;
    end else begin
      fill_cycles = PAIR_FILL;
      last_cycle = 9'(PAIR_FILL) + 9'd255;
      tap_mask = 3'd7;
    end
  end

  // Decide the reads and lane steps of this cycle
  always_comb begin
    in_refill = pass_cycle < 9'(fill_cycles);
    pair_read = in_refill && pass_code != 2'd2;
    single_read = (in_refill && pass_code == 2'd2) || (!in_refill && pass_cycle != last_cycle);
    any_read = pass_running && (pair_read || single_read);
    stride = 10'd1 << pass_code;
    second_address = read_address + stride;
    tap_offset = pass_cycle[2:0] + 3'd3 - fill_cycles[2:0];
    tap_event = pass_running && (pass_cycle + 9'd3 >= 9'(fill_cycles)) && (pass_cycle + 9'd3 <= last_cycle)
                && ((tap_offset & tap_mask) == 3'd0);
  end

  always_comb begin
    event_now.fill = any_read;
    event_now.bank_first = read_address[1:0];
    event_now.bank_second = second_address[1:0];
    event_now.antenna = pass_antenna;
    event_now.shift_one = pass_running && !pair_read;
    event_now.shift_two = pass_running && pair_read;
    event_now.tap_load = tap_event;
    event_now.code = pass_code;
    event_now.step_first = pass_running && pass_cycle == 9'(fill_cycles);
    event_now.tag.pass_end = pass_running && pass_cycle == last_cycle;
    event_now.tag.width = pass_width;
    event_now.tag.cell_number = pass_cell;
    event_now.tag.first_update = first_phase && !sss_phase && !pass_antenna;
    event_now.tag.final_pass = !upcoming_found;
  end

  // Advance the read addresses
  always_ff @(posedge clk) begin
    if (boundary) begin
      read_address <= upcoming_read_address;
      ref_address <= upcoming_ref_address;
    end else begin
      if (any_read) begin
        read_address <= pair_read ? second_address + stride : second_address;
      end
      if (tap_event) begin
        ref_address <= ref_address + 9'd1;
      end
    end
  end

  // Issue ring and reference reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_read_enable <= 4'd0;
      ref_read_enable <= 1'b0;
      phase_read_start <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        ring_read_enable[bank] <= any_read && (read_address[1:0] == 2'(bank) || (pair_read && second_address[1:0] == 2'(bank)));
      end
      ref_read_enable <= tap_event;
      phase_read_start <= pass_running && pass_opening;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (pair_read && second_address[1:0] == 2'(bank)) begin
        ring_read_word[8 * bank +: 8] <= second_address[9:2];
      end else begin
        ring_read_word[8 * bank +: 8] <= read_address[9:2];
      end
    end
    ref_read_address <= ref_address;
  end

  // Delay the events to the stage that uses them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_read <= '0;
      event_return <= '0;
      event_fill <= '0;
      multiply_step_first <= 1'b0;
      multiply_tag <= '0;
      accumulate_tag <= '0;
      load_tag <= '0;
    end else begin
      event_read <= event_now;
      event_return <= event_read;
      event_fill <= event_return;
      multiply_step_first <= event_fill.step_first;
      multiply_tag <= event_fill.tag;
      accumulate_tag <= multiply_tag;
      load_tag <= accumulate_tag;
    end
  end

  // Pick the samples out of the ring read registers
  always_comb begin
    fill_word_first = ring_read_data[48 * event_fill.bank_first +: 48];
    fill_word_second = ring_read_data[48 * event_fill.bank_second +: 48];
  end

  always_ff @(posedge clk) begin
    if (event_fill.fill) begin
      fill_first <= event_fill.antenna ? fill_word_first[47:24] : fill_word_first[23:0];
      fill_second <= event_fill.antenna ? fill_word_second[47:24] : fill_word_second[23:0];
    end
  end

  // Step the reference word one tap at a time
  always_ff @(posedge clk) begin
    if (event_fill.tap_load) begin
      ref_word <= ref_read_data;
    end else begin
      ref_word <= ref_word >> (8 << event_fill.code);
    end
    broadcast_tap <= ref_word[7:0];
  end

  // Lane groups. Each group keeps its own copy of the controls and the tap, and
  // each lane its own copy of the tap, which splits the fan-out along the lane
  // row. The copies are marked keep because synthesis would otherwise merge
  // them into one register.
  assign chain_i[LANES] = 25'd0;
  assign chain_q[LANES] = 25'd0;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic       shift_one;
    logic       shift_two;
    logic       step_first;
    logic       result_load;
    logic [7:0] tap;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shift_one <= 1'b0;
        shift_two <= 1'b0;
        step_first <= 1'b0;
        result_load <= 1'b0;
      end else begin
        shift_one <= event_fill.shift_one;
        shift_two <= event_fill.shift_two;
        step_first <= multiply_step_first;
        result_load <= accumulate_tag.pass_end;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      tap <= broadcast_tap;
    end

    for (genvar member = 0; member < GROUP_SIZE; member++) begin : g_member
      localparam int LANE = group * GROUP_SIZE + member;

      logic [7:0] lane_tap;

      (* keep *)
      always_ff @(posedge clk) begin
        lane_tap <= tap;
      end

      // Shift the delay line toward lane 0
      if (LANE < LANES - 2) begin : g_inner
        always_ff @(posedge clk) begin
          if (shift_two) begin
            delay_line[LANE] <= delay_line[LANE + 2];
          end else if (shift_one) begin
            delay_line[LANE] <= delay_line[LANE + 1];
          end
        end
      end else if (LANE == LANES - 2) begin : g_second_last
        always_ff @(posedge clk) begin
          if (shift_two) begin
            delay_line[LANE] <= fill_first;
          end else if (shift_one) begin
            delay_line[LANE] <= delay_line[LANE + 1];
          end
        end
      end else if (LANE == LANES - 1) begin : g_last
        always_ff @(posedge clk) begin
          if (shift_two) begin
            delay_line[LANE] <= fill_second;
          end else if (shift_one) begin
            delay_line[LANE] <= fill_first;
          end
        end
      end

      if (LANE < LANES) begin : g_lane
        rrm_corr_lane u_lane (
          .clk              (clk),
          .sample_i         (delay_line[LANE][11:0]),
          .sample_q         (delay_line[LANE][23:12]),
          .tap_i            (lane_tap[3:0]),
          .tap_q            (lane_tap[7:4]),
          .accumulate_first (step_first),
          .result_load      (result_load),
          .chain_in_i       (chain_i[LANE + 1]),
          .chain_in_q       (chain_q[LANE + 1]),
          .chain_out_i      (chain_i[LANE]),
          .chain_out_q      (chain_q[LANE])
        );
      end
    end
  end

  // Tag the results as they leave lane 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_count <= 6'd0;
    end else if (load_tag.pass_end) begin
      drain_active <= 1'b1;
      drain_count <= DRAIN_LAST;
    end else if (drain_active) begin
      drain_active <= drain_count != 6'd0;
      drain_count <= drain_count - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tag.pass_end) begin
      drain_lag <= 6'(load_tag.width * LANES);
      drain_cell <= load_tag.cell_number;
      drain_first <= load_tag.first_update;
      drain_final <= load_tag.final_pass;
    end else if (drain_active) begin
      drain_lag <= drain_lag + 6'd1;
    end
  end

  assign result_valid = drain_active && !drain_lag[5];
  assign result_i = chain_i[0];
  assign result_q = chain_q[0];
  assign result_address = {drain_cell, beam, drain_lag[4:1]};
  assign result_odd = drain_lag[0];
  assign result_first = drain_first;
  assign result_last = drain_final && drain_lag == 6'd31;

endmodule
