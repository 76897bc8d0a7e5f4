`timescale 1ns/1ps

module reset_x_tb;

  parameter int LANES = 4;

  localparam realtime CORE_PERIOD = 1.06667ns;
  localparam realtime RING_PERIOD = 8ns;
  localparam realtime RESET_LENGTH = 4 * RING_PERIOD;  // the specification's minimum
  localparam int CHECK_RING_CYCLES = 64;
  localparam int REPORT_LIMIT = 10;

  // PORTS
  // Data inputs stay unknown while their valid is low, as the gateway and the
  // ring may leave them.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic fill_valid = 1'b0;
  logic [7:0] fill_key = 'x;
  logic [23:0] fill_qty = 'x;
  wire fill_ready;
  logic md_in_valid = 1'b0;
  logic [287:0] md_in_data = 'x;
  wire md_out_valid;
  wire [287:0] md_out_data;
  wire [LANES-1:0] rq_valid;
  wire [32*LANES-1:0] rq_data;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = 'x;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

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

  // CLOCKS
  // Each clock starts at a random phase, so that the reset's edges fall
  // anywhere in both clocks' cycles from one seed to the next.
  realtime core_phase;
  realtime ring_phase;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    core_phase = CORE_PERIOD * ($urandom_range(999, 1) / 1000.0);
    ring_phase = RING_PERIOD * ($urandom_range(999, 1) / 1000.0);
    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(CORE_PERIOD / 2);
          core_clk = 1'b0;
          #(CORE_PERIOD / 2);
        end
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2);
        end
      end
    join_none
  end

  // CONTROL OUTPUTS
  // Valids and ready are control outputs. Record, market-data and ring data
  // may hold unknown values until their first transfer, and scan_out shows the
  // last register of its chain, which is data in functional operation.
  logic checking = 1'b0;
  int checks = 0;
  int failures = 0;

  task automatic check_known(string name, logic [63:0] value, int width);
    checks++;
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        failures++;
        if (failures <= REPORT_LIMIT) begin
          $display("%t: %s[%0d] is %b after reset", $realtime, name, i, value[i]);
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_known("fill_ready", 64'(fill_ready), 1);
      check_known("rq_valid", 64'(rq_valid), LANES);
      check_known("md_out_valid", 64'(md_out_valid), 1);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_known("ring_out_valid", 64'(ring_out_valid), 1);
    end
  end

  // RESET
  // Both resets are asserted from power-up and released together after exactly
  // their minimum length.
  initial begin
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("%t: resets released, core clock phase %.3f ns, ring clock phase %.3f ns", $realtime,
             core_phase, ring_phase);
    repeat (CHECK_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    #1ps;
    if (checks == 0) begin
      $error("no output was checked");
    end else if (failures != 0) begin
      $error("%0d unknown control output bits in %0d checks after reset", failures, checks);
    end else begin
      $display("RESET-X PASS: %0d checks of control outputs over %0d ring cycles after reset", checks,
               CHECK_RING_CYCLES);
    end
    $finish;
  end

endmodule
