package skew_model;

  // SIZES
  localparam int LANES = 4;
  localparam int RING_NODE = 1;
  localparam int CONTRACTS = 64;
  localparam int KEYS = 256;
  localparam int SLOTS = 4;
  localparam int ENTRIES = LANES * KEYS * SLOTS;
  localparam int BANK = LANES * CONTRACTS;

  // RING STATUS CODES
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;
  localparam logic [1:0] STATUS_ADDRESS = 2'd3;

  // ADDRESS MAP
  localparam logic [13:0] INVENTORY_BASE = 14'h1000;
  localparam logic [13:0] LIMIT_ADDR = 14'h2000;
  localparam logic [13:0] INFO_ADDR = 14'h2001;
  localparam logic [13:0] STATUS_ADDR = 14'h2002;
  localparam int LAYOUT_REVISION = 2;
  localparam logic [31:0] INFO_VALUE = 32'(LANES) | (32'(RING_NODE) << 8) | (32'(LAYOUT_REVISION) << 16);

  typedef struct packed {
    logic resp;
    logic write;
    logic [5:0] node;
    logic [7:0] tag;
    logic [1:0] status;
    logic [13:0] addr;
  } header_t;

  typedef enum int {
    REGION_NONE,
    REGION_HEDGE,
    REGION_INV_LO,
    REGION_INV_HI,
    REGION_GAIN,
    REGION_LIMIT,
    REGION_INFO,
    REGION_STATUS
  } region_e;

  typedef struct {
    region_e region;
    int lane;
    int key;
    int slot;
    int contract;
  } place_t;

  // ADDRESSES
  function automatic logic [13:0] hedge_addr(int lane, int key, int slot);
    return 14'(1024 * lane + 4 * key + slot);
  endfunction

  function automatic logic [13:0] inventory_addr(int lane, int contract, int offset);
    return 14'(int'(INVENTORY_BASE) + 256 * lane + 4 * contract + offset);
  endfunction

  function automatic int entry_index(int lane, int key, int slot);
    return (lane * KEYS + key) * SLOTS + slot;
  endfunction

  function automatic int bank_index(int lane, int contract);
    return lane * CONTRACTS + contract;
  endfunction

  function automatic place_t decode(logic [13:0] addr);
    place_t place;
    int offset;
    place.region = REGION_NONE;
    place.lane = 0;
    place.key = 0;
    place.slot = 0;
    place.contract = 0;
    if (addr < INVENTORY_BASE) begin
      place.lane = int'(addr[11:10]);
      place.key = int'(addr[9:2]);
      place.slot = int'(addr[1:0]);
      if (place.lane < LANES) place.region = REGION_HEDGE;
    end else if (addr < LIMIT_ADDR) begin
      offset = int'(addr) - int'(INVENTORY_BASE);
      place.lane = offset / 256;
      place.contract = (offset % 256) / 4;
      if (place.lane < LANES) begin
        case (offset % 4)
          0: place.region = REGION_INV_LO;
          1: place.region = REGION_INV_HI;
          2: place.region = REGION_GAIN;
          default: place.region = REGION_NONE;
        endcase
      end
    end else if (addr == LIMIT_ADDR) begin
      place.region = REGION_LIMIT;
    end else if (addr == INFO_ADDR) begin
      place.region = REGION_INFO;
    end else if (addr == STATUS_ADDR) begin
      place.region = REGION_STATUS;
    end
    return place;
  endfunction

  function automatic bit is_memory(logic [13:0] addr);
    place_t place = decode(addr);
    return place.region inside {REGION_HEDGE, REGION_INV_LO, REGION_INV_HI, REGION_GAIN};
  endfunction

  function automatic bit is_bank(logic [13:0] addr);
    place_t place = decode(addr);
    return place.region inside {REGION_INV_LO, REGION_INV_HI, REGION_GAIN};
  endfunction

  // RING RESPONSES
  function automatic logic [1:0] command_status(logic write, logic [13:0] addr);
    place_t place = decode(addr);
    if (place.region == REGION_NONE) return STATUS_ADDRESS;
    if (place.region == REGION_INFO && write) return STATUS_ADDRESS;
    return STATUS_OK;
  endfunction

  function automatic logic [31:0] response_header(logic [31:0] command, logic [1:0] status);
    header_t header = command;
    header.resp = 1'b1;
    header.status = status;
    return header;
  endfunction

  // The data word of a write's response echoes the command's data word as sent.
  function automatic logic [31:0] response_data(logic write, logic [31:0] write_data, logic [1:0] status,
                                                logic [31:0] read_data);
    if (status != STATUS_OK) return 32'd0;
    return write ? write_data : read_data;
  endfunction

  // ARITHMETIC
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint round_even(longint value, int shift);
    longint quotient = value >>> shift;
    longint remainder = value - (quotient <<< shift);
    longint half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint clamp(longint value, int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic logic [47:0] accumulate(logic [47:0] inventory, logic [23:0] qty, logic [17:0] ratio);
    longint product = longint'($signed(qty)) * longint'($signed(ratio));
    longint sum = longint'($signed(inventory)) + product;
    return 48'(saturate(sum, 48));
  endfunction

  // 1 when the sum saturates up, -1 when it saturates down, else 0
  function automatic int saturation(logic [47:0] inventory, logic [23:0] qty, logic [17:0] ratio);
    longint product = longint'($signed(qty)) * longint'($signed(ratio));
    longint sum = longint'($signed(inventory)) + product;
    if (sum != saturate(sum, 48)) return sum > 0 ? 1 : -1;
    return 0;
  endfunction

  function automatic longint position(logic [47:0] inventory);
    return saturate(round_even(longint'($signed(inventory)), 16), 24);
  endfunction

  function automatic longint raw_skew(logic [47:0] inventory, logic [15:0] gain);
    return round_even(position(inventory) * longint'($signed(gain)), 15);
  endfunction

  function automatic logic [31:0] make_record(int key, longint skew, longint pos);
    return {8'(key), 8'(skew), 16'(saturate(pos, 16))};
  endfunction

  function automatic logic [31:0] record(int key, logic [47:0] inventory, logic [15:0] gain, int limit);
    return make_record(key, clamp(raw_skew(inventory, gain), limit), position(inventory));
  endfunction

  // REGISTER VIEWS
  function automatic logic [31:0] sign_extend16(logic [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  // STATE
  // Every location holds a list of candidate values. One candidate is a known value, several
  // follow a reset that may or may not have let a write or an update through, and a location
  // that was never written is unknown.
  class skew_state;
    logic [31:0] hedge [ENTRIES][$];
    logic [47:0] inventory [BANK][$];
    bit low_unknown [BANK];
    bit high_unknown [BANK];
    logic [15:0] gain [BANK][$];
    logic [6:0] limit [$];

    function new();
      for (int i = 0; i < ENTRIES; i++) hedge[i].delete();
      for (int i = 0; i < BANK; i++) begin
        inventory[i].delete();
        inventory[i].push_back(48'd0);
        low_unknown[i] = 1'b1;
        high_unknown[i] = 1'b1;
        gain[i].delete();
      end
      limit.delete();
    endfunction

    // queries
    function bit entry_known(int lane, int key, int slot);
      return hedge[entry_index(lane, key, slot)].size() == 1;
    endfunction

    function logic [31:0] entry(int lane, int key, int slot);
      return hedge[entry_index(lane, key, slot)][0];
    endfunction

    function bit row_known(int key);
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < SLOTS; slot++)
          if (!entry_known(lane, key, slot)) return 1'b0;
      return 1'b1;
    endfunction

    function bit contract_known(int index);
      return !low_unknown[index] && !high_unknown[index] && inventory[index].size() == 1 &&
             gain[index].size() == 1;
    endfunction

    function bit location_certain(logic [13:0] addr);
      place_t place = decode(addr);
      int index = bank_index(place.lane, place.contract);
      case (place.region)
        REGION_HEDGE: return entry_known(place.lane, place.key, place.slot);
        REGION_INV_LO: return !low_unknown[index] && inventory[index].size() == 1;
        REGION_INV_HI: return !high_unknown[index] && inventory[index].size() == 1;
        REGION_GAIN: return gain[index].size() == 1;
        REGION_LIMIT: return limit.size() == 1;
        default: return 1'b1;
      endcase
    endfunction

    function void set_inventory(int index, logic [47:0] value);
      inventory[index].delete();
      inventory[index].push_back(value);
      low_unknown[index] = 1'b0;
      high_unknown[index] = 1'b0;
    endfunction

    function void set_inventory_candidates(int index, logic [47:0] values [$]);
      inventory[index].delete();
      foreach (values[i]) if (!(values[i] inside {inventory[index]})) inventory[index].push_back(values[i]);
      low_unknown[index] = 1'b0;
      high_unknown[index] = 1'b0;
    endfunction

    function void forget_contract(int index);
      inventory[index].delete();
      inventory[index].push_back(48'd0);
      low_unknown[index] = 1'b1;
      high_unknown[index] = 1'b1;
      gain[index].delete();
    endfunction

    function void core_reset();
      limit.delete();
      limit.push_back(7'd0);
    endfunction

    // commands
    function logic [47:0] with_write(logic [47:0] value, region_e region, logic [31:0] data);
      if (region == REGION_INV_LO) return {value[47:32], data};
      return {data[15:0], value[31:0]};
    endfunction

    function void dedupe_inventory(int index);
      logic [47:0] kept [$];
      foreach (inventory[index][i]) if (!(inventory[index][i] inside {kept})) kept.push_back(inventory[index][i]);
      inventory[index] = kept;
    endfunction

    // A write that certainly took place.
    function void write(logic [13:0] addr, logic [31:0] data);
      place_t place = decode(addr);
      int index = bank_index(place.lane, place.contract);
      case (place.region)
        REGION_HEDGE: begin
          hedge[entry_index(place.lane, place.key, place.slot)].delete();
          hedge[entry_index(place.lane, place.key, place.slot)].push_back(data);
        end
        REGION_INV_LO, REGION_INV_HI: begin
          foreach (inventory[index][i]) inventory[index][i] = with_write(inventory[index][i], place.region, data);
          if (place.region == REGION_INV_LO) low_unknown[index] = 1'b0;
          else high_unknown[index] = 1'b0;
          dedupe_inventory(index);
        end
        REGION_GAIN: begin
          gain[index].delete();
          gain[index].push_back(data[15:0]);
        end
        REGION_LIMIT: begin
          limit.delete();
          limit.push_back(data[6:0]);
        end
        default: ;
      endcase
    endfunction

    // A write that may or may not have taken place.
    function void maybe_write(logic [13:0] addr, logic [31:0] data);
      place_t place = decode(addr);
      int index = bank_index(place.lane, place.contract);
      int size;
      case (place.region)
        REGION_HEDGE: begin
          index = entry_index(place.lane, place.key, place.slot);
          if (hedge[index].size() > 0 && !(data inside {hedge[index]})) hedge[index].push_back(data);
        end
        REGION_INV_LO, REGION_INV_HI: begin
          size = inventory[index].size();
          for (int i = 0; i < size; i++)
            inventory[index].push_back(with_write(inventory[index][i], place.region, data));
          dedupe_inventory(index);
        end
        REGION_GAIN: begin
          if (gain[index].size() > 0 && !(data[15:0] inside {gain[index]})) gain[index].push_back(data[15:0]);
        end
        REGION_LIMIT: begin
          if (!(data[6:0] inside {limit})) limit.push_back(data[6:0]);
        end
        default: ;
      endcase
    endfunction

    // Checks a read against the candidates and keeps those that agree. An unknown location takes
    // the value read. Returns an empty string when the value is possible.
    function string check_read(logic [13:0] addr, logic [31:0] data);
      place_t place = decode(addr);
      int index = bank_index(place.lane, place.contract);
      logic [31:0] kept32 [$];
      logic [47:0] kept48 [$];
      logic [15:0] kept16 [$];
      logic [6:0] kept7 [$];
      string expected;
      case (place.region)
        REGION_HEDGE: begin
          index = entry_index(place.lane, place.key, place.slot);
          if (hedge[index].size() == 0) begin
            hedge[index].push_back(data);
            return "";
          end
          foreach (hedge[index][i]) if (hedge[index][i] == data) kept32.push_back(data);
          if (kept32.size() == 0) begin
            expected = $sformatf("%h", hedge[index][0]);
            return $sformatf("hedge entry reads %h, expected %s", data, expected);
          end
          hedge[index] = kept32;
        end
        REGION_INV_LO: begin
          if (low_unknown[index]) begin
            foreach (inventory[index][i]) inventory[index][i][31:0] = data;
            low_unknown[index] = 1'b0;
            dedupe_inventory(index);
            return "";
          end
          foreach (inventory[index][i]) if (inventory[index][i][31:0] == data) kept48.push_back(inventory[index][i]);
          if (kept48.size() == 0) begin
            expected = $sformatf("%h", inventory[index][0][31:0]);
            return $sformatf("INV_LO reads %h, expected %s", data, expected);
          end
          inventory[index] = kept48;
        end
        REGION_INV_HI: begin
          if (high_unknown[index]) begin
            foreach (inventory[index][i]) inventory[index][i][47:32] = data[15:0];
            high_unknown[index] = 1'b0;
            dedupe_inventory(index);
            if (data != sign_extend16(data[15:0])) return $sformatf("INV_HI reads %h, not sign-extended", data);
            return "";
          end
          foreach (inventory[index][i])
            if (sign_extend16(inventory[index][i][47:32]) == data) kept48.push_back(inventory[index][i]);
          if (kept48.size() == 0) begin
            expected = $sformatf("%h", sign_extend16(inventory[index][0][47:32]));
            return $sformatf("INV_HI reads %h, expected %s", data, expected);
          end
          inventory[index] = kept48;
        end
        REGION_GAIN: begin
          if (gain[index].size() == 0) begin
            gain[index].push_back(data[15:0]);
            if (data != sign_extend16(data[15:0])) return $sformatf("GAIN reads %h, not sign-extended", data);
            return "";
          end
          foreach (gain[index][i]) if (sign_extend16(gain[index][i]) == data) kept16.push_back(gain[index][i]);
          if (kept16.size() == 0) begin
            expected = $sformatf("%h", sign_extend16(gain[index][0]));
            return $sformatf("GAIN reads %h, expected %s", data, expected);
          end
          gain[index] = kept16;
        end
        REGION_LIMIT: begin
          if (limit.size() == 0) begin
            limit.push_back(data[6:0]);
            if (data[31:7] != 0) return $sformatf("LIMIT reads %h, upper bits set", data);
            return "";
          end
          foreach (limit[i]) if ({25'd0, limit[i]} == data) kept7.push_back(limit[i]);
          if (kept7.size() == 0) begin
            expected = $sformatf("%h", limit[0]);
            return $sformatf("LIMIT reads %h, expected %s", data, expected);
          end
          limit = kept7;
        end
        REGION_INFO: begin
          if (data != INFO_VALUE) return $sformatf("INFO reads %h, expected %h", data, INFO_VALUE);
        end
        default: ;
      endcase
      return "";
    endfunction
  endclass

  // SATURATION FLAGS
  // One flag a lane, set by every accumulate that saturates and cleared by a write of one or by
  // the core reset. A ring reset leaves the flags alone. A flag is open where a saturation or a
  // clear may or may not have taken effect, until a read settles it.
  class status_state;
    bit flag [LANES];
    bit open [LANES];

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        flag[lane] = 1'b0;
        open[lane] = 1'b0;
      end
    endfunction

    function void saturated(int lane);
      flag[lane] = 1'b1;
      open[lane] = 1'b0;
    endfunction

    function void maybe_saturated(int lane);
      if (!flag[lane]) open[lane] = 1'b1;
    endfunction

    function void clear(logic [31:0] data);
      for (int lane = 0; lane < LANES; lane++)
        if (data[lane]) begin
          flag[lane] = 1'b0;
          open[lane] = 1'b0;
        end
    endfunction

    function void maybe_clear(logic [31:0] data);
      for (int lane = 0; lane < LANES; lane++)
        if (data[lane] && flag[lane]) begin
          flag[lane] = 1'b0;
          open[lane] = 1'b1;
        end
    endfunction

    // Checks a read. A lane in rising may have had a saturation before the read that the flags do
    // not hold yet, so a 1 there is allowed and teaches nothing. Returns an empty string when the
    // value is possible.
    function string check_read(logic [31:0] data, logic [LANES-1:0] rising);
      string message = "";
      if ((data >> LANES) != 0) return $sformatf("STATUS reads %h, bits above the lanes set", data);
      for (int lane = 0; lane < LANES; lane++) begin
        if (open[lane]) begin
          if (!rising[lane] || !data[lane]) begin
            flag[lane] = data[lane];
            open[lane] = 1'b0;
          end
        end else if (flag[lane] && !data[lane]) begin
          message = {message, $sformatf(" lane %0d reads 0 after a saturation;", lane)};
        end else if (!flag[lane] && data[lane] && !rising[lane]) begin
          message = {message, $sformatf(" lane %0d reads 1 with no saturation since its clear;", lane)};
        end
      end
      if (message != "") return $sformatf("STATUS reads %h:%s", data, message);
      return "";
    endfunction
  endclass

endpackage
