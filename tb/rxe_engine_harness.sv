// Engine partition testbench harness

`timescale 1ns/1ps

package rxe_engine_bench_pkg;

  localparam int LANES = 4;
  localparam int SLOTS = 2 * LANES;

endpackage

module rxe_engine_harness;

  import rxe_engine_bench_pkg::*;

  // Ports, driven by the bench from time 0
  logic             clk;
  logic             rst;
  logic             feed_valid;
  logic [1:0]       feed_lane;
  logic             feed_slot;
  logic             feed_first;
  logic             feed_last;
  logic [4:0]       feed_count;
  logic [5:0]       feed_buf;
  logic [127:0]     feed_data;
  logic [SLOTS-1:0] feed_credit;
  logic             span_valid;
  logic             span_ready;
  logic [5:0]       span_buf;
  logic             span_match;
  logic             span_error;
  logic [5:0]       span_template;
  logic [8:0]       span_length;
  logic [143:0]     span_tags;
  logic             cfg_valid;
  logic             cfg_write;
  logic [15:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_rvalid;
  logic [31:0]      cfg_rdata;
  logic             scan_en;
  logic             test_mode;
  logic [3:0]       scan_in;
  logic [3:0]       scan_out;

  rxe_engine dut (.*);

  // Clock from +period_ns, which is read in the declaration so that every
  // process sees it from time 0
  real period_ns = given_period();

  function automatic real given_period();
    real period = 1.25;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

endmodule
