// Murter-RRM top-level testbench

// The error bookkeeping sits in a class, because Verilator copies a module's functions into every caller and compiles
// a class's methods once.
class bench_verdict;
  static int count = 0;
  static int kinds [string];
  static string test = "";

  // Name the kind of an error by its text with every number, decimal or hex, replaced by #.
  static function string kind_of(string text);
    string kind;
    int start;
    bit digit;
    kind = "";
    start = 0;
    while (start < text.len()) begin
      int stop;
      stop = start;
      digit = 1'b0;
      while (stop < text.len() && ((text[stop] >= "0" && text[stop] <= "9") || (text[stop] >= "a" && text[stop] <= "f"))) begin
        if (text[stop] >= "0" && text[stop] <= "9") begin
          digit = 1'b1;
        end
        stop++;
      end
      if (stop == start) begin
        kind = {kind, text.substr(start, start)};
        start++;
      end else begin
        kind = {kind, digit ? "#" : text.substr(start, stop - 1)};
        start = stop;
      end
    end
    return kind;
  endfunction

  // Print the first few errors of each kind, so that one flood does not hide the others.
  static function void error(string text);
    string kind;
    count++;
    kind = kind_of(text);
    if (!kinds.exists(kind)) begin
      kinds[kind] = 0;
    end
    kinds[kind]++;
    if (kinds[kind] <= 4 && count <= 200) begin
      $display("BENCH FAIL at %0.3f ns [%s]: %s", $realtime, test, text);
    end
  endfunction

  static function void summary();
    foreach (kinds[kind]) begin
      $display("  %0d errors of the kind: %s", kinds[kind], kind);
    end
  endfunction

  static function void stop(string text);
    error(text);
    summary();
    $display("BENCH FAIL: stopped with %0d errors", count);
    $finish;
  endfunction
endclass

