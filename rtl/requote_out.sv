// Requote output registers at the east edge.
module requote_out #(
  parameter int LANES = 4
) (
  input  logic                core_clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [LANES-1:0]    rec_valid,
  input  logic [32*LANES-1:0] rec_data,

  output logic [LANES-1:0]    rq_valid,
  output logic [32*LANES-1:0] rq_data
);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rq_valid <= '0;
    end else begin
      rq_valid <= rec_valid;
    end
  end

  // Each lane's data holds its last record. A record that meets the reset is
  // dropped with its valid, so the data must not load then either.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        data_load;
    logic        data_clk;
    logic [31:0] data_q;

    assign data_load = rec_valid[l] & ~rst;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (data_load),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= rec_data[32*l +: 32];
    end

    assign rq_data[32*l +: 32] = data_q;
  end

endmodule
