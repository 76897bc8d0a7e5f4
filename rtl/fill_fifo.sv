// Sixteen-entry fill FIFO in flops with a registered ready.
module fill_fifo (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fill_valid,
  input  logic [7:0]  fill_key,
  input  logic [23:0] fill_qty,
  output logic        fill_ready,

  output logic        head_valid,
  output logic [7:0]  head_key,
  output logic [23:0] head_qty,
  input  logic        pop
);

  logic [31:0] entry [16];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        push;

  // POINTERS AND COUNT
  // fill_ready falls at the first edge with rst high, and the pointers and the
  // count clear one edge later, from clear_q, so a fill taken at that first
  // edge is stored and is then lost with the other waiting fills. No fill is
  // taken at an edge that clears the pointers, since fill_ready is already low
  // there. Logic that reads the FIFO at such an edge sees it as cleared, also
  // when rst has already fallen after a reset of one cycle: the head is not
  // valid, so nothing is popped, and fill_ready follows the cleared count.
  logic clear_q;

  assign push       = fill_valid && fill_ready;
  assign count_next = clear_q ? 5'd0 : count + 5'(push) - 5'(pop);

  always_ff @(posedge core_clk) begin
    clear_q <= rst;
  end

  always_ff @(posedge core_clk) begin
    if (clear_q) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      write_ptr <= write_ptr + 4'(push);
      read_ptr  <= read_ptr + 4'(pop);
    end
    count <= count_next;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= count_next < 5'd16;
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_data;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push && write_ptr == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= {fill_key, fill_qty};
    end

    assign entry[i] = entry_data;
  end

  // HEAD
  assign head_valid = count != '0 && !clear_q;
  assign {head_key, head_qty} = entry[read_ptr];

endmodule
