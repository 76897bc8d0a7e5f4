// Dispatch of one fill every four cycles to the lanes' broadcast registers.
module dispatch #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        rst,

  input  logic        head_valid,
  input  logic [7:0]  head_key,
  input  logic [23:0] head_qty,
  output logic        pop,

  input  logic        hold,
  input  logic [6:0]  limit,

  output logic        bcast_load,
  output logic [7:0]  bcast_key,
  output logic [23:0] bcast_qty,
  output logic [6:0]  bcast_limit,
  output logic        idle
);

  logic [2:0] recent;  // dispatches at the last three edges

  assign pop = head_valid && !hold && recent == '0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      recent <= '0;
    end else begin
      recent <= {recent[1:0], pop};
    end
  end

  // A key beyond the last lane is taken and dropped
  assign bcast_load  = pop && 9'(head_key) < 9'(64 * LANES);
  assign bcast_key   = head_key;
  assign bcast_qty   = head_qty;
  assign bcast_limit = limit;
  assign idle        = !pop;

endmodule
