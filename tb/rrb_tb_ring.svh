  // register map
  localparam logic [19:0] REG_ID = 20'h00000;
  localparam logic [19:0] REG_CONTROL = 20'h00001;
  localparam logic [19:0] REG_STATUS = 20'h00002;
  localparam logic [19:0] REG_TREE_ERRORS = 20'h00003;
  localparam logic [19:0] REG_MAX_FRAME = 20'h00004;
  localparam logic [19:0] REG_EWMA_SHIFT = 20'h00005;
  localparam logic [19:0] REG_REBALANCE_COUNT = 20'h00006;
  localparam logic [19:0] REG_REBALANCE_CYCLES = 20'h00007;
  localparam logic [19:0] REG_DEPTH = 20'h00010;

  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_DATA = 4'd9;
  localparam logic [3:0] KIND_ACK = 4'd10;
  localparam logic [3:0] KIND_ERROR = 4'd12;
  localparam logic [3:0] KIND_RETRY = 4'd13;
  localparam int RESPONSE_LIMIT = 4000;

  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_FOREIGN = 2'd1;
  localparam logic [1:0] SLOT_REQUEST = 2'd2;

  typedef struct packed {
    logic [1:0] tag;
    logic valid;
    logic [31:0] data;
  } slot_t;

  typedef struct packed {
    logic [3:0] kind;
    logic [19:0] address;
    logic [31:0] data;
    longint at;
  } response_t;

  slot_t ring_queue [$];
  slot_t ring_driven;
  slot_t slot_one;
  slot_t slot_two;
  int foreign_percent;
  int foreign_total;
  response_t responses [$];
  logic [19:0] outstanding [$];
  bit data_expected;
  logic [31:0] pending_header;
  int ring_quiet;
  int ring_reset_age;
  int responses_total;

  function automatic logic [19:0] limits_address(int node, int field);
    case (node_level(node))
      0: return 20'h10000 + 20'(4 * node + field);
      1: return 20'h11000 + 20'(4 * (node - TENANTS) + field);
      default: return 20'h11200 + 20'(4 * (node - TENANTS - GROUPS) + field);
    endcase
  endfunction

  function automatic logic [19:0] bucket_address(int node, int field);
    case (node_level(node))
      0: return 20'h20000 + 20'(8 * node + field);
      1: return 20'h22000 + 20'(8 * (node - TENANTS) + field);
      default: return 20'h22400 + 20'(8 * (node - TENANTS - GROUPS) + field);
    endcase
  endfunction

  // foreign packets are framed, with the data word of kinds 2 and 9 in the next slot
  function automatic logic [31:0] foreign_header();
    logic [31:0] word;
    logic [3:0] kinds [6];
    kinds = '{KIND_READ, KIND_WRITE, KIND_DATA, KIND_ACK, KIND_ERROR, KIND_RETRY};
    word = random_next();
    word[31:28] = kinds[random_below(6)];
    if ((word[31:28] == KIND_READ || word[31:28] == KIND_WRITE) && word[27:20] == STATION)
      word[20] = ~word[20];
    return word;
  endfunction

  always @(negedge ring_clk) begin
    slot_t slot;
    if (ring_queue.size() != 0) begin
      slot = ring_queue.pop_front();
    end else if (foreign_percent > 0 && random_percent(foreign_percent)) begin
      slot.tag = SLOT_FOREIGN;
      slot.valid = 1'b1;
      slot.data = foreign_header();
      if (slot.data[31:28] == KIND_WRITE || slot.data[31:28] == KIND_DATA) begin
        slot_t data_slot;
        data_slot.tag = SLOT_FOREIGN;
        data_slot.valid = 1'b1;
        data_slot.data = random_percent(30) ? {KIND_READ, STATION, 20'(random_next())} : random_next();
        ring_queue.push_front(data_slot);
      end
    end else begin
      slot = '0;
    end
    if (slot.tag == SLOT_FOREIGN)
      foreign_total++;
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.data;
    ring_driven = slot;
  end

  // forwarding and responses, two ring cycles after each slot arrived
  always @(posedge ring_clk) begin
    slot_t arrived;
    ring_cycle++;
    arrived = ring_driven;
    if (ring_rst_n !== 1'b1) begin
      ring_reset_age++;
      ring_quiet = 5;
      data_expected = 0;
      outstanding.delete();
      if (ring_reset_age > 2 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during a ring reset");
    end else begin
      ring_reset_age = 0;
      // words around the release may or may not pass the station while its reset synchronizer settles
      if (ring_quiet > 0) begin
        ring_quiet--;
      end else if (slot_two.tag == SLOT_FOREIGN) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== slot_two.data)
          fail($sformatf("ring word %h not forwarded unchanged (out %b %h)", slot_two.data, ring_out_valid,
                         ring_out_data));
        if (data_expected) begin
          fail("read response split by a forwarded word");
          data_expected = 0;
        end
      end else if (ring_out_valid === 1'b1) begin
        if (data_expected) begin
          response_arrived(pending_header, ring_out_data);
          data_expected = 0;
        end else if (ring_out_data[27:20] != STATION) begin
          fail($sformatf("ring word %h in an idle slot carries station %h", ring_out_data, ring_out_data[27:20]));
        end else begin
          case (ring_out_data[31:28])
            KIND_DATA: begin
              data_expected = 1;
              pending_header = ring_out_data;
            end
            KIND_ACK, KIND_ERROR, KIND_RETRY: response_arrived(ring_out_data, 32'h0);
            default: fail($sformatf("ring word %h in an idle slot is no response", ring_out_data));
          endcase
        end
      end else begin
        if (data_expected) begin
          fail("read response data word missing after its header");
          data_expected = 0;
        end
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid is unknown");
      end
    end
    slot_two = slot_one;
    slot_one = arrived;
    if (ring_rst_n !== 1'b1) begin
      slot_one = '0;
      slot_two = '0;
    end
  end

  function automatic void response_arrived(logic [31:0] header, logic [31:0] data);
    response_t item;
    int found;
    item.kind = header[31:28];
    item.address = header[19:0];
    item.data = data;
    item.at = ring_cycle;
    found = -1;
    foreach (outstanding[i])
      if (outstanding[i] == item.address && found < 0)
        found = i;
    if (found < 0)
      fail($sformatf("ring response %h for address %h with no request", header, item.address));
    else
      outstanding.delete(found);
    responses.push_back(item);
    responses_total++;
  endfunction

  task automatic ring_send(bit write, logic [19:0] address, logic [31:0] data);
    slot_t slot;
    slot.tag = SLOT_REQUEST;
    slot.valid = 1'b1;
    slot.data = {write ? KIND_WRITE : KIND_READ, STATION, address};
    ring_queue.push_back(slot);
    if (write) begin
      slot.data = data;
      ring_queue.push_back(slot);
    end
    outstanding.push_back(address);
  endtask

  task automatic ring_receive(input logic [19:0] address, output logic [3:0] kind, output logic [31:0] data,
                              input int limit = RESPONSE_LIMIT);
    int waited;
    waited = 0;
    kind = 0;
    data = 0;
    forever begin
      int found;
      found = -1;
      foreach (responses[i])
        if (responses[i].address == address && found < 0)
          found = i;
      if (found >= 0) begin
        kind = responses[found].kind;
        data = responses[found].data;
        responses.delete(found);
        return;
      end
      if (waited >= limit)
        return;
      @(posedge ring_clk);
      waited++;
    end
  endtask

  // one process carries every register access, which keeps the sequencer small for Verilator
  bit access_pending = 0;
  bit access_write;
  logic [19:0] access_address;
  logic [31:0] access_wdata;
  logic [3:0] access_kind;
  logic [31:0] access_rdata;
  bit access_done = 0;
  longint group_reads_answered [$];

  always begin
    wait (access_pending);
    ring_send(access_write, access_address, access_wdata);
    ring_receive(access_address, access_kind, access_rdata);
    access_pending = 0;
    access_done = 1;
  end

  task automatic reg_access(input bit write, input logic [19:0] address, input logic [31:0] wdata,
                            output logic [3:0] kind, output logic [31:0] rdata);
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_done = 0;
    access_pending = 1;
    wait (access_done);
    kind = access_kind;
    rdata = access_rdata;
    if (!write && address >= bucket_address(group_node(0), 0) && address < bucket_address(class_node(0), 0))
      group_reads_answered.push_back(cycle);
    if (kind == 0) begin
      fail($sformatf("no ring response for %s of address %h", write ? "write" : "read", address));
      bench_end();
    end
  endtask

  task automatic reg_read(input logic [19:0] address, output logic [31:0] data);
    logic [3:0] kind;
    reg_access(0, address, 0, kind, data);
    if (kind != KIND_DATA)
      fail($sformatf("read of %h answered with kind %0d", address, kind));
  endtask

  task automatic reg_write(input logic [19:0] address, input logic [31:0] data);
    logic [3:0] kind;
    logic [31:0] ignored;
    reg_access(1, address, data, kind, ignored);
    if (kind != KIND_ACK)
      fail($sformatf("write of %h to %h answered with kind %0d", data, address, kind));
  endtask

  task automatic reg_expect(input logic [19:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string label);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s at %h reads %h, expected %h", label, address, data, expected));
  endtask

  task automatic reg_expect_kind(input bit write, input logic [19:0] address, input logic [31:0] wdata,
                                 input logic [3:0] expected, input string label);
    logic [3:0] kind;
    logic [31:0] data;
    reg_access(write, address, wdata, kind, data);
    if (kind != expected)
      fail($sformatf("%s: %s of %h answered with kind %0d, expected %0d", label, write ? "write" : "read",
                     address, kind, expected));
  endtask

  // configuration with the model kept in step
  task automatic set_depth(int index, int bytes);
    reg_write(REG_DEPTH + 20'(index), bytes);
    depth[index] = bytes;
    depth_changed(index);
  endtask

  task automatic set_depths(int tenant_min, int tenant_max, int group_min, int group_max, int class_min,
                            int class_max);
    set_depth(0, tenant_min);
    set_depth(1, tenant_max);
    set_depth(2, group_min);
    set_depth(3, group_max);
    set_depth(4, class_min);
    set_depth(5, class_max);
  endtask

  task automatic set_max_frame(int bytes);
    reg_write(REG_MAX_FRAME, bytes);
    max_frame = bytes;
  endtask

  task automatic set_control(int value);
    reg_write(REG_CONTROL, value);
    control = value;
  endtask

  task automatic set_ewma_shift(int value);
    reg_write(REG_EWMA_SHIFT, value);
    ewma_shift = value;
  endtask

  // each limit write posts a rewrite to cfg_min << 5 and cfg_max << 5
  task automatic set_limits(int node, int minimum, int maximum);
    cfg_min[node] = minimum;
    rate_expect(node, minimum << 5, cfg_max[node] << 5);
    reg_write(limits_address(node, 0), minimum);
    cfg_max[node] = maximum;
    rate_expect(node, minimum << 5, maximum << 5);
    reg_write(limits_address(node, 1), maximum);
  endtask

  task automatic set_limit_maximum(int node, int maximum);
    cfg_max[node] = maximum;
    rate_expect(node, cfg_min[node] << 5, maximum << 5);
    reg_write(limits_address(node, 1), maximum);
  endtask

  function automatic longint token_value(logic [31:0] data);
    return longint'(signed'(data[25:0]));
  endfunction

  task automatic read_rates(input int node, output int minimum, output int maximum);
    logic [31:0] data;
    reg_read(bucket_address(node, 2), data);
    if (data[31:20] != 0)
      fail($sformatf("minimum rate of %s has unused bits set: %h", node_name(node), data));
    minimum = int'(data[19:0]);
    reg_read(bucket_address(node, 3), data);
    if (data[31:20] != 0)
      fail($sformatf("maximum rate of %s has unused bits set: %h", node_name(node), data));
    maximum = int'(data[19:0]);
  endtask

  // poll until the posted rates are in the bucket, then narrow the model
  task automatic confirm_rates(input int node, input longint limit, output longint waited);
    int minimum;
    int maximum;
    longint start;
    start = cycle;
    forever begin
      read_rates(node, minimum, maximum);
      if (minimum == rate_target[node][0] && maximum == rate_target[node][1]) begin
        rate_loaded(node, cycle, minimum, maximum);
        waited = cycle - start;
        return;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s holds rates %0d and %0d, %0d cycles after %0d and %0d were posted", node_name(node),
                       minimum, maximum, cycle - start, rate_target[node][0], rate_target[node][1]));
        waited = cycle - start;
        return;
      end
      wait_cycles(64);
    end
  endtask

  // the stored word as read back lies between the last debit and the refill since
  task automatic check_bucket(int node, string label);
    logic [31:0] data;
    longint value;
    longint low;
    longint high;
    bit [1:0] allowed;
    bit [1:0] allowed_before [2];
    longint read_tokens [2];
    for (int kind = 0; kind < 2; kind++) begin
      reg_read(bucket_address(node, kind), data);
      value = token_value(data);
      read_tokens[kind] = value;
      if (data[31:26] != {6{data[25]}})
        fail($sformatf("%s: tokens of %s not sign-extended: %h", label, node_name(node), data));
      virtual_tokens(node, kind, cycle, low, high);
      low = seen_low[node][kind] < node_cap(node, kind) ? seen_low[node][kind] : node_cap(node, kind);
      if (value < low || value > high)
        fail($sformatf("%s: %s %s tokens read %0d, the model allows %0d..%0d", label, node_name(node),
                       kind == 0 ? "minimum" : "maximum", value, low, high));
    end
    if (node_level(node) == 0) begin
      reg_read(bucket_address(node, 5), data);
      if (data !== {15'h0, byte_count[node]})
        fail($sformatf("%s: byte count of %s reads %h, the model holds %h", label, node_name(node), data,
                       byte_count[node]));
    end else begin
      reg_read(bucket_address(node, 5), data);
      if (data !== 0)
        fail($sformatf("%s: byte count of %s reads %h, expected zero", label, node_name(node), data));
    end
    if (node_level(node) == 2) begin
      reg_read(bucket_address(node, 4), data);
      if (data !== 0)
        fail($sformatf("%s: timestamp of %s reads %h, expected zero", label, node_name(node), data));
    end
    // a sweep may change the state while the read is on its way
    for (int kind = 0; kind < 2; kind++)
      allowed_before[kind] = effective_set(node, kind, cycle);
    reg_read(bucket_address(node, 6), data);
    for (int kind = 0; kind < 2; kind++) begin
      allowed = effective_set(node, kind, cycle) | allowed_before[kind];
      // a woken group is ok from a flop of its own until its next update writes the word
      if (node_level(node) == 1 && read_tokens[kind] < frame_units())
        allowed = allowed | 2'b01;
      if (!allowed[data[kind]])
        fail($sformatf("%s: %s %s ok bit reads %b, the model allows %b", label, node_name(node),
                       kind == 0 ? "minimum" : "maximum", data[kind], allowed));
    end
    if (data[31:2] != 0)
      fail($sformatf("%s: ok field of %s has unused bits set: %h", label, node_name(node), data));
  endtask

  task automatic wait_rebalances(int count);
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] now;
    longint start;
    int needed;
    reg_read(REG_STATUS, status);
    reg_read(REG_REBALANCE_COUNT, first);
    needed = count + (status[1] ? 1 : 0);
    start = cycle;
    forever begin
      wait_cycles(256);
      reg_read(REG_REBALANCE_COUNT, now);
      if (16'(now[15:0] - first[15:0]) >= needed)
        return;
      if (cycle - start > longint'(count + 1) * 8192 + 4096) begin
        fail($sformatf("REBALANCE_COUNT stayed at %0d for %0d cycles", now[15:0], cycle - start));
        return;
      end
    end
  endtask

  task automatic wait_rebalance_idle();
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[1])
        return;
      if (cycle - start > 9000) begin
        fail("rebalance in progress for more than 9000 cycles");
        return;
      end
      wait_cycles(32);
    end
  endtask

  task automatic wait_rebalance_active(longint limit = 20000);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1])
        return;
      if (cycle - start > limit) begin
        fail("no rebalance started");
        bench_end();
      end
    end
  endtask

  // A rebalance window holds back the loads through dequeues, so a phase of span cycles that must not meet
  // one starts after the window when one runs or is due within span. Periods are counted from the end of
  // the initialization.
  task automatic wait_rebalance_clear(longint span);
    logic [31:0] status;
    longint next_start;
    reg_read(REG_STATUS, status);
    next_start = init_done_cycle + ((cycle - init_done_cycle) / 8192 + 1) * 8192;
    if (status[1] || next_start - cycle < span) begin
      if (!status[1])
        wait_rebalance_active();
      wait_rebalance_idle();
    end
  endtask

  // returns inside a rebalance window with at least room cycles of its longest length left
  task automatic wait_rebalance_open(longint room);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (!status[1] || (cycle - init_done_cycle) % 8192 > rebalance_bound() - room) begin
      wait_rebalance_idle();
      wait_rebalance_active();
    end
  endtask
