// Two register stages for the market-data bus.
module md_pipe (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         md_in_valid,
  input  logic [287:0] md_in_data,

  output logic         md_out_valid,
  output logic [287:0] md_out_data
);

  logic         stage1_valid;
  logic [287:0] stage1_data;
  logic         stage1_load;
  logic         stage2_load;
  logic         stage1_clk;
  logic         stage2_clk;

  // VALID BITS
  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      md_out_valid <= 1'b0;
    end else begin
      stage1_valid <= md_in_valid;
      md_out_valid <= stage1_valid;
    end
  end

  // STAGE 1, WEST
  // Neither stage loads in reset, so that the output data holds while its
  // valid is low.
  assign stage1_load = md_in_valid & ~rst;
  assign stage2_load = stage1_valid & ~rst;

  clock_gate u_gate_stage1 (
    .clk         (core_clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= md_in_data;
  end

  // STAGE 2, EAST
  // Stage 2 loads on stage 1's valid, not the input's, so that every word of a
  // burst is passed.
  clock_gate u_gate_stage2 (
    .clk         (core_clk),
    .enable      (stage2_load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    md_out_data <= stage1_data;
  end

endmodule
