// Ring node that forwards frames, takes this node's commands and sends their responses.
module ring_node #(
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        rst,
  input  logic        core_in_reset,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        cmd_push,
  output logic [46:0] cmd_data,
  input  logic        cmd_full,
  output logic        rsp_pop,
  input  logic [33:0] rsp_data,
  input  logic        rsp_empty
);

  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  // INPUT REGISTER
  logic        aligned_q;    // an idle slot has been seen since reset
  logic        in_valid_q;
  logic        in_header_q;
  logic        in_owned_q;   // data word of a command taken by this node
  logic [31:0] in_data_q;
  logic        in_clk;

  clock_gate u_in_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= ring_in_data;
  end

  // Words that arrive before the first idle slot cannot be placed in a frame,
  // so they are dropped on entry.
  logic take;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
      in_valid_q <= 1'b0;
      in_header_q <= 1'b0;
      in_owned_q <= 1'b0;
    end else begin
      aligned_q <= aligned_q | ~ring_in_valid;
      in_valid_q <= ring_in_valid & aligned_q;
      in_header_q <= ring_in_valid & aligned_q & ~(in_valid_q & in_header_q);
      in_owned_q <= take;
    end
  end

  // SLOT DECODE
  // The word at the port is the next slot. A header counts as a frame only
  // when a data word follows it, and a header followed by an idle slot is
  // dropped.
  logic frame_start;
  logic for_node;
  logic reject;
  logic accept;
  logic [1:0] reject_status;
  logic forward;
  logic slot_free;
  logic next_free;

  logic [2:0] queue_count_q;

  assign frame_start = in_valid_q & in_header_q & ring_in_valid;
  assign for_node = ~in_data_q[31] & (in_data_q[29:24] == RING_NODE);
  assign take = frame_start & for_node;
  assign reject = take & (core_in_reset | cmd_full | queue_count_q[2]);
  assign accept = take & ~reject;
  assign forward = (frame_start & ~for_node) | (in_valid_q & ~in_header_q & ~in_owned_q);

  // core_in_reset also covers the crossing's clearing after either reset,
  // when the command FIFO is held full.
  assign reject_status = core_in_reset ? STATUS_RESET : STATUS_BUSY;

  // A slot is free when it is idle or belongs to a command taken here.
  assign slot_free = aligned_q & (~in_valid_q | take | in_owned_q);
  assign next_free = ~ring_in_valid | take;

  // OUTSTANDING HEADERS
  logic [1:0]  queue_head_q;
  logic [1:0]  queue_tail_q;
  logic [3:0]  reset_mark_q;
  logic [3:0][22:0] queue_header;
  logic [22:0] head_header;
  logic        head_reset;
  logic        head_ready;
  logic        send_data_q;  // the next slot carries a response data word
  logic        data_from_fifo_q;
  logic        send_start;
  logic        send_reject;
  logic        send_head;

  assign head_header = queue_header[queue_head_q];
  assign head_reset = reset_mark_q[queue_head_q] | core_in_reset;
  assign head_ready = (queue_count_q != 3'd0) & (head_reset | ~rsp_empty);

  // A rejected command is answered at once in its own two slots, ahead of
  // any waiting response.
  assign send_start = ~send_data_q & slot_free & next_free & (reject | head_ready);
  assign send_reject = send_start & reject;
  assign send_head = send_start & ~reject;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      queue_head_q <= 2'd0;
      queue_tail_q <= 2'd0;
      queue_count_q <= 3'd0;
    end else begin
      queue_head_q <= queue_head_q + {1'b0, send_head};
      queue_tail_q <= queue_tail_q + {1'b0, accept};
      queue_count_q <= queue_count_q + {2'b00, accept} - {2'b00, send_head};
    end
  end

  // Every queued header is marked for a RESET answer while the core is in
  // reset. No header is queued then, so the marks clear only on entry.
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic        entry_load;
    logic        entry_clk;
    logic [22:0] entry_q;

    assign entry_load = accept && queue_tail_q == i;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {in_data_q[30], in_data_q[23:16], in_data_q[13:0]};
    end

    always_ff @(posedge ring_clk) begin
      if (rst || entry_load) begin
        reset_mark_q[i] <= 1'b0;
      end else begin
        reset_mark_q[i] <= reset_mark_q[i] | core_in_reset;
      end
    end

    assign queue_header[i] = entry_q;
  end

  // COMMAND FIFO
  assign cmd_push = accept;
  assign cmd_data = {in_data_q[30], in_data_q[13:0], ring_in_data};

  // OUTPUT REGISTER
  logic        out_valid_d;
  logic [31:0] out_data_d;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_clk;

  always_comb begin
    out_valid_d = 1'b1;
    out_data_d = in_data_q;
    if (send_data_q) begin
      out_data_d = data_from_fifo_q ? rsp_data[31:0] : 32'd0;
    end else if (send_reject) begin
      out_data_d = {1'b1, in_data_q[30], RING_NODE, in_data_q[23:16], reject_status, in_data_q[13:0]};
    end else if (send_head) begin
      out_data_d = {1'b1, head_header[22], RING_NODE, head_header[21:14], head_reset ? STATUS_RESET : rsp_data[33:32], head_header[13:0]};
    end else begin
      out_valid_d = forward;
    end
  end

  assign rsp_pop = send_data_q & data_from_fifo_q;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      send_data_q <= 1'b0;
      data_from_fifo_q <= 1'b0;
    end else begin
      out_valid_q <= out_valid_d;
      send_data_q <= send_start;
      data_from_fifo_q <= send_head & ~head_reset;
    end
  end

  clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (out_valid_d),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= out_data_d;
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
