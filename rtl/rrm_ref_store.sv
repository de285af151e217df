// PSS and SSS reference stores

module rrm_ref_store (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ref_read_enable,
  input  logic [8:0]  ref_read_address,
  output logic [63:0] ref_read_data,

  input  logic        ref_req,
  input  logic        ref_we,
  input  logic [8:0]  ref_addr,
  input  logic [63:0] ref_wdata,
  output logic        ref_ack,
  output logic [63:0] ref_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUSY,
    ACCESS_RELEASE
  } access_state_t;

  logic [1:0]    store_ce;
  logic [1:0]    store_we;
  logic [7:0]    store_addr;
  logic [63:0]   store_rdata [2];
  logic [1:0]    store_read_pending;
  logic [1:0][63:0] store_read_data;
  logic          read_store_pending;
  logic          read_store;

  access_state_t access_state;
  logic          access_issue;
  logic          access_write;
  logic [8:0]    access_address;
  logic [63:0]   access_data;
  logic          access_pending;
  logic          access_ready;

  // Correlator reads win over register accesses
  always_comb begin
    for (int store = 0; store < 2; store++) begin
      store_we[store] = !ref_read_enable && access_issue && access_write && access_address[8] == 1'(store);
      store_ce[store] = (ref_read_enable && ref_read_address[8] == 1'(store))
                     || (!ref_read_enable && access_issue && access_address[8] == 1'(store));
    end
    store_addr = ref_read_enable ? ref_read_address[7:0] : access_address[7:0];
  end

  for (genvar store = 0; store < 2; store++) begin : g_store
    rrm_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (store_ce[store]),
      .we    (store_we[store]),
      .addr  (store_addr),
      .wdata (access_data),
      .rdata (store_rdata[store])
    );
  end

  // Hold each store's read word from the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_read_pending <= 2'b00;
    end else begin
      for (int store = 0; store < 2; store++) begin
        store_read_pending[store] <= store_ce[store] && !store_we[store];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int store = 0; store < 2; store++) begin
      if (store_read_pending[store]) begin
        store_read_data[store] <= store_rdata[store];
      end
    end
  end

  // Return correlator reads two cycles after the request
  always_ff @(posedge clk) begin
    read_store_pending <= ref_read_address[8];
    read_store <= read_store_pending;
  end

  assign ref_read_data = store_read_data[read_store];

  // Serve register accesses, one per request. An access waits while the
  // correlator reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_issue <= 1'b0;
      access_pending <= 1'b0;
      access_ready <= 1'b0;
      ref_ack <= 1'b0;
    end else begin
      access_pending <= access_issue && !ref_read_enable;
      access_ready <= access_pending;
      ref_ack <= access_ready;
      if (access_issue && !ref_read_enable) begin
        access_issue <= 1'b0;
      end
      case (access_state)
        ACCESS_IDLE: begin
          if (ref_req) begin
            access_issue <= 1'b1;
            access_state <= ACCESS_BUSY;
          end
        end
        ACCESS_BUSY: begin
          if (access_ready) begin
            access_state <= ACCESS_RELEASE;
          end
        end
        default: begin
          if (!ref_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) begin
      access_write <= ref_we;
      access_address <= ref_addr;
      access_data <= ref_wdata;
    end
    if (access_ready) begin
      ref_rdata <= access_write ? 64'd0 : store_read_data[access_address[8]];
    end
  end

endmodule
