// Inventory skew engine: fills in, requote records out, market data through, configured over the ring.
module skew_engine #(
  parameter int       LANES     = 4,
  parameter bit [5:0] RING_NODE = 6'd1
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  fill_valid,
  input  logic [7:0]            fill_key,
  input  logic [23:0]           fill_qty,
  output logic                  fill_ready,

  input  logic                  md_in_valid,
  input  logic [287:0]          md_in_data,
  output logic                  md_out_valid,
  output logic [287:0]          md_out_data,

  output logic [LANES-1:0]      rq_valid,
  output logic [32*LANES-1:0]   rq_data,

  input  logic                  ring_in_valid,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [31:0]           ring_out_data,

  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // RESET SYNCHRONIZERS
  logic core_rst;       // core reset in the core domain, own or caught by the ring domain
  logic core_rst_sync;  // core reset through the core domain's own synchronizer
  logic core_missed;    // core reset that only the ring domain saw
  logic ring_rst;       // ring reset in the ring domain
  logic ring_rst_core;  // ring reset seen by the core domain
  logic core_rst_ring;  // core reset seen by the ring domain

  reset_sync u_core_rst (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_sync)
  );

  // A core reset given while core_clk is stopped reaches the core domain
  // only through the ring domain.
  assign core_rst = core_rst_sync | core_missed;

  reset_sync u_ring_rst (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  reset_sync u_ring_rst_core (
    .clk         (core_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst_core)
  );

  reset_sync u_core_rst_ring (
    .clk         (ring_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst_ring)
  );

  // FILL INTAKE AND DISPATCH
  logic        head_valid;
  logic [7:0]  head_key;
  logic [23:0] head_qty;
  logic        pop;
  logic        hold;
  logic [6:0]  limit;
  logic        bcast_load;
  logic [7:0]  bcast_key;
  logic [23:0] bcast_qty;
  logic [6:0]  bcast_limit;
  logic        dispatch_idle;

  fill_fifo u_fill_fifo (
    .core_clk   (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_key   (fill_key),
    .fill_qty   (fill_qty),
    .fill_ready (fill_ready),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_qty   (head_qty),
    .pop        (pop)
  );

  dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .head_valid  (head_valid),
    .head_key    (head_key),
    .head_qty    (head_qty),
    .pop         (pop),
    .hold        (hold),
    .limit       (limit),
    .bcast_load  (bcast_load),
    .bcast_key   (bcast_key),
    .bcast_qty   (bcast_qty),
    .bcast_limit (bcast_limit),
    .idle        (dispatch_idle)
  );

  // LANES
  logic                  cfg_own;
  logic [LANES-1:0]      cfg_row_ce;
  logic                  cfg_row_we;
  logic [LANES-1:0]      cfg_bank_re;
  logic [LANES-1:0]      cfg_bank_we;
  logic [7:0]            cfg_addr;
  logic [1:0]            cfg_select;
  logic [31:0]           cfg_wdata;
  logic [32*LANES-1:0]   cfg_rdata;
  logic [LANES-1:0]      lanes_busy;
  logic [LANES-1:0]      saturated;
  logic [LANES-1:0]      status_clear;
  logic [LANES-1:0]      rec_valid;
  logic [32*LANES-1:0]   rec_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane #(
      .LANE (l)
    ) u_lane (
      .core_clk       (core_clk),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .bcast_load     (bcast_load),
      .bcast_key      (bcast_key),
      .bcast_qty      (bcast_qty),
      .bcast_limit    (bcast_limit),
      .cfg_own        (cfg_own),
      .cfg_row_ce     (cfg_row_ce[l]),
      .cfg_row_we     (cfg_row_we),
      .cfg_bank_re    (cfg_bank_re[l]),
      .cfg_bank_we    (cfg_bank_we[l]),
      .cfg_addr       (cfg_addr),
      .cfg_select     (cfg_select),
      .cfg_wdata      (cfg_wdata),
      .cfg_rdata      (cfg_rdata[32*l +: 32]),
      .sat_clear      (status_clear[l]),
      .saturated      (saturated[l]),
      .busy           (lanes_busy[l]),
      .rec_valid      (rec_valid[l]),
      .rec_data       (rec_data[32*l +: 32])
    );
  end

  // OUTPUT REGISTERS
  requote_out #(
    .LANES (LANES)
  ) u_requote_out (
    .core_clk  (core_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rq_valid  (rq_valid),
    .rq_data   (rq_data)
  );

  md_pipe u_md_pipe (
    .core_clk     (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .md_in_valid  (md_in_valid),
    .md_in_data   (md_in_data),
    .md_out_valid (md_out_valid),
    .md_out_data  (md_out_data)
  );

  // CONFIGURATION PATH
  logic        ring_cmd_push;
  logic [46:0] ring_cmd_data;
  logic        ring_cmd_full;
  logic        ring_rsp_pop;
  logic [33:0] ring_rsp_data;
  logic        ring_rsp_empty;
  logic        core_cmd_pop;
  logic [46:0] core_cmd_data;
  logic        core_cmd_empty;
  logic        core_rsp_push;
  logic [33:0] core_rsp_data;
  logic        core_rsp_full;
  logic        core_clear;
  logic        ring_clear;
  logic        core_unavailable;  // core in reset, or the crossing still clearing

  assign core_unavailable = core_rst_ring | ring_clear;

  ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .rst            (ring_rst),
    .core_in_reset  (core_unavailable),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .cmd_push       (ring_cmd_push),
    .cmd_data       (ring_cmd_data),
    .cmd_full       (ring_cmd_full),
    .rsp_pop        (ring_rsp_pop),
    .rsp_data       (ring_rsp_data),
    .rsp_empty      (ring_rsp_empty)
  );

  config_cdc u_config_cdc (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .ring_rst_core (ring_rst_core),
    .core_missed   (core_missed),
    .cmd_pop       (core_cmd_pop),
    .cmd_rdata     (core_cmd_data),
    .cmd_empty     (core_cmd_empty),
    .rsp_push      (core_rsp_push),
    .rsp_wdata     (core_rsp_data),
    .rsp_full      (core_rsp_full),
    .core_clear    (core_clear),
    .ring_clk      (ring_clk),
    .ring_rst      (ring_rst),
    .core_rst_ring (core_rst_ring),
    .cmd_push      (ring_cmd_push),
    .cmd_wdata     (ring_cmd_data),
    .cmd_full      (ring_cmd_full),
    .rsp_pop       (ring_rsp_pop),
    .rsp_rdata     (ring_rsp_data),
    .rsp_empty     (ring_rsp_empty),
    .ring_clear    (ring_clear),
    .scan_en       (scan_en)
  );

  config_unit #(
    .LANES     (LANES),
    .RING_NODE (RING_NODE)
  ) u_config_unit (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .clear          (core_clear),
    .scan_en        (scan_en),
    .cmd_pop        (core_cmd_pop),
    .cmd_data       (core_cmd_data),
    .cmd_empty      (core_cmd_empty),
    .rsp_push       (core_rsp_push),
    .rsp_data       (core_rsp_data),
    .rsp_full       (core_rsp_full),
    .hold           (hold),
    .lanes_busy     (lanes_busy),
    .dispatch_idle  (dispatch_idle),
    .cfg_own        (cfg_own),
    .cfg_row_ce     (cfg_row_ce),
    .cfg_row_we     (cfg_row_we),
    .cfg_bank_re    (cfg_bank_re),
    .cfg_bank_we    (cfg_bank_we),
    .cfg_addr       (cfg_addr),
    .cfg_select     (cfg_select),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .limit          (limit),
    .saturated      (saturated),
    .status_clear   (status_clear)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
