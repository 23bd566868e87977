module cfg
  import rrb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,

  // request from the ring station (ring_clk), held while req is high
  input  logic req,
  input  logic req_write,
  input  logic [19:0] req_addr,
  input  logic [DEPTH_W-1:0] req_wdata,

  // response, held while ack is high
  output logic ack,
  output logic rsp_error,
  output logic [31:0] rsp_data,
  output logic core_up,

  // status
  input  logic init_done,
  input  logic rebalance_active,
  input  logic [15:0] rebalance_count,
  input  logic [15:0] rebalance_cycles,
  input  logic tree_error,

  // configuration
  output logic [14:0] max_frame,
  output logic [DEPTH_W-1:0] depth_tenant_min,
  output logic [DEPTH_W-1:0] depth_tenant_max,
  output logic [DEPTH_W-1:0] depth_group_min,
  output logic [DEPTH_W-1:0] depth_group_max,
  output logic [DEPTH_W-1:0] depth_class_min,
  output logic [DEPTH_W-1:0] depth_class_max,
  output logic [2:0] ewma_shift,
  output logic rebalance_enable,
  output logic sweep_enable,

  // bucket reads through the debit pipelines, memory 8 is the group memory
  output logic [8:0] cfg_mnt_valid,
  output maint_op_t [8:0] cfg_mnt_op,
  input  logic [8:0] cfg_mnt_ready,
  input  logic [8:0] rpt_valid,
  input  logic [8:0] rpt_debit,
  input  logic [8:0][1:0] rpt_owner,
  input  bucket_t [8:0] rpt_word,

  // class node read
  output logic [3:0] cls_read_node,
  input  logic signed [TOKEN_W-1:0] cls_read_min_tokens,
  input  logic signed [TOKEN_W-1:0] cls_read_max_tokens,
  input  logic [RATE_W-1:0] cls_read_min_rate,
  input  logic [RATE_W-1:0] cls_read_max_rate,
  input  logic cls_read_min_ok,
  input  logic cls_read_max_ok,

  // limits access to the rebalance
  output logic lim_req_valid,
  output logic lim_req_write,
  output logic [12:0] lim_req_addr,
  output logic [15:0] lim_req_wdata,
  input  logic lim_req_ready,
  input  logic lim_rsp_valid,
  input  logic [31:0] lim_rsp_data
);

  // lim_req_addr is the word address less 0x10000, which puts tenant t at 4t + f, group g at
  // 0x1000 + 4g + f and class node n at 0x1200 + 4n + f. a write is complete once it is taken,
  // and only a read returns lim_rsp_valid.

  localparam logic [31:0] BLOCK_ID = 32'h52524231;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    DISPATCH,
    LIMITS_REQ,
    LIMITS_WAIT,
    BUCKET_REQ,
    BUCKET_WAIT,
    CLASS_WAIT,
    RESPOND,
    ACKED
  } state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_REGISTER,
    TARGET_LIMITS,
    TARGET_BUCKET,
    TARGET_CLASS
  } target_t;

  state_t state;
  logic req_sync;
  logic aborted;
  logic write_q;
  logic [19:0] addr_q;
  logic [DEPTH_W-1:0] wdata_q;

  logic tenant_limits;
  logic group_limits;
  logic class_limits;
  logic tenant_bucket;
  logic group_bucket;
  logic class_bucket;
  logic register_space;
  logic register_known;
  logic register_writable;
  logic limits_allowed;
  logic bucket_allowed;
  target_t target;

  logic [8:0] memory_select;
  logic [6:0] memory_entry;
  logic [1:0] class_wait;
  logic mnt_taken;
  logic report_hit;
  bucket_t report_word;
  logic [31:0] bucket_field;
  logic [31:0] class_field;
  logic [31:0] register_value;

  logic [1:0] control;
  logic [15:0] tree_errors;
  logic register_write;

  // request level from ring_clk
  sync_2ff #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d(req),
    .q(req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // address decode
  assign register_space = addr_q[19:5] == 15'd0;
  assign tenant_limits = addr_q[19:12] == 8'h10;
  assign group_limits = addr_q[19:9] == 11'h088;
  assign class_limits = addr_q[19:6] == 14'h0448;
  assign tenant_bucket = addr_q[19:13] == 7'h10;
  assign group_bucket = addr_q[19:10] == 10'h088;
  assign class_bucket = addr_q[19:7] == 13'h0448;

  always_comb begin
    register_known = 1'b1;
    register_writable = 1'b0;
    case (addr_q[4:0])
      5'h00, 5'h02, 5'h06, 5'h07: register_writable = 1'b0;
      5'h01, 5'h03, 5'h04, 5'h05: register_writable = 1'b1;
      5'h10, 5'h11, 5'h12, 5'h13, 5'h14, 5'h15: register_writable = 1'b1;
      default: register_known = 1'b0;
    endcase
  end

  // limits fields 0 and 1 are writable, 2 and for tenants 3 only readable
  assign limits_allowed = write_q ? !addr_q[1] : (tenant_limits || (addr_q[1:0] != 2'd3));
  assign bucket_allowed = !write_q && (addr_q[2:0] != 3'd7);

  // request sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      aborted <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      target <= TARGET_NONE;
      memory_select <= '0;
      memory_entry <= '0;
      cls_read_node <= '0;
      class_wait <= '0;
      lim_req_valid <= 1'b0;
      lim_req_write <= 1'b0;
      lim_req_addr <= '0;
      lim_req_wdata <= '0;

      // an acknowledged response is held through the reset until the station drops its request, because
      // the station may already see the acknowledge and take the response in ring_clk
      if (state == ACKED && req_sync) begin
        state <= ACKED;
      end else begin
        ack <= 1'b0;
        rsp_error <= 1'b0;
        rsp_data <= '0;
      end
    end else begin
      if ((state != IDLE) && (state != ACKED) && !req_sync) begin
        aborted <= 1'b1;
      end
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (req_sync) begin
            write_q <= req_write;
            addr_q <= req_addr;
            wdata_q <= req_wdata;
            state <= DECODE;
          end
        end
        DECODE: begin
          rsp_error <= 1'b0;
          rsp_data <= '0;
          memory_select <= '0;
          if (!init_done) begin
            target <= TARGET_NONE;
          end else if (register_space && register_known && (register_writable || !write_q)) begin
            target <= TARGET_REGISTER;
          end else if ((tenant_limits || group_limits || class_limits) && limits_allowed) begin
            target <= TARGET_LIMITS;
          end else if (tenant_bucket && bucket_allowed) begin
            target <= TARGET_BUCKET;
            memory_select[{1'b0, addr_q[5:3]}] <= 1'b1;
          end else if (group_bucket && bucket_allowed) begin
            target <= TARGET_BUCKET;
            memory_select[8] <= 1'b1;
          end else if (class_bucket && bucket_allowed) begin
            target <= TARGET_CLASS;
          end else begin
            target <= TARGET_NONE;
          end
          memory_entry <= tenant_bucket ? addr_q[12:6] : addr_q[9:3];
          cls_read_node <= addr_q[6:3];
          lim_req_write <= write_q;
          lim_req_addr <= addr_q[12:0];
          lim_req_wdata <= wdata_q[15:0];
          state <= DISPATCH;
        end
        DISPATCH: begin
          case (target)
            TARGET_REGISTER: begin
              rsp_data <= register_value;
              state <= RESPOND;
            end
            TARGET_LIMITS: begin
              lim_req_valid <= 1'b1;
              state <= LIMITS_REQ;
            end
            TARGET_BUCKET: begin
              state <= BUCKET_REQ;
            end
            TARGET_CLASS: begin
              class_wait <= '0;
              state <= CLASS_WAIT;
            end
            default: begin
              rsp_error <= 1'b1;
              state <= RESPOND;
            end
          endcase
        end
        LIMITS_REQ: begin
          if (lim_req_ready) begin
            lim_req_valid <= 1'b0;
            state <= lim_req_write ? RESPOND : LIMITS_WAIT;
          end
        end
        LIMITS_WAIT: begin
          if (lim_rsp_valid) begin
            rsp_data <= lim_rsp_data;
            state <= RESPOND;
          end
        end
        BUCKET_REQ: begin
          if (mnt_taken) begin
            state <= BUCKET_WAIT;
          end
        end
        BUCKET_WAIT: begin
          if (report_hit) begin
            rsp_data <= bucket_field;
            state <= RESPOND;
          end
        end
        CLASS_WAIT: begin
          class_wait <= class_wait + 2'd1;
          if (class_wait == 2'd2) begin
            rsp_data <= class_field;
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (aborted || !req_sync) begin
            state <= IDLE;
          end else begin
            ack <= 1'b1;
            state <= ACKED;
          end
        end
        ACKED: begin
          if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read-only operations for the bucket reads
  for (genvar m = 0; m < 9; m++) begin : g_mnt
    assign cfg_mnt_valid[m] = (state == BUCKET_REQ) && memory_select[m];
    assign cfg_mnt_op[m] = '{
      entry: memory_entry,
      set_rates: 1'b0,
      min_rate: '0,
      max_rate: '0,
      read_only: 1'b1,
      cause: CAUSE_CONFIG,
      owner: OWNER_CFG
    };
  end

  // acceptance and report of the read, picked out by memory and owner
  always_comb begin
    mnt_taken = 1'b0;
    report_hit = 1'b0;
    report_word = '0;
    for (int m = 0; m < 9; m++) begin
      if (memory_select[m] && cfg_mnt_ready[m]) begin
        mnt_taken = 1'b1;
      end
      if (memory_select[m] && rpt_valid[m] && !rpt_debit[m] && (rpt_owner[m] == OWNER_CFG)) begin
        report_hit = 1'b1;
      end
      if (memory_select[m]) begin
        report_word = report_word | rpt_word[m];
      end
    end
  end

  // bucket fields
  always_comb begin
    case (addr_q[2:0])
      3'd0: bucket_field = {{(32 - TOKEN_W){report_word.min_tokens[TOKEN_W-1]}}, report_word.min_tokens};
      3'd1: bucket_field = {{(32 - TOKEN_W){report_word.max_tokens[TOKEN_W-1]}}, report_word.max_tokens};
      3'd2: bucket_field = {{(32 - RATE_W){1'b0}}, report_word.min_rate};
      3'd3: bucket_field = {{(32 - RATE_W){1'b0}}, report_word.max_rate};
      3'd4: bucket_field = {{(32 - STAMP_W){1'b0}}, report_word.stamp};
      3'd5: bucket_field = {{(32 - COUNT_W){1'b0}}, report_word.byte_count};
      3'd6: bucket_field = {30'd0, report_word.max_ok, report_word.min_ok};
      default: bucket_field = 32'd0;
    endcase
  end

  // class node fields, registered behind the read mux of class_state, with no timestamp or byte count
  always_ff @(posedge clk) begin
    if (state == CLASS_WAIT) begin
      case (addr_q[2:0])
        3'd0: class_field <= {{(32 - TOKEN_W){cls_read_min_tokens[TOKEN_W-1]}}, cls_read_min_tokens};
        3'd1: class_field <= {{(32 - TOKEN_W){cls_read_max_tokens[TOKEN_W-1]}}, cls_read_max_tokens};
        3'd2: class_field <= {{(32 - RATE_W){1'b0}}, cls_read_min_rate};
        3'd3: class_field <= {{(32 - RATE_W){1'b0}}, cls_read_max_rate};
        3'd6: class_field <= {30'd0, cls_read_max_ok, cls_read_min_ok};
        default: class_field <= 32'd0;
      endcase
    end
  end

  // register reads
  always_comb begin
    case (addr_q[4:0])
      5'h00: register_value = BLOCK_ID;
      5'h01: register_value = {30'd0, control};
      5'h02: register_value = {20'd0, 4'(LANES), 6'd0, rebalance_active, init_done};
      5'h03: register_value = {16'd0, tree_errors};
      5'h04: register_value = {17'd0, max_frame};
      5'h05: register_value = {29'd0, ewma_shift};
      5'h06: register_value = {16'd0, rebalance_count};
      5'h07: register_value = {16'd0, rebalance_cycles};
      5'h10: register_value = {11'd0, depth_tenant_min};
      5'h11: register_value = {11'd0, depth_tenant_max};
      5'h12: register_value = {11'd0, depth_group_min};
      5'h13: register_value = {11'd0, depth_group_max};
      5'h14: register_value = {11'd0, depth_class_min};
      5'h15: register_value = {11'd0, depth_class_max};
      default: register_value = 32'd0;
    endcase
  end

  // register writes
  assign register_write = (state == DISPATCH) && (target == TARGET_REGISTER) && write_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 2'b11;
      max_frame <= 15'd2048;
      ewma_shift <= 3'd2;
      depth_tenant_min <= 21'd32768;
      depth_tenant_max <= 21'd32768;
      depth_group_min <= 21'd32768;
      depth_group_max <= 21'd32768;
      depth_class_min <= 21'd32768;
      depth_class_max <= 21'd32768;
    end else if (register_write) begin
      case (addr_q[4:0])
        5'h01: control <= wdata_q[1:0];
        5'h04: max_frame <= wdata_q[14:0];
        5'h05: ewma_shift <= wdata_q[2:0];
        5'h10: depth_tenant_min <= wdata_q[20:0];
        5'h11: depth_tenant_max <= wdata_q[20:0];
        5'h12: depth_group_min <= wdata_q[20:0];
        5'h13: depth_group_max <= wdata_q[20:0];
        5'h14: depth_class_min <= wdata_q[20:0];
        5'h15: depth_class_max <= wdata_q[20:0];
        default: begin
        end
      endcase
    end
  end

  assign rebalance_enable = control[0];
  assign sweep_enable = control[1];

  // tree error count, saturating, cleared by a write
  always_ff @(posedge clk) begin
    if (rst) begin
      tree_errors <= '0;
    end else if (register_write && (addr_q[4:0] == 5'h03)) begin
      tree_errors <= '0;
    end else if (tree_error && (tree_errors != 16'hFFFF)) begin
      tree_errors <= tree_errors + 16'd1;
    end
  end

endmodule
