// Energy combiner and table

module rrm_energy (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  cfg_shift,

  input  logic        result_valid,
  input  logic [24:0] result_i,
  input  logic [24:0] result_q,
  input  logic [9:0]  result_address,
  input  logic        result_odd,
  input  logic        result_first,
  input  logic        result_last,
  output logic        phase_write_last,

  // en_rd_data and en_rd_valid follow en_rd_req by two cycles
  input  logic        en_rd_req,
  input  logic [9:0]  en_rd_addr,
  output logic        en_rd_valid,
  output logic [63:0] en_rd_data,

  input  logic        energy_req,
  input  logic [9:0]  energy_addr,
  output logic        energy_ack,
  output logic [63:0] energy_rdata
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUSY,
    ACCESS_RELEASE
  } access_state_t;

  // Scale
  logic signed [24:0] shifted_i;
  logic signed [24:0] shifted_q;
  logic               scale_valid;
  logic [15:0]        scale_i;
  logic [15:0]        scale_q;
  logic [9:0]         scale_address;
  logic               scale_odd;
  logic               scale_first;
  logic               scale_last;

  // Square
  logic signed [7:0]  high_i;
  logic signed [7:0]  high_q;
  logic signed [8:0]  low_i;
  logic signed [8:0]  low_q;
  logic               square_valid;
  logic [14:0]        square_high_i;
  logic [14:0]        square_high_q;
  logic signed [16:0] square_cross_i;
  logic signed [16:0] square_cross_q;
  logic [15:0]        square_low_i;
  logic [15:0]        square_low_q;
  logic [9:0]         square_address;
  logic               square_odd;
  logic               square_first;
  logic               square_last;

  // Energy of one lag
  logic               power_valid;
  logic [30:0]        power_i;
  logic [30:0]        power_q;
  logic [9:0]         power_address;
  logic               power_odd;
  logic               power_first;
  logic               power_last;
  logic               energy_valid;
  logic [31:0]        energy_value;
  logic [9:0]         energy_address;
  logic               energy_odd;
  logic               energy_first;
  logic               energy_last;
  logic [31:0]        even_energy;

  // Read-modify-write of one word
  logic               pair_valid;
  logic [63:0]        pair_energy;
  logic [9:0]         pair_address;
  logic               pair_first;
  logic               pair_last;
  logic               pair_read;
  logic [63:0]        pair_old;
  logic               merge_valid;
  logic [63:0]        merge_old;
  logic [63:0]        merge_energy;
  logic [9:0]         merge_address;
  logic               merge_last;
  logic               sum_valid;
  logic [32:0]        sum_low;
  logic [32:0]        sum_high;
  logic [9:0]         sum_address;
  logic               sum_last;
  logic               write_valid;
  logic [63:0]        write_data;
  logic [9:0]         write_address;

  // Table banks
  logic [3:0]         bank_ce;
  logic [3:0]         bank_we;
  logic [7:0]         bank_addr [4];
  logic [63:0]        bank_rdata [4];
  logic [3:0]         bank_read_pending;
  logic [3:0][63:0]   bank_read_data;

  // Search and register reads
  logic               search_pending;
  logic [1:0]         search_bank_pending;
  logic [1:0]         search_bank;
  access_state_t      access_state;
  logic               access_issue;
  logic [9:0]         access_address;
  logic               access_pending;
  logic               access_ready;

  // Shift and saturate to 16 bits
  always_comb begin
    shifted_i = $signed(result_i) >>> cfg_shift;
    shifted_q = $signed(result_q) >>> cfg_shift;
  end

  always_ff @(posedge clk) begin
    if (shifted_i[24:15] == {10{shifted_i[24]}}) begin
      scale_i <= shifted_i[15:0];
    end else begin
      scale_i <= {shifted_i[24], {15{!shifted_i[24]}}};
    end
    if (shifted_q[24:15] == {10{shifted_q[24]}}) begin
      scale_q <= shifted_q[15:0];
    end else begin
      scale_q <= {shifted_q[24], {15{!shifted_q[24]}}};
    end
    scale_address <= result_address;
    scale_odd <= result_odd;
    scale_first <= result_first;
    scale_last <= result_last;
  end

  // Square each half-word product separately: v = 256 h + l
  always_comb begin
    high_i = scale_i[15:8];
    high_q = scale_q[15:8];
    low_i = {1'b0, scale_i[7:0]};
    low_q = {1'b0, scale_q[7:0]};
  end

  always_ff @(posedge clk) begin
    square_high_i <= 15'(high_i * high_i);
    square_high_q <= 15'(high_q * high_q);
    square_cross_i <= 17'(high_i * low_i);
    square_cross_q <= 17'(high_q * low_q);
    square_low_i <= 16'(low_i * low_i);
    square_low_q <= 16'(low_q * low_q);
    square_address <= scale_address;
    square_odd <= scale_odd;
    square_first <= scale_first;
    square_last <= scale_last;
  end

  // Add the cross term to the two squares, which do not overlap. The cross
  // term can be negative, but each square lies in 0 .. 2^30, so 31-bit
  // wrapping arithmetic is exact.
  always_ff @(posedge clk) begin
    power_i <= {square_high_i, square_low_i} + (31'(square_cross_i) << 9);
    power_q <= {square_high_q, square_low_q} + (31'(square_cross_q) << 9);
    power_address <= square_address;
    power_odd <= square_odd;
    power_first <= square_first;
    power_last <= square_last;
  end

  always_ff @(posedge clk) begin
    energy_value <= 32'(power_i) + 32'(power_q);
    energy_address <= power_address;
    energy_odd <= power_odd;
    energy_first <= power_first;
    energy_last <= power_last;
  end

  // Pair the even lag with the odd one
  always_ff @(posedge clk) begin
    if (energy_valid && !energy_odd) begin
      even_energy <= energy_value;
    end
    pair_energy <= {energy_value, even_energy};
    pair_address <= energy_address;
    pair_first <= energy_first;
    pair_last <= energy_last;
  end

  // Valid bits of the combiner pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      energy_valid <= 1'b0;
      pair_valid <= 1'b0;
      merge_valid <= 1'b0;
      sum_valid <= 1'b0;
      write_valid <= 1'b0;
      phase_write_last <= 1'b0;
    end else begin
      scale_valid <= result_valid;
      square_valid <= scale_valid;
      power_valid <= square_valid;
      energy_valid <= power_valid;
      pair_valid <= energy_valid && energy_odd;
      merge_valid <= pair_valid;
      sum_valid <= merge_valid;
      write_valid <= sum_valid;
      phase_write_last <= sum_valid && sum_last;
    end
  end

  // Read the stored word two stages ahead of the pair, so that it arrives
  // with it. Reads and writes of a pass stay five cycles apart, an odd
  // number, because words follow each other every second cycle.
  assign pair_read = power_valid && power_odd && !power_first;

  // Take the stored energies, or zero on the first update
  always_comb begin
    pair_old = 64'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (!pair_first && pair_address[9:8] == 2'(bank)) begin
        pair_old = pair_old | bank_read_data[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_old <= pair_old;
    merge_energy <= pair_energy;
    merge_address <= pair_address;
    merge_last <= pair_last;
  end

  // Add, then saturate
  always_ff @(posedge clk) begin
    sum_low <= {1'b0, merge_old[31:0]} + {1'b0, merge_energy[31:0]};
    sum_high <= {1'b0, merge_old[63:32]} + {1'b0, merge_energy[63:32]};
    sum_address <= merge_address;
    sum_last <= merge_last;
  end

  always_ff @(posedge clk) begin
    write_data[31:0] <= sum_low[32] ? 32'hFFFF_FFFF : sum_low[31:0];
    write_data[63:32] <= sum_high[32] ? 32'hFFFF_FFFF : sum_high[31:0];
    write_address <= sum_address;
  end

  // Drive the four banks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_we[bank] = write_valid && write_address[9:8] == 2'(bank);
      bank_ce[bank] = bank_we[bank]
                   || (pair_read && power_address[9:8] == 2'(bank))
                   || (en_rd_req && en_rd_addr[9:8] == 2'(bank))
                   || (access_issue && access_address[9:8] == 2'(bank));
      if (bank_we[bank]) begin
        bank_addr[bank] = write_address[7:0];
      end else if (pair_read) begin
        bank_addr[bank] = power_address[7:0];
      end else if (en_rd_req) begin
        bank_addr[bank] = en_rd_addr[7:0];
      end else begin
        bank_addr[bank] = access_address[7:0];
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    rrm_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // Hold each bank's read word from the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_pending <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_read_pending[bank] <= bank_ce[bank] && !bank_we[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read_pending[bank]) begin
        bank_read_data[bank] <= bank_rdata[bank];
      end
    end
  end

  // Return search reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_pending <= 1'b0;
      en_rd_valid <= 1'b0;
    end else begin
      search_pending <= en_rd_req;
      en_rd_valid <= search_pending;
    end
  end

  always_ff @(posedge clk) begin
    search_bank_pending <= en_rd_addr[9:8];
    search_bank <= search_bank_pending;
  end

  assign en_rd_data = bank_read_data[search_bank];

  // Serve register reads, one per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_issue <= 1'b0;
      access_pending <= 1'b0;
      access_ready <= 1'b0;
      energy_ack <= 1'b0;
    end else begin
      access_issue <= 1'b0;
      access_pending <= access_issue;
      access_ready <= access_pending;
      energy_ack <= access_ready;
      case (access_state)
        ACCESS_IDLE: begin
          if (energy_req) begin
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
          if (!energy_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE) begin
      access_address <= energy_addr;
    end
    if (access_ready) begin
      energy_rdata <= bank_read_data[access_address[9:8]];
    end
  end

endmodule
