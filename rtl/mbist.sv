module mbist #(
  parameter int MACROS = 28
) (
  input  logic clk,
  input  logic rst,

  // tap side
  input  logic start,                 // tck domain level
  output logic done,
  output logic [MACROS-1:0] fail,
  output logic mbist_exit,            // one cycle at the fall of start after a run

  // common march access to the memory wrappers
  output logic test_active,
  output logic test_ren,
  output logic test_wen,
  output logic [6:0] test_addr,
  output logic test_data,
  input  logic [MACROS-1:0][63:0] macro_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t state;
  logic start_sync;
  logic start_q;
  logic start_rise;
  logic start_fall;
  logic [2:0] element;
  logic [6:0] address;
  logic second;
  logic [1:0] drain_count;

  logic element_down;
  logic element_pair;
  logic op_read;
  logic op_data;
  logic address_last;
  logic element_end;

  logic check_valid;
  logic check_data;
  logic [MACROS-1:0][7:0] mismatch;

  // start from tck
  sync_2ff #(
    .WIDTH(1)
  ) u_start_sync (
    .clk(clk),
    .d(start),
    .q(start_sync)
  );

  // a start held through a core reset is not taken as a new rise
  always_ff @(posedge clk) begin
    start_q <= start_sync;
  end

  assign start_rise = start_sync & !start_q;
  assign start_fall = !start_sync & start_q;

  // march c- elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != 3'd5);
  assign op_read = (element != 3'd0) && !second;
  assign op_data = element_pair ? (element[0] ^ second ^ 1'b1) : 1'b0;
  assign address_last = element_down ? (address == 7'd0) : (address == 7'd127);
  assign element_end = address_last && (second || !element_pair);

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
      done <= 1'b0;
      mbist_exit <= 1'b0;
      test_active <= 1'b0;
      test_ren <= 1'b0;
      test_wen <= 1'b0;
      test_addr <= '0;
      test_data <= 1'b0;
    end else begin
      mbist_exit <= 1'b0;
      test_ren <= 1'b0;
      test_wen <= 1'b0;
      case (state)
        IDLE: begin
          if (start_rise) begin
            state <= RUN;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            test_active <= 1'b1;
          end
        end
        RUN: begin
          test_ren <= op_read;
          test_wen <= !op_read;
          test_addr <= address;
          test_data <= op_data;
          if (element_pair) begin
            second <= !second;
          end
          if (element_end) begin
            if (element == 3'd5) begin
              state <= DRAIN;
              drain_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;
            end
          end else if (second || !element_pair) begin
            address <= element_down ? address - 7'd1 : address + 7'd1;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= DONE;
            done <= 1'b1;
          end
        end
        default: begin
        end
      endcase
      if (start_fall && (state != IDLE)) begin
        state <= IDLE;
        done <= 1'b0;
        test_active <= 1'b0;
        mbist_exit <= 1'b1;
      end
    end
  end

  // collars compare one cycle after the read and set the fail flag one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_data <= 1'b0;
    end else begin
      check_valid <= test_ren;
      check_data <= test_data;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_collar
    for (genvar g = 0; g < 8; g++) begin : g_byte
      always_ff @(posedge clk) begin
        if (rst) begin
          mismatch[m][g] <= 1'b0;
        end else begin
          mismatch[m][g] <= check_valid && (macro_rdata[m][g*8 +: 8] != {8{check_data}});
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || start_rise || (start_fall && (state != IDLE))) begin
        fail[m] <= 1'b0;
      end else if (|mismatch[m]) begin
        fail[m] <= 1'b1;
      end
    end
  end

endmodule
