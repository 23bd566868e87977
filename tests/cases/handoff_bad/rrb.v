// written by make_case.py
module rrb (bklg_valid,
    clk,
    deq_port,
    deq_ready,
    deq_valid,
    elig_ready,
    elig_valid,
    ring_clk,
    ring_in_valid,
    ring_out_valid,
    ring_rst_n,
    rst_n,
    scan_en,
    tck,
    tdi,
    tdo,
    tdo_en,
    tms,
    trst_n,
    bklg_state,
    bklg_tenant,
    deq_class,
    deq_group,
    deq_length,
    deq_tenant,
    elig_data,
    ring_in_data,
    ring_out_data,
    scan_in,
    scan_out);
 input bklg_valid;
 input clk;
 input deq_port;
 output deq_ready;
 input deq_valid;
 input elig_ready;
 output elig_valid;
 input ring_clk;
 input ring_in_valid;
 output ring_out_valid;
 input ring_rst_n;
 input rst_n;
 input scan_en;
 input tck;
 input tdi;
 output tdo;
 output tdo_en;
 input tms;
 input trst_n;
 input [1:0] bklg_state;
 input [9:0] bklg_tenant;
 input [2:0] deq_class;
 input [6:0] deq_group;
 input [14:0] deq_length;
 input [9:0] deq_tenant;
 output [15:0] elig_data;
 input [31:0] ring_in_data;
 output [31:0] ring_out_data;
 input [31:0] scan_in;
 output [31:0] scan_out;
endmodule
