  // core resets that meet a register access in the station

  // The core reset falls a swept number of cycles after the request header is driven on the ring, and stays
  // low for four to seven cycles. A read of ID returns the register or an error, a write of ID an error.
  task automatic reset_access_trial(bit write, int delay, int width, output logic [3:0] kind,
                                    output logic [31:0] data);
    logic [31:0] header;
    header = {write ? KIND_WRITE : KIND_READ, STATION, REG_ID};
    ring_send(write, REG_ID, 32'h00000000);
    while (!(ring_in_valid === 1'b1 && ring_in_data === header))
      @(posedge clk);
    wait_cycles(delay);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_up = 0;
    core_resetting = 1;
    reset_age = 0;
    init_words_left = NODES;
    model_reset(cycle);
    wait_cycles(width);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    ring_receive(REG_ID, kind, data, 400);
    wait_core_up("reset_access");
    wait_init_words("reset_access");
  endtask

  task automatic run_reset_access();
    logic [3:0] kind;
    logic [31:0] data;
    int wrong;
    bench_start();
    cycle_limit = cycle + 200000;
    wrong = 0;
    for (int write = 0; write < 2; write++)
      for (int delay = 0; delay < 44; delay++) begin
        int width;
        string access;
        width = 4 + (delay + write) % 4;
        access = write ? "write" : "read";
        reset_access_trial(write, delay, width, kind, data);
        if (write ? kind != KIND_ERROR : !(kind == KIND_ERROR || (kind == KIND_DATA && data === 32'h52524231))) begin
          wrong++;
          fail($sformatf("reset_access: %s of ID with rst_n low for %0d cycles from cycle %0d after the header answered with kind %0d, data %h",
                         access, width, delay, kind, data));
        end
      end
    $display("reset_access: %0d of 88 accesses met by a core reset answered wrongly", wrong);
    reg_expect(REG_ID, 32'h52524231, '1, "ID after the resets");
  endtask
