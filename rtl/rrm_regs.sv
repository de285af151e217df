// Register file

module rrm_regs
  import rrm_pkg::*;
(
  input  logic                     clk_bb,
  input  logic                     rst_bb_n_sync,

  // Register bus from the crossing
  input  logic                     bus_valid,
  input  logic                     bus_write,
  input  logic [15:0]              bus_addr,
  input  logic [31:0]              bus_wdata,
  output logic                     bus_ready,
  output logic                     bus_resp_valid,
  output logic [1:0]               bus_resp_status,
  output logic [31:0]              bus_resp_rdata,
  input  logic                     bus_aborted,

  // Occasion control
  output logic                     occ_start,
  input  logic                     occ_busy,
  input  logic                     occ_end,
  input  logic                     occ_timeout,
  input  logic                     occ_overrun,
  input  logic                     occ_not_fit,
  input  logic [7:0]               occ_measured,
  input  logic [15:0]              ssb_cycles,
  input  logic [15:0]              occ_count,
  output logic                     mem_pending,

  // Configuration
  output logic [1:0]               cfg_nbs,
  output logic [2:0]               cfg_npos,
  output logic [2:0]               cfg_width,
  output logic [TIME_BITS-1:0]     cfg_period,
  output logic [10:0]              cfg_sss_offset,
  output logic [3:0]               cfg_shift,
  output logic [31:0]              cfg_threshold,
  output logic [8*TIME_BITS-1:0]   cfg_pos_time,
  output logic [7:0]               cfg_cell_enable,
  output logic [15:0]              cfg_cell_root,
  output logic [8*TIME_BITS-1:0]   cfg_cell_start,
  output logic [7:0]               cell_written,

  // Reference store
  output logic                     ref_req,
  output logic                     ref_we,
  output logic [8:0]               ref_addr,
  output logic [63:0]              ref_wdata,
  input  logic                     ref_ack,
  input  logic [63:0]              ref_rdata,

  // Drift records
  output logic                     drift_req,
  output logic                     drift_we,
  output logic [6:0]               drift_addr,
  output logic [63:0]              drift_wdata,
  input  logic                     drift_ack,
  input  logic [63:0]              drift_rdata,

  // Energy table
  output logic                     energy_req,
  output logic [9:0]               energy_addr,
  input  logic                     energy_ack,
  input  logic [63:0]              energy_rdata
);

  // Registers
  logic [1:0]            nbs_q;
  logic [2:0]            npos_q;
  logic [2:0]            width_q;
  logic [TIME_BITS-1:0]  period_q;
  logic [10:0]           sss_offset_q;
  logic [3:0]            shift_q;
  logic [31:0]           threshold_q;
  logic [TIME_BITS-1:0]  pos_time_q [8];
  logic [2:0]            cell_cfg_q [8];
  logic [TIME_BITS-1:0]  cell_start_q [8];
  logic [7:0]            measured_q;
  logic                  done_q;
  logic                  timeout_q;
  logic                  overrun_q;
  logic                  not_fit_q;
  logic                  access_error_q;
  logic                  request_aborted_q;
  logic                  occ_start_q;
  logic [7:0]            cell_written_q;

  // Indirect ports
  logic [8:0]            ref_addr_q;
  logic [31:0]           ref_write_low_q;
  logic [31:0]           ref_read_high_q;
  logic [6:0]            drift_addr_q;
  logic [31:0]           drift_write_low_q;
  logic [31:0]           drift_read_high_q;
  logic [9:0]            energy_addr_q;
  logic [31:0]           energy_read_high_q;
  logic                  ref_req_q;
  logic                  drift_req_q;
  logic                  energy_req_q;
  logic                  mem_we_q;
  logic [31:0]           mem_wdata_high_q;

  // Decode
  logic                  sel_id;
  logic                  sel_ctrl;
  logic                  sel_status;
  logic                  sel_occ_config;
  logic                  sel_period;
  logic                  sel_sss_offset;
  logic                  sel_scale_shift;
  logic                  sel_threshold;
  logic                  sel_occ_count;
  logic                  sel_measured;
  logic                  sel_ssb_cycles;
  logic                  sel_pos_time;
  logic                  sel_cell_cfg;
  logic                  sel_cell_start;
  logic                  sel_ref_addr;
  logic                  sel_ref_low;
  logic                  sel_ref_high;
  logic                  sel_drift_addr;
  logic                  sel_drift_low;
  logic                  sel_drift_high;
  logic                  sel_energy_addr;
  logic                  sel_energy_low;
  logic                  sel_energy_high;
  logic                  mapped;
  logic                  read_only;
  logic                  data_port;
  logic [2:0]            entry;

  // Registered decode
  logic                  sel_id_q;
  logic                  sel_ctrl_q;
  logic                  sel_status_q;
  logic                  sel_occ_config_q;
  logic                  sel_period_q;
  logic                  sel_sss_offset_q;
  logic                  sel_scale_shift_q;
  logic                  sel_threshold_q;
  logic                  sel_occ_count_q;
  logic                  sel_measured_q;
  logic                  sel_ssb_cycles_q;
  logic                  sel_pos_time_q;
  logic                  sel_cell_cfg_q;
  logic                  sel_cell_start_q;
  logic                  sel_ref_addr_q;
  logic                  sel_ref_low_q;
  logic                  sel_ref_high_q;
  logic                  sel_drift_addr_q;
  logic                  sel_drift_low_q;
  logic                  sel_drift_high_q;
  logic                  sel_energy_addr_q;
  logic                  sel_energy_low_q;
  logic                  sel_energy_high_q;
  logic                  write_idle_q;
  logic                  write_busy_q;
  logic                  read_idle_q;
  logic                  read_busy_q;
  logic                  refusable_q;

  // Access checks
  logic                  allowed_idle;
  logic                  allowed_busy;
  logic                  refused;
  logic                  no_reg;
  logic                  write_ok;
  logic                  read_ok;
  logic                  ref_start;
  logic                  drift_start;
  logic                  energy_start;
  logic                  mem_start;
  logic                  ref_done;
  logic                  drift_done;
  logic                  energy_done;
  logic                  mem_done;
  logic [31:0]           status_value;
  logic [31:0]           read_value;
  logic [31:0]           mem_read_low;

  assign entry = bus_addr[2:0];

  assign sel_id = bus_addr == ADDR_ID;
  assign sel_ctrl = bus_addr == ADDR_CTRL;
  assign sel_status = bus_addr == ADDR_STATUS;
  assign sel_occ_config = bus_addr == ADDR_OCC_CONFIG;
  assign sel_period = bus_addr == ADDR_PERIOD;
  assign sel_sss_offset = bus_addr == ADDR_SSS_OFFSET;
  assign sel_scale_shift = bus_addr == ADDR_SCALE_SHIFT;
  assign sel_threshold = bus_addr == ADDR_RSRP_THRESHOLD;
  assign sel_occ_count = bus_addr == ADDR_OCC_COUNT;
  assign sel_measured = bus_addr == ADDR_MEASURED;
  assign sel_ssb_cycles = bus_addr == ADDR_SSB_CYCLES;
  assign sel_pos_time = bus_addr[15:3] == ADDR_POS_TIME[15:3];
  assign sel_cell_cfg = bus_addr[15:3] == ADDR_CELL_CFG[15:3];
  assign sel_cell_start = bus_addr[15:3] == ADDR_CELL_START[15:3];
  assign sel_ref_addr = bus_addr == ADDR_REF_ADDR;
  assign sel_ref_low = bus_addr == ADDR_REF_DATA_LO;
  assign sel_ref_high = bus_addr == ADDR_REF_DATA_HI;
  assign sel_drift_addr = bus_addr == ADDR_DRIFT_ADDR;
  assign sel_drift_low = bus_addr == ADDR_DRIFT_DATA_LO;
  assign sel_drift_high = bus_addr == ADDR_DRIFT_DATA_HI;
  assign sel_energy_addr = bus_addr == ADDR_ENERGY_ADDR;
  assign sel_energy_low = bus_addr == ADDR_ENERGY_DATA_LO;
  assign sel_energy_high = bus_addr == ADDR_ENERGY_DATA_HI;

  assign mapped = sel_id | sel_ctrl | sel_status | sel_occ_config | sel_period | sel_sss_offset
                | sel_scale_shift | sel_threshold | sel_occ_count | sel_measured | sel_ssb_cycles
                | sel_pos_time | sel_cell_cfg | sel_cell_start
                | sel_ref_addr | sel_ref_low | sel_ref_high
                | sel_drift_addr | sel_drift_low | sel_drift_high
                | sel_energy_addr | sel_energy_low | sel_energy_high;
  assign read_only = sel_id | sel_occ_count | sel_measured | sel_ssb_cycles | sel_energy_low
                   | sel_energy_high;
  assign data_port = sel_ref_low | sel_ref_high | sel_drift_low | sel_drift_high | sel_energy_low
                   | sel_energy_high;

  // Decide ahead whether the access is allowed with and without an occasion
  assign allowed_idle = mapped & ~(bus_write & read_only);
  assign allowed_busy = mapped & ~data_port & (~bus_write | sel_status);

  // Register the decode. The crossing holds bus_addr and bus_write for at least one cycle
  // before bus_valid, which keeps the address compare out of the write-enable path.
  always_ff @(posedge clk_bb) begin
    sel_id_q <= sel_id;
    sel_ctrl_q <= sel_ctrl;
    sel_status_q <= sel_status;
    sel_occ_config_q <= sel_occ_config;
    sel_period_q <= sel_period;
    sel_sss_offset_q <= sel_sss_offset;
    sel_scale_shift_q <= sel_scale_shift;
    sel_threshold_q <= sel_threshold;
    sel_occ_count_q <= sel_occ_count;
    sel_measured_q <= sel_measured;
    sel_ssb_cycles_q <= sel_ssb_cycles;
    sel_pos_time_q <= sel_pos_time;
    sel_cell_cfg_q <= sel_cell_cfg;
    sel_cell_start_q <= sel_cell_start;
    sel_ref_addr_q <= sel_ref_addr;
    sel_ref_low_q <= sel_ref_low;
    sel_ref_high_q <= sel_ref_high;
    sel_drift_addr_q <= sel_drift_addr;
    sel_drift_low_q <= sel_drift_low;
    sel_drift_high_q <= sel_drift_high;
    sel_energy_addr_q <= sel_energy_addr;
    sel_energy_low_q <= sel_energy_low;
    sel_energy_high_q <= sel_energy_high;
    write_idle_q <= bus_write & allowed_idle;
    write_busy_q <= bus_write & allowed_busy;
    read_idle_q <= ~bus_write & allowed_idle;
    read_busy_q <= ~bus_write & allowed_busy;
    refusable_q <= mapped & ~allowed_busy;
  end

  // Check the access
  assign write_ok = bus_valid & (occ_busy ? write_busy_q : write_idle_q);
  assign read_ok = bus_valid & (occ_busy ? read_busy_q : read_idle_q);
  assign refused = occ_busy & refusable_q;
  assign no_reg = ~refused & ~(occ_busy ? (write_busy_q | read_busy_q) : (write_idle_q | read_idle_q));

  // Start a memory access: a DATA_HI write or a DATA_LO read
  assign ref_start = (write_ok & sel_ref_high_q) | (read_ok & sel_ref_low_q);
  assign drift_start = (write_ok & sel_drift_high_q) | (read_ok & sel_drift_low_q);
  assign energy_start = read_ok & sel_energy_low_q;
  assign mem_start = ref_start | drift_start | energy_start;

  assign ref_done = ref_req_q & ref_ack;
  assign drift_done = drift_req_q & drift_ack;
  assign energy_done = energy_req_q & energy_ack;
  assign mem_done = ref_done | drift_done | energy_done;

  // Read data
  assign status_value = {25'd0, request_aborted_q, access_error_q, not_fit_q, overrun_q, timeout_q,
                         done_q, occ_busy};

  always_comb begin
    read_value = '0;
    read_value |= {32{sel_id_q}} & ID_VALUE;
    read_value |= {32{sel_status_q}} & status_value;
    read_value |= {32{sel_occ_config_q}} & {21'd0, width_q, 3'd0, npos_q, nbs_q};
    read_value |= {32{sel_period_q}} & {{(32 - TIME_BITS){1'b0}}, period_q};
    read_value |= {32{sel_sss_offset_q}} & {21'd0, sss_offset_q};
    read_value |= {32{sel_scale_shift_q}} & {28'd0, shift_q};
    read_value |= {32{sel_threshold_q}} & threshold_q;
    read_value |= {32{sel_occ_count_q}} & {16'd0, occ_count};
    read_value |= {32{sel_measured_q}} & {24'd0, measured_q};
    read_value |= {32{sel_ssb_cycles_q}} & {16'd0, ssb_cycles};
    read_value |= {32{sel_pos_time_q}} & {{(32 - TIME_BITS){1'b0}}, pos_time_q[entry]};
    read_value |= {32{sel_cell_cfg_q}} & {29'd0, cell_cfg_q[entry]};
    read_value |= {32{sel_cell_start_q}} & {{(32 - TIME_BITS){1'b0}}, cell_start_q[entry]};
    read_value |= {32{sel_ref_addr_q}} & {23'd0, ref_addr_q};
    read_value |= {32{sel_ref_high_q}} & ref_read_high_q;
    read_value |= {32{sel_drift_addr_q}} & {25'd0, drift_addr_q};
    read_value |= {32{sel_drift_high_q}} & drift_read_high_q;
    read_value |= {32{sel_energy_addr_q}} & {22'd0, energy_addr_q};
    read_value |= {32{sel_energy_high_q}} & energy_read_high_q;
  end

  assign mem_read_low = ({32{ref_req_q}} & ref_rdata[31:0])
                      | ({32{drift_req_q}} & drift_rdata[31:0])
                      | ({32{energy_req_q}} & energy_rdata[31:0]);

  // Answer register accesses at once and memory accesses on their acknowledge
  assign bus_ready = ~mem_pending;
  assign bus_resp_valid = (bus_valid & ~mem_start) | mem_done;

  always_comb begin
    if (mem_done) begin
      bus_resp_status = STATUS_OK;
      bus_resp_rdata = mem_we_q ? 32'd0 : mem_read_low;
    end else if (refused) begin
      bus_resp_status = STATUS_REFUSED;
      bus_resp_rdata = '0;
    end else if (no_reg) begin
      bus_resp_status = STATUS_NO_REG;
      bus_resp_rdata = '0;
    end else begin
      bus_resp_status = STATUS_OK;
      bus_resp_rdata = bus_write ? 32'd0 : read_value;
    end
  end

  // Occasion settings
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      nbs_q <= OCC_CONFIG_RESET[1:0];
      npos_q <= OCC_CONFIG_RESET[4:2];
      width_q <= OCC_CONFIG_RESET[10:8];
      period_q <= PERIOD_RESET;
      sss_offset_q <= SSS_OFFSET_RESET;
      shift_q <= SCALE_SHIFT_RESET;
      threshold_q <= RSRP_THRESHOLD_RESET;
    end else if (write_ok) begin
      if (sel_occ_config_q) begin
        nbs_q <= bus_wdata[1:0];
        npos_q <= bus_wdata[4:2];
        width_q <= bus_wdata[10:8];
      end
      if (sel_period_q) begin
        period_q <= bus_wdata[TIME_BITS-1:0];
      end
      if (sel_sss_offset_q) begin
        sss_offset_q <= bus_wdata[10:0];
      end
      if (sel_scale_shift_q) begin
        shift_q <= bus_wdata[3:0];
      end
      if (sel_threshold_q) begin
        threshold_q <= bus_wdata;
      end
    end
  end

  // Position times and cell table
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      for (int p = 0; p < 8; p++) begin
        pos_time_q[p] <= TIME_BITS'(p * 4096);
        cell_cfg_q[p] <= '0;
        cell_start_q[p] <= '0;
      end
      cell_written_q <= '0;
    end else begin
      cell_written_q <= '0;
      if (write_ok && sel_pos_time_q) begin
        pos_time_q[entry] <= bus_wdata[TIME_BITS-1:0];
      end
      if (write_ok && sel_cell_cfg_q) begin
        cell_cfg_q[entry] <= bus_wdata[2:0];
        cell_written_q[entry] <= 1'b1;
      end
      if (write_ok && sel_cell_start_q) begin
        cell_start_q[entry] <= bus_wdata[TIME_BITS-1:0];
        cell_written_q[entry] <= 1'b1;
      end
    end
  end

  // Occasion start and status
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      occ_start_q <= 1'b0;
      measured_q <= '0;
      done_q <= 1'b0;
      timeout_q <= 1'b0;
      overrun_q <= 1'b0;
      not_fit_q <= 1'b0;
      access_error_q <= 1'b0;
      request_aborted_q <= 1'b0;
    end else begin
      occ_start_q <= write_ok & sel_ctrl_q & bus_wdata[0];
      if (occ_end) begin
        measured_q <= occ_measured;
      end

      // Clear on write one, unless the same cycle sets the bit again
      if (write_ok && sel_status_q) begin
        done_q <= done_q & ~bus_wdata[1];
        timeout_q <= timeout_q & ~bus_wdata[2];
        overrun_q <= overrun_q & ~bus_wdata[3];
        not_fit_q <= not_fit_q & ~bus_wdata[4];
        access_error_q <= access_error_q & ~bus_wdata[5];
        request_aborted_q <= request_aborted_q & ~bus_wdata[6];
      end
      if (occ_end) begin
        done_q <= 1'b1;
      end
      if (occ_end && occ_timeout) begin
        timeout_q <= 1'b1;
      end
      if (occ_end && occ_overrun) begin
        overrun_q <= 1'b1;
      end
      if (occ_end && occ_not_fit) begin
        not_fit_q <= 1'b1;
      end
      if (bus_valid && refused) begin
        access_error_q <= 1'b1;
      end
      if (bus_aborted) begin
        request_aborted_q <= 1'b1;
      end
    end
  end

  // Indirect port addresses and holding registers
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      ref_addr_q <= '0;
      ref_write_low_q <= '0;
      ref_read_high_q <= '0;
      drift_addr_q <= '0;
      drift_write_low_q <= '0;
      drift_read_high_q <= '0;
      energy_addr_q <= '0;
      energy_read_high_q <= '0;
    end else begin
      // Reference store
      if (write_ok && sel_ref_addr_q) begin
        ref_addr_q <= bus_wdata[8:0];
      end
      if (write_ok && sel_ref_low_q) begin
        ref_write_low_q <= bus_wdata;
      end
      if ((read_ok && sel_ref_high_q) || (ref_done && mem_we_q)) begin
        ref_addr_q <= ref_addr_q + 9'd1;
      end
      if (ref_done && !mem_we_q) begin
        ref_read_high_q <= ref_rdata[63:32];
      end

      // Drift records
      if (write_ok && sel_drift_addr_q) begin
        drift_addr_q <= bus_wdata[6:0];
      end
      if (write_ok && sel_drift_low_q) begin
        drift_write_low_q <= bus_wdata;
      end
      if ((read_ok && sel_drift_high_q) || (drift_done && mem_we_q)) begin
        drift_addr_q <= drift_addr_q + 7'd1;
      end
      if (drift_done && !mem_we_q) begin
        drift_read_high_q <= drift_rdata[63:32];
      end

      // Energy table
      if (write_ok && sel_energy_addr_q) begin
        energy_addr_q <= bus_wdata[9:0];
      end
      if (read_ok && sel_energy_high_q) begin
        energy_addr_q <= energy_addr_q + 10'd1;
      end
      if (energy_done) begin
        energy_read_high_q <= energy_rdata[63:32];
      end
    end
  end

  // Memory requests, held until acknowledged
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      ref_req_q <= 1'b0;
      drift_req_q <= 1'b0;
      energy_req_q <= 1'b0;
    end else begin
      if (ref_start) begin
        ref_req_q <= 1'b1;
      end else if (ref_ack) begin
        ref_req_q <= 1'b0;
      end
      if (drift_start) begin
        drift_req_q <= 1'b1;
      end else if (drift_ack) begin
        drift_req_q <= 1'b0;
      end
      if (energy_start) begin
        energy_req_q <= 1'b1;
      end else if (energy_ack) begin
        energy_req_q <= 1'b0;
      end
    end
  end

  // Keep the write data here, because the crossing can take the next request while an
  // access that a ring reset abandoned is still running
  always_ff @(posedge clk_bb) begin
    if (mem_start) begin
      mem_we_q <= bus_write;
      mem_wdata_high_q <= bus_wdata;
    end
  end

  assign occ_start = occ_start_q;
  assign mem_pending = ref_req_q | drift_req_q | energy_req_q;

  // Configuration outputs
  assign cfg_nbs = nbs_q;
  assign cfg_npos = npos_q;
  assign cfg_width = width_q;
  assign cfg_period = period_q;
  assign cfg_sss_offset = sss_offset_q;
  assign cfg_shift = shift_q;
  assign cfg_threshold = threshold_q;
  assign cell_written = cell_written_q;

  // Clamp PSS root 3 to root 2
  for (genvar c = 0; c < 8; c++) begin : g_cell
    assign cfg_pos_time[c*TIME_BITS +: TIME_BITS] = pos_time_q[c];
    assign cfg_cell_enable[c] = cell_cfg_q[c][0];
    assign cfg_cell_root[c*2 +: 2] = (cell_cfg_q[c][2:1] == 2'd3) ? 2'd2 : cell_cfg_q[c][2:1];
    assign cfg_cell_start[c*TIME_BITS +: TIME_BITS] = cell_start_q[c];
  end

  // Memory ports
  assign ref_req = ref_req_q;
  assign ref_we = mem_we_q;
  assign ref_addr = ref_addr_q;
  assign ref_wdata = {mem_wdata_high_q, ref_write_low_q};
  assign drift_req = drift_req_q;
  assign drift_we = mem_we_q;
  assign drift_addr = drift_addr_q;
  assign drift_wdata = {mem_wdata_high_q, drift_write_low_q};
  assign energy_req = energy_req_q;
  assign energy_addr = energy_addr_q;

endmodule
