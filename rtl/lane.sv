// One lane: hedge row fetch, inventory update with forwarding, and record formation.
module lane #(
  parameter int LANE = 0
) (
  input  logic         core_clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         bcast_load,
  input  logic [7:0]   bcast_key,
  input  logic [23:0]  bcast_qty,
  input  logic [6:0]   bcast_limit,

  input  logic         cfg_own,
  input  logic         cfg_row_ce,
  input  logic         cfg_row_we,
  input  logic         cfg_bank_re,
  input  logic         cfg_bank_we,
  input  logic [7:0]   cfg_addr,    // row key, or contract in bits 5:0
  input  logic [1:0]   cfg_select,  // slot of the row, or field of the contract
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,

  input  logic         sat_clear,
  output logic         saturated,

  output logic         busy,
  output logic         rec_valid,
  output logic [31:0]  rec_data
);

  localparam logic [1:0] LANE_KEY = 2'(LANE);

  // BROADCAST REGISTER
  logic        bc_valid;
  logic        bc_clk;
  logic [7:0]  bc_key;
  logic [23:0] bc_qty;
  logic [6:0]  bc_limit;

  always_ff @(posedge core_clk) begin
    bc_valid <= bcast_load && !rst;
  end

  clock_gate u_gate_bc (
    .clk         (core_clk),
    .enable      (bcast_load),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_key   <= bcast_key;
    bc_qty   <= bcast_qty;
    bc_limit <= bcast_limit;
  end

  // ROW STORE
  logic         row_ce;
  logic         row_we;
  logic [7:0]   row_addr;
  logic [127:0] row_wdata;
  logic [127:0] row_rdata;
  logic         row_read;  // row store data belongs to a fill

  assign row_ce   = cfg_own ? cfg_row_ce : bc_valid;
  assign row_we   = cfg_own && cfg_row_we;
  assign row_addr = cfg_own ? cfg_addr : bc_key;

  // A hedge entry write is merged into the row that the read before it left
  // on the macro's output. A write does not disturb that output, so the other
  // three slots go back unchanged.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      row_wdata[32*s +: 32] = (cfg_select == 2'(s)) ? cfg_wdata : row_rdata[32*s +: 32];
    end
  end

  sram_row_store u_row_store (
    .clk   (core_clk),
    .ce    (row_ce),
    .we    (row_we),
    .addr  (row_addr),
    .wdata (row_wdata),
    .rdata (row_rdata)
  );

  always_ff @(posedge core_clk) begin
    row_read <= bc_valid && !rst;
  end

  // ENTRY COMPACTION
  // Valid slots are packed to the front in slot order, so that a row's first
  // record never waits behind empty slots.
  logic [3:0]  slot_valid;
  logic [23:0] slot_entry [4];  // {target, ratio}
  logic [23:0] packed_entry [4];
  logic [3:0]  packed_valid;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_valid[s] = row_rdata[32*s + 31];
      slot_entry[s] = {row_rdata[32*s + 25 +: 6], row_rdata[32*s +: 18]};
    end
  end

  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int i = 0; i < 4; i++) begin
      packed_entry[i] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i <= s; i++) begin
        if (slot_valid[s] && rank == 3'(i)) begin
          packed_entry[i] = packed_entry[i] | slot_entry[s];
        end
      end
      rank = rank + 3'(slot_valid[s]);
    end
    for (int i = 0; i < 4; i++) begin
      packed_valid[i] = rank > 3'(i);
    end
  end

  // ROW REGISTER
  // The row register issues one entry an edge from its head. The broadcast
  // register still holds this fill's quantity and limit here, because the
  // next fill is broadcast four edges after this one at the earliest.
  logic [3:0]  row_valid;
  logic [23:0] row_entry [4];
  logic [23:0] row_qty;
  logic [6:0]  row_limit;
  logic        row_clk;
  logic        row_entry_clk;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      row_valid <= '0;
    end else if (row_read) begin
      row_valid <= packed_valid;
    end else begin
      row_valid <= {1'b0, row_valid[3:1]};
    end
  end

  clock_gate u_gate_row (
    .clk         (core_clk),
    .enable      (row_read),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_qty   <= bc_qty;
    row_limit <= bc_limit;
  end

  clock_gate u_gate_row_entry (
    .clk         (core_clk),
    .enable      (row_read || row_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (row_entry_clk)
  );

  always_ff @(posedge row_entry_clk) begin
    for (int i = 0; i < 3; i++) begin
      row_entry[i] <= row_read ? packed_entry[i] : row_entry[i+1];
    end
    row_entry[3] <= packed_entry[3];
  end

  // ENTRY ISSUE
  logic               issue_valid;
  logic [5:0]         issue_target;
  logic signed [17:0] issue_ratio;

  assign issue_valid  = row_valid[0];
  assign issue_target = row_entry[0][23:18];
  assign issue_ratio  = row_entry[0][17:0];

  // Stage registers, numbered by edges after issue
  logic               s1_valid;
  logic               s2_valid;
  logic               s3_valid;
  logic               s4_valid;
  logic               s5_valid;
  logic               s6_valid;
  logic               s7_valid;
  logic [5:0]         s1_target;
  logic [5:0]         s2_target;
  logic [5:0]         s3_target;
  logic [5:0]         s4_target;
  logic [5:0]         s5_target;
  logic [5:0]         s6_target;
  logic [6:0]         s1_limit;
  logic [6:0]         s2_limit;
  logic [6:0]         s3_limit;
  logic [6:0]         s4_limit;
  logic [6:0]         s5_limit;
  logic [6:0]         s6_limit;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  // INVENTORY BANK
  logic        bank_re;
  logic [5:0]  bank_raddr;
  logic [63:0] bank_rdata;
  logic        bank_we;
  logic [5:0]  bank_waddr;
  logic [63:0] bank_wdata;
  logic [63:0] bank_wmask;
  logic [63:0] field_mask;
  logic [63:0] acc_q;  // {gain, inventory} after the add

  // Field write mask
  always_comb begin
    case (cfg_select)
      2'd0: field_mask = 64'h0000_0000_ffff_ffff;
      2'd1: field_mask = 64'h0000_ffff_0000_0000;
      default: field_mask = 64'hffff_0000_0000_0000;
    endcase
  end

  assign bank_re    = cfg_own ? cfg_bank_re : issue_valid;
  assign bank_raddr = cfg_own ? cfg_addr[5:0] : issue_target;
  assign bank_we    = cfg_own ? cfg_bank_we : s3_valid;
  assign bank_waddr = cfg_own ? cfg_addr[5:0] : s3_target;
  assign bank_wdata = cfg_own ? {cfg_wdata[15:0], cfg_wdata[15:0], cfg_wdata} : acc_q;

  // The lane writes the inventory only, never the gain
  assign bank_wmask = cfg_own ? field_mask : {16'h0000, {48{1'b1}}};

  sram_inventory u_bank (
    .clk   (core_clk),
    .re    (bank_re),
    .raddr (bank_raddr),
    .rdata (bank_rdata),
    .we    (bank_we),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .wmask (bank_wmask)
  );

  // STAGE 1: PARTIAL PRODUCTS
  // Quantity is split into a signed high and an unsigned low half.
  logic               s1_clk;
  logic signed [29:0] s1_product_high;
  logic signed [29:0] s1_product_low;
  logic               s1_match_2;  // entry n-2 has the same target
  logic               s1_match_3;  // entry n-3 has the same target

  clock_gate u_gate_s1 (
    .clk         (core_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_target       <= issue_target;
    s1_limit        <= row_limit;
    s1_product_high <= $signed(row_qty[23:12]) * issue_ratio;
    s1_product_low  <= $signed({1'b0, row_qty[11:0]}) * issue_ratio;
    s1_match_2      <= s2_valid && issue_target == s2_target;
    s1_match_3      <= s3_valid && issue_target == s3_target;
  end

  // STAGE 2: PRODUCT AND READ DATA
  // The bank does not yet hold the updates of the three entries before this
  // one. Entry n-2 is taken from acc_q and entry n-3 from its delayed copy.
  // The read meets entry n-3's write and is wrong in every bit, so that
  // forward carries the gain too.
  logic               s2_clk;
  logic signed [41:0] s2_product;
  logic [63:0]        rd_q;
  logic               s2_match_1;  // entry n-1 has the same target
  logic [63:0]        acc_d1;

  clock_gate u_gate_s2 (
    .clk         (core_clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_target  <= s1_target;
    s2_limit   <= s1_limit;
    s2_product <= (42'(s1_product_high) <<< 12) + 42'(s1_product_low);
    s2_match_1 <= s2_valid && s1_target == s2_target;
    if (s1_match_2) begin
      rd_q <= acc_q;
    end else if (s1_match_3) begin
      rd_q <= acc_d1;
    end else begin
      rd_q <= bank_rdata;
    end
  end

  // STAGE 3: ACCUMULATE
  // This is the lane's only one-cycle loop: acc_q, the forward mux, the add
  // and the saturation. The gain needs no forward here, because rd_q always
  // holds the right one.
  logic               s3_clk;
  logic signed [47:0] accumulate_in;
  logic signed [48:0] accumulate_sum;
  logic [47:0]        accumulate_sat;

  assign accumulate_in  = s2_match_1 ? acc_q[47:0] : rd_q[47:0];
  assign accumulate_sum = 49'(accumulate_in) + 49'(s2_product);

  always_comb begin
    if (accumulate_sum[48] != accumulate_sum[47]) begin
      accumulate_sat = {accumulate_sum[48], {47{!accumulate_sum[48]}}};
    end else begin
      accumulate_sat = accumulate_sum[47:0];
    end
  end

  clock_gate u_gate_s3 (
    .clk         (core_clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  // The raw saturation tests load with acc_q. Nothing goes in front of them, because the test
  // ends the accumulate loop.
  logic sat_high_q;  // the add into acc_q saturated up
  logic sat_low_q;   // the add into acc_q saturated down

  always_ff @(posedge s3_clk) begin
    s3_target  <= s2_target;
    s3_limit   <= s2_limit;
    acc_q      <= {rd_q[63:48], accumulate_sat};
    sat_high_q <= accumulate_sum[48:47] == 2'b01;
    sat_low_q  <= accumulate_sum[48:47] == 2'b10;
  end

  // SATURATION STATUS
  // The flag follows the raw tests one edge later, while s3_valid marks them as fresh, and a
  // saturation in the cycle of a clear wins.
  logic sat_flag_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sat_flag_q <= 1'b0;
    end else begin
      sat_flag_q <= ((sat_high_q || sat_low_q) && s3_valid) || (sat_flag_q && !sat_clear);
    end
  end

  assign saturated = sat_flag_q;

  // STAGE 4: ROUND INVENTORY
  // Half to even: add one half, and on an exact tie clear the low bit.
  logic               s4_clk;
  logic signed [48:0] inventory_half;
  logic signed [32:0] inventory_whole;
  logic signed [23:0] inventory_round;
  logic signed [23:0] s4_inventory;

  assign inventory_half = 49'(signed'(acc_q[47:0])) + 49'sh8000;

  always_comb begin
    inventory_whole = inventory_half[48:16];
    if (inventory_half[15:0] == '0) begin
      inventory_whole[0] = 1'b0;
    end
    if (inventory_whole > 33'sh7fffff) begin
      inventory_round = 24'h7fffff;
    end else if (inventory_whole < -33'sh800000) begin
      inventory_round = 24'h800000;
    end else begin
      inventory_round = inventory_whole[23:0];
    end
  end

  clock_gate u_gate_s4 (
    .clk         (core_clk),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_target    <= s3_target;
    s4_limit     <= s3_limit;
    s4_inventory <= inventory_round;
    acc_d1       <= acc_q;
  end

  // STAGE 5: GAIN PARTIAL PRODUCTS
  // Rounded inventory is split into a signed high and an unsigned low half.
  logic               s5_clk;
  logic signed [15:0] gain;
  logic [15:0]        position;
  logic signed [27:0] s5_product_high;
  logic signed [27:0] s5_product_low;
  logic [15:0]        s5_position;

  assign gain = acc_d1[63:48];

  always_comb begin
    if (s4_inventory > 24'sh7fff) begin
      position = 16'h7fff;
    end else if (s4_inventory < -24'sh8000) begin
      position = 16'h8000;
    end else begin
      position = s4_inventory[15:0];
    end
  end

  clock_gate u_gate_s5 (
    .clk         (core_clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_target       <= s4_target;
    s5_limit        <= s4_limit;
    s5_position     <= position;
    s5_product_high <= $signed(s4_inventory[23:12]) * gain;
    s5_product_low  <= $signed({1'b0, s4_inventory[11:0]}) * gain;
  end

  // STAGE 6: GAIN PRODUCT AND TICK ROUNDING
  // The ticks are held to +-127 here, which the clamp to the limit absorbs.
  logic               s6_clk;
  logic signed [39:0] tick_half;
  logic signed [24:0] tick_whole;
  logic signed [7:0]  tick_bounded;
  logic signed [7:0]  s6_tick;
  logic [15:0]        s6_position;

  assign tick_half = (40'(s5_product_high) <<< 12) + 40'(s5_product_low) + 40'sh4000;

  always_comb begin
    tick_whole = tick_half[39:15];
    if (tick_half[14:0] == '0) begin
      tick_whole[0] = 1'b0;
    end
    if (tick_whole > 25'sd127) begin
      tick_bounded = 8'sd127;
    end else if (tick_whole < -25'sd127) begin
      tick_bounded = -8'sd127;
    end else begin
      tick_bounded = tick_whole[7:0];
    end
  end

  clock_gate u_gate_s6 (
    .clk         (core_clk),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_target   <= s5_target;
    s6_limit    <= s5_limit;
    s6_position <= s5_position;
    s6_tick     <= tick_bounded;
  end

  // STAGE 7: CLAMP AND RECORD
  logic              s7_clk;
  logic signed [7:0] limit_high;
  logic signed [7:0] skew;
  logic [31:0]       rec_q;

  assign limit_high = signed'({1'b0, s6_limit});

  always_comb begin
    if (s6_tick > limit_high) begin
      skew = limit_high;
    end else if (s6_tick < -limit_high) begin
      skew = -limit_high;
    end else begin
      skew = s6_tick;
    end
  end

  clock_gate u_gate_s7 (
    .clk         (core_clk),
    .enable      (s6_valid),
    .test_enable (scan_en),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    rec_q <= {LANE_KEY, s6_target, skew, s6_position};
  end

  assign rec_valid = s7_valid;
  assign rec_data  = rec_q;

  // CONFIGURATION READ WORD
  // The word is registered here, next to the macros, so that no path runs
  // from a macro's access through the wires to the configuration unit.
  logic        cfg_row_fetch;   // row store read for the configuration unit
  logic        cfg_bank_fetch;  // bank read for the configuration unit
  logic [31:0] slot_word;
  logic [31:0] field_word;
  logic        cfg_read_clk;
  logic [31:0] cfg_read_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cfg_row_fetch  <= 1'b0;
      cfg_bank_fetch <= 1'b0;
    end else begin
      cfg_row_fetch  <= cfg_own && cfg_row_ce && !cfg_row_we;
      cfg_bank_fetch <= cfg_own && cfg_bank_re;
    end
  end

  assign slot_word = row_rdata[32*cfg_select +: 32];

  always_comb begin
    case (cfg_select)
      2'd0: field_word = bank_rdata[31:0];
      2'd1: field_word = {{16{bank_rdata[47]}}, bank_rdata[47:32]};
      default: field_word = {{16{bank_rdata[63]}}, bank_rdata[63:48]};
    endcase
  end

  clock_gate u_gate_cfg_read (
    .clk         (core_clk),
    .enable      (cfg_row_fetch || cfg_bank_fetch),
    .test_enable (scan_en),
    .gated_clk   (cfg_read_clk)
  );

  always_ff @(posedge cfg_read_clk) begin
    cfg_read_q <= cfg_row_fetch ? slot_word : field_word;
  end

  assign cfg_rdata = cfg_read_q;

  // A fill keeps the lane busy until its last inventory write
  assign busy = bc_valid || row_read || (|row_valid) || s1_valid || s2_valid || s3_valid;

endmodule
