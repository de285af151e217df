// Correlator lane

module rrm_corr_lane (
  input  logic               clk,

  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic signed [3:0]  tap_i,
  input  logic signed [3:0]  tap_q,

  input  logic               accumulate_first,
  input  logic               result_load,

  input  logic [24:0]        chain_in_i,
  input  logic [24:0]        chain_in_q,
  output logic [24:0]        chain_out_i,
  output logic [24:0]        chain_out_q
);

  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;
  logic [24:0]        base_i;
  logic [24:0]        base_q;
  logic [24:0]        addend_ii;
  logic [24:0]        addend_qq;
  logic [24:0]        addend_qi;
  logic [24:0]        addend_iq;
  logic [24:0]        partial_sum_i;
  logic [24:0]        partial_sum_q;
  logic [23:0]        partial_carry_i;
  logic [23:0]        partial_carry_q;
  logic               low_carry_i;
  logic               low_carry_q;
  logic               middle_carry_i;
  logic               middle_carry_q;
  logic [9:0]         low_total_i;
  logic [9:0]         low_total_q;
  logic [8:0]         middle_total_i;
  logic [8:0]         middle_total_q;
  logic [8:0]         accumulator_low_i;
  logic [8:0]         accumulator_low_q;
  logic [7:0]         accumulator_middle_i;
  logic [7:0]         accumulator_middle_q;
  logic [7:0]         accumulator_high_i;
  logic [7:0]         accumulator_high_q;
  logic               pending_low_i;
  logic               pending_low_q;
  logic               pending_middle_i;
  logic               pending_middle_q;
  logic [8:0]         settled_middle_i;
  logic [8:0]         settled_middle_q;
  logic [7:0]         settled_high_i;
  logic [7:0]         settled_high_q;

  // Multiply by the conjugate tap
  always_ff @(posedge clk) begin
    product_ii <= 16'(sample_i) * 16'(tap_i);
    product_qq <= 16'(sample_q) * 16'(tap_q);
    product_qi <= 16'(sample_q) * 16'(tap_i);
    product_iq <= 16'(sample_i) * 16'(tap_q);
  end

  // Select the operands, restarting from zero on the first tap
  always_comb begin
    base_i = accumulate_first ? 25'd0 : {accumulator_high_i, accumulator_middle_i, accumulator_low_i};
    base_q = accumulate_first ? 25'd0 : {accumulator_high_q, accumulator_middle_q, accumulator_low_q};
    addend_ii = 25'(product_ii);
    addend_qq = 25'(product_qq);
    addend_qi = 25'(product_qi);
    addend_iq = ~25'(product_iq);
  end

  // Compress three operands to two. The subtraction's +1 goes into the free
  // carry bit 0.
  always_comb begin
    partial_sum_i = base_i ^ addend_ii ^ addend_qq;
    partial_sum_q = base_q ^ addend_qi ^ addend_iq;
    partial_carry_i = (base_i[23:0] & addend_ii[23:0]) | (base_i[23:0] & addend_qq[23:0]) | (addend_ii[23:0] & addend_qq[23:0]);
    partial_carry_q = (base_q[23:0] & addend_qi[23:0]) | (base_q[23:0] & addend_iq[23:0]) | (addend_qi[23:0] & addend_iq[23:0]);
  end

  // Accumulate one lag in three segments of 9, 8 and 8 bits. The carry out of
  // a segment enters the next one a cycle later, which keeps every carry chain
  // short. The accumulator runs freely between passes, because the result
  // register takes it one cycle after the last tap.
  always_comb begin
    low_carry_i = pending_low_i && !accumulate_first;
    low_carry_q = pending_low_q && !accumulate_first;
    middle_carry_i = pending_middle_i && !accumulate_first;
    middle_carry_q = pending_middle_q && !accumulate_first;
    low_total_i = {1'b0, partial_sum_i[8:0]} + {1'b0, partial_carry_i[7:0], 1'b0};
    low_total_q = {1'b0, partial_sum_q[8:0]} + {1'b0, partial_carry_q[7:0], 1'b1};
    middle_total_i = {1'b0, partial_sum_i[16:9]} + {1'b0, partial_carry_i[15:8]} + 9'(low_carry_i);
    middle_total_q = {1'b0, partial_sum_q[16:9]} + {1'b0, partial_carry_q[15:8]} + 9'(low_carry_q);
  end

  always_ff @(posedge clk) begin
    accumulator_low_i <= low_total_i[8:0];
    accumulator_low_q <= low_total_q[8:0];
    pending_low_i <= low_total_i[9];
    pending_low_q <= low_total_q[9];
    accumulator_middle_i <= middle_total_i[7:0];
    accumulator_middle_q <= middle_total_q[7:0];
    pending_middle_i <= middle_total_i[8];
    pending_middle_q <= middle_total_q[8];
    accumulator_high_i <= partial_sum_i[24:17] + partial_carry_i[23:16] + 8'(middle_carry_i);
    accumulator_high_q <= partial_sum_q[24:17] + partial_carry_q[23:16] + 8'(middle_carry_q);
  end

  // Settle the pending carries into the finished lag
  always_comb begin
    settled_middle_i = {1'b0, accumulator_middle_i} + 9'(pending_low_i);
    settled_middle_q = {1'b0, accumulator_middle_q} + 9'(pending_low_q);
    settled_high_i = accumulator_high_i + 8'(pending_middle_i) + 8'(settled_middle_i[8]);
    settled_high_q = accumulator_high_q + 8'(pending_middle_q) + 8'(settled_middle_q[8]);
  end

  // Hold the finished lag and shift it toward the combiner
  always_ff @(posedge clk) begin
    if (result_load) begin
      chain_out_i <= {settled_high_i, settled_middle_i[7:0], accumulator_low_i};
      chain_out_q <= {settled_high_q, settled_middle_q[7:0], accumulator_low_q};
    end else begin
      chain_out_i <= chain_in_i;
      chain_out_q <= chain_in_q;
    end
  end

endmodule
