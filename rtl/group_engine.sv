module group_engine
  import rrb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic [2:0] ewma_shift,

  // initialization
  input  logic init_start,
  output logic init_done,

  // rebalance window
  input  logic rebalance_active,
  output logic engine_done,

  // group sums and tenant results
  input  logic group_meas_valid,
  input  logic [6:0] group_meas_group,
  input  logic [17:0] group_meas_sum,
  input  logic result_valid,
  input  logic [6:0] result_group,
  input  logic [EST_RATE_W-1:0] result_share,
  input  logic [7:0] result_backlog,

  // backlog
  input  logic [GROUPS-1:0] bklg_group_any,
  input  logic [CLASSES-1:0] bklg_class_any,

  // scratch macro and the lanes' reads of it
  output logic scr_ce,
  output logic scr_we,
  output logic [6:0] scr_addr,
  output logic [63:0] scr_wdata,
  input  logic [LANES-1:0] lane_scr_req_valid,
  input  logic [LANES-1:0][6:0] lane_scr_req_group,
  output logic [LANES-1:0] lane_scr_grant,
  output logic [LANES-1:0] lane_scr_rsp_valid,
  output logic scr_merge_open,
  input  logic [63:0] scr_rdata,

  // group limits macro
  output logic glim_ce,
  output logic glim_we,
  output logic [6:0] glim_addr,
  output estimator_t glim_wdata,
  input  estimator_t glim_rdata,

  // group memory maintenance
  output logic mnt_valid,
  output maint_op_t mnt_op,
  input  logic mnt_ready,
  input  logic dq_issue_valid,
  input  logic [6:0] dq_issue_entry,
  input  logic dq_next_valid,
  input  logic [6:0] dq_next_entry,
  output logic merge_valid,
  output logic [RATE_W-1:0] merge_min_rate,
  output logic [RATE_W-1:0] merge_max_rate,

  // class rates to class_state
  output logic cls_rate_valid,
  output logic [3:0] cls_rate_node,
  output logic [RATE_W-1:0] cls_min_rate,
  output logic [RATE_W-1:0] cls_max_rate,

  // limit access from cfg
  input  logic lim_early_valid,
  input  logic [6:0] lim_early_index,
  input  logic lim_valid,
  input  logic lim_write,
  input  logic lim_class,
  input  logic [6:0] lim_index,
  input  logic [1:0] lim_field,
  input  logic [EST_RATE_W-1:0] lim_wdata,
  output logic lim_busy,
  output logic lim_rsp_valid,
  output logic [31:0] lim_rsp_data
);

  localparam logic [14:0] RATE_MAX = 15'h7fff;
  localparam logic [17:0] RECIP_3 = 18'd174763;
  localparam logic [17:0] RECIP_5 = 18'd52429;
  localparam logic [17:0] RECIP_7 = 18'd149797;

  // scratch word fields
  localparam int SCRATCH_SHARE = 0;
  localparam int SCRATCH_BACKLOG = 15;
  localparam int SCRATCH_HEADROOM = 23;
  localparam int SCRATCH_UNUSED = 38;
  localparam int SCRATCH_GROUP_BACKLOG = 53;
  localparam int SCRATCH_PARTIAL = 54;

  function automatic logic [14:0] min_rate15(input logic [14:0] a, input logic [14:0] b);
    return (a < b) ? a : b;
  endfunction

  // min(ewma, cfg_min, cfg_max) from three compares side by side
  function automatic logic [14:0] capped_of(input logic [14:0] ewma, input logic [14:0] cfg_min, input logic [14:0] cfg_max);
    logic max_below_min;
    logic ewma_below_min;
    logic ewma_below_max;
    max_below_min = cfg_max < cfg_min;
    ewma_below_min = ewma < cfg_min;
    ewma_below_max = ewma < cfg_max;
    if (max_below_min) begin
      return ewma_below_max ? ewma : cfg_max;
    end
    return ewma_below_min ? ewma : cfg_min;
  endfunction

  // guarantee left unused by a child that is not backlogged
  function automatic logic [14:0] unused_of(input logic [14:0] ewma, input logic [14:0] cfg_min, input logic [14:0] cfg_max);
    if (cfg_max < cfg_min) begin
      return (ewma < cfg_max) ? cfg_max - ewma : 15'd0;
    end
    return (ewma < cfg_min) ? cfg_min - ewma : 15'd0;
  endfunction

  // New minimum rate. Below an inverted pair the headroom is zero, and
  // share >= cfg_max - cfg_min is taken as cfg_min + share >= cfg_max.
  function automatic logic [14:0] alloc_of(input logic [14:0] ewma, input logic [14:0] cfg_min, input logic [14:0] cfg_max, input logic backlog, input logic [14:0] share);
    logic [15:0] reach;
    reach = 16'(cfg_min) + 16'(share);
    if (!backlog) begin
      return capped_of(ewma, cfg_min, cfg_max);
    end
    if (cfg_max < cfg_min || reach >= 16'(cfg_max)) begin
      return cfg_max;
    end
    return reach[14:0];
  endfunction

  // alloc_of(...) == last, with the comparisons made beside the selection
  function automatic logic alloc_matches(input logic [14:0] ewma, input logic [14:0] cfg_min, input logic [14:0] cfg_max, input logic backlog, input logic [14:0] share, input logic [14:0] last);
    logic [15:0] reach;
    logic max_below_min;
    reach = 16'(cfg_min) + 16'(share);
    max_below_min = cfg_max < cfg_min;
    if (!backlog) begin
      if (max_below_min) begin
        return (ewma < cfg_max) ? ewma == last : cfg_max == last;
      end
      return (ewma < cfg_min) ? ewma == last : cfg_min == last;
    end
    if (max_below_min || reach >= 16'(cfg_max)) begin
      return cfg_max == last;
    end
    return reach[14:0] == last;
  endfunction

  function automatic logic [14:0] headroom_of(input logic [14:0] cfg_min, input logic [14:0] cfg_max);
    return (cfg_min < cfg_max) ? cfg_max - cfg_min : 15'd0;
  endfunction

  // the shift is a configuration register and is taken a cycle late
  logic [2:0] shift;

  always_ff @(posedge clk) begin
    shift <= ewma_shift;
  end

  // initialization
  logic init_active;
  logic [6:0] init_address;
  logic running;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b0;
      init_done <= 1'b0;
      init_address <= '0;
    end else if (init_start) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign running = init_done;

  // State registers are cleared one edge after a reset or init_start, from a
  // local flop. The valid outputs that leave the rebalance are held low in the
  // cycle in between.
  logic clear;

  always_ff @(posedge clk) begin
    clear <= rst || init_start;
  end

  // group limits port
  logic glim_write_now;
  logic glim_read_ewma;
  logic glim_read_final;
  logic glim_read_config;
  logic glim_read_merge;
  logic glim_read_pending;

  // group ewma, one group at a time
  logic meas_hold_valid;
  logic [6:0] meas_hold_group;
  logic [17:0] meas_hold_sum;
  logic [2:0] ewma_phase;
  logic [6:0] ewma_group;
  logic [17:0] ewma_sum;
  estimator_t ewma_word;
  logic signed [16:0] ewma_shifted;
  logic [14:0] ewma_guarantee;
  logic [14:0] ewma_headroom;
  logic [14:0] ewma_capped;
  logic ewma_backlog;
  logic ewma_write_glim;
  logic head_hold_valid;
  logic [6:0] head_hold_group;
  logic [14:0] head_hold_headroom;
  logic [14:0] head_hold_unused;
  logic head_hold_backlog;
  logic head_write;

  logic [14:0] ewma_measured;
  logic signed [16:0] ewma_difference;

  assign ewma_measured = (ewma_sum > 18'(RATE_MAX)) ? RATE_MAX : ewma_sum[14:0];
  assign ewma_difference = 17'(ewma_measured) - 17'(glim_rdata.ewma);

  always_ff @(posedge clk) begin
    if (clear) begin
      meas_hold_valid <= 1'b0;
      ewma_phase <= '0;
      head_hold_valid <= 1'b0;
    end else begin
      // lane_sum is not cleared by init_start, so what it still delivers during
      // the initialization is dropped here
      if (group_meas_valid && running) begin
        meas_hold_valid <= 1'b1;
      end else if (glim_read_ewma) begin
        meas_hold_valid <= 1'b0;
      end
      case (ewma_phase)
        3'd0: begin
          if (glim_read_ewma) begin
            ewma_phase <= 3'd1;
          end
        end
        3'd5: begin
          ewma_phase <= 3'd0;
        end
        default: begin
          ewma_phase <= ewma_phase + 3'd1;
        end
      endcase
      if (ewma_phase == 3'd5) begin
        head_hold_valid <= 1'b1;
      end else if (head_write) begin
        head_hold_valid <= 1'b0;
      end
    end
    if (group_meas_valid) begin
      meas_hold_group <= group_meas_group;
      meas_hold_sum <= group_meas_sum;
    end
    if (glim_read_ewma) begin
      ewma_group <= meas_hold_group;
      ewma_sum <= meas_hold_sum;
    end

    // word in, two cycles after the read through the registered port, and
    // the difference from it
    if (ewma_phase == 3'd2) begin
      ewma_word <= glim_rdata;
      ewma_shifted <= ewma_difference >>> shift;
    end

    // new ewma
    if (ewma_phase == 3'd3) begin
      ewma_word.ewma <= 15'(17'(ewma_word.ewma) + ewma_shifted);
    end

    // written back in phase 4, limits for the water-filling
    if (ewma_phase == 3'd4) begin
      ewma_guarantee <= min_rate15(ewma_word.cfg_min, ewma_word.cfg_max);
      ewma_headroom <= headroom_of(ewma_word.cfg_min, ewma_word.cfg_max);
      ewma_capped <= capped_of(ewma_word.ewma, ewma_word.cfg_min, ewma_word.cfg_max);
      ewma_backlog <= bklg_group_any[ewma_group];
    end

    if (ewma_phase == 3'd5) begin
      head_hold_group <= ewma_group;
      head_hold_headroom <= ewma_backlog ? ewma_headroom : 15'd0;
      head_hold_unused <= ewma_backlog ? 15'd0 : ewma_guarantee - ewma_capped;
      head_hold_backlog <= ewma_backlog;
    end
  end

  assign ewma_write_glim = ewma_phase == 3'd4;

  // class sums and class ewma
  logic [20:0] class_sum;
  logic class_update;
  logic [3:0] class_update_node;
  logic [14:0] class_update_measured;
  logic class_step_valid;
  logic [3:0] class_step_node;
  logic [14:0] class_step_ewma;
  logic signed [16:0] class_step_difference;
  logic class_shift_valid;
  logic [3:0] class_shift_node;
  logic signed [16:0] class_shifted;
  logic [14:0] class_min [CLASSES];
  logic [14:0] class_max [CLASSES];
  logic [14:0] class_ewma [CLASSES];
  logic [1:0] class_ready;

  logic [20:0] class_sum_next;
  logic signed [16:0] class_difference;

  assign class_sum_next = ((group_meas_group[2:0] == 3'd0) ? 21'd0 : class_sum) + 21'(group_meas_sum);
  logic [14:0] class_update_ewma;

  assign class_update_ewma = class_ewma[class_update_node];
  assign class_difference = 17'(class_update_measured) - 17'(class_update_ewma);

  logic signed [16:0] class_step;

  assign class_step = class_step_difference >>> shift;

  always_ff @(posedge clk) begin
    if (clear) begin
      class_update <= 1'b0;
      class_step_valid <= 1'b0;
      class_shift_valid <= 1'b0;
      class_ready <= '0;
    end else begin
      class_update <= group_meas_valid && running && group_meas_group[2:0] == 3'd7;
      class_step_valid <= class_update;
      class_shift_valid <= class_step_valid;
      if (!rebalance_active) begin
        class_ready <= '0;
      end else if (class_shift_valid && class_shift_node[2:0] == 3'd7) begin
        class_ready[class_shift_node[3]] <= 1'b1;
      end
    end
    if (group_meas_valid) begin
      class_sum <= class_sum_next;
      class_update_node <= group_meas_group[6:3];
      class_update_measured <= (class_sum_next > 21'(RATE_MAX)) ? RATE_MAX : class_sum_next[14:0];
    end
    if (class_update) begin
      class_step_node <= class_update_node;
      class_step_ewma <= class_update_ewma;
      class_step_difference <= class_difference;
    end
    if (class_step_valid) begin
      class_shift_node <= class_step_node;
      class_shifted <= $signed({2'b00, class_step_ewma}) + class_step;
    end
  end

  // tenant results into the scratch
  logic result_hold_valid;
  logic [6:0] result_hold_group;
  logic [14:0] result_hold_share;
  logic [7:0] result_hold_backlog;
  logic scr_read_result;
  logic result_merge;
  logic result_write;
  logic [6:0] result_write_group;
  logic [14:0] result_write_share;
  logic [7:0] result_write_backlog;
  logic [7:0] results_done;

  always_ff @(posedge clk) begin
    if (clear) begin
      result_hold_valid <= 1'b0;
      result_merge <= 1'b0;
      result_write <= 1'b0;
    end else begin
      if (result_valid && running) begin
        result_hold_valid <= 1'b1;
      end else if (scr_read_result) begin
        result_hold_valid <= 1'b0;
      end
      result_merge <= scr_read_result;
      result_write <= result_merge;
    end
    if (result_valid) begin
      result_hold_group <= result_group;
      result_hold_share <= result_share;
      result_hold_backlog <= result_backlog;
    end
    if (scr_read_result) begin
      result_write_group <= result_hold_group;
      result_write_share <= result_hold_share;
      result_write_backlog <= result_hold_backlog;
    end
  end

  logic [63:0] result_word;

  always_comb begin
    result_word = scr_rdata;
    result_word[SCRATCH_SHARE +: 15] = result_write_share;
    result_word[SCRATCH_BACKLOG +: 8] = result_write_backlog;
    // the partial mark clears, and no field lies above it
    result_word[63:SCRATCH_PARTIAL] = '0;
  end

  // water-filling jobs over eight groups of a class node or eight class nodes of a port
  localparam logic [1:0] JOB_IDLE = 2'd0;
  localparam logic [1:0] JOB_LOAD = 2'd1;
  localparam logic [1:0] JOB_PASS = 2'd2;
  localparam logic [1:0] JOB_HANDOFF = 2'd3;

  logic [1:0] job_state;
  logic job_class;
  logic [3:0] job_node;
  logic [4:0] nodes_ready;
  logic [4:0] nodes_started;
  logic [1:0] classes_started;
  logic [3:0] load_issued;
  logic [3:0] load_received;
  logic load_read;
  logic load_wait;
  logic [2:0] load_wait_index;
  logic load_return;
  logic [2:0] load_return_index;
  logic class_load_valid;
  logic [2:0] class_load_index;
  logic [14:0] class_load_min;
  logic [14:0] class_load_max;
  logic [14:0] class_load_ewma;
  logic class_load_backlog;
  logic [14:0] work_headroom [8];
  logic [14:0] work_unused [8];
  logic [7:0] work_backlog;
  logic [14:0] work_share;
  logic [2:0] pass_step;
  logic [1:0] pass_index;

  // evaluation of all eight children
  logic signed [15:0] eval_contrib [8];
  logic [7:0] eval_open;
  logic signed [17:0] half_pool [2];
  logic [2:0] half_open [2];
  logic signed [18:0] sum_pool;
  logic [3:0] sum_open;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic open;
      open = work_share < work_headroom[i];
      eval_open[i] <= open;
      eval_contrib[i] <= 16'(work_unused[i]) - 16'(open ? work_share : work_headroom[i]);
    end
    for (int h = 0; h < 2; h++) begin
      half_pool[h] <= 18'(eval_contrib[4 * h]) + 18'(eval_contrib[4 * h + 1]) + 18'(eval_contrib[4 * h + 2]) + 18'(eval_contrib[4 * h + 3]);
      half_open[h] <= 3'(eval_open[4 * h]) + 3'(eval_open[4 * h + 1]) + 3'(eval_open[4 * h + 2]) + 3'(eval_open[4 * h + 3]);
    end
    sum_pool <= 19'(half_pool[0]) + 19'(half_pool[1]);
    sum_open <= 4'(half_open[0]) + 4'(half_open[1]);
  end

  // share division in four stages
  logic [17:0] pool_clamped;
  logic [17:0] divide_operand;
  logic [17:0] divide_recip;
  logic [17:0] operand_pool;
  logic [3:0] operand_open;
  logic [17:0] operand_value;
  logic [17:0] operand_recip;
  logic [17:0] split_pool;
  logic [3:0] split_open;
  logic [27:0] split_low;
  logic [25:0] split_high;
  logic [17:0] product_pool;
  logic [3:0] product_open;
  logic [35:0] product;
  logic [17:0] quotient;
  logic [14:0] pass_share;
  logic pass_stop;

  assign pool_clamped = sum_pool[18] ? 18'd0 : sum_pool[17:0];

  always_comb begin
    divide_operand = pool_clamped;
    case (sum_open)
      4'd3: divide_recip = RECIP_3;
      4'd5: divide_recip = RECIP_5;
      4'd6: begin
        divide_recip = RECIP_3;
        divide_operand = pool_clamped >> 1;
      end
      4'd7: divide_recip = RECIP_7;
      default: divide_recip = '0;
    endcase
  end

  always_comb begin
    case (product_open)
      4'd1: quotient = product_pool;
      4'd2: quotient = product_pool >> 1;
      4'd3: quotient = 18'(product[35:19]);
      4'd4: quotient = product_pool >> 2;
      4'd5: quotient = 18'(product[35:18]);
      4'd6: quotient = 18'(product[35:19]);
      4'd7: quotient = 18'(product[35:20]);
      4'd8: quotient = product_pool >> 3;
      default: quotient = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    operand_pool <= pool_clamped;
    operand_open <= sum_open;
    operand_value <= divide_operand;
    operand_recip <= divide_recip;
    split_pool <= operand_pool;
    split_open <= operand_open;
    split_low <= operand_value * operand_recip[9:0];
    split_high <= operand_value * operand_recip[17:10];
    product_pool <= split_pool;
    product_open <= split_open;
    product <= 36'(split_low) + (36'(split_high) << 10);
    pass_share <= (quotient > 18'd32767) ? RATE_MAX : quotient[14:0];
    pass_stop <= product_open == 4'd0 || product_pool == 18'd0 || quotient == 18'd0;
  end

  logic [15:0] work_share_sum;

  assign work_share_sum = 16'(work_share) + 16'(pass_share);

  // final context for the group rewrites
  logic node_final_busy;
  logic [3:0] node_final_node;
  logic [14:0] node_final_share;
  logic [7:0] node_final_backlog;
  logic [3:0] node_final_issued;
  logic [3:0] node_final_done;
  logic [4:0] node_finals;

  // final context for the class rates
  logic class_final_busy;
  logic class_final_port;
  logic [14:0] class_final_share;
  logic [7:0] class_final_backlog;
  logic [3:0] class_final_index;
  logic [1:0] class_finals;

  logic handoff;

  // one read port on the class limits and ewma, shared by the class loads, the
  // class rates and the limit accesses, which never overlap
  logic [6:0] config_index;
  logic [3:0] class_port_node;
  logic [14:0] class_port_min;
  logic [14:0] class_port_max;
  logic [14:0] class_port_ewma;

  always_comb begin
    if (class_final_busy) begin
      class_port_node = {class_final_port, class_final_index[2:0]};
    end else if (job_state == JOB_LOAD && job_class) begin
      class_port_node = {job_node[3], load_issued[2:0]};
    end else begin
      class_port_node = config_index[3:0];
    end
    class_port_min = class_min[class_port_node];
    class_port_max = class_max[class_port_node];
    class_port_ewma = class_ewma[class_port_node];
  end

  assign handoff = job_state == JOB_HANDOFF && (job_class ? !class_final_busy : !node_final_busy);

  always_ff @(posedge clk) begin
    if (clear) begin
      job_state <= JOB_IDLE;
      nodes_ready <= '0;
      nodes_started <= '0;
      classes_started <= '0;
      load_wait <= 1'b0;
      load_return <= 1'b0;
      class_load_valid <= 1'b0;
    end else begin
      load_wait <= load_read;
      load_return <= load_wait;
      if (!rebalance_active) begin
        nodes_ready <= '0;
        nodes_started <= '0;
        classes_started <= '0;
      end else if (head_write && head_hold_group[2:0] == 3'd7) begin
        nodes_ready <= nodes_ready + 5'd1;
      end
      class_load_valid <= job_state == JOB_LOAD && job_class && load_issued != 4'd8;
      case (job_state)
        JOB_IDLE: begin
          load_issued <= '0;
          load_received <= '0;
          pass_step <= '0;
          pass_index <= '0;
          work_share <= '0;
          if (rebalance_active && nodes_started != nodes_ready) begin
            job_state <= JOB_LOAD;
            job_class <= 1'b0;
            job_node <= nodes_started[3:0];
            nodes_started <= nodes_started + 5'd1;
          end else if (rebalance_active && class_ready[0] && !classes_started[0] && !class_final_busy) begin
            job_state <= JOB_LOAD;
            job_class <= 1'b1;
            job_node <= 4'd0;
            classes_started[0] <= 1'b1;
          end else if (rebalance_active && class_ready[1] && !classes_started[1] && !class_final_busy) begin
            job_state <= JOB_LOAD;
            job_class <= 1'b1;
            job_node <= 4'd8;
            classes_started[1] <= 1'b1;
          end
        end
        JOB_LOAD: begin
          if (load_read || (job_class && load_issued != 4'd8)) begin
            load_issued <= load_issued + 4'd1;
          end
          if (load_return || class_load_valid) begin
            load_received <= load_received + 4'd1;
          end
          if (load_received == 4'd8) begin
            job_state <= JOB_PASS;
          end
        end
        JOB_PASS: begin
          pass_step <= pass_step + 3'd1;
          if (pass_step == 3'd7) begin
            if (!pass_stop) begin
              work_share <= work_share_sum[15] ? RATE_MAX : work_share_sum[14:0];
            end
            pass_index <= pass_index + 2'd1;
            if (pass_stop || pass_index == 2'd3) begin
              job_state <= JOB_HANDOFF;
            end
          end
        end
        default: begin
          if (handoff) begin
            job_state <= JOB_IDLE;
          end
        end
      endcase
    end

    // group children from the scratch
    if (load_read) begin
      load_wait_index <= load_issued[2:0];
    end
    load_return_index <= load_wait_index;
    if (load_return) begin
      work_headroom[load_return_index] <= scr_rdata[SCRATCH_HEADROOM +: 15];
      work_unused[load_return_index] <= scr_rdata[SCRATCH_UNUSED +: 15];
      work_backlog[load_return_index] <= scr_rdata[SCRATCH_GROUP_BACKLOG];
    end

    // class children from the flops
    if (job_state == JOB_LOAD && job_class && load_issued != 4'd8) begin
      class_load_index <= load_issued[2:0];
      class_load_min <= class_port_min;
      class_load_max <= class_port_max;
      class_load_ewma <= class_port_ewma;
      class_load_backlog <= bklg_class_any[{job_node[3], load_issued[2:0]}];
    end
    if (class_load_valid) begin
      work_headroom[class_load_index] <= class_load_backlog ? headroom_of(class_load_min, class_load_max) : 15'd0;
      work_unused[class_load_index] <= class_load_backlog ? 15'd0 : unused_of(class_load_ewma, class_load_min, class_load_max);
      work_backlog[class_load_index] <= class_load_backlog;
    end
  end

  // group rewrites, read, derive, write back
  logic [127:0] group_pending;
  logic final_read_valid;
  logic final_data_valid;
  logic [6:0] final_read_group;
  logic [6:0] final_data_group;
  logic final_limit_valid;
  logic [6:0] final_limit_group;
  estimator_t final_word;
  logic final_backlog;
  logic [14:0] final_alloc;
  logic final_skip;
  logic final_stored;
  logic final_write;
  logic [6:0] final_write_group;
  estimator_t final_write_word;

  always_comb begin
    final_alloc = alloc_of(final_word.ewma, final_word.cfg_min, final_word.cfg_max, final_backlog, node_final_share);
    final_skip = !group_pending[final_limit_group] && alloc_matches(final_word.ewma, final_word.cfg_min, final_word.cfg_max, final_backlog, node_final_share, final_word.last_count[14:0]);
  end


  always_ff @(posedge clk) begin
    if (clear) begin
      node_final_busy <= 1'b0;
      final_read_valid <= 1'b0;
      final_data_valid <= 1'b0;
      final_limit_valid <= 1'b0;
      final_stored <= 1'b0;
      final_write <= 1'b0;
      node_finals <= '0;
    end else begin
      final_read_valid <= glim_read_final;
      final_data_valid <= final_read_valid;
      final_limit_valid <= final_data_valid;
      final_stored <= final_limit_valid;
      final_write <= final_limit_valid && !final_skip;
      if (!rebalance_active) begin
        node_finals <= '0;
      end
      if (handoff && !job_class) begin
        node_final_busy <= 1'b1;
        node_final_issued <= '0;
        node_final_done <= '0;
      end
      if (glim_read_final) begin
        node_final_issued <= node_final_issued + 4'd1;
      end
      if (final_stored) begin
        node_final_done <= node_final_done + 4'd1;
        if (node_final_done == 4'd7) begin
          node_final_busy <= 1'b0;
          node_finals <= node_finals + 5'd1;
        end
      end
    end
    if (handoff && !job_class) begin
      node_final_node <= job_node;
      node_final_share <= work_share;
      node_final_backlog <= work_backlog;
    end
    if (glim_read_final) begin
      final_read_group <= {node_final_node[3:0], node_final_issued[2:0]};
    end
    final_data_group <= final_read_group;
    if (final_data_valid) begin
      final_limit_group <= final_data_group;
      final_word <= glim_rdata;
      final_backlog <= node_final_backlog[final_data_group[2:0]];
    end

    // written back a cycle after the derivation
    if (final_limit_valid) begin
      final_write_group <= final_limit_group;
      final_write_word <= final_word;
      final_write_word.last_count <= COUNT_W'(final_alloc);
      final_write_word.missed <= CAUSE_RATE;
    end
  end

  // class rates
  logic class_rate_step;
  logic [3:0] class_rate_node;
  logic [14:0] class_rate_min;
  logic [14:0] class_rate_ewma;
  logic [14:0] class_rate_max;
  logic class_rate_backlog;
  logic [14:0] class_alloc;

  always_comb begin
    class_alloc = alloc_of(class_rate_ewma, class_rate_min, class_rate_max, class_rate_backlog, class_final_share);
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      class_final_busy <= 1'b0;
      class_rate_step <= 1'b0;
      class_finals <= '0;
    end else begin
      class_rate_step <= class_final_busy && class_final_index != 4'd8;
      if (!rebalance_active) begin
        class_finals <= '0;
      end
      if (handoff && job_class) begin
        class_final_busy <= 1'b1;
        class_final_index <= '0;
      end else if (class_final_busy && class_final_index != 4'd8) begin
        class_final_index <= class_final_index + 4'd1;
      end else if (class_final_busy && !class_rate_step) begin
        class_final_busy <= 1'b0;
        class_finals <= class_finals + 2'd1;
      end
    end
    if (handoff && job_class) begin
      class_final_port <= job_node[3];
      class_final_share <= work_share;
      class_final_backlog <= work_backlog;
    end
    if (class_final_busy && class_final_index != 4'd8) begin
      class_rate_node <= {class_final_port, class_final_index[2:0]};
      class_rate_min <= class_port_min;
      class_rate_ewma <= class_port_ewma;
      class_rate_max <= class_port_max;
      class_rate_backlog <= class_final_backlog[class_final_index[2:0]];
    end
  end

  // rebalance completion
  logic engine_finished;

  always_ff @(posedge clk) begin
    if (clear) begin
      results_done <= '0;
      engine_finished <= 1'b0;
    end else if (!rebalance_active) begin
      results_done <= '0;
      engine_finished <= 1'b0;
    end else begin
      if (result_write) begin
        results_done <= results_done + 8'd1;
      end
      if (engine_done) begin
        engine_finished <= 1'b1;
      end
    end
  end

  assign engine_done = rebalance_active && !engine_finished && results_done == 8'd128 && node_finals == 5'd16 && class_finals == 2'd2;

  // limit access
  logic config_read_valid;
  logic config_write_valid;
  logic config_write;
  logic config_class;
  logic [1:0] config_field;
  logic [14:0] config_data;
  estimator_t config_word;
  logic class_config_rate;

  // Limit accesses arrive only outside the rebalance window, where no ewma or
  // final write is under way, so the read never waits for the port. It is
  // decided from the request accepted upstream, a cycle ahead of lim_valid.
  assign glim_read_config = running && lim_early_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      config_read_valid <= 1'b0;
      config_write_valid <= 1'b0;
      class_config_rate <= 1'b0;
      for (int n = 0; n < CLASSES; n++) begin
        class_min[n] <= '0;
        class_max[n] <= '0;
        class_ewma[n] <= '0;
      end
    end else begin
      config_read_valid <= lim_valid;
      config_write_valid <= config_read_valid && config_write && !config_class;
      class_config_rate <= config_read_valid && config_write && config_class;
      if (class_shift_valid) begin
        class_ewma[class_shift_node] <= 15'(class_shifted);
      end
      if (config_read_valid && config_write && config_class && config_field == 2'd0) begin
        class_min[config_index[3:0]] <= config_data;
      end
      if (config_read_valid && config_write && config_class && config_field == 2'd1) begin
        class_max[config_index[3:0]] <= config_data;
      end
    end
    if (lim_valid) begin
      config_write <= lim_write;
      config_class <= lim_class;
      config_index <= lim_index;
      config_field <= lim_field;
      config_data <= lim_wdata;
    end
    if (config_read_valid) begin
      config_word <= glim_rdata;
      if (config_write && config_field == 2'd0) begin
        config_word.cfg_min <= config_data;
        config_word.last_count <= COUNT_W'(config_data);
      end else begin
        config_word.last_count <= COUNT_W'(glim_rdata.cfg_min);
      end
      if (config_write && config_field == 2'd1) begin
        config_word.cfg_max <= config_data;
      end
      config_word.missed <= CAUSE_CONFIG;
    end
  end

  // the response is registered in the rebalance top and is zero in other cycles
  assign lim_rsp_valid = config_read_valid && !config_write && running;

  always_comb begin
    lim_rsp_data = '0;
    if (config_read_valid) begin
      if (!config_write && !config_class) begin
        case (config_field)
          2'd0: lim_rsp_data = 32'(glim_rdata.cfg_min);
          2'd1: lim_rsp_data = 32'(glim_rdata.cfg_max);
          2'd2: lim_rsp_data = 32'(glim_rdata.ewma);
          default: lim_rsp_data = '0;
        endcase
      end
      if (!config_write && config_class) begin
        case (config_field)
          2'd0: lim_rsp_data = 32'(class_port_min);
          2'd1: lim_rsp_data = 32'(class_port_max);
          2'd2: lim_rsp_data = 32'(class_port_ewma);
          default: lim_rsp_data = '0;
        endcase
      end
    end
  end

  // busy while a limit access is read or written back
  always_ff @(posedge clk) begin
    if (clear) begin
      lim_busy <= 1'b0;
    end else begin
      lim_busy <= lim_valid || (config_read_valid && config_write);
    end
  end

  // class_state rate writes
  always_ff @(posedge clk) begin
    if (clear) begin
      cls_rate_valid <= 1'b0;
    end else begin
      cls_rate_valid <= (class_rate_step || class_config_rate) && running && !init_start;
    end
    if (class_config_rate) begin
      cls_rate_node <= config_index[3:0];
      cls_min_rate <= {class_port_min, 5'd0};
      cls_max_rate <= {class_port_max, 5'd0};
    end else begin
      cls_rate_node <= class_rate_node;
      cls_min_rate <= {class_alloc, 5'd0};
      cls_max_rate <= {class_rate_max, 5'd0};
    end
  end

  // refresh and pending rewrites of the group memory
  logic op_valid;
  logic op_rewrite;
  logic op_stale;
  maint_op_t op_reg;
  logic op_load;
  logic refresh_due;
  logic refresh_advance;
  logic [5:0] refresh_timer;
  logic [6:0] refresh_entry;
  logic [6:0] pending_entry;
  logic pending_read_valid;
  logic pending_data_valid;
  logic [6:0] pending_read_group;
  logic staged_valid;
  maint_op_t staged_op;
  logic merge_read_valid;
  logic merge_data_valid;
  logic merge_clear;
  logic merge_stale_op;
  logic rewrite_held;
  logic [6:0] held_entry;
  logic [6:0] merge_data_group;
  logic [6:0] merge_read_group;
  logic maintenance_allowed;

  assign maintenance_allowed = running && !rebalance_active;
  assign mnt_valid = op_valid && init_done;
  assign mnt_op = op_reg;
  assign op_load = running && (!op_valid || mnt_ready);
  assign refresh_advance = op_load && refresh_due;

  // A limit or final write is known a cycle before it takes the limits port,
  // from config_read_valid and final_limit_valid. The final is taken as a
  // write even when it is skipped later, which costs at most a read again.
  logic config_write_next;
  logic write_next_staged;
  logic write_next_read;
  logic write_now_read;
  logic write_now_merge;

  assign config_write_next = config_read_valid && config_write && !config_class;

  // the staged rewrite of the next cycle is the arriving word when there is one
  always_comb begin
    write_next_read = (config_write_next && pending_read_group == config_index) || (final_limit_valid && pending_read_group == final_limit_group);
    if (pending_data_valid) begin
      write_next_staged = write_next_read;
    end else begin
      write_next_staged = staged_valid && ((config_write_next && staged_op.entry == config_index) || (final_limit_valid && staged_op.entry == final_limit_group));
    end
    write_now_read = (config_write_valid && pending_read_group == config_index) || (final_write && pending_read_group == final_write_group);
    write_now_merge = (config_write_valid && merge_read_group == config_index) || (final_write && merge_read_group == final_write_group);
  end

  // On a memory that dequeues saturate, the refresh takes every stolen slot,
  // so a staged rewrite would never leave. The rewrite of the group that the
  // refresh reaches next is therefore read ahead of it, in the rebalance
  // window too, and sent in place of that refresh. An ahead read evicts a
  // staged rewrite of another group, which stays pending and is read again.
  logic ahead_want;
  logic refresh_asked;
  logic pending_read_ahead;
  logic pending_data_ahead;
  logic staged_ahead;
  logic refresh_rewrite;

  assign refresh_rewrite = staged_valid && staged_ahead;

  always_ff @(posedge clk) begin
    if (clear) begin
      op_valid <= 1'b0;
      op_rewrite <= 1'b0;
      op_stale <= 1'b0;
      refresh_due <= 1'b0;
      refresh_timer <= '0;
      refresh_entry <= '0;
      pending_entry <= '0;
      pending_read_valid <= 1'b0;
      pending_data_valid <= 1'b0;
      staged_valid <= 1'b0;
      merge_read_valid <= 1'b0;
      merge_data_valid <= 1'b0;
      merge_clear <= 1'b0;
      merge_stale_op <= 1'b0;
      rewrite_held <= 1'b0;
      merge_valid <= 1'b0;
      group_pending <= '0;
      ahead_want <= 1'b0;
      refresh_asked <= 1'b0;
      pending_read_ahead <= 1'b0;
      pending_data_ahead <= 1'b0;
      staged_ahead <= 1'b0;
    end else begin
      pending_read_valid <= glim_read_pending;
      pending_data_valid <= pending_read_valid && !write_now_read && !write_next_read;
      merge_read_valid <= glim_read_merge;
      merge_data_valid <= merge_read_valid;

      // An accepted operation waits in the port's holding register for a slot
      // without a dequeue, so a later dequeue passes it. A merge whose group
      // has a stale rewrite offered or held leaves the bit set, because that
      // rewrite loads the bucket after the merge. A held rewrite of a group
      // that is pending again was read before the write that set the bit.
      if (op_valid && mnt_ready) begin
        rewrite_held <= op_rewrite;
        held_entry <= op_reg.entry;
      end else if (mnt_ready) begin
        rewrite_held <= 1'b0;
      end
      merge_stale_op <= (op_valid && op_stale && op_reg.entry == dq_issue_entry) || (rewrite_held && held_entry == dq_issue_entry);
      merge_clear <= merge_read_valid && !write_now_merge && !merge_stale_op;
      merge_valid <= merge_data_valid && running && !init_start;
      if (running) begin
        refresh_timer <= refresh_timer + 6'd1;
      end
      if (running && refresh_timer == 6'd63) begin
        refresh_due <= 1'b1;
      end
      if (!group_pending[pending_entry] || glim_read_pending) begin
        pending_entry <= pending_entry + 7'd1;
      end

      // read ahead of the refresh, each refresh entry asked for once
      ahead_want <= running && group_pending[refresh_entry] && !refresh_asked && !refresh_advance;
      if (refresh_advance || (config_write_valid && config_index == refresh_entry) || (final_write && final_write_group == refresh_entry)) begin
        refresh_asked <= 1'b0;
      end else if (glim_read_pending && ahead_want) begin
        refresh_asked <= 1'b1;
      end
      pending_read_ahead <= ahead_want && !refresh_advance;
      pending_data_ahead <= pending_read_ahead && !refresh_advance;
      staged_ahead <= !refresh_advance && (pending_data_valid ? pending_data_ahead : staged_ahead);

      // accepted operation
      if (op_valid && mnt_ready) begin
        op_valid <= 1'b0;
        if (op_rewrite && !op_stale) begin
          group_pending[op_reg.entry] <= 1'b0;
        end
      end

      // next operation, a staged rewrite of the refresh entry in place of its refresh
      if (op_load) begin
        if (refresh_due) begin
          op_valid <= 1'b1;
          op_rewrite <= refresh_rewrite;
          op_stale <= 1'b0;
          if (refresh_rewrite) begin
            op_reg <= staged_op;
            staged_valid <= 1'b0;
          end else begin
            op_reg <= '0;
            op_reg.entry <= refresh_entry;
            op_reg.cause <= CAUSE_REFILL;
            op_reg.owner <= OWNER_LANE;
          end
          refresh_due <= 1'b0;
          refresh_entry <= refresh_entry + 7'd1;
        end else if (staged_valid && group_pending[staged_op.entry]) begin
          op_valid <= 1'b1;
          op_rewrite <= 1'b1;
          op_stale <= 1'b0;
          op_reg <= staged_op;
          staged_valid <= 1'b0;
        end
      end
      if (staged_valid && !group_pending[staged_op.entry]) begin
        staged_valid <= 1'b0;
      end
      if (pending_data_valid) begin
        staged_valid <= 1'b1;
      end

      // A staged rewrite that was read before a limit or final write of its
      // group is dropped a cycle ahead of the write and read again.
      if (write_next_staged) begin
        staged_valid <= 1'b0;
      end

      // merged rewrites complete at once, unless the read met a write
      if (merge_clear) begin
        group_pending[merge_data_group] <= 1'b0;
      end

      // new rates from the rebalance or a limit write; an offered rewrite is
      // still taken but keeps the pending bit
      if (final_write) begin
        group_pending[final_write_group] <= 1'b1;
        if (op_valid && !mnt_ready && op_rewrite && op_reg.entry == final_write_group) begin
          op_stale <= 1'b1;
        end
      end
      if (config_write_valid) begin
        group_pending[config_index] <= 1'b1;
        if (op_valid && !mnt_ready && op_rewrite && op_reg.entry == config_index) begin
          op_stale <= 1'b1;
        end
      end
    end
    if (glim_read_pending) begin
      pending_read_group <= ahead_want ? refresh_entry : pending_entry;
    end
    if (pending_data_valid) begin
      staged_op <= '0;
      staged_op.entry <= pending_read_group;
      staged_op.set_rates <= 1'b1;
      staged_op.min_rate <= {glim_rdata.last_count[14:0], 5'd0};
      staged_op.max_rate <= {glim_rdata.cfg_max, 5'd0};
      staged_op.cause <= glim_rdata.missed;
      staged_op.owner <= OWNER_LANE;
    end
    if (glim_read_merge) begin
      merge_read_group <= dq_issue_entry;
    end
    merge_data_group <= merge_read_group;
    if (merge_data_valid) begin
      merge_min_rate <= {glim_rdata.last_count[14:0], 5'd0};
      merge_max_rate <= {glim_rdata.cfg_max, 5'd0};
    end
  end

  // Group limits port arbitration. Each access is decided a cycle ahead of
  // the port register, and its word comes back two cycles after the decision.
  logic glim_free;

  assign glim_write_now = ewma_write_glim || final_write || config_write_valid;
  assign glim_free = running && !glim_write_now;
  assign glim_read_ewma = glim_free && meas_hold_valid && ewma_phase == 3'd0;
  // final and ewma reads both write back four cycles after their decision, so
  // reads decided in different cycles never meet at a write
  assign glim_read_final = glim_free && !glim_read_ewma && node_final_busy && node_final_issued != 4'd8 && !glim_read_config;
  // the pending bit of a dequeued group is looked up in its issue cycle
  assign glim_read_merge = glim_free && maintenance_allowed && !glim_read_config && dq_issue_valid && group_pending[dq_issue_entry];
  // an ahead read also runs in the rebalance window, where it waits for the ewma and final reads
  assign glim_read_pending = glim_free && !glim_read_config && !glim_read_merge && !pending_read_valid && !pending_data_valid
      && ((maintenance_allowed && !staged_valid && group_pending[pending_entry]) || (ahead_want && !meas_hold_valid && !node_final_busy));

  always_ff @(posedge clk) begin
    if (rst) begin
      glim_ce <= 1'b0;
      glim_we <= 1'b0;
    end else begin
      glim_ce <= init_active || glim_write_now || glim_read_ewma || glim_read_config || glim_read_final || glim_read_merge || glim_read_pending;
      glim_we <= init_active || glim_write_now;
    end
    glim_wdata <= '0;
    if (init_active) begin
      glim_addr <= init_address;
    end else if (ewma_write_glim) begin
      glim_addr <= ewma_group;
      glim_wdata <= ewma_word;
    end else if (final_write) begin
      glim_addr <= final_write_group;
      glim_wdata <= final_write_word;
    end else if (config_write_valid) begin
      glim_addr <= config_index;
      glim_wdata <= config_word;
    end else if (glim_read_ewma) begin
      glim_addr <= meas_hold_group;
    end else if (glim_read_config) begin
      glim_addr <= lim_early_index;
    end else if (glim_read_final) begin
      glim_addr <= {node_final_node[3:0], node_final_issued[2:0]};
    end else if (glim_read_merge) begin
      glim_addr <= dq_issue_entry;
    end else begin
      glim_addr <= ahead_want ? refresh_entry : pending_entry;
    end
  end

  // scratch port arbitration
  logic scr_free;
  logic scr_read_merge;
  logic scr_read_lane;
  logic [$clog2(LANES)-1:0] lane_turn;
  logic [$clog2(LANES)-1:0] lane_pick;
  logic lane_any;

  assign scr_free = running && !result_write;
  assign head_write = scr_free && head_hold_valid;
  assign scr_read_result = scr_free && !head_write && result_hold_valid && !result_merge;
  assign load_read = scr_free && !head_write && !scr_read_result && job_state == JOB_LOAD && !job_class && load_issued != 4'd8;
  // A lane merge read is started by the dequeue announced for the next cycle
  // and takes the port in the issue cycle. A lane request that has waited 15
  // cycles goes ahead of the merge reads, which are then started nowhere,
  // because dequeues that saturate the group memory announce one every cycle
  // and a rewrite derived again would otherwise never be read. In the
  // rebalance window a lane request takes the cycles that the engine leaves.
  logic [3:0] lane_wait_count;
  logic lane_first;

  assign lane_first = (&lane_wait_count) && lane_any && lane_scr_req_valid[lane_pick];
  assign scr_merge_open = scr_free && maintenance_allowed && !lane_first;
  assign scr_read_merge = scr_merge_open && dq_next_valid;
  assign scr_read_lane = scr_free && !head_write && !scr_read_result && !load_read && !scr_read_merge && lane_any && lane_scr_req_valid[lane_pick];

  always_ff @(posedge clk) begin
    if (clear || scr_read_lane || !(|lane_scr_req_valid)) begin
      lane_wait_count <= '0;
    end else if (!(&lane_wait_count)) begin
      lane_wait_count <= lane_wait_count + 4'd1;
    end
  end

  // The lane to serve is picked a cycle ahead, so its address reaches the port
  // register through one small multiplexer. The pick is passed on whether or
  // not a merge read takes the port, and a lane that loses it is picked again
  // on a later turn.
  logic [LANES-1:0] lane_waiting;
  logic [$clog2(LANES)-1:0] turn_next;
  logic [$clog2(LANES)-1:0] pick_next;
  logic any_next;

  // lane numbers wrap at LANES, which need not be a power of two
  function automatic logic [$clog2(LANES)-1:0] lane_after(input logic [$clog2(LANES)-1:0] lane, input int step);
    int sum;
    sum = int'(lane) + step;
    return $clog2(LANES)'((sum >= LANES) ? sum - LANES : sum);
  endfunction

  assign lane_waiting = lane_scr_req_valid & ~(lane_any ? LANES'(1) << lane_pick : '0);
  assign turn_next = lane_any ? lane_after(lane_pick, 1) : lane_turn;

  always_comb begin
    any_next = 1'b0;
    pick_next = turn_next;
    for (int k = LANES - 1; k >= 0; k--) begin
      logic [$clog2(LANES)-1:0] candidate;
      candidate = lane_after(turn_next, k);
      if (lane_waiting[candidate]) begin
        any_next = 1'b1;
        pick_next = candidate;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_scr_grant[l] = scr_read_lane && lane_pick == $clog2(LANES)'(l);
    end
  end

  logic [LANES-1:0] lane_scr_wait;

  always_ff @(posedge clk) begin
    if (clear) begin
      lane_turn <= '0;
      lane_pick <= '0;
      lane_any <= 1'b0;
      lane_scr_wait <= '0;
      lane_scr_rsp_valid <= '0;
    end else begin
      lane_scr_wait <= lane_scr_grant;
      lane_scr_rsp_valid <= lane_scr_wait;
      lane_turn <= turn_next;
      lane_pick <= pick_next;
      lane_any <= any_next;
    end
  end

  // scratch port register, each access decided a cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      scr_ce <= 1'b0;
      scr_we <= 1'b0;
    end else begin
      scr_ce <= init_active || result_write || head_write || scr_read_result || load_read || scr_read_merge || scr_read_lane;
      scr_we <= init_active || result_write || head_write;
    end
    scr_wdata <= '0;
    if (init_active) begin
      scr_addr <= init_address;
    end else if (result_write) begin
      scr_addr <= result_write_group;
      scr_wdata <= result_word;
    end else if (head_write) begin
      scr_addr <= head_hold_group;
      scr_wdata[SCRATCH_HEADROOM +: 15] <= head_hold_headroom;
      scr_wdata[SCRATCH_UNUSED +: 15] <= head_hold_unused;
      scr_wdata[SCRATCH_GROUP_BACKLOG] <= head_hold_backlog;
      scr_wdata[SCRATCH_PARTIAL] <= 1'b1;
    end else if (scr_read_result) begin
      scr_addr <= result_hold_group;
    end else if (load_read) begin
      scr_addr <= {job_node, load_issued[2:0]};
    end else if (scr_read_merge) begin
      scr_addr <= dq_next_entry;
    end else begin
      scr_addr <= lane_scr_req_group[lane_pick];
    end
  end

endmodule
