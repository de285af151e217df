// Ring request crossing

module rrm_cdc_handshake
  import rrm_pkg::*;
(
  // Ring side
  input  logic        clk_ring,
  input  logic        rst_ring_n_sync,
  input  logic        ring_launch,
  input  logic        ring_write,
  input  logic [15:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_ready,
  output logic        ring_done,
  output logic [1:0]  ring_status,
  output logic [31:0] ring_rdata,

  // Register side
  input  logic        clk_bb,
  input  logic        rst_bb_n_sync,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_resp_valid,
  input  logic [1:0]  bus_resp_status,
  input  logic [31:0] bus_resp_rdata,
  output logic        bus_aborted
);

  // Ring half
  logic        bb_out_of_reset;
  logic        bb_half_running;
  logic        bb_running;
  logic        ring_half_rst_n;
  logic        ack_toggle_seen;
  logic        req_toggle_q;
  logic        waiting_q;
  logic        checking_q;
  logic        ring_abort;
  logic        ring_complete;
  logic        ring_done_q;
  logic [1:0]  ring_status_q;
  logic [31:0] ring_rdata_q;

  // Register half
  logic        ring_running;
  logic        bb_half_rst_n;
  logic        req_toggle_seen;
  logic        ack_toggle_q;
  logic        captured_q;
  logic        pending_q;
  logic        issued_q;
  logic        request_event;
  logic        answer;
  logic        bus_write_q;
  logic [15:0] bus_addr_q;
  logic [31:0] bus_wdata_q;
  logic [1:0]  resp_status_q;
  logic [31:0] resp_rdata_q;

  // Bring each reset into the other domain. These two synchronizers have no reset, so each
  // half keeps track of the other domain's reset while its own is asserted.
  rrm_sync bb_reset_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (rst_bb_n_sync),
    .q     (bb_out_of_reset)
  );

  rrm_sync ring_reset_sync (
    .clk   (clk_bb),
    .rst_n (1'b1),
    .d     (rst_ring_n_sync),
    .q     (ring_running)
  );

  assign bb_half_rst_n = rst_bb_n_sync & ring_running;

  // Bring the register half's state back. After a ring reset the ring half waits until the
  // register half has seen that reset and left it again.
  rrm_sync bb_half_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n_sync),
    .d     (bb_half_rst_n),
    .q     (bb_half_running)
  );

  assign bb_running = bb_out_of_reset & bb_half_running;
  assign ring_half_rst_n = rst_ring_n_sync & bb_running;

  // Synchronize the toggles
  rrm_sync ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n_sync),
    .d     (ack_toggle_q),
    .q     (ack_toggle_seen)
  );

  rrm_sync req_sync (
    .clk   (clk_bb),
    .rst_n (rst_bb_n_sync),
    .d     (req_toggle_q),
    .q     (req_toggle_seen)
  );

  // Launch a request. Only a register-side reset clears the toggle. A ring reset leaves it as
  // it is, so every change that the register half sees carries a request.
  always_ff @(posedge clk_ring) begin
    if (!bb_out_of_reset) begin
      req_toggle_q <= 1'b0;
    end else if (ring_launch) begin
      req_toggle_q <= ~req_toggle_q;
    end
  end

  // Wait for the acknowledge
  always_ff @(posedge clk_ring) begin
    if (!ring_half_rst_n) begin
      waiting_q <= 1'b0;
      checking_q <= 1'b0;
    end else begin
      checking_q <= 1'b0;
      if (ring_launch) begin
        waiting_q <= 1'b1;
      end else if (waiting_q && ack_toggle_seen == req_toggle_q) begin
        waiting_q <= 1'b0;
        checking_q <= 1'b1;
      end
    end
  end

  // An acknowledge is trusted one cycle after it is seen. A register-side reset changes the
  // acknowledge toggle at most one cycle ahead of its own synchronized reset, so a reset
  // that causes the change is always seen here first and turns the answer into ABORTED.
  assign ring_abort = rst_ring_n_sync & ~bb_running & (waiting_q | checking_q);
  assign ring_complete = checking_q & ring_half_rst_n;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n_sync) begin
      ring_done_q <= 1'b0;
    end else begin
      ring_done_q <= ring_abort | ring_complete;
    end
  end

  // Capture the response
  always_ff @(posedge clk_ring) begin
    if (ring_abort) begin
      ring_status_q <= STATUS_ABORTED;
      ring_rdata_q <= '0;
    end else if (ring_complete) begin
      ring_status_q <= resp_status_q;
      ring_rdata_q <= resp_rdata_q;
    end
  end

  assign ring_ready = ring_half_rst_n & ~waiting_q & ~checking_q
                    & (ack_toggle_seen == req_toggle_q);
  assign ring_done = ring_done_q;
  assign ring_status = ring_status_q;
  assign ring_rdata = ring_rdata_q;

  // Detect a new toggle on its first cycle, while the bundled data is known to be stable
  assign request_event = ~captured_q & ~pending_q & ~issued_q & (req_toggle_seen != ack_toggle_q);
  assign bus_valid = pending_q & bus_ready;
  assign answer = (bus_valid | issued_q) & bus_resp_valid;

  // Capture the request and hold it until the next one, at least a cycle before bus_valid
  always_ff @(posedge clk_bb) begin
    if (request_event) begin
      bus_write_q <= ring_write;
      bus_addr_q <= ring_addr;
      bus_wdata_q <= ring_wdata;
    end
  end

  // Execute it. While the ring side is in reset the acknowledge toggle follows the request
  // toggle, which drops a request that has not reached the register file.
  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      ack_toggle_q <= 1'b0;
      captured_q <= 1'b0;
      pending_q <= 1'b0;
      issued_q <= 1'b0;
    end else if (!ring_running) begin
      ack_toggle_q <= req_toggle_seen;
      captured_q <= 1'b0;
      pending_q <= 1'b0;
      issued_q <= 1'b0;
    end else begin
      captured_q <= request_event;
      if (captured_q) begin
        pending_q <= 1'b1;
      end else if (bus_valid) begin
        pending_q <= 1'b0;
      end
      if (bus_valid && !bus_resp_valid) begin
        issued_q <= 1'b1;
      end else if (answer) begin
        issued_q <= 1'b0;
      end
      if (answer) begin
        ack_toggle_q <= ~ack_toggle_q;
      end
    end
  end

  // Hold the response until the next request
  always_ff @(posedge clk_bb) begin
    if (bb_half_rst_n && answer) begin
      resp_status_q <= bus_resp_status;
      resp_rdata_q <= bus_resp_rdata;
    end
  end

  assign bus_write = bus_write_q;
  assign bus_addr = bus_addr_q;
  assign bus_wdata = bus_wdata_q;

  // Report a dropped request. One issued in the first cycle of the ring reset, or already
  // running in the register file, still takes effect and is not reported.
  assign bus_aborted = rst_bb_n_sync & ~ring_running & (req_toggle_seen != ack_toggle_q)
                     & ~issued_q & ~bus_valid;

endmodule
