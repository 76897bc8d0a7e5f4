// Configuration unit that carries out ring commands one at a time.
module config_unit #(
  parameter int         LANES = 4,
  parameter logic [5:0] RING_NODE = 6'd1
) (
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 clear,
  input  logic                 scan_en,
  // command and response FIFOs
  output logic                 cmd_pop,
  input  logic [46:0]          cmd_data,
  input  logic                 cmd_empty,
  output logic                 rsp_push,
  output logic [33:0]          rsp_data,
  input  logic                 rsp_full,
  // dispatch and lanes
  output logic                 hold,
  input  logic [LANES-1:0]     lanes_busy,
  input  logic                 dispatch_idle,
  output logic                 cfg_own,
  output logic [LANES-1:0]     cfg_row_ce,
  output logic                 cfg_row_we,
  output logic [LANES-1:0]     cfg_bank_re,
  output logic [LANES-1:0]     cfg_bank_we,
  output logic [7:0]           cfg_addr,
  output logic [1:0]           cfg_select,
  output logic [31:0]          cfg_wdata,
  input  logic [32*LANES-1:0]  cfg_rdata,
  output logic [6:0]           limit,
  // saturation status
  input  logic [LANES-1:0]     saturated,
  output logic [LANES-1:0]     status_clear
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ADDRESS = 2'd3;
  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DRAIN,
    ACCESS,
    RESPOND
  } state_t;

  state_t state_q;

  // COMMAND REGISTER
  logic        cmd_clk;
  logic [46:0] cmd_q;
  logic        cmd_write;
  logic [13:0] cmd_addr;
  logic [31:0] cmd_value;

  assign cmd_pop = (state_q == IDLE) & ~cmd_empty;

  clock_gate u_cmd_gate (
    .clk         (core_clk),
    .enable      (cmd_pop),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_q <= cmd_data;
  end

  assign cmd_write = cmd_q[46];
  assign cmd_addr = cmd_q[45:32];
  assign cmd_value = cmd_q[31:0];

  // ADDRESS DECODE
  logic [1:0]       lane;
  logic [LANES-1:0] lane_select;
  logic             is_hedge;
  logic             is_bank;
  logic             is_limit;
  logic             is_info;
  logic             is_status;
  logic             is_memory;

  assign is_hedge = (cmd_addr[13:12] == 2'b00) & ({2'b00, cmd_addr[11:10]} < LANE_COUNT);
  assign is_bank = (cmd_addr[13:10] == 4'b0100) & ({2'b00, cmd_addr[9:8]} < LANE_COUNT) & (cmd_addr[1:0] != 2'd3);
  assign is_limit = (cmd_addr == 14'h2000);
  assign is_info = (cmd_addr == 14'h2001);
  assign is_status = (cmd_addr == 14'h2002);
  assign is_memory = is_hedge | is_bank;
  assign lane = is_hedge ? cmd_addr[11:10] : cmd_addr[9:8];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_select
    assign lane_select[l] = (lane == l);
  end

  // READ DATA
  // Each lane returns its slot or field already selected and registered
  logic [31:0] lane_word;

  always_comb begin
    lane_word = cfg_rdata[31:0];
    for (int l = 1; l < LANES; l++) begin
      if (lane == 2'(l)) begin
        lane_word = cfg_rdata[32*l +: 32];
      end
    end
  end

  // SEQUENCER
  logic             hold_q;
  logic             own_q;
  logic [LANES-1:0] row_ce_q;
  logic             row_we_q;
  logic [LANES-1:0] bank_re_q;
  logic [LANES-1:0] bank_we_q;
  logic [1:0]       step_q;
  logic [1:0]       status_q;
  logic             drained;
  logic             finish;
  logic             write_back;
  logic             value_load;
  logic [31:0]      value_d;

  assign drained = ~|lanes_busy & dispatch_idle;

  // Accesses run in steps after the drain. Step 0 is the cycle whose closing
  // edge samples the first access. In step 1 the macro's read data is out and
  // the lane registers its word. In step 2 a read takes that word, and a hedge
  // write has the lane write the merged row back.
  assign finish = (state_q == ACCESS) & (((step_q == 2'd0) & is_bank & cmd_write) | (step_q == 2'd2));
  assign write_back = (state_q == ACCESS) & (step_q == 2'd1) & is_hedge & cmd_write;

  always_ff @(posedge core_clk) begin
    if (core_rst || clear) begin
      state_q <= IDLE;
      hold_q <= 1'b0;
      own_q <= 1'b0;
      row_ce_q <= '0;
      row_we_q <= 1'b0;
      bank_re_q <= '0;
      bank_we_q <= '0;
      step_q <= 2'd0;
      status_q <= STATUS_OK;
    end else begin
      case (state_q)
        IDLE: begin
          if (!cmd_empty) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (is_memory) begin
            hold_q <= 1'b1;
            state_q <= DRAIN;
          end else begin
            status_q <= (is_limit | is_status | (is_info & ~cmd_write)) ? STATUS_OK : STATUS_ADDRESS;
            state_q <= RESPOND;
          end
        end
        DRAIN: begin
          if (drained) begin
            own_q <= 1'b1;
            row_ce_q <= is_hedge ? lane_select : '0;
            bank_re_q <= (is_bank & ~cmd_write) ? lane_select : '0;
            bank_we_q <= (is_bank & cmd_write) ? lane_select : '0;
            step_q <= 2'd0;
            state_q <= ACCESS;
          end
        end
        ACCESS: begin
          row_ce_q <= write_back ? lane_select : '0;
          row_we_q <= write_back;
          bank_re_q <= '0;
          bank_we_q <= '0;
          step_q <= step_q + 2'd1;
          if (finish) begin
            own_q <= 1'b0;
            hold_q <= 1'b0;
            status_q <= STATUS_OK;
            state_q <= RESPOND;
          end
        end
        default: begin
          if (!rsp_full) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign hold = hold_q;
  assign cfg_own = own_q;
  assign cfg_row_ce = row_ce_q;
  assign cfg_row_we = row_we_q;
  assign cfg_bank_re = bank_re_q;
  assign cfg_bank_we = bank_we_q;

  // Shared by every lane
  assign cfg_addr = cmd_addr[9:2];
  assign cfg_select = cmd_addr[1:0];
  assign cfg_wdata = cmd_value;

  // LAYOUT REVISION
  // The bits come from tie cells that synthesis keeps, so that a metal fix can move each one.
  logic [3:0] revision;

  layout_revision #(
    .VALUE (4'd2)
  ) u_revision (
    .revision (revision)
  );

  // RESPONSE VALUE
  // Writes echo the command's data word, reads return the value, and an
  // ADDRESS answer carries 0.
  logic        value_clk;
  logic [31:0] value_q;

  always_comb begin
    value_load = 1'b0;
    value_d = cmd_value;
    if (state_q == DECODE && !is_memory) begin
      value_load = 1'b1;
      if (is_limit && !cmd_write) begin
        value_d = {25'd0, limit};
      end else if (is_info && !cmd_write) begin
        value_d = {12'd0, revision, 2'd0, RING_NODE, 4'd0, LANE_COUNT};
      end else if (is_status && !cmd_write) begin
        value_d = 32'(saturated);
      end else if (!is_limit && !is_status) begin
        value_d = 32'd0;
      end
    end else if (finish) begin
      value_load = 1'b1;
      if (!cmd_write) begin
        value_d = lane_word;
      end
    end
  end

  clock_gate u_value_gate (
    .clk         (core_clk),
    .enable      (value_load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_q <= value_d;
  end

  assign rsp_push = (state_q == RESPOND) & ~rsp_full;
  assign rsp_data = {status_q, value_q};

  // CLAMP LIMIT
  // Staged here and picked up by every later broadcast. The core reset is in
  // the gate's enable so that it reaches the gated register.
  logic       limit_load;
  logic       limit_clk;
  logic [6:0] limit_q;

  assign limit_load = (state_q == DECODE) & is_limit & cmd_write & ~clear;

  clock_gate u_limit_gate (
    .clk         (core_clk),
    .enable      (limit_load | core_rst),
    .test_enable (scan_en),
    .gated_clk   (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (core_rst) begin
      limit_q <= 7'd0;
    end else begin
      limit_q <= cmd_value[6:0];
    end
  end

  assign limit = limit_q;

  // SATURATION STATUS
  // Write one to clear. A command abandoned by a ring reset clears nothing.
  assign status_clear = ((state_q == DECODE) & is_status & cmd_write & ~clear) ? cmd_value[LANES-1:0] : '0;

endmodule