module murter_rrm_tb;

  timeunit 1ns;
  timeprecision 1fs;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_OCC_CONFIG = 16'h0003;
  localparam logic [15:0] REG_PERIOD = 16'h0004;
  localparam logic [15:0] REG_RSRP_THRESHOLD = 16'h0007;
  localparam logic [15:0] REG_OCC_COUNT = 16'h0008;
  localparam logic [15:0] REG_MEASURED = 16'h0009;
  localparam logic [15:0] REG_SSB_CYCLES = 16'h000A;
  localparam logic [15:0] REG_POS_TIME = 16'h0010;
  localparam logic [15:0] REG_CELL_CFG = 16'h0020;
  localparam logic [15:0] REG_CELL_START = 16'h0028;
  localparam logic [15:0] REG_REF_ADDR = 16'h0030;
  localparam logic [15:0] REG_REF_DATA_LO = 16'h0031;
  localparam logic [15:0] REG_REF_DATA_HI = 16'h0032;
  localparam logic [15:0] REG_DRIFT_ADDR = 16'h0034;
  localparam logic [15:0] REG_DRIFT_DATA_LO = 16'h0035;
  localparam logic [15:0] REG_DRIFT_DATA_HI = 16'h0036;
  localparam logic [15:0] REG_ENERGY_ADDR = 16'h0038;
  localparam logic [15:0] REG_ENERGY_DATA_LO = 16'h0039;
  localparam logic [15:0] REG_ENERGY_DATA_HI = 16'h003A;

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_REQUEST_ABORTED = 6;

  // Ring protocol
  localparam logic [7:0] NODE_ID = 8'h2A;
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_REFUSED = 2'd1;
  localparam logic [1:0] RING_NO_REG = 2'd2;
  localparam logic [1:0] RING_ABORTED = 2'd3;

  // A slot sampled by the node on clk_ring edge n is sampled downstream on edge n + RING_LATENCY.
  localparam int RING_LATENCY = 2;

  // A response is ready at most RESPONSE_READY_EDGES after the edge that takes its request, and its header is on
  // ring_out at most RESPONSE_BOUND_EDGES after that edge while the master leaves the node a chance every
  // CHANCE_SLOTS slots. The bench allows one edge more than the ready bound before it insists on the response.
  localparam int RESPONSE_READY_EDGES = 10;
  localparam int RESPONSE_BOUND_EDGES = 80;
  localparam int CHANCE_SLOTS = 64;

  // Timing of the stimulus
  localparam real RESET_NS = 80.0;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PHASE_NS = 3.3137;
  localparam int SAMPLE_SPACING = 144;
  localparam int ARM_WAIT_CYCLES = 1100;
  localparam int PT_SETTLE_EDGES = 5;

  // Ring master bookkeeping
  localparam int TICKETS = 4096;
  localparam int HISTORY = 16;
  localparam int TICKET_WAIT_EDGES = 5000;

  // Case files, sized near the longest case because every run clears the whole memory
  localparam int CASE_LINES = 1 << 14;

  typedef enum int {
    SLOT_EMPTY,
    SLOT_OWN_HEADER,
    SLOT_OWN_DATA,
    SLOT_OTHER_HEADER,
    SLOT_OTHER_DATA
  } slot_kind_t;

  // Slots that a test plans ahead of the ring master
  typedef enum logic [2:0] {
    PLAN_EMPTY,
    PLAN_LONE,
    PLAN_PACKET,
    PLAN_PAIR,
    PLAN_CHANCE
  } plan_action_t;

  typedef struct packed {
    plan_action_t action;
    logic [31:0] word;
  } plan_slot_t;

  typedef enum int {
    TICKET_QUEUED,
    TICKET_ACCEPTED,
    TICKET_ANSWERED,
    TICKET_LOST,
    TICKET_UNKNOWN
  } ticket_state_t;

  // Ports
  logic clk_bb = 1'b0;
  logic rst_bb_n = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_ring_n = 1'b0;
  logic [47:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  logic [255:0] pt_out_data;
  logic pt_out_valid;
  logic [63:0] m_rpt_tdata;
  logic m_rpt_tvalid;
  logic m_rpt_tlast;
  logic m_rpt_tready = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  murter_rrm dut (
    .clk_bb(clk_bb),
    .rst_bb_n(rst_bb_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tuser(s_axis_tuser),
    .pt_in_data(pt_in_data),
    .pt_in_valid(pt_in_valid),
    .pt_out_data(pt_out_data),
    .pt_out_valid(pt_out_valid),
    .m_rpt_tdata(m_rpt_tdata),
    .m_rpt_tvalid(m_rpt_tvalid),
    .m_rpt_tlast(m_rpt_tlast),
    .m_rpt_tready(m_rpt_tready),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Verdict

  function automatic void error(string text);
    bench_verdict::error(text);
  endfunction

  function automatic string pick(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic void stop_bench(string text);
    bench_verdict::stop(text);
  endfunction

  // Clocks

  real bb_period_ns = 0.9042245;
  real bb_high_ns = 0.452112;
  real bb_low_ns = 0.452112;
  longint unsigned bb_cycle = 0;
  logic bb_reset_at_edge = 1'b0;
  int unsigned bb_edges_out_of_reset = 0;

  longint unsigned ring_cycle = 0;
  logic ring_reset_at [HISTORY];
  logic ring_bb_reset_at [HISTORY];
  longint unsigned ring_low_edge = 0;
  longint unsigned ring_bb_low_edge = 0;

  // Round the high phase to the time precision so that every edge lands on the same grid.
  initial begin : clock_bb_generator
    void'($value$plusargs("period_ns=%f", bb_period_ns));
    if (bb_period_ns < 0.1 || bb_period_ns > 100.0) begin
      stop_bench($sformatf("+period_ns=%f is out of range", bb_period_ns));
    end
    bb_high_ns = real'(longint'(bb_period_ns * 5.0e5)) * 1.0e-6;
    bb_low_ns = bb_period_ns - bb_high_ns;
    #(bb_low_ns);
    forever begin
      bb_reset_at_edge = rst_bb_n;
      if (!rst_bb_n) begin
        bb_edges_out_of_reset = 0;
      end else if (bb_edges_out_of_reset < 1000) begin
        bb_edges_out_of_reset++;
      end
      clk_bb = 1'b1;
      bb_cycle++;
      #(bb_high_ns);
      clk_bb = 1'b0;
      #(bb_low_ns);
    end
  end

  initial begin : clock_ring_generator
    for (int i = 0; i < HISTORY; i++) begin
      ring_reset_at[i] = 1'b0;
      ring_bb_reset_at[i] = 1'b0;
    end
    #(RING_PHASE_NS);
    forever begin
      ring_reset_at[(ring_cycle + 1) % HISTORY] = rst_ring_n;
      ring_bb_reset_at[(ring_cycle + 1) % HISTORY] = rst_bb_n;
      if (rst_ring_n !== 1'b1) begin
        ring_low_edge = ring_cycle + 1;
      end
      if (rst_bb_n !== 1'b1) begin
        ring_bb_low_edge = ring_cycle + 1;
      end
      clk_ring = 1'b1;
      ring_cycle++;
      #(RING_HALF_NS);
      clk_ring = 1'b0;
      #(RING_HALF_NS);
    end
  end

  // Wait for the falling edge after rising edge number target (at least one edge).
  task automatic bb_wait_until(longint unsigned target);
    longint unsigned now;
    now = bb_cycle;
    if (target > now + 3) begin
      #(real'(target - now - 2) * bb_period_ns);
    end
    do begin
      @(negedge clk_bb);
    end while (bb_cycle < target);
  endtask

  task automatic bb_wait(longint unsigned cycles);
    bb_wait_until(bb_cycle + cycles);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Watchdog

  real watchdog_ns = 1.0e6;

  task automatic watchdog_allow(real span_ns);
    watchdog_ns = $realtime + span_ns;
  endtask

  always @(negedge clk_ring) begin : watchdog
    if ($realtime > watchdog_ns) begin
      stop_bench($sformatf("watchdog expired at %0.1f us", $realtime / 1000.0));
    end
  end

  // Resets

  bit bb_checks_armed = 1'b0;
  longint unsigned bb_reset_events = 0;
  longint unsigned bb_release_edge = 0;
  longint unsigned ring_release_edge = 0;
  int occasions_since_reset = 0;

  task automatic pulse_resets(bit bb, bit ring);
    if (bb) begin
      bb_reset_events++;
      report_flush();
      hold_status_cycles = 0;
      occasions_since_reset = 0;
      rst_bb_n = 1'b0;
    end
    if (ring) begin
      rst_ring_n = 1'b0;
    end
    ring_mark_reset(bb);
    #(RESET_NS);
    if (bb) begin
      rst_bb_n = 1'b1;
      bb_release_edge = ring_cycle;
    end
    if (ring) begin
      rst_ring_n = 1'b1;
      ring_release_edge = ring_cycle;
    end
  endtask

  // Hold back the requests from ticket on, and send the first waiting one on the first rising edge after release_ns.
  task automatic ring_hold_until(real release_ns, longint unsigned ticket);
    own_hold_ticket = ticket;
    own_release_ns = release_ns - RING_HALF_NS + 0.01;
  endtask

  // Assert both resets for the minimum length, then wait until the ring and the engine have settled.
  task automatic fresh_start();
    #(1.7);
    pulse_resets(1'b1, 1'b1);
    ring_wait(4);
    bb_wait(8);
  endtask

  // Pass-through

  int pt_mode = 0;
  logic [255:0] pt_sent_data [2];
  logic pt_sent_valid [2];
  longint unsigned pt_words_checked = 0;

  initial begin
    for (int i = 0; i < 2; i++) begin
      pt_sent_data[i] = '0;
      pt_sent_valid[i] = 1'b0;
    end
  end

  // Compare with the input driven two falling edges ago, then drive the next word.
  always @(negedge clk_bb) begin : passthrough
    logic [255:0] next_data;
    logic next_valid;
    if (bb_checks_armed) begin
      if (!bb_reset_at_edge) begin
        if (pt_out_valid !== 1'b0) begin
          error("pt_out_valid is high while rst_bb_n is asserted");
        end
      end else if (bb_edges_out_of_reset >= PT_SETTLE_EDGES) begin
        if (pt_out_valid !== pt_sent_valid[1] || (pt_out_valid && pt_out_data !== pt_sent_data[1])) begin
          error($sformatf("pass-through: out valid %b data %h, expected valid %b data %h", pt_out_valid,
                          pt_out_data[63:0], pt_sent_valid[1], pt_sent_data[1][63:0]));
        end else if (pt_out_valid) begin
          pt_words_checked++;
        end
      end else if (pt_out_valid === 1'b1) begin
        if (!pt_sent_valid[1] || pt_out_data !== pt_sent_data[1]) begin
          error("pass-through word out of reset does not match the input two cycles earlier");
        end
      end
    end
    next_valid = ($urandom_range(0, 3) != 0);
    // Shift in one random word a cycle, so that every bit still changes at random for one draw instead of eight
    if (pt_mode == 0 || next_valid) begin
      next_data = {pt_in_data[223:0], $urandom};
    end else begin
      next_data = pt_in_data;
    end
    pt_sent_data[1] = pt_sent_data[0];
    pt_sent_valid[1] = pt_sent_valid[0];
    pt_sent_data[0] = next_data;
    pt_sent_valid[0] = next_valid;
    pt_in_data <= next_data;
    pt_in_valid <= next_valid;
  end

  // Report collector

  logic [63:0] expected_reports [$];
  logic [64:0] early_reports [$];
  int tready_mode = 1;
  int tready_run = 0;
  bit tready_level = 1'b1;
  bit hold_last = 1'b0;
  longint unsigned hold_status_cycles = 0;
  bit last_presented = 1'b0;
  bit report_waiting = 1'b0;
  logic [63:0] report_waiting_data = '0;
  logic report_waiting_last = 1'b0;
  longint unsigned report_reset_mark = 0;
  longint unsigned report_words = 0;
  longint unsigned report_packets = 0;
  longint unsigned report_stall_cycles = 0;

  function automatic void report_flush();
    report_expect_none("before rst_bb_n");
    if (expected_reports.size() != 0) begin
      $display("  reset drops %0d expected report words", expected_reports.size());
    end
    expected_reports.delete();
  endfunction

  function automatic void report_compare(logic [63:0] data, logic last, logic [63:0] expected);
    if (data !== expected) begin
      error($sformatf("report word %0d is %h, expected %h", report_words, data, expected));
    end
    if (last !== expected[63]) begin
      error($sformatf("report word %h has tlast %b, expected %b", data, last, expected[63]));
    end
  endfunction

  // A case may list a word after the samples that cause it, so a word that comes first waits for its line.
  function automatic void report_expect(logic [63:0] expected);
    logic [64:0] early;
    if (early_reports.size() != 0) begin
      early = early_reports.pop_front();
      report_compare(early[63:0], early[64], expected);
    end else begin
      expected_reports.push_back(expected);
    end
  endfunction

  function automatic void report_expect_none(string what);
    while (early_reports.size() != 0) begin
      error($sformatf("%s: unexpected report word %h", what, early_reports[0][63:0]));
      void'(early_reports.pop_front());
    end
  endfunction

  function automatic bit next_tready();
    if (tready_mode == 0) begin
      return 1'b1;
    end
    if (tready_mode == 3) begin
      return 1'b0;
    end
    if (tready_run == 0) begin
      tready_level = !tready_level;
      if (tready_mode == 1) begin
        tready_run = tready_level ? $urandom_range(1, 24) : $urandom_range(1, 6);
      end else begin
        tready_run = tready_level ? $urandom_range(1, 12) : $urandom_range(300, 5000);
      end
    end
    tready_run--;
    return tready_level;
  endfunction

  function automatic void take_report(logic [63:0] data, logic last);
    logic [63:0] expected;
    report_words++;
    if (last) begin
      report_packets++;
    end
    if (expected_reports.size() == 0) begin
      early_reports.push_back({last, data});
      return;
    end
    expected = expected_reports.pop_front();
    report_compare(data, last, expected);
  endfunction

  // A word is taken on the rising edge after a falling edge that saw tvalid and drove tready.
  always @(negedge clk_bb) begin : report_collector
    bit ready;
    if (bb_checks_armed) begin
      if (!bb_reset_at_edge) begin
        if (m_rpt_tvalid !== 1'b0) begin
          error("m_rpt_tvalid is high while rst_bb_n is asserted");
        end
      end else if (report_waiting && report_reset_mark == bb_reset_events) begin
        if (m_rpt_tvalid !== 1'b1 || m_rpt_tdata !== report_waiting_data || m_rpt_tlast !== report_waiting_last) begin
          error($sformatf("report word %h was withdrawn or changed before tready", report_waiting_data));
        end
      end
    end
    ready = next_tready();
    last_presented = bb_checks_armed && rst_bb_n && m_rpt_tvalid === 1'b1 && m_rpt_tlast === 1'b1;
    if (hold_last && last_presented) begin
      ready = 1'b0;
    end
    if (hold_status_cycles != 0 && last_presented) begin
      ready = 1'b0;
      hold_status_cycles--;
    end
    m_rpt_tready <= ready;
    report_waiting = 1'b0;
    if (bb_checks_armed && bb_reset_at_edge && rst_bb_n && m_rpt_tvalid === 1'b1) begin
      if (ready) begin
        take_report(m_rpt_tdata, m_rpt_tlast);
      end else begin
        report_stall_cycles++;
        report_waiting = 1'b1;
        report_waiting_data = m_rpt_tdata;
        report_waiting_last = m_rpt_tlast;
        report_reset_mark = bb_reset_events;
      end
    end
  end

  // Wait until every expected word has arrived. Back-pressure cycles do not count against the limit.
  task automatic wait_reports(string what);
    longint unsigned open_cycles;
    longint unsigned start_stalls;
    report_expect_none(what);
    open_cycles = 0;
    while (expected_reports.size() != 0) begin
      start_stalls = report_stall_cycles;
      bb_wait(64);
      open_cycles += 64 - (report_stall_cycles - start_stalls);
      if (open_cycles > 400000) begin
        stop_bench($sformatf("%s: %0d report words still missing after %0d ready cycles", what,
                             expected_reports.size(), open_cycles));
      end
    end
    report_expect_none(what);
  endtask

  // Ring master and ring checker

  slot_kind_t slot_kind [HISTORY];
  logic [31:0] slot_word [HISTORY];
  longint unsigned slot_ticket [HISTORY];

  logic ticket_write [TICKETS];
  logic [15:0] ticket_address [TICKETS];
  logic [31:0] ticket_data [TICKETS];
  ticket_state_t ticket_state [TICKETS];
  logic [1:0] ticket_status [TICKETS];
  logic [31:0] ticket_rdata [TICKETS];
  int ticket_tries [TICKETS];
  bit ticket_bb_reset [TICKETS];
  bit ticket_ring_reset [TICKETS];
  longint unsigned ticket_accept_edge [TICKETS];
  longint unsigned ticket_issue_edge [TICKETS];
  longint unsigned ring_progress_edge = 0;

  longint unsigned tickets_issued = 0;
  longint unsigned ticket_front = 0;
  longint unsigned awaiting [$];

  bit ring_armed = 1'b0;
  longint unsigned ring_check_from = 0;
  bit own_in_transit = 1'b0;
  longint unsigned own_hold_ticket = 64'hFFFF_FFFF_FFFF_FFFF;
  bit own_now = 1'b0;
  real own_release_ns = 0.0;
  int own_gap = 0;
  int foreign_percent = 0;
  bit squeeze = 1'b0;
  int squeeze_phase = 0;
  bit force_empty = 1'b0;
  bit second_pending = 1'b0;
  logic [31:0] second_word = '0;
  slot_kind_t second_kind = SLOT_EMPTY;
  longint unsigned second_ticket = 0;
  bit response_half = 1'b0;
  logic [31:0] response_header = '0;
  longint unsigned last_response_edge = 0;
  longint unsigned ring_refusals = 0;
  longint unsigned ring_responses = 0;
  longint unsigned ring_foreign_words = 0;
  longint unsigned ring_lost_words = 0;

  // Response placement and latency
  bit response_swapped = 1'b0;
  longint unsigned response_header_edge = 0;
  longint unsigned response_swaps = 0;
  longint unsigned response_worst = 0;
  longint unsigned response_late = 0;
  bit response_bound_check = 1'b0;
  bit out_framed = 1'b0;
  bit out_after_header = 1'b0;
  logic [31:0] out_last_word = '0;

  // Planned slots, and requests that the master keeps in flight at once
  plan_slot_t slot_plan [$];
  longint unsigned dense_queue [$];
  bit dense_mode = 1'b0;
  bit dense_fill = 1'b0;
  bit direct_ring = 1'b0;
  longint unsigned lone_edge = 0;

  initial begin
    for (int i = 0; i < HISTORY; i++) begin
      slot_kind[i] = SLOT_EMPTY;
      slot_word[i] = '0;
      slot_ticket[i] = 0;
    end
  end

  function automatic logic [31:0] request_header(logic write, logic [15:0] address);
    return {1'b0, 1'b0, write, 2'b00, 3'b000, NODE_ID, address};
  endfunction

  function automatic logic [31:0] foreign_header();
    logic [31:0] word;
    logic [7:0] node;
    word = $urandom;
    case ($urandom_range(0, 3))
      0, 1: begin
        node = 8'($urandom_range(0, 254));
        if (node >= NODE_ID) begin
          node = node + 8'd1;
        end
        word[23:16] = node;
      end
      2: begin
        word[31] = 1'b1;
        word[23:16] = NODE_ID;
      end
      default: begin
        word[30] = 1'b1;
        word[23:16] = NODE_ID;
      end
    endcase
    return word;
  endfunction

  // A word that would read as a request after a packet cut by rst_ring_n is only sent away from that reset.
  function automatic bit lookalikes_allowed();
    return rst_ring_n === 1'b1 && ring_cycle + 1 > ring_release_edge + 6;
  endfunction

  // Data words sometimes look like a request to this node, which the node must not take.
  function automatic logic [31:0] random_data_word();
    if ($urandom_range(0, 2) == 0 && lookalikes_allowed()) begin
      return request_header(1'($urandom_range(0, 1)), 16'($urandom_range(0, 63)));
    end
    return $urandom | 32'h8000_0000;
  endfunction

  function automatic bit reset_low_between(bit bb, longint unsigned first, longint unsigned last);
    for (longint unsigned edge_index = first; edge_index <= last; edge_index++) begin
      if ((bb ? ring_bb_reset_at[edge_index % HISTORY] : ring_reset_at[edge_index % HISTORY]) !== 1'b0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit reset_low_any(bit bb, longint unsigned first, longint unsigned last);
    for (longint unsigned edge_index = first; edge_index <= last; edge_index++) begin
      if ((bb ? ring_bb_reset_at[edge_index % HISTORY] : ring_reset_at[edge_index % HISTORY]) === 1'b0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Flag every request that a reset of the clk_bb side may abort.
  function automatic void ring_mark_reset(bit bb);
    int slot;
    foreach (awaiting[i]) begin
      slot = int'(awaiting[i] % TICKETS);
      if (bb) begin
        ticket_bb_reset[slot] = 1'b1;
      end
    end
    if (ticket_front < tickets_issued && ticket_tries[int'(ticket_front % TICKETS)] > 0) begin
      slot = int'(ticket_front % TICKETS);
      if (bb) begin
        ticket_bb_reset[slot] = 1'b1;
      end
    end
  endfunction

  // A response is due once it must be ready, unless a reset has come since its request was taken.
  function automatic bit response_due(longint unsigned edge_now);
    longint unsigned taken;
    if (awaiting.size() == 0 || response_half) begin
      return 1'b0;
    end
    taken = ticket_accept_edge[int'(awaiting[0] % TICKETS)];
    if (ring_low_edge + 3 >= taken || ring_bb_low_edge + 3 >= taken) begin
      return 1'b0;
    end
    return edge_now > taken + RESPONSE_READY_EDGES + 1;
  endfunction

  // A response header must start where the framing on ring_out allows a header, so never right after a lone word.
  function automatic void check_response_place(logic [31:0] header);
    if (out_framed && out_after_header) begin
      error($sformatf("response header %h follows the lone word %h on ring_out, where the next node reads it as that word's data word",
                      header, out_last_word));
    end
  endfunction

  function automatic void response_done(logic [31:0] data, longint unsigned edge_now);
    longint unsigned ticket;
    longint unsigned latency;
    int slot;
    ring_responses++;
    last_response_edge = edge_now;
    if (awaiting.size() == 0) begin
      error($sformatf("response %h / %h with no request outstanding", response_header, data));
      return;
    end
    ticket = awaiting.pop_front();
    slot = int'(ticket % TICKETS);
    if (response_header[29] !== ticket_write[slot] || response_header[15:0] !== ticket_address[slot]) begin
      error($sformatf("response header %h does not answer request %0d (%s 0x%04h)", response_header, ticket,
                      pick(ticket_write[slot], "write", "read"), ticket_address[slot]));
    end
    if ((ticket_write[slot] || response_header[28:27] != RING_OK) && data !== 32'h0) begin
      error($sformatf("response %h to 0x%04h carries data %h, expected 0", response_header, ticket_address[slot], data));
    end

    // Measure from the edge that took the request to the edge that put the header on ring_out
    latency = response_header_edge - ticket_accept_edge[slot];
    if (ring_low_edge + 3 < ticket_accept_edge[slot] && ring_bb_low_edge + 3 < ticket_accept_edge[slot]) begin
      if (latency > response_worst) begin
        response_worst = latency;
      end
      if (latency >= CHANCE_SLOTS) begin
        response_late++;
      end
      if (response_bound_check && latency > RESPONSE_BOUND_EDGES) begin
        error($sformatf("response to request %0d (%s 0x%04h) left %0d clk_ring cycles after the node took it, over %0d",
                        ticket, pick(ticket_write[slot], "write", "read"), ticket_address[slot], latency,
                        RESPONSE_BOUND_EDGES));
      end
    end
    ticket_status[slot] = response_header[28:27];
    ticket_rdata[slot] = data;
    ticket_state[slot] = TICKET_ANSWERED;
  endfunction

  // A ring reset empties the node, so no request that it held will be answered.
  function automatic void lose_awaiting();
    int slot;
    response_half = 1'b0;
    response_swapped = 1'b0;
    while (awaiting.size() != 0) begin
      slot = int'(awaiting[0] % TICKETS);
      ticket_state[slot] = TICKET_LOST;
      ticket_ring_reset[slot] = 1'b1;
      void'(awaiting.pop_front());
    end
  endfunction

  // A header lost to rst_ring_n before the node could take it is sent again, otherwise its fate is unknown.
  function automatic void own_header_lost(longint unsigned source_edge, longint unsigned ticket);
    int slot;
    slot = int'(ticket % TICKETS);
    own_in_transit = 1'b0;
    if (reset_low_any(1'b0, source_edge - 3, source_edge)) begin
      if (dense_mode) begin
        dense_queue.push_front(ticket);
      end
      own_gap = 2;
      return;
    end
    ticket_state[slot] = TICKET_UNKNOWN;
    ticket_ring_reset[slot] = 1'b1;
    ticket_front++;
  endfunction

  // Book a request that the node took, either plainly or by putting the response that it owed into its slots.
  function automatic void take_own(longint unsigned source_edge, longint unsigned edge_now, longint unsigned ticket,
                                   logic [31:0] sent, bit swapped);
    int slot;
    slot = int'(ticket % TICKETS);
    if (reset_low_any(1'b0, source_edge - 2, edge_now)) begin
      error($sformatf("request %h sampled at edge r%0d after rst_ring_n rose was taken", sent, source_edge - ring_low_edge));
    end
    if (reset_low_between(1'b1, source_edge - 3, edge_now)) begin
      error($sformatf("request %h taken while rst_bb_n was asserted", sent));
    end
    if (reset_low_any(1'b1, source_edge - 3, edge_now)) begin
      ticket_bb_reset[slot] = 1'b1;
    end
    if (!swapped && awaiting.size() != 0) begin
      error($sformatf("request %h taken while the node still owed the response to request %0d", sent, awaiting[0]));
    end
    if (swapped && awaiting.size() != 1) begin
      error($sformatf("request %h carried a response while the node owed %0d responses", sent, awaiting.size()));
    end
    if (!dense_mode && ticket != ticket_front) begin
      error("ring master lost track of its request order");
    end
    ticket_state[slot] = TICKET_ACCEPTED;
    ticket_accept_edge[slot] = edge_now;
    awaiting.push_back(ticket);
    ticket_front++;
  endfunction

  function automatic void observe_own_header(longint unsigned source_edge, longint unsigned edge_now, longint unsigned ticket,
                                             logic [31:0] sent, logic [31:0] seen);
    own_in_transit = 1'b0;

    // The node answered the request that it held in these slots and took this one
    if (seen[31:30] === 2'b11) begin
      if (seen[26:24] !== 3'b000 || seen[23:16] !== NODE_ID) begin
        error($sformatf("request header %h came back as %h", sent, seen));
      end
      if (awaiting.size() == 0) begin
        error($sformatf("request header %h came back as the response %h with no request outstanding", sent, seen));
      end
      check_response_place(seen);
      response_half = 1'b1;
      response_swapped = 1'b1;
      response_header = seen;
      response_header_edge = edge_now;
      response_swaps++;
      take_own(source_edge, edge_now, ticket, sent, 1'b1);
      return;
    end

    if ((seen & 32'h7FFF_FFFF) !== sent) begin
      error($sformatf("request header %h came back as %h", sent, seen));
    end
    if (seen[31] !== 1'b1) begin
      ring_refusals++;
      if (dense_mode) begin
        dense_queue.push_front(ticket);
      end else begin
        own_gap = $urandom_range(2, 6);
      end
      // An idle node must take requests from the sixth edge after rst_bb_n rises. No bound is given
      // after rst_ring_n, so allow 12 edges there.
      if (awaiting.size() == 0 && source_edge >= last_response_edge + 2 && !reset_low_any(1'b0, source_edge - 12, edge_now)
          && !reset_low_any(1'b1, source_edge - 5, edge_now)) begin
        error($sformatf("request %h refused by an idle node with both resets released", sent));
      end
      if (response_due(edge_now)) begin
        error($sformatf("request %h refused although the response to request %0d was due, which should have taken its slots",
                        sent, awaiting[0]));
      end
      return;
    end
    take_own(source_edge, edge_now, ticket, sent, 1'b0);
  endfunction

  function automatic string slot_name(slot_kind_t kind, longint unsigned source_edge);
    if (kind == SLOT_OWN_DATA) begin
      return "data word of a request";
    end
    if (kind == SLOT_OTHER_DATA) begin
      return "data word of a packet for another node";
    end
    if (slot_kind[(source_edge + 1) % HISTORY] == SLOT_EMPTY) begin
      return "lone word";
    end
    return "header for another node";
  endfunction

  // A word in header position followed by the empty slot at source_edge is a lone word.
  function automatic bit lone_before(longint unsigned source_edge);
    slot_kind_t kind;
    kind = slot_kind[(source_edge - 1) % HISTORY];
    return kind == SLOT_OTHER_HEADER || kind == SLOT_OWN_HEADER;
  endfunction

  // Check the word that left the node against the slot that entered it RING_LATENCY edges earlier.
  function automatic void judge_slot(longint unsigned edge_now);
    longint unsigned source_edge;
    int index;
    slot_kind_t kind;
    logic [31:0] word;
    bit dropped;
    bit may_lose;
    source_edge = edge_now + 1 - RING_LATENCY;
    index = int'(source_edge % HISTORY);
    kind = slot_kind[index];
    word = slot_word[index];

    // Drop what was sampled before the third edge after rst_ring_n rose. At that edge the data word of a packet
    // whose header was dropped goes too when the framing is known, which the bench does not follow.
    dropped = reset_low_any(1'b0, source_edge - 2, edge_now);
    may_lose = dropped || (ring_reset_at[(source_edge - 3) % HISTORY] === 1'b0
                           && (kind == SLOT_OWN_DATA || kind == SLOT_OTHER_DATA));

    if (ring_reset_at[edge_now % HISTORY] === 1'b0) begin
      if (ring_out_valid !== 1'b0) begin
        error("ring_out_valid is high while rst_ring_n is asserted");
      end
      lose_awaiting();
      if (kind == SLOT_OWN_HEADER) begin
        own_header_lost(source_edge, slot_ticket[index]);
      end
      if (kind != SLOT_EMPTY) begin
        ring_lost_words++;
      end
      return;
    end

    if (dropped) begin
      if (ring_out_valid !== 1'b0) begin
        error($sformatf("slot %s sampled %s was forwarded as %h", pick(kind == SLOT_EMPTY, "(empty)", $sformatf("%h", word)),
                        pick(source_edge == ring_low_edge, "during rst_ring_n",
                             $sformatf("at edge r%0d after rst_ring_n rose", source_edge - ring_low_edge)), ring_out_data));
      end
      lose_awaiting();
      if (kind == SLOT_OWN_HEADER) begin
        own_header_lost(source_edge, slot_ticket[index]);
      end
      if (kind != SLOT_EMPTY) begin
        ring_lost_words++;
      end
      return;
    end

    if (response_half) begin
      response_half = 1'b0;
      if ((kind == SLOT_EMPTY || (response_swapped && kind == SLOT_OWN_DATA)) && ring_out_valid === 1'b1) begin
        response_swapped = 1'b0;
        response_done(ring_out_data, edge_now);
        return;
      end
      response_swapped = 1'b0;
      if (may_lose) begin
        lose_awaiting();
      end else begin
        error($sformatf("response header %h was not followed by its data word in the next slot", response_header));
        response_done(32'h0, edge_now);
      end
    end

    case (kind)
      SLOT_EMPTY: begin
        if (ring_out_valid === 1'b1) begin
          if (ring_out_data[31:30] !== 2'b11 || ring_out_data[26:24] !== 3'b000 || ring_out_data[23:16] !== NODE_ID) begin
            error($sformatf("word %h left the node in an empty slot and is no response header", ring_out_data));
          end else begin
            check_response_place(ring_out_data);
            response_half = 1'b1;
            response_header = ring_out_data;
            response_header_edge = edge_now;
          end
        end else if (ring_out_valid !== 1'b0) begin
          error("ring_out_valid is unknown");
        end else if (slot_kind[(source_edge + 1) % HISTORY] == SLOT_EMPTY && !lone_before(source_edge)
                     && response_due(edge_now)) begin
          error($sformatf("two empty slots passed while the response to request %0d was due (taken at edge %0d, now %0d)",
                          awaiting[0], ticket_accept_edge[int'(awaiting[0] % TICKETS)], edge_now));
        end
      end
      SLOT_OWN_HEADER: begin
        if (ring_out_valid !== 1'b1) begin
          if (may_lose) begin
            ring_lost_words++;
            own_header_lost(source_edge, slot_ticket[index]);
          end else begin
            error($sformatf("request header %h was lost in the node", word));
            own_in_transit = 1'b0;
            own_gap = 2;
            if (dense_mode) begin
              dense_queue.push_front(slot_ticket[index]);
            end
          end
        end else begin
          observe_own_header(source_edge, edge_now, slot_ticket[index], word, ring_out_data);
        end
      end
      default: begin
        if (ring_out_valid !== 1'b1 && may_lose) begin
          ring_lost_words++;
        end else if (ring_out_valid !== 1'b1 || ring_out_data !== word) begin
          error($sformatf("%s %h was lost or damaged in the node (out valid %b data %h)", slot_name(kind, source_edge), word,
                          ring_out_valid, ring_out_data));
        end else if (kind == SLOT_OTHER_HEADER || kind == SLOT_OTHER_DATA) begin
          ring_foreign_words++;
        end
      end
    endcase
  endfunction

  // Follow the framing on ring_out as the next node sees it. It is known from the first empty slot after rst_ring_n.
  function automatic void track_out_framing(longint unsigned edge_now);
    if (ring_reset_at[edge_now % HISTORY] === 1'b0) begin
      out_framed = 1'b0;
      out_after_header = 1'b0;
    end else if (ring_out_valid !== 1'b1) begin
      out_framed = 1'b1;
      out_after_header = 1'b0;
    end else if (out_framed) begin
      out_after_header = !out_after_header;
    end
    out_last_word = ring_out_data;
  endfunction

  function automatic void observe_slot(longint unsigned edge_now);
    judge_slot(edge_now);
    track_out_framing(edge_now);
  endfunction

  // Send a request of the master's own, header now and data word in the next slot.
  function automatic void own_slot(longint unsigned ticket, output slot_kind_t kind, output logic [31:0] word);
    int slot;
    slot = int'(ticket % TICKETS);
    kind = SLOT_OWN_HEADER;
    word = request_header(ticket_write[slot], ticket_address[slot]);
    ticket_tries[slot]++;
    own_in_transit = 1'b1;
    second_pending = 1'b1;
    second_kind = SLOT_OWN_DATA;
    second_word = ticket_write[slot] ? ticket_data[slot] : random_data_word();
    second_ticket = ticket;
  endfunction

  function automatic void foreign_slot(output slot_kind_t kind, output logic [31:0] word);
    kind = SLOT_OTHER_HEADER;
    word = foreign_header();
    second_pending = 1'b1;
    second_kind = SLOT_OTHER_DATA;
    second_word = random_data_word();
  endfunction

  // Observe on the falling edge, then drive the slot that the node samples on the next rising edge.
  always @(negedge clk_ring) begin : ring_master
    longint unsigned edge_now;
    int index;
    slot_kind_t kind;
    logic [31:0] word;
    longint unsigned ticket;
    bit own_ready;
    int slot;
    longint unsigned front;
    longint unsigned answered;
    int waiting;
    plan_slot_t planned;
    edge_now = ring_cycle;
    if (ring_armed && edge_now >= ring_check_from) begin
      front = ticket_front;
      answered = ring_responses;
      waiting = awaiting.size();
      observe_slot(edge_now);
      if (front != ticket_front || answered != ring_responses || waiting != awaiting.size()) begin
        ring_progress_edge = edge_now;
      end
      if ((ticket_front < tickets_issued || awaiting.size() != 0) && edge_now > ring_progress_edge + TICKET_WAIT_EDGES) begin
        slot = int'(ticket_front % TICKETS);
        stop_bench($sformatf("ring requests stalled for %0d clk_ring cycles: request %0d (%s 0x%04h) tried %0d times, %0d %s",
                             TICKET_WAIT_EDGES, ticket_front, pick(ticket_write[slot], "write", "read"), ticket_address[slot],
                             ticket_tries[slot], awaiting.size(), "awaiting a response"));
      end
    end
    if (own_release_ns > 0.0 && $realtime >= own_release_ns) begin
      own_hold_ticket = 64'hFFFF_FFFF_FFFF_FFFF;
      own_gap = 0;
      own_now = 1'b1;
      own_release_ns = 0.0;
    end

    kind = SLOT_EMPTY;
    word = $urandom;
    ticket = 0;
    if (own_gap > 0) begin
      own_gap--;
    end
    if (second_pending) begin
      second_pending = 1'b0;
      kind = second_kind;
      word = second_word;
      ticket = second_ticket;
    end else if (force_empty) begin
      force_empty = 1'b0;
    end else if (ring_armed && slot_plan.size() != 0) begin
      planned = slot_plan.pop_front();
      case (planned.action)
        PLAN_LONE: begin
          kind = SLOT_OTHER_HEADER;
          word = planned.word;
          lone_edge = edge_now + 1;
        end
        PLAN_PACKET: foreign_slot(kind, word);
        PLAN_PAIR: force_empty = 1'b1;
        PLAN_CHANCE: begin
          if (dense_queue.size() != 0) begin
            ticket = dense_queue.pop_front();
            own_slot(ticket, kind, word);
          end else begin
            force_empty = 1'b1;
          end
        end
        default: ;
      endcase
    end else if (ring_armed && dense_fill) begin
      if (dense_queue.size() != 0) begin
        ticket = dense_queue.pop_front();
        own_slot(ticket, kind, word);
      end else if (ticket_front < tickets_issued) begin
        foreign_slot(kind, word);
      end
    end else if (ring_armed && squeeze) begin
      if (squeeze_phase == 0) begin
        squeeze_phase = 1;
      end else begin
        squeeze_phase = 0;
        foreign_slot(kind, word);
      end
    end else if (ring_armed) begin
      own_ready = ticket_front < tickets_issued && ticket_front < own_hold_ticket && !own_in_transit && own_gap == 0
                  && !dense_mode;
      if (own_ready && (own_now || $urandom_range(0, 99) >= foreign_percent / 2)) begin
        own_now = 1'b0;
        ticket = ticket_front;
        own_slot(ticket, kind, word);
      end else if ($urandom_range(0, 99) < foreign_percent
                   && !(own_release_ns > 0.0 && $realtime >= own_release_ns - 12.0)) begin
        if ($urandom_range(0, 7) == 0) begin
          // Send a lone word, which the node must pass on and ignore even when it reads as a request
          kind = SLOT_OTHER_HEADER;
          word = lookalikes_allowed() ? request_header(1'($urandom_range(0, 1)), 16'($urandom_range(0, 63))) : foreign_header();
          force_empty = 1'b1;
        end else begin
          foreign_slot(kind, word);
        end
      end
    end

    index = int'((edge_now + 1) % HISTORY);
    slot_kind[index] = kind;
    slot_word[index] = word;
    slot_ticket[index] = ticket;
    if (!direct_ring) begin
      ring_in_valid <= (kind != SLOT_EMPTY);
      ring_in_data <= word;
    end
  end

  // Ring requests

  typedef struct packed {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [1:0] status;
    logic [31:0] tag;
  } step_t;

  step_t script [$];
  logic [31:0] last_read = '0;

  function automatic longint unsigned ring_issue(logic write, logic [15:0] address, logic [31:0] data);
    longint unsigned ticket;
    int slot;
    ticket = tickets_issued;
    slot = int'(ticket % TICKETS);
    if (tickets_issued - ticket_front >= TICKETS - 1) begin
      stop_bench("ring master queue overflow");
    end
    ticket_write[slot] = write;
    ticket_address[slot] = address;
    ticket_data[slot] = data;
    ticket_state[slot] = TICKET_QUEUED;
    ticket_status[slot] = 2'b00;
    ticket_rdata[slot] = '0;
    ticket_tries[slot] = 0;
    ticket_bb_reset[slot] = 1'b0;
    ticket_ring_reset[slot] = 1'b0;
    ticket_accept_edge[slot] = 0;
    ticket_issue_edge[slot] = ring_cycle;
    if (ticket_front == tickets_issued && awaiting.size() == 0) begin
      ring_progress_edge = ring_cycle;
    end
    tickets_issued++;
    return ticket;
  endfunction

  task automatic ring_wait_ticket(longint unsigned ticket);
    while (ticket_state[int'(ticket % TICKETS)] == TICKET_QUEUED
           || ticket_state[int'(ticket % TICKETS)] == TICKET_ACCEPTED) begin
      @(negedge clk_ring);
    end
  endtask

  task automatic ring_wait_all();
    if (tickets_issued != 0) begin
      ring_wait_ticket(tickets_issued - 1);
    end
  endtask

  // Judge the status of an answered request. A reset may abort a request, and a ring reset may lose it.
  function automatic bit ticket_ok(longint unsigned ticket, logic [1:0] expected, string what);
    int slot;
    slot = int'(ticket % TICKETS);
    if (ticket_state[slot] == TICKET_LOST || ticket_state[slot] == TICKET_UNKNOWN) begin
      if (!ticket_ring_reset[slot]) begin
        error($sformatf("%s: request lost without a ring reset", what));
      end
      return 1'b0;
    end
    if (ticket_bb_reset[slot] || ticket_ring_reset[slot]) begin
      if (ticket_status[slot] !== expected && ticket_status[slot] !== RING_ABORTED) begin
        error($sformatf("%s: status %0d after a reset, expected %0d or ABORTED", what, ticket_status[slot], expected));
      end
      return ticket_status[slot] === expected;
    end
    if (ticket_status[slot] !== expected) begin
      error($sformatf("%s: status %0d, expected %0d", what, ticket_status[slot], expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void put_write(logic [15:0] address, logic [31:0] data, logic [1:0] status = RING_OK, int tag = 0);
    script.push_back({1'b1, address, data, 32'h0, status, 32'(tag)});
  endfunction

  function automatic void put_read(logic [15:0] address, logic [31:0] expected = 32'h0, logic [31:0] mask = 32'h0,
                                   logic [1:0] status = RING_OK, int tag = 0);
    script.push_back({1'b0, address, expected, mask, status, 32'(tag)});
  endfunction

  function automatic void put_expect(logic [15:0] address, logic [31:0] expected);
    put_read(address, expected, 32'hFFFF_FFFF);
  endfunction

  // Issue the script back to back, wait for the answers, and judge them in order. The node answers in the order it takes.
  // The script is taken over at once, since another process may build its own while this one waits.
  task automatic script_run(string what);
    longint unsigned first;
    longint unsigned ticket;
    step_t steps [$];
    step_t step;
    int slot;
    string name;
    steps = script;
    script.delete();
    first = tickets_issued;
    foreach (steps[i]) begin
      void'(ring_issue(steps[i].write, steps[i].address, steps[i].write ? steps[i].data : 32'h0));
    end
    ring_wait_all();
    foreach (steps[i]) begin
      step = steps[i];
      ticket = first + longint'(i);
      slot = int'(ticket % TICKETS);
      name = $sformatf("%s, %s 0x%04h (%0d)", what, pick(step.write, "write", "read"), step.address, step.tag);
      if (ticket_ok(ticket, step.status, name) && !step.write
          && (ticket_rdata[slot] & step.mask) !== (step.data & step.mask)) begin
        error($sformatf("%s returned %h, expected %h under mask %h", name, ticket_rdata[slot], step.data, step.mask));
      end
      last_read = ticket_rdata[slot];
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic [1:0] status = RING_OK);
    put_write(address, data, status);
    script_run("write");
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] data);
    put_read(address);
    script_run("read");
    data = last_read;
  endtask

  task automatic ring_start();
    ring_check_from = ring_cycle + RING_LATENCY + 1;
    ring_armed = 1'b1;
  endtask

  // Register table

  localparam int RW_REGISTERS = 29;

  function automatic logic [15:0] rw_address(int index);
    if (index < 5) begin
      return REG_OCC_CONFIG + 16'(index);
    end
    if (index < 13) begin
      return REG_POS_TIME + 16'(index - 5);
    end
    if (index < 21) begin
      return REG_CELL_CFG + 16'(index - 13);
    end
    return REG_CELL_START + 16'(index - 21);
  endfunction

  function automatic logic [31:0] rw_mask(int index);
    case (index)
      0: return 32'h0000_071F;
      1: return 32'h001F_FFFF;
      2: return 32'h0000_07FF;
      3: return 32'h0000_000F;
      4: return 32'hFFFF_FFFF;
      default: begin
        if (index < 13) begin
          return 32'h001F_FFFF;
        end
        if (index < 21) begin
          return 32'h0000_0007;
        end
        return 32'h001F_FFFF;
      end
    endcase
  endfunction

  function automatic logic [31:0] rw_default(int index);
    case (index)
      0: return 32'h0000_031D;
      1: return 32'd153600;
      2: return 32'd1096;
      3: return 32'd8;
      4: return 32'h0000_1000;
      default: begin
        if (index < 13) begin
          return 32'(index - 5) * 32'd4096;
        end
        return 32'h0;
      end
    endcase
  endfunction

  logic [31:0] register_image [RW_REGISTERS];
  logic [15:0] unmapped [10] = '{16'h000B, 16'h000F, 16'h0018, 16'h001F, 16'h0033, 16'h0037, 16'h003B, 16'h003F, 16'h0040,
                                 16'hFFFF};

  // Fill the image with random values (masked) or the reset values, and write it when asked.
  function automatic void image_random();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      register_image[i] = $urandom & rw_mask(i);
    end
  endfunction

  function automatic void image_defaults();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      register_image[i] = rw_default(i);
    end
  endfunction

  function automatic void put_image_writes();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      put_write(rw_address(i), register_image[i]);
    end
  endfunction

  function automatic void put_image_reads();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      put_expect(rw_address(i), register_image[i]);
    end
  endfunction

  // Check the image, STATUS and OCC_COUNT after rst_bb_n
  task automatic registers_expect_reset(string what);
    put_image_reads();
    put_expect(REG_STATUS, 32'h0);
    put_expect(REG_OCC_COUNT, 32'h0);
    script_run(what);
  endtask

  int lane_widths = 0;
  int lanes = 0;

  task automatic check_id();
    logic [31:0] id;
    ring_read(REG_ID, id);
    lanes = int'(id[15:8]);
    lane_widths = int'(id[7:0]);
    if (id[31:16] !== 16'h4D52 || lanes < 12 || lanes > 32 || lanes % 2 != 0 || lane_widths != (32 + lanes - 1) / lanes) begin
      error($sformatf("ID = %h is not 0x4D52 with an even lane count of 12 to 32 and its lane-widths", id));
    end
  endtask

  // Samples

  longint unsigned last_sample_edge = 0;
  longint unsigned samples_sent = 0;
  int sample_streams = 0;

  // Drive one sample so that the rising edge at least spacing cycles after the last sample takes it.
  task automatic sample_drive(logic [47:0] data, logic user, int spacing);
    longint unsigned due;
    due = last_sample_edge + longint'(spacing);
    if (due <= bb_cycle + 1) begin
      due = bb_cycle + 2;
    end
    bb_wait_until(due - 1);
    s_axis_tdata <= data;
    s_axis_tuser <= user;
    s_axis_tvalid <= 1'b1;
    last_sample_edge = bb_cycle + 1;
    samples_sent++;
  endtask

  // Drop tvalid and leave junk on the data and tuser lines.
  task automatic sample_release();
    bb_wait_until(bb_cycle + 1);
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= {16'($urandom), $urandom};
    s_axis_tuser <= 1'($urandom_range(0, 1));
  endtask

  // Hold tvalid high over the whole stream instead of waking once a sample, which slows long gaps.
  task automatic samples_fast(longint unsigned count);
    sample_streams++;
    if (count != 0) begin
      sample_drive('0, 1'b0, 1);
      if (count > 1) begin
        bb_wait_until(bb_cycle + count - 1);
        last_sample_edge = bb_cycle + 1;
        samples_sent += count - 1;
      end
      sample_release();
    end
    sample_streams--;
  endtask

  task automatic samples_idle(longint unsigned count);
    for (longint unsigned i = 0; i < count; i++) begin
      sample_drive('0, 1'b0, SAMPLE_SPACING);
      sample_release();
    end
  endtask

  task automatic samples_quiet();
    while (sample_streams != 0) begin
      bb_wait(64);
    end
  endtask

  // Case replay

  logic [95:0] case_memory [CASE_LINES];

  // Consecutive ring lines go out together and are judged in file order once all are answered.
  task automatic case_ring_batch(string name, inout int line);
    logic [95:0] entry;
    logic [7:0] op;
    logic [23:0] a;
    logic [63:0] b;
    while (script.size() < 1000) begin
      entry = case_memory[line];
      op = entry[95:88];
      a = entry[87:64];
      b = entry[63:0];
      case (op)
        8'h01: put_write(a[15:0], b[31:0], RING_OK, line + 1);
        8'h0B: put_write(a[15:0], b[31:0], b[33:32], line + 1);
        8'h02: put_read(a[15:0], b[31:0], 32'hFFFF_FFFF, RING_OK, line + 1);
        8'h09: put_read(a[15:0], 32'h0, 32'h0, b[1:0], line + 1);
        8'h07: begin
          put_write(REG_ENERGY_ADDR, {22'h0, a[9:0]}, RING_OK, line + 1);
          put_read(REG_ENERGY_DATA_LO, b[31:0], 32'hFFFF_FFFF, RING_OK, line + 1);
          put_read(REG_ENERGY_DATA_HI, b[63:32], 32'hFFFF_FFFF, RING_OK, line + 1);
        end
        default: break;
      endcase
      line++;
    end
    script_run({name, " line"});
  endtask

  task automatic run_case(string name);
    string path;
    int file;
    int lines;
    int line;
    int next_report;
    logic [95:0] entry;
    logic [7:0] op;
    logic [23:0] a;
    logic [63:0] b;
    real budget_ns;
    bit ended;

    path = {"tests/cases/", name, ".mem"};
    file = $fopen(path, "r");
    if (file == 0) begin
      stop_bench($sformatf("case file %s is missing", path));
    end
    $fclose(file);
    for (int i = 0; i < CASE_LINES; i++) begin
      case_memory[i] = '0;
    end
    $readmemh(path, case_memory);

    // Size the case and its time budget
    lines = 0;
    budget_ns = 1.0e6;
    ended = 1'b0;
    while (lines < CASE_LINES && !ended) begin
      entry = case_memory[lines];
      op = entry[95:88];
      b = entry[63:0];
      case (op)
        8'h01, 8'h02, 8'h09, 8'h0B: budget_ns += 2000.0;
        8'h07: budget_ns += 6000.0;
        8'h03: budget_ns += 2.0 * SAMPLE_SPACING * bb_period_ns;
        8'h04: budget_ns += 2.0 * real'(b) * SAMPLE_SPACING * bb_period_ns;
        8'h0A, 8'h0C: budget_ns += 2.0 * real'(b) * bb_period_ns;
        8'h06: budget_ns += 1.0e6;
        8'h05, 8'h08: ;
        8'hFF: ended = 1'b1;
        default: stop_bench($sformatf("%s line %0d: unknown op %h", path, lines + 1, op));
      endcase
      lines++;
    end
    if (!ended) begin
      stop_bench($sformatf("%s has no end line", path));
    end
    $display("case %s: %0d lines", name, lines);

    fresh_start();
    check_id();
    watchdog_allow(budget_ns);

    line = 0;
    next_report = 0;
    while (line < lines) begin
      if (line >= next_report) begin
        $display("  %s: line %0d of %0d at %0.1f us, %0d report words", name, line + 1, lines, $realtime / 1000.0,
                 report_words);
        next_report = line + lines / 8 + 1;
      end
      entry = case_memory[line];
      op = entry[95:88];
      a = entry[87:64];
      b = entry[63:0];
      case (op)
        8'h01, 8'h02, 8'h07, 8'h09, 8'h0B: begin
          case_ring_batch(name, line);
          continue;
        end
        8'h03: begin
          sample_drive(b[47:0], a[0], SAMPLE_SPACING);
          sample_release();
        end
        8'h04: samples_idle(b);
        8'h0A: samples_fast(b);
        8'h05: report_expect(b);
        8'h0C: hold_status_cycles = b;
        8'h06: begin
          wait_reports($sformatf("%s line %0d", name, line + 1));
          $display("  %s: reports complete at line %0d, %0d words so far", name, line + 1, report_words);
        end
        8'h08: $display("  %s: section %0h", name, a);
        default: ;
      endcase
      line++;
    end
    wait_reports({name, " end"});
    ring_wait_all();
    bb_wait(2000);
    $display("case %s done at %0.1f us: %0d samples, %0d report words", name, $realtime / 1000.0, samples_sent, report_words);
  endtask

  // Occasions of the bench's own

  // Start an occasion with every cell disabled, so that it waits for a tuser that never comes.
  function automatic void put_occasion_start(int period);
    for (int c = 0; c < 8; c++) begin
      put_write(REG_CELL_CFG + 16'(c), 32'h0);
    end
    put_write(REG_PERIOD, 32'(period));
    put_write(REG_CTRL, 32'h1);
    put_read(REG_STATUS, 32'h1, 32'h1);
  endfunction

  task automatic occasion_start(int period);
    put_occasion_start(period);
    script_run("occasion start");
  endtask

  // Let the sequencer arm, then bring the sample counter to PERIOD + 1024 and expect the lone status word.
  task automatic occasion_timeout(int period);
    samples_quiet();
    bb_wait(ARM_WAIT_CYCLES);
    occasions_since_reset++;
    report_expect(64'h8000_0000_0000_0001 | (64'(occasions_since_reset & 16'hFFFF) << 16));
    samples_fast(longint'(period) + 1024 + 4);
    wait_reports("time-out occasion");
  endtask

  function automatic void put_occasion_end();
    put_read(REG_STATUS, 32'h0000_0006, 32'h0000_0047);
    put_read(REG_OCC_COUNT, 32'(occasions_since_reset), 32'h0000_FFFF);
    put_read(REG_MEASURED, 32'h0, 32'h0000_00FF);
    put_write(REG_STATUS, 32'h0000_007E);
    put_read(REG_STATUS, 32'h0, 32'h0000_007F);
  endfunction

  // Test: resets

  longint unsigned sweep_edges = 12;
  logic [31:0] sweep_threshold = '0;
  int sweep_aborted = 0;
  int sweep_cut = 0;

  // Measure one plain transfer from its issue to its response.
  task automatic measure_transfer();
    longint unsigned start;
    logic [31:0] data;
    start = ring_cycle;
    ring_read(REG_ID, data);
    sweep_edges = ring_cycle - start + 3;
    $display("  one read takes %0d clk_ring cycles; the sweep covers %0d", ring_cycle - start, sweep_edges);
  endtask

  // Write RSRP_THRESHOLD, assert one reset step clk_ring cycles after the write's header left, then read it back.
  task automatic reset_sweep_step(bit bb, int step);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] status;
    longint unsigned write_ticket;
    longint unsigned read_ticket;
    int slot;
    bit write_ok;
    string what;

    what = $sformatf("%s sweep step %0d", pick(bb, "rst_bb_n", "rst_ring_n"), step);
    old_value = bb ? 32'h0000_1000 : ($urandom | 32'h8000_0000);
    new_value = old_value ^ 32'h7FFF_FFFF;
    ring_write(REG_RSRP_THRESHOLD, old_value);

    write_ticket = ring_issue(1'b1, REG_RSRP_THRESHOLD, new_value);
    slot = int'(write_ticket % TICKETS);
    while (ticket_tries[slot] == 0) begin
      @(negedge clk_ring);
    end
    ring_wait(step);
    #(0.4 + 1.37 * real'(step % 7));

    read_ticket = ring_issue(1'b0, REG_RSRP_THRESHOLD, 32'h0);
    ring_hold_until($realtime + RESET_NS, read_ticket);
    pulse_resets(bb, !bb);
    ring_wait_ticket(read_ticket);
    write_ok = ticket_ok(write_ticket, RING_OK, {what, " write"});
    void'(ticket_ok(read_ticket, RING_OK, {what, " read"}));
    seen = ticket_rdata[int'(read_ticket % TICKETS)];
    ring_read(REG_STATUS, status);

    if (bb) begin
      if (write_ok && ticket_accept_edge[slot] > bb_release_edge) begin
        if (seen !== new_value) begin
          error($sformatf("%s: write taken after the reset reads back %h, expected %h", what, seen, new_value));
        end
      end else if (seen !== 32'h0000_1000) begin
        error($sformatf("%s: RSRP_THRESHOLD = %h after the reset, expected the reset value", what, seen));
      end
      if (status !== 32'h0) begin
        error($sformatf("%s: STATUS = %h, expected 0", what, status));
      end
      if (ticket_state[slot] == TICKET_ANSWERED && ticket_status[slot] == RING_ABORTED) begin
        sweep_aborted++;
      end
      $display("  %s: write answered %0d, RSRP_THRESHOLD %s", what, ticket_status[slot],
               pick(seen === new_value, "new", "reset value"));
    end else begin
      if (seen !== old_value && seen !== new_value) begin
        error($sformatf("%s: RSRP_THRESHOLD = %h, neither %h nor %h", what, seen, old_value, new_value));
      end else if (ticket_state[slot] == TICKET_ANSWERED) begin
        if (seen !== new_value || status[STATUS_REQUEST_ABORTED] !== 1'b0) begin
          error($sformatf("%s: answered write gives %h and STATUS %h", what, seen, status));
        end
      end else if (seen === new_value) begin
        if (status[STATUS_REQUEST_ABORTED] !== 1'b0) begin
          error($sformatf("%s: the cut write took effect, yet STATUS.request_aborted is set", what));
        end
      end else if (ticket_state[slot] == TICKET_LOST && status[STATUS_REQUEST_ABORTED] !== 1'b1) begin
        error($sformatf("%s: the node took the write, which had no effect, and STATUS.request_aborted is clear", what));
      end
      if (ticket_state[slot] == TICKET_LOST) begin
        sweep_cut++;
      end
      $display("  %s: write %s, RSRP_THRESHOLD %s, request_aborted %b", what,
               pick(ticket_state[slot] == TICKET_ANSWERED, "answered",
                    pick(ticket_state[slot] == TICKET_LOST, "taken, cut", "cut")),
               pick(seen === new_value, "new", "old"), status[STATUS_REQUEST_ABORTED]);
    end
    if (status[STATUS_BUSY] !== 1'b0) begin
      error($sformatf("%s: STATUS = %h shows an occasion that nobody started", what, status));
    end

    // Look for a late replay of the cut request, then clear request_aborted
    ring_wait(30);
    sweep_threshold = old_value ^ 32'h5A5A_0F0F;
    put_expect(REG_RSRP_THRESHOLD, seen);
    put_write(REG_RSRP_THRESHOLD, sweep_threshold);
    put_expect(REG_RSRP_THRESHOLD, sweep_threshold);
    put_write(REG_STATUS, 32'h0000_0040);
    put_read(REG_STATUS, 32'h0, 32'h0000_0040);
    script_run(what);
  endtask

  longint unsigned random_tickets [$];

  // Leave requests, samples and an occasion in flight.
  task automatic random_state(int round);
    ring_write(REG_PERIOD, 32'd100000);
    if (round != 1) begin
      ring_write(REG_CTRL, 32'h1);
    end
    random_tickets.delete();
    for (int i = 0; i < 6; i++) begin
      random_tickets.push_back(ring_issue(1'($urandom_range(0, 1)), REG_POS_TIME + 16'($urandom_range(0, 7)),
                                          $urandom | 32'h8000_0000));
    end
    fork
      samples_fast(longint'($urandom_range(200, 3000)));
    join_none
    bb_wait($urandom_range(10, 2000));
  endtask

  // Assert the two resets with a random overlap, then access the node in the first cycle after both end.
  task automatic both_resets_random();
    real offset;
    bit ring_first;
    longint unsigned ticket;
    int slot;
    offset = real'($urandom_range(0, 60000)) / 1000.0;
    ring_first = 1'($urandom_range(0, 1));
    $display("  %s first, the other %0.3f ns later", pick(ring_first, "rst_ring_n", "rst_bb_n"), offset);
    ticket = ring_issue(1'b0, REG_OCC_CONFIG, 32'h0);
    ring_hold_until($realtime + offset + RESET_NS, ticket);
    fork
      begin
        if (!ring_first) begin
          #(offset);
        end
        pulse_resets(1'b0, 1'b1);
      end
      begin
        if (ring_first) begin
          #(offset);
        end
        pulse_resets(1'b1, 1'b0);
      end
    join
    ring_wait_all();
    samples_quiet();
    image_defaults();
    foreach (random_tickets[i]) begin
      slot = int'(random_tickets[i] % TICKETS);
      if (ticket_write[slot] && ticket_state[slot] == TICKET_ANSWERED && ticket_status[slot] == RING_OK
          && ticket_accept_edge[slot] > bb_release_edge) begin
        register_image[5 + int'(ticket_address[slot] - REG_POS_TIME)] = ticket_data[slot] & 32'h001F_FFFF;
      end
    end
    if (ticket_ok(ticket, RING_OK, "first read after both resets")
        && ticket_rdata[int'(ticket % TICKETS)] !== 32'h0000_031D) begin
      error($sformatf("OCC_CONFIG = %h right after both resets", ticket_rdata[int'(ticket % TICKETS)]));
    end
  endtask

  // Stop the time-out occasion with its status word at the port and tready low.
  task automatic occasion_timeout_stalled(int period);
    int waited;
    samples_quiet();
    bb_wait(ARM_WAIT_CYCLES);
    samples_fast(longint'(period) + 1024 + 4);
    waited = 0;
    while (m_rpt_tvalid !== 1'b1) begin
      bb_wait(16);
      waited++;
      if (waited > 1000) begin
        stop_bench("the time-out status word never reached the port");
      end
    end
    bb_wait(20);
  endtask

  task automatic test_resets();
    $display("resets: registers survive rst_ring_n");
    foreign_percent = 20;
    image_random();
    put_image_writes();
    put_image_reads();
    script_run("random register image");
    measure_transfer();

    $display("resets: rst_ring_n in every clk_ring cycle of a transfer");
    for (int step = 0; step <= int'(sweep_edges); step++) begin
      reset_sweep_step(1'b0, step);
    end
    register_image[4] = sweep_threshold;
    put_image_reads();
    script_run("image after the rst_ring_n sweep");
    if (sweep_cut == 0) begin
      error("no step of the rst_ring_n sweep cut a request that the node had taken");
    end

    $display("resets: rst_bb_n in every clk_ring cycle of a transfer");
    for (int step = 0; step <= int'(sweep_edges); step++) begin
      reset_sweep_step(1'b1, step);
    end
    if (sweep_aborted == 0) begin
      error("no step of the rst_bb_n sweep was answered ABORTED");
    end
    fresh_start();
    image_defaults();
    registers_expect_reset("reset values after the rst_bb_n sweep");

    $display("resets: rst_ring_n during an occasion");
    occasion_start(64);
    fork
      begin
        bb_wait(ARM_WAIT_CYCLES + 400);
        #(0.3);
        pulse_resets(1'b0, 1'b1);
      end
    join_none
    occasion_timeout(64);
    put_occasion_end();
    script_run("occasion across rst_ring_n");

    $display("resets: rst_bb_n during an occasion with samples flowing");
    put_write(REG_PERIOD, 32'd2000);
    put_write(REG_CTRL, 32'h1);
    script_run("occasion start");
    bb_wait(ARM_WAIT_CYCLES);
    fork
      begin
        bb_wait(500);
        #(0.25);
        pulse_resets(1'b1, 1'b0);
      end
    join_none
    samples_fast(4000);
    put_expect(REG_STATUS, 32'h0);
    put_expect(REG_OCC_COUNT, 32'h0);
    script_run("after rst_bb_n in an occasion");
    bb_wait(3000);
    report_expect_none("after rst_bb_n in an occasion");

    $display("resets: rst_bb_n with the status word waiting at the port");
    tready_mode = 3;
    occasion_start(16);
    occasion_timeout_stalled(16);
    #(0.6);
    pulse_resets(1'b1, 1'b0);
    tready_mode = 1;
    bb_wait(3000);
    report_expect_none("after rst_bb_n with a word at the port");
    put_expect(REG_OCC_COUNT, 32'h0);
    put_expect(REG_STATUS, 32'h0);
    script_run("after rst_bb_n with a word at the port");

    for (int round = 0; round < 3; round++) begin
      $display("resets: both resets from a random state, round %0d", round);
      random_state(round);
      both_resets_random();
      ring_wait(10);
      registers_expect_reset($sformatf("both resets, round %0d", round));
      occasion_start(16);
      occasion_timeout(16);
      put_occasion_end();
      script_run($sformatf("occasion after both resets, round %0d", round));
    end
  endtask

  // Test: reference load

  logic [63:0] reference_image [512];

  function automatic void put_reference(bit write);
    for (int store = 0; store < 2; store++) begin
      put_write(REG_REF_ADDR, 32'(store << 8));
      for (int w = 0; w < (store == 0 ? 96 : 256); w++) begin
        if (write) begin
          put_write(REG_REF_DATA_LO, reference_image[store * 256 + w][31:0], RING_OK, store * 256 + w);
          put_write(REG_REF_DATA_HI, reference_image[store * 256 + w][63:32], RING_OK, store * 256 + w);
        end else begin
          put_read(REG_REF_DATA_LO, reference_image[store * 256 + w][31:0], 32'hFFFF_FFFF, RING_OK, store * 256 + w);
          put_read(REG_REF_DATA_HI, reference_image[store * 256 + w][63:32], 32'hFFFF_FFFF, RING_OK, store * 256 + w);
        end
      end
    end
  endfunction

  task automatic test_refload();
    longint unsigned refusals_before;
    foreign_percent = 15;
    for (int i = 0; i < 512; i++) begin
      reference_image[i] = {$urandom, $urandom};
    end

    $display("refload: 704 writes back to back");
    refusals_before = ring_refusals;
    put_reference(1'b1);
    script_run("reference load");
    $display("  %0d requests met a busy node and were sent again", ring_refusals - refusals_before);
    if (ring_refusals == refusals_before) begin
      error("no request of the reference load met a busy node, so the retry path went untested");
    end

    $display("refload: read back");
    put_reference(1'b0);
    script_run("reference read back");
  endtask

  // Test: collide

  task automatic test_collide();
    logic [63:0] pss_word;
    logic [63:0] sss_word;
    logic [63:0] drift_word;
    logic [31:0] occ_config;
    longint unsigned ticket;
    longint unsigned foreign_before;

    foreign_percent = 20;
    pss_word = {$urandom, $urandom};
    sss_word = {$urandom, $urandom};
    drift_word = {$urandom, $urandom};
    occ_config = 32'h0000_0205;

    $display("collide: stores and registers before the occasion");
    put_write(REG_REF_ADDR, 32'h0000_0005);
    put_write(REG_REF_DATA_LO, pss_word[31:0]);
    put_write(REG_REF_DATA_HI, pss_word[63:32]);
    put_write(REG_REF_ADDR, 32'h0000_01C8);
    put_write(REG_REF_DATA_LO, sss_word[31:0]);
    put_write(REG_REF_DATA_HI, sss_word[63:32]);
    put_expect(REG_REF_ADDR, 32'h0000_01C9);
    put_write(REG_DRIFT_ADDR, 32'h0000_0009);
    put_write(REG_DRIFT_DATA_LO, drift_word[31:0]);
    put_write(REG_DRIFT_DATA_HI, drift_word[63:32]);
    put_write(REG_DRIFT_ADDR, 32'h0000_0009);
    put_expect(REG_DRIFT_DATA_LO, drift_word[31:0]);
    put_expect(REG_DRIFT_DATA_HI, drift_word[63:32]);
    put_expect(REG_DRIFT_ADDR, 32'h0000_000A);
    put_write(REG_ENERGY_ADDR, 32'h0000_0011);
    put_read(REG_ENERGY_DATA_LO);
    put_read(REG_ENERGY_DATA_HI);
    put_expect(REG_ENERGY_ADDR, 32'h0000_0012);
    put_write(REG_OCC_CONFIG, occ_config);
    for (int c = 0; c < 8; c++) begin
      put_write(REG_CELL_CFG + 16'(c), 32'h0);
    end
    put_write(REG_STATUS, 32'h0000_007E);
    script_run("before the occasion");

    $display("collide: a register write on either side of OCC_START");
    put_write(REG_PERIOD, 32'd32);
    put_write(REG_CTRL, 32'h1);
    put_write(REG_PERIOD, 32'd5000, RING_REFUSED);
    put_read(REG_STATUS, 32'h0000_0021, 32'h0000_007F);
    put_expect(REG_PERIOD, 32'd32);
    script_run("write next to OCC_START");

    $display("collide: accesses while the occasion runs");
    put_write(REG_STATUS, 32'h0000_0020);
    put_read(REG_STATUS, 32'h0000_0001, 32'h0000_007F);
    put_write(REG_REF_ADDR, 32'h0000_0003, RING_REFUSED);
    put_read(REG_REF_DATA_LO, 32'h0, 32'h0, RING_REFUSED);
    put_read(REG_REF_DATA_HI, 32'h0, 32'h0, RING_REFUSED);
    put_write(REG_REF_DATA_LO, $urandom, RING_REFUSED);
    put_write(REG_REF_DATA_HI, $urandom, RING_REFUSED);
    put_write(REG_DRIFT_ADDR, 32'h0000_0003, RING_REFUSED);
    put_read(REG_DRIFT_DATA_LO, 32'h0, 32'h0, RING_REFUSED);
    put_read(REG_DRIFT_DATA_HI, 32'h0, 32'h0, RING_REFUSED);
    put_write(REG_DRIFT_DATA_LO, $urandom, RING_REFUSED);
    put_write(REG_DRIFT_DATA_HI, $urandom, RING_REFUSED);
    put_write(REG_ENERGY_ADDR, 32'h0000_0003, RING_REFUSED);
    put_read(REG_ENERGY_DATA_LO, 32'h0, 32'h0, RING_REFUSED);
    put_read(REG_ENERGY_DATA_HI, 32'h0, 32'h0, RING_REFUSED);
    put_write(REG_ENERGY_DATA_LO, $urandom, RING_REFUSED);
    put_write(REG_OCC_CONFIG, 32'h0000_0000, RING_REFUSED);
    put_write(REG_POS_TIME + 16'd3, 32'h0000_0000, RING_REFUSED);
    put_write(REG_CELL_CFG + 16'd2, 32'h0000_0001, RING_REFUSED);
    put_write(REG_CELL_START + 16'd6, 32'h0000_0100, RING_REFUSED);
    put_write(REG_RSRP_THRESHOLD, 32'h0000_0000, RING_REFUSED);
    put_write(REG_ID, 32'h0000_0000, RING_REFUSED);
    put_write(REG_CTRL, 32'h1, RING_REFUSED);
    put_read(16'h0018, 32'h0, 32'h0, RING_NO_REG);
    put_write(16'h0037, 32'h0, RING_NO_REG);
    put_expect(REG_REF_ADDR, 32'h0000_01C9);
    put_expect(REG_DRIFT_ADDR, 32'h0000_000A);
    put_expect(REG_ENERGY_ADDR, 32'h0000_0012);
    put_expect(REG_OCC_CONFIG, occ_config);
    put_expect(REG_PERIOD, 32'd32);
    put_expect(REG_CELL_CFG + 16'd2, 32'h0);
    put_read(REG_ID, 32'h4D52_0000, 32'hFFFF_0000);
    put_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF);
    put_read(REG_STATUS, 32'h0000_0021, 32'h0000_007F);
    script_run("during the occasion");

    $display("collide: a response waits while single empty slots sit between other packets");
    foreign_before = ring_foreign_words;
    ticket = ring_issue(1'b0, REG_OCC_CONFIG, 32'h0);
    while (ticket_state[int'(ticket % TICKETS)] == TICKET_QUEUED) begin
      @(negedge clk_ring);
    end
    squeeze = 1'b1;
    ring_wait(200);
    squeeze = 1'b0;
    ring_wait_ticket(ticket);
    if (ticket_ok(ticket, RING_OK, "read among other packets") && ticket_rdata[int'(ticket % TICKETS)] !== occ_config) begin
      error($sformatf("OCC_CONFIG read among other packets = %h", ticket_rdata[int'(ticket % TICKETS)]));
    end
    ticket = ring_issue(1'b0, REG_REF_DATA_LO, 32'h0);
    while (ticket_state[int'(ticket % TICKETS)] == TICKET_QUEUED) begin
      @(negedge clk_ring);
    end
    squeeze = 1'b1;
    ring_wait(150);
    squeeze = 1'b0;
    ring_wait_ticket(ticket);
    void'(ticket_ok(ticket, RING_REFUSED, "refused read among other packets"));
    $display("  %0d words of other nodes passed the node", ring_foreign_words - foreign_before);

    $display("collide: the time-out falls on sample PERIOD + 1024");
    samples_quiet();
    bb_wait(ARM_WAIT_CYCLES);
    samples_fast(32 + 1024 - 1);
    bb_wait(3000);
    report_expect_none("one sample before the time-out");
    put_read(REG_STATUS, 32'h0000_0001, 32'h0000_0007);
    script_run("one sample before the time-out");
    occasions_since_reset++;
    report_expect(64'h8000_0000_0000_0001 | (64'(occasions_since_reset) << 16));
    samples_fast(1);
    wait_reports("time-out at PERIOD + 1024");
    put_read(REG_STATUS, 32'h0000_0026, 32'h0000_0027);

    $display("collide: nothing changed");
    put_expect(REG_REF_ADDR, 32'h0000_01C9);
    put_write(REG_REF_ADDR, 32'h0000_0005);
    put_expect(REG_REF_DATA_LO, pss_word[31:0]);
    put_expect(REG_REF_DATA_HI, pss_word[63:32]);
    put_write(REG_REF_ADDR, 32'h0000_01C8);
    put_expect(REG_REF_DATA_LO, sss_word[31:0]);
    put_expect(REG_REF_DATA_HI, sss_word[63:32]);
    put_write(REG_DRIFT_ADDR, 32'h0000_0009);
    put_expect(REG_DRIFT_DATA_LO, drift_word[31:0]);
    put_expect(REG_DRIFT_DATA_HI, drift_word[63:32]);
    put_expect(REG_OCC_CONFIG, occ_config);
    put_expect(REG_PERIOD, 32'd32);
    put_read(REG_OCC_COUNT, 32'(occasions_since_reset), 32'hFFFF);
    script_run("after the occasion");
  endtask

  // Test: register map

  task automatic test_register_map();
    logic [63:0] word;
    word = {$urandom, $urandom};

    $display("registers: reset values and holding registers");
    image_defaults();
    put_image_reads();
    put_expect(REG_STATUS, 32'h0);
    put_expect(REG_OCC_COUNT, 32'h0);
    put_expect(REG_MEASURED, 32'h0);
    put_expect(REG_SSB_CYCLES, 32'h0);
    put_expect(REG_REF_ADDR, 32'h0);
    put_expect(REG_DRIFT_ADDR, 32'h0);
    put_expect(REG_ENERGY_ADDR, 32'h0);
    put_expect(REG_CTRL, 32'h0);
    put_expect(REG_REF_DATA_HI, 32'h0);
    put_expect(REG_REF_ADDR, 32'h1);
    put_expect(REG_DRIFT_DATA_HI, 32'h0);
    put_expect(REG_DRIFT_ADDR, 32'h1);
    put_expect(REG_ENERGY_DATA_HI, 32'h0);
    put_expect(REG_ENERGY_ADDR, 32'h1);
    put_write(REG_DRIFT_ADDR, 32'h0000_0044);
    put_write(REG_DRIFT_DATA_HI, word[63:32]);
    put_write(REG_DRIFT_ADDR, 32'h0000_0044);
    put_expect(REG_DRIFT_DATA_LO, 32'h0);
    put_expect(REG_DRIFT_DATA_HI, word[63:32]);
    script_run("reset values");

    $display("registers: writable bits");
    for (int i = 0; i < RW_REGISTERS; i++) begin
      put_write(rw_address(i), 32'hFFFF_FFFF);
      register_image[i] = rw_mask(i);
    end
    put_image_reads();
    put_write(REG_REF_ADDR, 32'hFFFF_FFFF);
    put_expect(REG_REF_ADDR, 32'h0000_01FF);
    put_write(REG_DRIFT_ADDR, 32'hFFFF_FFFF);
    put_expect(REG_DRIFT_ADDR, 32'h0000_007F);
    put_write(REG_ENERGY_ADDR, 32'hFFFF_FFFF);
    put_expect(REG_ENERGY_ADDR, 32'h0000_03FF);
    image_random();
    put_image_writes();
    put_image_reads();
    script_run("writable bits");

    $display("registers: address wrap and interleaved holding registers");
    put_write(REG_REF_DATA_LO, word[31:0]);
    put_write(REG_REF_DATA_HI, word[63:32]);
    put_expect(REG_REF_ADDR, 32'h0);
    put_write(REG_REF_ADDR, 32'h0000_01FF);
    put_expect(REG_REF_DATA_LO, word[31:0]);
    put_expect(REG_REF_DATA_HI, word[63:32]);
    put_expect(REG_REF_ADDR, 32'h0);
    put_write(REG_REF_ADDR, 32'h0000_00FF);
    put_write(REG_REF_DATA_LO, ~word[31:0]);
    put_write(REG_REF_DATA_HI, ~word[63:32]);
    put_expect(REG_REF_ADDR, 32'h0000_0100);
    put_write(REG_DRIFT_ADDR, 32'h0000_007F);
    put_write(REG_DRIFT_DATA_LO, word[31:0]);
    put_write(REG_DRIFT_DATA_HI, word[63:32]);
    put_expect(REG_DRIFT_ADDR, 32'h0);
    put_write(REG_ENERGY_ADDR, 32'h0000_03FF);
    put_read(REG_ENERGY_DATA_LO);
    put_read(REG_ENERGY_DATA_HI);
    put_expect(REG_ENERGY_ADDR, 32'h0);
    put_write(REG_DRIFT_ADDR, 32'h0000_0010);
    put_write(REG_DRIFT_DATA_LO, 32'h1357_9BDF);
    put_write(REG_DRIFT_ADDR, 32'h0000_007F);
    put_expect(REG_DRIFT_DATA_LO, word[31:0]);
    put_write(REG_DRIFT_ADDR, 32'h0000_0010);
    put_write(REG_DRIFT_DATA_HI, 32'h0246_8ACE);
    put_expect(REG_DRIFT_DATA_HI, word[63:32]);
    put_write(REG_DRIFT_ADDR, 32'h0000_0010);
    put_expect(REG_DRIFT_DATA_LO, 32'h1357_9BDF);
    put_expect(REG_DRIFT_DATA_HI, 32'h0246_8ACE);
    script_run("indirect ports");

    $display("registers: read-only and unmapped addresses");
    put_write(REG_ID, 32'h0, RING_NO_REG);
    put_write(REG_OCC_COUNT, 32'hFFFF, RING_NO_REG);
    put_write(REG_MEASURED, 32'hFF, RING_NO_REG);
    put_write(REG_SSB_CYCLES, 32'hFFFF, RING_NO_REG);
    put_write(REG_ENERGY_DATA_LO, 32'h1234_5678, RING_NO_REG);
    put_write(REG_ENERGY_DATA_HI, 32'h1234_5678, RING_NO_REG);
    put_read(REG_ID, 32'h4D52_0000, 32'hFFFF_0000);
    put_expect(REG_OCC_COUNT, 32'h0);
    put_expect(REG_MEASURED, 32'h0);
    put_expect(REG_SSB_CYCLES, 32'h0);
    put_expect(REG_ENERGY_ADDR, 32'h0);
    foreach (unmapped[i]) begin
      put_read(unmapped[i], 32'h0, 32'h0, RING_NO_REG);
      put_write(unmapped[i], 32'hFFFF_FFFF, RING_NO_REG);
    end
    put_write(REG_STATUS, 32'hFFFF_FFFF);
    put_expect(REG_STATUS, 32'h0);
    put_image_reads();
    script_run("read-only and unmapped");
  endtask

  // Test: workload

  task automatic test_workload();
    logic [31:0] cycles;
    logic [31:0] id;
    int refill;
    int lowest;
    int highest;
    run_case("workload");
    ring_read(REG_SSB_CYCLES, cycles);
    ring_read(REG_ID, id);
    $display("FIGURE ssb_cycles %0d", cycles[15:0]);
    $display("FIGURE ssb_lane_widths %0d", id[7:0]);
    if (cycles[15:0] == 16'h0 || id[7:0] == 8'h0) begin
      error($sformatf("SSB_CYCLES = %0d and ID[7:0] = %0d give no throughput figure", cycles[15:0], id[7:0]));
    end else begin
      // Every cell at s = 1 must take at least the taps alone and at most the position budget
      refill = (lanes <= 24) ? lanes / 2 : (lanes + 3) / 4;
      lowest = 2 * lane_widths * 16 * 256;
      highest = 2 * (lane_widths * 16 * (256 + refill) + 40);
      if (int'(cycles[15:0]) < lowest || int'(cycles[15:0]) > highest) begin
        error($sformatf("SSB_CYCLES = %0d lies outside %0d to %0d for %0d lanes", cycles[15:0], lowest, highest, lanes));
      end
      if (cycles[15:0] > 16'd25920) begin
        error($sformatf("SSB_CYCLES = %0d exceeds 25920", cycles[15:0]));
      end
      if (int'(cycles[15:0]) > 8640 * int'(id[7:0])) begin
        error($sformatf("SSB_CYCLES / lane-widths = %0d / %0d exceeds 8640", cycles[15:0], id[7:0]));
      end
    end
  endtask

  // Test: lone word

  function automatic void plan_push(plan_action_t action, logic [31:0] word = 32'h0);
    plan_slot_t planned;
    planned.action = action;
    planned.word = word;
    slot_plan.push_back(planned);
  endfunction

  // Send a read of OCC_CONFIG to an idle node and hold its response back with lead packets for other nodes, each
  // after a single empty slot. Then send the lone word (one slot later when asked) and empties empty slots, and go
  // on with single empty slots between packets, so the response has no other place than the empty slots after the
  // lone word.
  task automatic lone_word_trial(int lead, bit late, int empties, logic [31:0] lone, logic [31:0] expected,
                                 output int offset);
    longint unsigned ticket;
    int slot;
    ticket = ring_issue(1'b0, REG_OCC_CONFIG, 32'h0);
    slot = int'(ticket % TICKETS);
    dense_queue.push_back(ticket);
    plan_push(PLAN_CHANCE);
    for (int i = 0; i < lead; i++) begin
      plan_push(PLAN_EMPTY);
      plan_push(PLAN_PACKET);
    end
    if (late) begin
      plan_push(PLAN_EMPTY);
    end
    plan_push(PLAN_LONE, lone);
    for (int i = 0; i < empties; i++) begin
      plan_push(PLAN_EMPTY);
    end
    for (int i = 0; i < 16; i++) begin
      plan_push(PLAN_PACKET);
      plan_push(PLAN_EMPTY);
    end
    ring_wait_ticket(ticket);
    offset = int'(response_header_edge) - 1 - int'(lone_edge);
    if (ticket_ok(ticket, RING_OK, "read after a lone word") && ticket_rdata[slot] !== expected) begin
      error($sformatf("OCC_CONFIG read after a lone word returned %h, expected %h", ticket_rdata[slot], expected));
    end
    while (slot_plan.size() != 0) begin
      @(negedge clk_ring);
    end
    ring_wait(4);
  endtask

  task automatic test_lone_word();
    logic [31:0] occ_config;
    logic [31:0] lone;
    int offset;
    int right_after;
    int delayed;
    int ahead;
    $display("lone_word: a lone word after 1 to 8 packets, followed by 1 to 4 empty slots");
    foreign_percent = 0;
    occ_config = $urandom & 32'h0000_071F;
    ring_write(REG_OCC_CONFIG, occ_config);
    ring_wait(8);
    dense_mode = 1'b1;
    right_after = 0;
    delayed = 0;
    ahead = 0;
    for (int lead = 1; lead <= 8; lead++) begin
      for (int late = 0; late < 2; late++) begin
        for (int empties = 1; empties <= 4; empties++) begin
          // The lone word reads as a read request for this node, or as a header for another node
          lone = ((lead + empties) % 3 == 0) ? foreign_header() : 32'h002A_0005;
          lone_word_trial(lead, 1'(late), empties, lone, occ_config, offset);
          if (offset < 0) begin
            ahead++;
          end else if (offset == 2) begin
            right_after++;
          end else begin
            delayed++;
          end
          if (offset >= 0 && offset < 2) begin
            error($sformatf("lead %0d, %0d empty slots: response header %0d slots after the lone word", lead, empties,
                            offset));
          end
        end
      end
    end
    dense_mode = 1'b0;
    $display("  responses before the lone word %0d, in the two empty slots after the one that follows it %0d, later %0d",
             ahead, right_after, delayed);
    if (right_after == 0) begin
      error("no response was ready when the lone word passed, so the placement after it went untested");
    end
  endtask

  // Test: dense master

  // Requests of the dense phases read registers of a known image, or write POS_TIME once each
  longint unsigned dense_tickets [$];
  logic [31:0] dense_expected [$];

  function automatic longint unsigned dense_issue(int number);
    int index;
    longint unsigned ticket;
    if (number % 6 == 5 && number / 6 < 8) begin
      index = 5 + number / 6;
      register_image[index] = $urandom & rw_mask(index);
      ticket = ring_issue(1'b1, rw_address(index), register_image[index]);
      dense_expected.push_back(32'h0);
    end else begin
      index = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 4) : $urandom_range(13, RW_REGISTERS - 1);
      ticket = ring_issue(1'b0, rw_address(index), 32'h0);
      dense_expected.push_back(register_image[index]);
    end
    dense_tickets.push_back(ticket);
    dense_queue.push_back(ticket);
    return ticket;
  endfunction

  function automatic int dense_outstanding();
    int count;
    count = 0;
    foreach (dense_tickets[i]) begin
      if (ticket_state[int'(dense_tickets[i] % TICKETS)] != TICKET_ANSWERED) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic dense_check(string what);
    int slot;
    ring_wait_all();
    foreach (dense_tickets[i]) begin
      slot = int'(dense_tickets[i] % TICKETS);
      if (ticket_ok(dense_tickets[i], RING_OK, $sformatf("%s request %0d", what, i)) && !ticket_write[slot]
          && ticket_rdata[slot] !== dense_expected[i]) begin
        error($sformatf("%s: read of 0x%04h returned %h, expected %h", what, ticket_address[slot], ticket_rdata[slot],
                        dense_expected[i]));
      end
    end
    dense_tickets.delete();
    dense_expected.delete();
  endtask

  // Fill every slot: refused requests go out again at once, and a packet for another node fills the rest.
  task automatic dense_fill_phase(int total);
    int issued;
    longint unsigned swaps_before;
    longint unsigned refusals_before;
    swaps_before = response_swaps;
    refusals_before = ring_refusals;
    issued = 0;
    dense_fill = 1'b1;
    while (issued < total) begin
      if (dense_outstanding() < 4) begin
        void'(dense_issue(issued));
        issued++;
      end else begin
        @(negedge clk_ring);
      end
    end
    ring_wait_all();
    dense_fill = 1'b0;
    $display("  %0d requests with four outstanding: %0d refused and sent again at once, %0d responses in a request's slots",
             total, ring_refusals - refusals_before, response_swaps - swaps_before);
    dense_check("dense fill");
  endtask

  // Fill every slot with packets for other nodes and give the node one chance in every CHANCE_SLOTS slots. A frame
  // opens with a request, offers a second chance (two empty slots, or another request) inner slots later, before
  // the response is ready or just after, and the next frame opens CHANCE_SLOTS slots after that. A single empty
  // slot after the request makes an odd offset.
  task automatic dense_frame(int inner, bit inner_request);
    void'(dense_issue(dense_tickets.size()));
    plan_push(PLAN_CHANCE);
    if (inner % 2 != 0) begin
      plan_push(PLAN_EMPTY);
    end
    for (int i = 0; i < (inner - 2) / 2; i++) begin
      plan_push(PLAN_PACKET);
    end
    if (inner < CHANCE_SLOTS) begin
      if (inner_request) begin
        void'(dense_issue(dense_tickets.size()));
        plan_push(PLAN_CHANCE);
      end else begin
        plan_push(PLAN_PAIR);
      end
      for (int i = 0; i < (CHANCE_SLOTS - 2) / 2; i++) begin
        plan_push(PLAN_PACKET);
      end
    end
  endtask

  task automatic dense_sparse_phase(int rounds);
    longint unsigned swaps_before;
    longint unsigned refusals_before;
    int frames;
    longint unsigned late_before;
    late_before = response_late;
    swaps_before = response_swaps;
    refusals_before = ring_refusals;
    frames = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int inner = 2; inner <= CHANCE_SLOTS; inner++) begin
        if (inner > 24 && inner < CHANCE_SLOTS) begin
          continue;
        end
        for (int kind = 0; kind < 2; kind++) begin
          while (slot_plan.size() > 8) begin
            @(negedge clk_ring);
          end
          dense_frame(inner, 1'(kind));
          frames++;
        end
      end
    end
    // Go on with one chance in every frame until every request is answered. A chance without a request is an empty pair.
    while (dense_outstanding() != 0) begin
      if (slot_plan.size() <= 8) begin
        plan_push(PLAN_CHANCE);
        for (int i = 0; i < (CHANCE_SLOTS - 2) / 2; i++) begin
          plan_push(PLAN_PACKET);
        end
      end
      @(negedge clk_ring);
    end
    while (slot_plan.size() != 0) begin
      @(negedge clk_ring);
    end
    ring_wait_all();
    $display("  %0d frames of one chance in %0d slots: %0d refused, %0d responses in a request's slots, %0d after %0d cycles or more",
             frames, CHANCE_SLOTS, ring_refusals - refusals_before, response_swaps - swaps_before,
             response_late - late_before, CHANCE_SLOTS);
    dense_check("one chance in 64 slots");
  endtask

  task automatic test_dense_master();
    foreign_percent = 0;
    image_random();
    put_image_writes();
    put_image_reads();
    script_run("register image");
    ring_wait(8);

    $display("dense_master: four reads outstanding, every free slot filled");
    dense_mode = 1'b1;
    response_bound_check = 1'b1;
    response_worst = 0;
    dense_fill_phase(96);
    $display("  worst response %0d clk_ring cycles after its take", response_worst);

    $display("dense_master: the densest master that the node rules allow");
    response_worst = 0;
    dense_sparse_phase(4);
    $display("  worst response %0d clk_ring cycles after its take", response_worst);
    $display("FIGURE ring_response_cycles %0d", response_worst);
    response_bound_check = 1'b0;
    dense_mode = 1'b0;

    $display("dense_master: registers after the dense phases");
    put_image_reads();
    script_run("image after the dense phases");
  endtask

  // Test: ring reset release

  localparam int RELEASE_PHASES = 16;
  localparam int RELEASE_EDGES = 24;

  // Release phases after a rising clk_ring edge, each at least 50 ps from an edge of either direction
  real release_phase [RELEASE_PHASES] = '{0.05, 0.6, 1.2, 1.9, 2.5, 3.1, 3.8, 4.4, 4.95, 5.6, 6.2, 6.9, 7.5, 8.1, 8.8,
                                          9.95};

  int release_passes = 0;
  logic release_valid [RELEASE_EDGES];
  logic [31:0] release_word [RELEASE_EDGES];
  logic release_forward [RELEASE_EDGES];

  // Fill the slots around the release, indexed from the edge r1 - 12. Pattern 0 has a word at every edge, so the
  // framing is not known and the word at r3 goes on. The others hold empty slots through r1, then
  // 1: header at r2, data word at r3, both dropped; 2: a packet at r3 and r4; 3: packets at r1 and r3.
  function automatic void release_pattern(int pattern);
    int first;
    logic [31:0] tag;
    first = 12;
    tag = {8'h00, 8'h11, 8'($urandom), 8'h00};
    for (int i = 0; i < RELEASE_EDGES; i++) begin
      release_valid[i] = 1'b0;
      release_word[i] = tag | 32'(i);
      release_forward[i] = 1'b0;
    end
    case (pattern)
      0: begin
        for (int i = 0; i < first + 9; i++) begin
          release_valid[i] = 1'b1;
          release_forward[i] = (i >= first + 2);
        end
      end
      1: begin
        release_valid[first + 1] = 1'b1;
        release_valid[first + 2] = 1'b1;
        release_valid[first + 4] = 1'b1;
        release_valid[first + 5] = 1'b1;
        release_forward[first + 4] = 1'b1;
        release_forward[first + 5] = 1'b1;
      end
      2: begin
        release_valid[first + 2] = 1'b1;
        release_valid[first + 3] = 1'b1;
        release_forward[first + 2] = 1'b1;
        release_forward[first + 3] = 1'b1;
      end
      default: begin
        for (int i = first; i < first + 4; i++) begin
          release_valid[i] = 1'b1;
          release_forward[i] = (i >= first + 2);
        end
      end
    endcase
  endfunction

  // Take the ring over, assert rst_ring_n for 84 ns plus the phase, and compare ring_out edge by edge.
  task automatic release_trial(real phase_ns, int pattern);
    longint unsigned base;
    longint unsigned first;
    longint unsigned edge_now;
    int index;
    int errors;
    string where;
    ring_wait_all();
    while (slot_plan.size() != 0 || second_pending || force_empty || response_half) begin
      @(negedge clk_ring);
    end
    ring_wait(4);
    release_pattern(pattern);

    // Edge base is the last before the assertion, and r1 the first after the release
    ring_armed = 1'b0;
    direct_ring = 1'b1;
    base = ring_cycle + 8;
    first = base + 10;
    errors = 0;
    fork
      begin
        while (ring_cycle < base) begin
          @(negedge clk_ring);
        end
        #(1.0);
        rst_ring_n = 1'b0;
        #(84.0 + phase_ns);
        rst_ring_n = 1'b1;
        ring_release_edge = ring_cycle;
      end
    join_none
    for (edge_now = ring_cycle; edge_now < first + RELEASE_EDGES - 12; edge_now = ring_cycle) begin
      // Judge the slot that the node put out on this edge
      if (edge_now > base && edge_now < first + 3 && ring_out_valid !== 1'b0) begin
        where = pick(edge_now < first, "during rst_ring_n", $sformatf("after edge r%0d", int'(edge_now - first) + 1));
        error($sformatf("phase %0.2f ns, pattern %0d: ring_out_valid is %b %s", phase_ns, pattern, ring_out_valid, where));
        errors++;
      end
      if (edge_now >= first + 3) begin
        index = int'(edge_now - 1 - first) + 12;
        if (release_forward[index] ? (ring_out_valid !== 1'b1 || ring_out_data !== release_word[index])
                                   : ring_out_valid !== 1'b0) begin
          error($sformatf("phase %0.2f ns, pattern %0d: after edge r%0d ring_out is valid %b data %h, expected %s", phase_ns,
                          pattern, int'(edge_now - first) + 1, ring_out_valid, ring_out_data,
                          release_forward[index] ? $sformatf("the word %h sampled at r%0d", release_word[index],
                                                             int'(edge_now - first))
                                                 : "an empty slot"));
          errors++;
        end
      end

      // Drive the slot of the next edge
      index = int'(edge_now + 1) - int'(first) + 12;
      if (index >= 0 && index < RELEASE_EDGES) begin
        ring_in_valid <= release_valid[index];
        ring_in_data <= release_word[index];
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= $urandom;
      end
      @(negedge clk_ring);
    end
    if (errors == 0) begin
      release_passes++;
    end

    // Hand the ring back to the master with a clean history
    ring_in_valid <= 1'b0;
    ring_wait(3);
    for (int i = 0; i < HISTORY; i++) begin
      slot_kind[i] = SLOT_EMPTY;
    end
    out_framed = 1'b0;
    direct_ring = 1'b0;
    ring_start();
    ring_wait(4);
  endtask

  task automatic test_ring_release();
    logic [31:0] data;
    $display("ring_release: rst_ring_n released at %0d phases, each with four slot patterns", RELEASE_PHASES);
    foreign_percent = 0;
    release_passes = 0;
    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        release_trial(release_phase[phase], pattern);
      end
      // Read through the node after every fourth release
      ring_read(REG_ID, data);
      if (data[31:16] !== 16'h4D52) begin
        error($sformatf("ID read after the ring reset at phase %0.2f ns returned %h", release_phase[phase], data));
      end
    end
    $display("  %0d of %0d releases forwarded exactly the slots sampled from r3 on", release_passes, RELEASE_PHASES * 4);
  endtask

  // Test: status at the end of an occasion

  // Acceptance offsets of the status word, in clk_bb edges from the first clk_bb edge after the clk_ring edge that
  // samples the STATUS read. The replies change from ended to running between offsets 12 and 13, so the sweep leaves
  // 12 edges on either side.
  localparam int END_FIRST_OFFSET = 0;
  localparam int END_LAST_OFFSET = 24;
  localparam logic [31:0] END_RUNNING = 32'h0000_0001;
  localparam logic [31:0] END_ENDED = 32'h0000_0002;

  // Start an occasion of one burst set with every cell disabled, and hold its lone status word at the port.
  task automatic end_occasion_waiting(string what);
    int waited;
    hold_last = 1'b1;
    put_write(REG_STATUS, 32'h0000_007E);
    put_expect(REG_STATUS, 32'h0);
    put_write(REG_CTRL, 32'h1);
    put_read(REG_STATUS, END_RUNNING, 32'h0000_007F);
    script_run(what);

    // Run the burst set
    bb_wait(ARM_WAIT_CYCLES);
    samples_fast(8);
    sample_drive('0, 1'b1, 1);
    sample_release();
    samples_fast(16);
    occasions_since_reset++;
    report_expect(64'h8000_0000_0000_0000 | (64'(occasions_since_reset & 16'hFFFF) << 16));

    // Wait for the status word
    waited = 0;
    while (!last_presented) begin
      bb_wait(16);
      waited++;
      if (waited > 1000) begin
        stop_bench($sformatf("%s: the status word never reached the port", what));
      end
    end
  endtask

  // Send a STATUS read and let the status word be accepted offset clk_bb edges after the read's first clk_bb edge.
  task automatic end_trial(int offset, output bit answered, output logic [31:0] data);
    real ring_rise_ns;
    real lead_ns;
    real sample_ns;
    longint unsigned ring_edge;
    longint accept_edge;
    longint unsigned ticket;
    longint unsigned packets;
    int slot;
    int tries;
    string what;

    what = $sformatf("status_end offset %0d", offset);
    end_occasion_waiting(what);

    // Pick a clk_ring edge at a fixed phase of clk_bb, so that the read reaches the registers in the same cycle in every
    // trial. At a free phase the crossing can take one cycle more in one trial than in the next, and the sweep can then
    // step over the cycle in which the occasion ends.
    tries = 0;
    do begin
      @(posedge clk_ring);
      ring_rise_ns = $realtime;
      @(posedge clk_bb);
      lead_ns = $realtime - ring_rise_ns;
      tries++;
      if (tries > 64) begin
        stop_bench($sformatf("%s: no clk_ring edge at the chosen phase of clk_bb", what));
      end
    end while (lead_ns < 0.40 * bb_period_ns || lead_ns >= 0.52 * bb_period_ns);
    #(0.05);
    ring_edge = ring_cycle;

    // Have the read sampled two clk_ring edges later
    sample_ns = ring_rise_ns + 4.0 * RING_HALF_NS;
    accept_edge = longint'(bb_cycle) + longint'($ceil((sample_ns - ring_rise_ns - lead_ns) / bb_period_ns))
                  + longint'(offset);
    ticket = ring_issue(1'b0, REG_STATUS, 32'h0);
    slot = int'(ticket % TICKETS);
    ring_hold_until(sample_ns - 1.0, ticket);

    // Raise tready for exactly the planned edge
    packets = report_packets;
    bb_wait_until(64'(accept_edge - 2));
    if (report_packets != packets) begin
      error($sformatf("%s: the status word was accepted before clk_bb edge %0d", what, accept_edge));
    end
    @(posedge clk_bb);
    hold_last = 1'b0;
    bb_wait_until(64'(accept_edge));
    if (report_packets != packets + 1) begin
      error($sformatf("%s: the status word was not accepted at clk_bb edge %0d", what, accept_edge));
    end

    ring_wait_ticket(ticket);
    if (ticket_tries[slot] != 1 || ticket_accept_edge[slot] != ring_edge + 3) begin
      error($sformatf("%s: the read was taken at clk_ring edge %0d after %0d tries, planned at edge %0d", what,
                      ticket_accept_edge[slot], ticket_tries[slot], ring_edge + 3));
    end
    answered = ticket_ok(ticket, RING_OK, {what, ", read STATUS"});
    data = ticket_rdata[slot];

    // Check the ended state
    put_expect(REG_STATUS, END_ENDED);
    put_expect(REG_OCC_COUNT, 32'(occasions_since_reset & 16'hFFFF));
    put_expect(REG_MEASURED, 32'h0);
    script_run(what);
  endtask

  task automatic test_status_end();
    logic [31:0] data;
    bit answered;
    int running;
    int ended;
    int last_ended;
    int first_running;

    $display("status_end: STATUS read while the lone status word is accepted at offsets %0d to %0d", END_FIRST_OFFSET,
             END_LAST_OFFSET);
    foreign_percent = 0;
    tready_mode = 0;
    for (int c = 0; c < 8; c++) begin
      put_write(REG_CELL_CFG + 16'(c), 32'h0);
    end
    put_write(REG_OCC_CONFIG, 32'h0000_0300);
    script_run("status_end setup");

    running = 0;
    ended = 0;
    last_ended = END_FIRST_OFFSET - 1;
    first_running = END_LAST_OFFSET + 1;
    for (int offset = END_FIRST_OFFSET; offset <= END_LAST_OFFSET; offset++) begin
      end_trial(offset, answered, data);
      if (!answered) begin
        $display("  offset %0d: STATUS read not answered OK", offset);
        continue;
      end
      if (data === END_RUNNING) begin
        running++;
        if (offset < first_running) begin
          first_running = offset;
        end
      end else if (data === END_ENDED) begin
        ended++;
        last_ended = offset;
      end else begin
        error($sformatf("offset %0d: STATUS = %h, neither running (%h) nor ended (%h)", offset, data, END_RUNNING,
                        END_ENDED));
      end
      $display("  offset %0d: STATUS %h", offset, data);
    end
    hold_last = 1'b0;

    $display("  %0d offsets found the occasion running and %0d ended, the last ended at %0d and the first running at %0d",
             running, ended, last_ended, first_running);
    if (running == 0 || ended == 0) begin
      error($sformatf("the sweep did not straddle the end of the occasion: %0d replies running, %0d ended", running, ended));
    end
  endtask

  // Test: back-pressure

  bit watch_active = 1'b0;

  // The occasion stays busy while its status word waits at the port.
  task automatic watch_last_word();
    logic [31:0] data;
    while (watch_active) begin
      hold_last = 1'b1;
      while (!last_presented && watch_active) begin
        bb_wait(32);
      end
      if (!watch_active) begin
        break;
      end
      ring_read(REG_STATUS, data);
      if (data[STATUS_BUSY] !== 1'b1) begin
        error($sformatf("STATUS = %h while the status word waits at the port, expected busy", data));
      end
      bb_wait($urandom_range(10, 400));
      hold_last = 1'b0;
      while (last_presented) begin
        bb_wait(4);
      end
    end
    hold_last = 1'b0;
  endtask

  // Main

  string tests [$];
  int seed = 1;

  task automatic run_test(string name);
    bench_verdict::test = name;
    $display("test %s starts at %0.1f us", name, $realtime / 1000.0);
    tready_mode = 1;
    foreign_percent = 10;
    pt_mode = 0;
    case (name)
      "workload": begin
        pt_mode = 1;
        test_workload();
      end
      "resets": begin
        watchdog_allow(3.0e6);
        fresh_start();
        check_id();
        test_resets();
      end
      "refload": begin
        watchdog_allow(2.0e6);
        fresh_start();
        check_id();
        test_refload();
      end
      "collide": begin
        watchdog_allow(1.0e6);
        fresh_start();
        check_id();
        test_collide();
      end
      "registers": begin
        watchdog_allow(1.0e6);
        fresh_start();
        check_id();
        test_register_map();
      end
      "lone_word": begin
        watchdog_allow(1.0e6);
        fresh_start();
        check_id();
        test_lone_word();
      end
      "dense_master": begin
        watchdog_allow(1.0e6);
        fresh_start();
        check_id();
        test_dense_master();
      end
      "ring_release": begin
        watchdog_allow(1.0e6);
        fresh_start();
        check_id();
        test_ring_release();
      end
      "status_end": begin
        watchdog_allow(1.0e6);
        fresh_start();
        check_id();
        test_status_end();
      end
      "backpressure": begin
        tready_mode = 2;
        watch_active = 1'b1;
        fork
          watch_last_word();
        join_none
        run_case(backpressure_case);
        watch_active = 1'b0;
        bb_wait(100);
      end
      default: run_case(name);
    endcase
    ring_wait_all();
    $display("test %s ends at %0.1f us: %0d report words in %0d occasions, %0d ring responses, %0d refusals,",
             name, $realtime / 1000.0, report_words, report_packets, ring_responses, ring_refusals);
    $display("  %0d words for other nodes passed, %0d words lost to rst_ring_n, %0d pass-through words checked,",
             ring_foreign_words, ring_lost_words, pt_words_checked);
    $display("  %0d responses in the slots of a request, the latest %0d clk_ring cycles after its take", response_swaps,
             response_worst);
  endtask

  // Eight beam words an occasion fill the report FIFO, so the post-processing stalls too
  string backpressure_case = "spread";

  initial begin : main
    string list;
    int start;

    if (!$value$plusargs("test=%s", list)) begin
      list = "";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          tests.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
    if (tests.size() == 0) begin
      stop_bench("no +test=NAME given");
    end
    $display("murter_rrm_tb: tests %s, seed %0d, clk_bb %0.7f ns", list, seed, bb_period_ns);

    // Power-up reset at the minimum length
    #(1.3);
    rst_bb_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_bb_n = 1'b1;
    rst_ring_n = 1'b1;
    bb_checks_armed = 1'b1;
    ring_start();
    bb_wait(8);

    foreach (tests[i]) begin
      run_test(tests[i]);
    end

    watchdog_allow(1.0e6);
    bb_wait(500);
    report_expect_none("end of the run");
    if (expected_reports.size() != 0) begin
      error($sformatf("%0d expected report words never arrived", expected_reports.size()));
    end
    if (awaiting.size() != 0 || ticket_front != tickets_issued) begin
      error("ring requests are still outstanding at the end");
    end
    if (bench_verdict::count != 0) begin
      bench_verdict::summary();
      $display("BENCH FAIL: %0d errors", bench_verdict::count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
