// Reset control and reset checks

`timescale 1ns/1ps

module reset_control
  import tb_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  output logic rst_n,
  output logic reg_rst_n,
  input  logic burst_ready,
  input  logic est_ready,
  input  logic soft_valid,
  input  logic reg_ack
);

  localparam real MIN_LENGTH = 200.0;

  // The first reset may find the design in any state, so checks start once it has acted.
  bit armed = 0;
  int clk_resets = 0;
  int reg_resets = 0;

  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  task automatic assert_clk();
    rst_n = 1'b0;
    clk_resets++;
  endtask

  task automatic assert_reg();
    reg_rst_n = 1'b0;
    reg_resets++;
  endtask

  task automatic release_clk();
    rst_n = 1'b1;
  endtask

  task automatic release_reg();
    reg_rst_n = 1'b1;
  endtask

  // Hold resets for the minimum length
  task automatic pulse(input bit clk_domain, input bit reg_domain);
    if (clk_domain) assert_clk();
    if (reg_domain) assert_reg();
    #(MIN_LENGTH);
    if (clk_domain) release_clk();
    if (reg_domain) release_reg();
  endtask

  // Release the power-on reset
  task automatic power_on();
    #(MIN_LENGTH / 2.0);
    armed = 1;
    #(MIN_LENGTH / 2.0);
    release_clk();
    release_reg();
  endtask

  task automatic check_clk_ports(input string when);
    if (burst_ready) fail($sformatf("burst_ready is high %s", when));
    if (est_ready) fail($sformatf("est_ready is high %s", when));
    if (soft_valid) fail($sformatf("soft_valid is high %s", when));
  endtask

  // Check the ports at each assertion
  always @(negedge rst_n) begin
    #0.1;
    if (armed && !rst_n) check_clk_ports("just after rst_n falls");
  end

  always @(negedge reg_rst_n) begin
    #0.1;
    if (armed && !reg_rst_n && reg_ack) fail("reg_ack is high just after reg_rst_n falls");
  end

  // Check the ports during a reset
  initial begin
    forever begin
      @(negedge clk);
      #1;
      if (armed && !rst_n) check_clk_ports("while rst_n is low");
    end
  end

  initial begin
    forever begin
      @(negedge reg_clk);
      #1;
      if (armed && !reg_rst_n && reg_ack) fail("reg_ack is high while reg_rst_n is low");
    end
  end

endmodule
