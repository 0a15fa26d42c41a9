// Register host on reg_clk

`timescale 1ns/1ps

module reg_host
  import tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  input  logic [31:0] cycle,
  output logic        reg_req,
  output logic        reg_we,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output logic [15:0] shift_mask
);

  typedef enum int {IDLE, REQUEST, RELEASE} phase_t;

  // Limit a handshake phase
  localparam int ACK_LIMIT = 40;

  phase_t phase = IDLE;
  bit pending = 0;
  bit done = 0;
  bit aborted = 0;
  int waited = 0;
  int accesses = 0;
  int unsigned random_state = 32'h2545_f491;

  bit command_write = 0;
  logic [5:0] command_address = '0;
  logic [31:0] command_value = '0;

  // Record the last access
  logic [31:0] data = '0;
  bit reset_before_ack = 0;
  bit reset_during = 0;
  bit ack_in_window = 0;
  real reset_fall_time = -1.0e9;
  logic [15:0] launch_mask = '0;
  logic [31:0] request_cycle = '0;
  logic [31:0] ack_cycle = '0;
  real request_time = 0.0;
  real ack_time = 0.0;

  // Access cycle of the last access on clk, exact when timed from a settled handshake
  int access_first = 0;
  int access_last = 0;
  bit access_timed = 0;
  int access_cycle = 0;
  int request_edges = 0;
  bit settled = 0;
  real quiet_from = 0.0;
  real reg_rise_time = 0.0;
  real clk_rise_time = 0.0;
  real clk_period = 0.0;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    shift_mask = 16'h1;
  end

  function automatic logic [15:0] shift_bit(input logic [31:0] value);
    return 16'(1) << value[3:0];
  endfunction

  // Raise the request with its command
  task automatic launch();
    reg_req = 1'b1;
    reg_we = command_write;
    reg_addr = command_address;

    // Give a read random write data, which it must ignore.
    reg_wdata = command_write ? command_value : next_random(random_state);
    phase = REQUEST;
    waited = 0;
    request_cycle = cycle;
    request_time = $realtime;
    reset_before_ack = !rst_n;
    reset_during = !rst_n;
    ack_in_window = 0;
    access_timed = 0;
    request_edges = 0;
    settled = rst_n && reg_rst_n && $realtime >= quiet_from && $realtime - reg_rise_time > 0.5 &&
              $realtime - reg_rise_time < REG_PERIOD - 0.5;
    launch_mask = shift_mask;
    if (command_write && command_address == ADDR_CONFIG) shift_mask |= shift_bit(command_value);
  endtask

  // Make one access. With at_once the request rises now, not at the next falling edge.
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] value, input bit at_once,
                        output logic [31:0] read_data, output bit completed);
    while (phase != IDLE || pending || !reg_rst_n) @(negedge reg_clk);
    command_write = write;
    command_address = address;
    command_value = value;
    done = 0;
    aborted = 0;
    if (at_once) launch();
    else pending = 1;
    wait (done);
    read_data = data;
    completed = !aborted;
  endtask

  // Check a CONFIG read
  task automatic check_config();
    logic [15:0] possible;
    possible = shift_mask | (reset_during ? launch_mask : 16'h0);
    if (data[31:4] != 0 || (possible & shift_bit(data)) == 0) begin
      fail($sformatf("CONFIG reads %h where SOFT_SHIFT can only be one of %b", data, possible));
    end
    if (!reset_during) shift_mask = shift_bit(data);
  endtask

  function automatic bit idle();
    return phase == IDLE && !pending;
  endfunction

  // Bound the access cycle
  // A settled request is made in the clk cycle that starts at the second rising edge of clk after the second rising
  // edge of reg_clk that samples reg_req high. Any other lies between the request and the acknowledge.
  task automatic bound_access();
    access_first = int'(request_cycle) + 1;
    access_last = int'(ack_cycle) - 1;
    if (!access_timed || reset_during) return;
    if (access_cycle < access_first || access_cycle > access_last) begin
      fail($sformatf("access to %h timed at cycle %0d, outside its handshake from cycle %0d to %0d", reg_addr,
                     access_cycle, request_cycle, ack_cycle));
    end
    access_first = access_cycle;
    access_last = access_cycle;
  endtask

  // Tell the SOFT_STALL model of a clear
  task automatic model_clear(input bit made);
    if (command_write && command_address == ADDR_STATUS && command_value[3]) stall_model.clear(access_first, access_last, made);
  endtask

  // Time the clocks for the access cycle
  always @(cycle) begin
    clk_period = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_rise_time = $realtime;
    if (phase == REQUEST && reg_req) begin
      request_edges++;
      if (request_edges == 2 && settled && $realtime - clk_rise_time > 0.2 &&
          $realtime - clk_rise_time < clk_period - 0.2) begin
        access_timed = 1;
        access_cycle = int'(cycle) + 2;
      end
    end
  end

  // A settled request comes three reg_clk periods after the last acknowledge and six after a reset
  always @(posedge rst_n or posedge reg_rst_n) begin
    if ($realtime + 6.0 * REG_PERIOD > quiet_from) quiet_from = $realtime + 6.0 * REG_PERIOD;
  end

  // Follow the handshake
  always @(negedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_req = 1'b0;
      if (phase == RELEASE) begin
        bound_access();
        model_clear(!reset_during || !ack_in_window);
      end else if (phase == REQUEST) begin

        // The clk side may still make the access until it sees the request fall
        access_timed = 0;
        access_first = int'(request_cycle) + 1;
        access_last = int'(cycle) + 3;
        model_clear(1'b0);
      end
      if (phase != IDLE || pending) begin
        aborted = 1;
        done = 1;
      end
      pending = 0;
      phase = IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (reg_ack) fail("reg_ack is high with no request");
          if (pending) begin
            pending = 0;
            launch();
          end
        end
        REQUEST: begin
          if (reg_ack) begin
            data = reg_rdata;
            ack_cycle = cycle;
            ack_time = $realtime;

            // An acknowledge less than three reg_clk periods after rst_n fell may
            // still carry an access made before the reset.
            ack_in_window = reset_during && reset_fall_time >= request_time && ack_time - reset_fall_time < 3.0 * REG_PERIOD;
            reg_req = 1'b0;
            phase = RELEASE;
            waited = 0;
            accesses++;
            if (reg_addr == ADDR_CONFIG && reg_we) shift_mask = shift_bit(reg_wdata) | (ack_in_window ? 16'h1 : 16'h0);
            if (reg_addr == ADDR_CONFIG && !reg_we) check_config();
          end else begin
            if (rst_n) waited++;
            if (waited > ACK_LIMIT) fail($sformatf("no reg_ack for the access to address %h", reg_addr));
          end
        end
        RELEASE: begin
          if (!reg_ack) begin
            bound_access();
            model_clear(!reset_during || !ack_in_window);
            if ($realtime + 3.0 * REG_PERIOD > quiet_from) quiet_from = $realtime + 3.0 * REG_PERIOD;
            phase = IDLE;
            done = 1;
          end else begin
            if (!reg_we && reg_rdata != data) fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", data, reg_rdata));
            if (rst_n) waited++;
            if (waited > ACK_LIMIT) fail("reg_ack stayed high after reg_req fell");
          end
        end
        default: phase = IDLE;
      endcase
    end
  end

  // Track SOFT_SHIFT across a clk reset
  always @(negedge rst_n) begin
    shift_mask = 16'h1;
    reset_fall_time = $realtime;

    // An acknowledge that rose before the reset is seen only at the next falling edge.
    if (phase == REQUEST && !reg_ack) reset_before_ack = 1;
    if (phase != IDLE) reset_during = 1;
    if (phase != IDLE && reg_we && reg_addr == ADDR_CONFIG) shift_mask |= shift_bit(reg_wdata);
  end

endmodule
