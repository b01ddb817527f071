// =============================================================================
// apb_master.sv : APB3 master in apb_clk
// =============================================================================
`timescale 1ns/1ps
module apb_master
  import nettle_tb_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 64;

  logic busy;
  logic abandoned;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    busy        = 1'b0;
    abandoned   = 1'b0;
  end

  // One transfer, driven at the falling edge and sampled at the rising edge.
  // waits counts the access cycles with pready low, and an APB reset abandons
  // the transfer and sets abandoned.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic immediate, output logic [31:0] read_data, output logic error,
                          output int waits);
    while (busy)
      @(negedge apb_clk);
    busy = 1'b1;

    // setup phase
    if (!immediate)
      @(negedge apb_clk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? write_data : $urandom;

    // access phase
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_clk);
    while (!apb_pready && waits < WAIT_LIMIT && apb_rst_n) begin
      waits++;
      @(posedge apb_clk);
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    abandoned = !apb_rst_n;
    if (!apb_pready && !abandoned) begin
      fail($sformatf("APB %s of %h: no pready in %0d cycles", write ? "write" : "read", address, WAIT_LIMIT));
      error = 1'b1;
    end
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    busy = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error, output int waits);
    transfer(1'b0, address, '0, 1'b0, data, error, waits);
  endtask

  // a read whose setup phase starts at this falling edge
  task automatic read_now(input logic [11:0] address, output logic [31:0] data, output logic error, output int waits);
    transfer(1'b0, address, '0, 1'b1, data, error, waits);
  endtask

  // writes of the test registers end without wait cycles
  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    int          waits;
    transfer(1'b1, address, data, 1'b0, unused, error, waits);
    if (waits != 0 && !abandoned)
      fail($sformatf("APB write of %h took %0d wait cycles", address, waits));
  endtask

  // read and compare, on a register of the APB domain or an unmapped address
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic expected_error);
    logic [31:0] data;
    logic        error;
    int          waits;
    read(address, data, error, waits);
    if (waits != 0)
      fail($sformatf("APB read of %h took %0d wait cycles", address, waits));
    if (error != expected_error)
      fail($sformatf("APB read of %h: pslverr %0d, expected %0d", address, error, expected_error));
    else if (!error && data !== expected)
      fail($sformatf("APB read of %h: %h, expected %h", address, data, expected));
  endtask

endmodule
