`timescale 1ns/1ps

module scan_flush_tb;

  parameter int LANES = 4;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 10ns;  // scan shift at 100 MHz
  localparam int MAX_LENGTH = 4096;
  localparam int REPORT_LIMIT = 5;

  // PORTS
  // Functional inputs are held, with both resets inactive as in shift mode, while the chains shift.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic fill_valid = 1'b0;
  logic [7:0] fill_key = '0;
  logic [23:0] fill_qty = '0;
  wire fill_ready;
  logic md_in_valid = 1'b0;
  logic [287:0] md_in_data = '0;
  wire md_out_valid;
  wire [287:0] md_out_data;
  wire [LANES-1:0] rq_valid;
  wire [32*LANES-1:0] rq_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  skew_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .fill_valid(fill_valid),
    .fill_key(fill_key),
    .fill_qty(fill_qty),
    .fill_ready(fill_ready),
    .md_in_valid(md_in_valid),
    .md_in_data(md_in_data),
    .md_out_valid(md_out_valid),
    .md_out_data(md_out_data),
    .rq_valid(rq_valid),
    .rq_data(rq_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain%0d_inversions=%%d", chain), inversions[chain])) begin
        $fatal(1, "chain %0d has no length or inversion count", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has %0d flops", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // SHIFT
  // Chains 0 to 6 shift on core_clk and chain 7 on ring_clk. Both clocks run
  // at the shift rate, in phase. Each chain gets its own random bits, so that
  // a chain fed from another chain's input fails too.
  bit sent [CHAINS][2 * MAX_LENGTH + 16];
  int edges;
  int compared [CHAINS];
  int unknown_early [CHAINS];
  int wrong [CHAINS];
  int failures = 0;

  initial begin
    #1ps;
    edges = 2 * longest + 16;
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_count] = 1'($urandom);
        scan_in[chain] = sent[chain][edge_count];
      end
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(SHIFT_PERIOD / 2);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      check_outputs(edge_count);
    end
    report;
    $finish;
  end

  // CHECK
  // After edge n, scan_out[i] shows the bit sent before edge n - length + 1,
  // inverted once for each inversion on the chain. Until that bit arrives it
  // shows the chain's last flop from power-up, which is unknown in four
  // states, so a chain shorter than its count fails too.
  task automatic check_outputs(int edge_count);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_count < length[chain]) begin
        if (!$isunknown(scan_out[chain])) begin
          unknown_early[chain]++;
          note(chain, edge_count, 1'bx);
        end
      end else begin
        expected = sent[chain][edge_count - length[chain] + 1] ^ inversions[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          note(chain, edge_count, expected);
        end
      end
    end
  endtask

  task automatic note(int chain, int edge_count, logic expected);
    failures++;
    if (wrong[chain] + unknown_early[chain] <= REPORT_LIMIT) begin
      $display("chain %0d after edge %0d: scan_out is %b, expected %b", chain, edge_count, scan_out[chain],
               expected);
    end
  endtask

  task automatic report;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %4d flops, %4d inversions, %4d bits out, %0d wrong, %0d known too early", chain,
               length[chain], inversions[chain], compared[chain], wrong[chain], unknown_early[chain]);
      if (compared[chain] < length[chain]) begin
        $error("chain %0d: only %0d bits were compared", chain, compared[chain]);
      end
    end
    if (failures != 0) begin
      $error("%0d scan output bits differ from the bits shifted in", failures);
    end else begin
      $display("SCAN-FLUSH PASS: %0d chains, %0d shift edges", CHAINS, edges);
    end
  endtask

endmodule
