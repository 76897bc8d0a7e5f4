// Crossing FIFOs that carry ring commands to the core and responses back to the ring.
module config_cdc (
  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_rst_core,
  output logic        core_missed,
  input  logic        cmd_pop,
  output logic [46:0] cmd_rdata,
  output logic        cmd_empty,
  input  logic        rsp_push,
  input  logic [33:0] rsp_wdata,
  output logic        rsp_full,
  output logic        core_clear,
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_ring,
  input  logic        cmd_push,
  input  logic [46:0] cmd_wdata,
  output logic        cmd_full,
  input  logic        rsp_pop,
  output logic [33:0] rsp_rdata,
  output logic        rsp_empty,
  output logic        ring_clear,
  input  logic        scan_en
);

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  // POINTERS
  logic [2:0] cmd_wbin_q;
  logic [2:0] cmd_wgray_q;
  logic [2:0] cmd_wgray_core;
  logic [2:0] cmd_rbin_q;
  logic [2:0] cmd_rgray_q;
  logic [2:0] cmd_rgray_ring;
  logic [2:0] rsp_wbin_q;
  logic [2:0] rsp_wgray_q;
  logic [2:0] rsp_wgray_ring;
  logic [2:0] rsp_rbin_q;
  logic [2:0] rsp_rgray_q;
  logic [2:0] rsp_rgray_core;

  // RESET ACKNOWLEDGEMENTS
  logic core_ack_q;     // core domain in reset
  logic clear_ack_q;    // core side clearing
  logic wait_unseen_q;  // core side waits for a ring flag not yet seen high
  logic ring_missed_core;

  // RING SIDE CLEAR
  logic rst_any_ring;
  logic clear_ring_q;
  logic clearing_ring;

  assign rst_any_ring = ring_rst | core_rst_ring;

  // MISSED RESETS
  // ring_clk never stops, so the ring domain sees every reset. A reset during
  // which the core domain was never seen in reset (or clearing) was missed
  // while core_clk was stopped. The ring domain then asks the core domain to
  // act on it, and holds the request until the core domain is seen to do so.
  logic core_ack_ring;
  logic clear_ack_ring;
  logic wait_unseen_ring;
  logic core_active_q;
  logic core_covered_q;
  logic core_missed_q;
  logic ring_active_q;
  logic ring_covered_q;
  logic ring_missed_q;
  logic core_ack_prev_q;
  logic clear_ack_prev_q;

  sync_2ff #(.WIDTH(1)) u_core_ack_sync (
    .clk (ring_clk),
    .d   (core_ack_q),
    .q   (core_ack_ring)
  );

  sync_2ff #(.WIDTH(1)) u_clear_ack_sync (
    .clk (ring_clk),
    .d   (clear_ack_q),
    .q   (clear_ack_ring)
  );

  sync_2ff #(.WIDTH(1)) u_wait_sync (
    .clk (ring_clk),
    .d   (wait_unseen_q),
    .q   (wait_unseen_ring)
  );

  logic core_missed_next;
  logic ring_missed_next;

  // Only an acknowledgement that rises during the view covers it. One that is
  // already high may be left over from before a clock stop, since the ring
  // domain sees the core domain leave reset up to three ring edges late. A
  // request is raised only when the acknowledgement has been low for two
  // edges, which also gives these registers known values after power-up.
  assign core_missed_next = ~core_ack_ring & (core_missed_q | (core_active_q & ~core_rst_ring & ~core_covered_q & ~core_ack_prev_q));
  assign ring_missed_next = ~clear_ack_ring & (ring_missed_q | (ring_active_q & ~ring_rst & ~ring_covered_q & ~clear_ack_prev_q));

  always_ff @(posedge ring_clk) begin
    core_ack_prev_q <= core_ack_ring;
    core_active_q <= core_rst_ring;
    core_covered_q <= core_rst_ring & (core_covered_q | (core_ack_ring & ~core_ack_prev_q));
    core_missed_q <= core_missed_next;
    clear_ack_prev_q <= clear_ack_ring;
    ring_active_q <= ring_rst;
    ring_covered_q <= ring_rst & (ring_covered_q | (clear_ack_ring & ~clear_ack_prev_q));
    ring_missed_q <= ring_missed_next;
  end

  // The flag also stays up while a request is open, and while the core side
  // waits for a flag that it has not yet seen high, which it would otherwise
  // never see when the flag rose and fell during a clock stop. It rises with
  // a request and falls one edge after it, so the core side sees it high once
  // its own reset has ended.
  always_ff @(posedge ring_clk) begin
    clear_ring_q <= rst_any_ring | core_missed_next | core_missed_q | ring_missed_next | ring_missed_q | wait_unseen_ring;
  end

  // Flags go safe on the unregistered reset. A reset of either domain changes
  // the core pointers at least two core cycles after the raw reset edge, so the
  // ring sees its own copy of that reset no later than the pointer step. The
  // registered copy holds them one cycle longer, as margin for a second reset
  // that closely follows the first.
  assign clearing_ring = rst_any_ring | clear_ring_q;

  // The node also takes the core as unavailable until it has seen, through two
  // flops of its own, that the core side is out of reset and needs no further
  // flag to finish clearing. A stopped core_clk freezes that level, so a core
  // side held in reset by the stop is never taken for open, whatever reset and
  // stop led there. The level falls no later than either acknowledgement
  // rises, and the flag outlasts a dropped request by one edge, which covers
  // the skew between the two synchronizers.
  logic core_open_q;
  logic core_open_ring;

  sync_2ff #(.WIDTH(1)) u_core_open_sync (
    .clk (ring_clk),
    .d   (core_open_q),
    .q   (core_open_ring)
  );

  assign ring_clear = clear_ring_q | ~core_open_ring;

  // CORE SIDE CLEAR
  logic rst_any_core;
  logic ring_clear_core;
  logic ring_clear_seen_q;
  logic clear_wait_q;

  sync_2ff #(.WIDTH(1)) u_core_missed_sync (
    .clk (core_clk),
    .d   (core_missed_q),
    .q   (core_missed)
  );

  sync_2ff #(.WIDTH(1)) u_ring_missed_sync (
    .clk (core_clk),
    .d   (ring_missed_q),
    .q   (ring_missed_core)
  );

  assign rst_any_core = core_rst | ring_rst_core | ring_missed_core;

  sync_2ff #(.WIDTH(1)) u_clear_sync (
    .clk (core_clk),
    .d   (clear_ring_q),
    .q   (ring_clear_core)
  );

  // Stay clear after the reset until the ring side has been seen to clear and
  // leave clear, so that the core never reads a stale ring pointer.
  always_ff @(posedge core_clk) begin
    if (rst_any_core) begin
      ring_clear_seen_q <= 1'b0;
      clear_wait_q <= 1'b1;
    end else begin
      if (ring_clear_core) begin
        ring_clear_seen_q <= 1'b1;
      end
      if (ring_clear_seen_q && !ring_clear_core) begin
        clear_wait_q <= 1'b0;
      end
    end
  end

  // The ring side's flag also holds the core side, so that after a clock stop
  // the core side stops before the ring domain's request arrives. With both
  // clocks running the flag is high only inside the wait above.
  assign core_clear = rst_any_core | clear_wait_q | ring_clear_core;

  logic wait_unseen_next;

  assign wait_unseen_next = clear_wait_q & ~rst_any_core & ~ring_clear_seen_q & ~ring_clear_core;

  always_ff @(posedge core_clk) begin
    core_ack_q <= core_rst;
    clear_ack_q <= rst_any_core;
    wait_unseen_q <= wait_unseen_next;
    core_open_q <= ~rst_any_core & ~wait_unseen_next;
  end

  // COMMAND FIFO WRITE (ring)
  logic        cmd_write;
  logic [2:0]  cmd_wbin_next;
  logic [3:0][46:0] cmd_entry;

  assign cmd_full = clearing_ring | (cmd_wgray_q == {~cmd_rgray_ring[2:1], cmd_rgray_ring[0]});
  assign cmd_write = cmd_push & ~cmd_full;
  assign cmd_wbin_next = cmd_wbin_q + {2'b00, cmd_write};

  always_ff @(posedge ring_clk) begin
    if (clearing_ring) begin
      cmd_wbin_q <= 3'd0;
      cmd_wgray_q <= 3'd0;
    end else begin
      cmd_wbin_q <= cmd_wbin_next;
      cmd_wgray_q <= to_gray(cmd_wbin_next);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_cmd_entry
    logic        entry_clk;
    logic [46:0] entry_q;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (cmd_write && cmd_wbin_q[1:0] == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= cmd_wdata;
    end

    assign cmd_entry[i] = entry_q;
  end

  sync_2ff #(.WIDTH(3)) u_cmd_rptr_sync (
    .clk (ring_clk),
    .d   (cmd_rgray_q),
    .q   (cmd_rgray_ring)
  );

  // COMMAND FIFO READ (core)
  logic       cmd_read;
  logic [2:0] cmd_rbin_next;

  sync_2ff #(.WIDTH(3)) u_cmd_wptr_sync (
    .clk (core_clk),
    .d   (cmd_wgray_q),
    .q   (cmd_wgray_core)
  );

  assign cmd_empty = core_clear | (cmd_rgray_q == cmd_wgray_core);
  assign cmd_read = cmd_pop & ~cmd_empty;
  assign cmd_rbin_next = cmd_rbin_q + {2'b00, cmd_read};
  assign cmd_rdata = cmd_entry[cmd_rbin_q[1:0]];

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      cmd_rbin_q <= 3'd0;
      cmd_rgray_q <= 3'd0;
    end else begin
      cmd_rbin_q <= cmd_rbin_next;
      cmd_rgray_q <= to_gray(cmd_rbin_next);
    end
  end

  // RESPONSE FIFO WRITE (core)
  logic        rsp_write;
  logic [2:0]  rsp_wbin_next;
  logic [3:0][33:0] rsp_entry;

  sync_2ff #(.WIDTH(3)) u_rsp_rptr_sync (
    .clk (core_clk),
    .d   (rsp_rgray_q),
    .q   (rsp_rgray_core)
  );

  assign rsp_full = core_clear | (rsp_wgray_q == {~rsp_rgray_core[2:1], rsp_rgray_core[0]});
  assign rsp_write = rsp_push & ~rsp_full;
  assign rsp_wbin_next = rsp_wbin_q + {2'b00, rsp_write};

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      rsp_wbin_q <= 3'd0;
      rsp_wgray_q <= 3'd0;
    end else begin
      rsp_wbin_q <= rsp_wbin_next;
      rsp_wgray_q <= to_gray(rsp_wbin_next);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_rsp_entry
    logic        entry_clk;
    logic [33:0] entry_q;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (rsp_write && rsp_wbin_q[1:0] == i),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= rsp_wdata;
    end

    assign rsp_entry[i] = entry_q;
  end

  // RESPONSE FIFO READ (ring)
  logic       rsp_read;
  logic [2:0] rsp_rbin_next;

  sync_2ff #(.WIDTH(3)) u_rsp_wptr_sync (
    .clk (ring_clk),
    .d   (rsp_wgray_q),
    .q   (rsp_wgray_ring)
  );

  assign rsp_empty = clearing_ring | (rsp_rgray_q == rsp_wgray_ring);
  assign rsp_read = rsp_pop & ~rsp_empty;
  assign rsp_rbin_next = rsp_rbin_q + {2'b00, rsp_read};
  assign rsp_rdata = rsp_entry[rsp_rbin_q[1:0]];

  always_ff @(posedge ring_clk) begin
    if (clearing_ring) begin
      rsp_rbin_q <= 3'd0;
      rsp_rgray_q <= 3'd0;
    end else begin
      rsp_rbin_q <= rsp_rbin_next;
      rsp_rgray_q <= to_gray(rsp_rbin_next);
    end
  end

endmodule
