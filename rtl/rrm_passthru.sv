// Demodulator pass-through

module rrm_passthru #(
  parameter int WIDTH = 256
) (
  input  logic             clk_bb,
  input  logic             rst_bb_n_sync,
  input  logic [WIDTH-1:0] pt_in_data,
  input  logic             pt_in_valid,
  output logic [WIDTH-1:0] pt_out_data,
  output logic             pt_out_valid
);

  logic [WIDTH-1:0] stage1_data_q;
  logic             stage1_valid_q;
  logic [WIDTH-1:0] stage2_data_q;
  logic             stage2_valid_q;

  // West column
  always_ff @(posedge clk_bb) begin
    stage1_data_q <= pt_in_data;
  end

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= pt_in_valid;
    end
  end

  // East column
  always_ff @(posedge clk_bb) begin
    stage2_data_q <= stage1_data_q;
  end

  always_ff @(posedge clk_bb) begin
    if (!rst_bb_n_sync) begin
      stage2_valid_q <= 1'b0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
    end
  end

  assign pt_out_data = stage2_data_q;
  assign pt_out_valid = stage2_valid_q;

endmodule
