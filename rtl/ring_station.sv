module ring_station #(
  parameter logic [7:0] STATION = 8'h52
) (
  input  logic ring_clk,
  input  logic rst_n,                 // synchronized ring_rst_n

  input  logic ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  output logic [31:0] ring_out_data,

  // request hand-off to cfg, held while req is high
  output logic req,
  output logic req_write,
  output logic [19:0] req_addr,
  output logic [20:0] req_wdata,     // the registers use bits 20:0 of a write

  // response from cfg (clk domain), held while ack is high
  input  logic ack,
  input  logic rsp_error,
  input  logic [31:0] rsp_data,
  input  logic core_up                // clk domain, low while the core is in reset
);

  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ_RSP = 4'd9;
  localparam logic [3:0] KIND_WRITE_ACK = 4'd10;
  localparam logic [3:0] KIND_ERROR = 4'd12;
  localparam logic [3:0] KIND_RETRY = 4'd13;

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    LAUNCH,
    WAIT,
    SEND,
    SEND_DATA
  } state_t;

  state_t state;
  logic ack_sync;
  logic core_up_sync;

  logic in_data;
  logic in_header;
  logic [3:0] in_kind;
  logic in_request;
  logic in_two_word;
  logic in_idle;

  logic s0_valid;
  logic [31:0] s0_word;
  logic s0_two_word;
  logic s0_request;
  logic s0_write;
  logic s0_idle;

  logic take;
  logic reply_now;
  logic [3:0] reply_kind;
  logic [3:0] rsp_kind;
  logic [31:0] rsp_word;
  logic send_header;

  // status and acknowledge from clk
  sync_2ff #(
    .WIDTH(2)
  ) u_sync (
    .clk(ring_clk),
    .d({ack, core_up}),
    .q({ack_sync, core_up_sync})
  );

  // input decode, where the word after a two-word header is its data and is not decoded
  assign in_data = s0_valid && s0_two_word;
  assign in_header = ring_in_valid && !in_data;
  assign in_kind = ring_in_data[31:28];
  assign in_two_word = (in_kind == KIND_WRITE) || (in_kind == KIND_READ_RSP);
  assign in_request = in_header && ((in_kind == KIND_READ) || (in_kind == KIND_WRITE)) && (ring_in_data[27:20] == STATION);

  // a slot is idle when empty or when it carried the data word of a request removed here
  assign in_idle = !ring_in_valid || (in_data && s0_request && s0_write);

  // input stage
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_word <= '0;
      s0_two_word <= 1'b0;
      s0_request <= 1'b0;
      s0_write <= 1'b0;
      s0_idle <= 1'b1;
    end else begin
      s0_valid <= ring_in_valid;
      s0_word <= ring_in_data;
      s0_two_word <= in_header && in_two_word;
      s0_request <= in_request;
      s0_write <= in_kind == KIND_WRITE;
      s0_idle <= in_idle;
    end
  end

  // a request met while another is held, or while the core is down, is answered in its own slot
  assign take = s0_request && (state == IDLE) && core_up_sync;
  assign reply_now = s0_request && !take;
  assign reply_kind = (state == IDLE) ? KIND_ERROR : KIND_RETRY;
  assign send_header = (state == SEND) && s0_idle && ((rsp_kind != KIND_READ_RSP) || in_idle);

  // held request and its response
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      rsp_kind <= KIND_ERROR;
      rsp_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            req_write <= s0_write;
            req_addr <= s0_word[19:0];
            state <= s0_write ? DATA : LAUNCH;
          end
        end
        DATA: begin
          req_wdata <= s0_word[20:0];
          state <= LAUNCH;
        end
        LAUNCH: begin
          if (!core_up_sync) begin
            rsp_kind <= KIND_ERROR;
            state <= SEND;
          end else if (!ack_sync) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            rsp_word <= rsp_data;
            if (rsp_error) begin
              rsp_kind <= KIND_ERROR;
            end else if (req_write) begin
              rsp_kind <= KIND_WRITE_ACK;
            end else begin
              rsp_kind <= KIND_READ_RSP;
            end
            state <= SEND;
          end else if (!core_up_sync) begin
            req <= 1'b0;
            rsp_kind <= KIND_ERROR;
            state <= SEND;
          end
        end
        SEND: begin
          if (send_header) begin
            state <= (rsp_kind == KIND_READ_RSP) ? SEND_DATA : IDLE;
          end
        end
        SEND_DATA: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // output stage
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (reply_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {reply_kind, STATION, s0_word[19:0]};
    end else if (!s0_idle && !s0_request) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= s0_word;
    end else if (state == SEND_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= rsp_word;
    end else if (send_header) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {rsp_kind, STATION, req_addr};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= s0_word;
    end
  end

endmodule
