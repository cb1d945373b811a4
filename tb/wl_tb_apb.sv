// Wavellite-NIR APB master
`timescale 1ns/1ps

module wl_tb_apb
  import wl_tb_pkg::*;
(
  input  logic        clk,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  initial begin
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    bit expect_error;
    int expect_waits;
  } request_t;

  request_t requests [$];
  int issued = 0;
  int completed = 0;
  logic [31:0] read_data = '0;
  realtime sample_time = 0;

  // One transfer; waits counts the access cycles with pready low.  Inputs
  // change a little after the edge, because a task drives them blocking.
  task automatic transfer(input request_t request, output logic [31:0] rdata, output bit slverr,
                          output int waits);
    #0.1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = request.write;
    apb_paddr = request.address;
    apb_pwdata = request.write ? request.data : $urandom;
    @(posedge clk);
    #0.2;
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge clk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 64) begin
        $display("BENCH FAIL: APB gives no pready for the access to %03x", request.address);
        $finish;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    sample_time = $realtime;
    #0.2;
    apb_psel = 0;
    apb_penable = 0;
    @(posedge clk);
    #0.2;
  endtask

  // Serve the requests in order, checking response, wait states and data
  initial begin
    forever begin
      request_t request;
      logic [31:0] rdata;
      bit slverr;
      int waits;
      int expected_waits;
      wait (requests.size() > 0);
      request = requests.pop_front();
      transfer(request, rdata, slverr, waits);
      expected_waits = request.expect_waits;
      if (expected_waits == -2)
        expected_waits = request.write && request.address == REG_CTRL && !request.expect_error ? 4 : 0;
      if (slverr != request.expect_error)
        error($sformatf("APB: %s %03x answered pslverr %0d", request.write ? "write to" : "read of",
                        request.address, slverr));
      if (expected_waits >= 0 && waits != expected_waits)
        error($sformatf("APB: %s %03x took %0d wait states, expected %0d",
                        request.write ? "write to" : "read of", request.address, waits, expected_waits));
      if (!request.write && request.expect_error && rdata != 0)
        error($sformatf("APB: read of %03x with an error returned %08x, expected zero",
                        request.address, rdata));
      if (!request.write && ((rdata ^ request.expected) & request.mask) != 0)
        error($sformatf("APB: %03x reads %08x, expected %08x (mask %08x)", request.address, rdata,
                        request.expected, request.mask));
      read_data = rdata;
      completed++;
    end
  end

  task automatic run(input request_t request);
    int ticket;
    requests.push_back(request);
    issued++;
    ticket = issued;
    wait (completed >= ticket);
  endtask

  // Write; the wait states are 4 for CTRL and 0 otherwise unless given (-1: any)
  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input bit expect_error = 0, input int expect_waits = -2);
    run('{1, address, data, '0, '0, expect_error, expect_waits});
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input bit expect_error = 0, input int expect_waits = 0);
    run('{0, address, '0, '0, '0, expect_error, expect_waits});
    data = read_data;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = '1, input int expect_waits = 0);
    run('{0, address, '0, expected, mask, 0, expect_waits});
  endtask

endmodule
