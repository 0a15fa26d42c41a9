// Register port

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        fwd_req,
  output logic        fwd_we,
  output logic [5:0]  fwd_addr,
  output logic [31:0] fwd_wdata,
  input  logic        fwd_done,
  input  logic [31:0] fwd_rdata,
  input  logic        clk_ready
);

  logic        rst_sync_n;
  logic        host_req;
  logic        host_we;
  logic [5:0]  host_addr;
  logic [31:0] host_wdata;
  logic        done;
  logic        ready;
  logic        launch;
  logic        answer;
  logic        abort;
  logic        finish;

  // Synchronize the reset release
  reset_sync u_reset_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Register the host pins
  always_ff @(posedge reg_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    host_we <= reg_we;
    host_addr <= reg_addr;
    host_wdata <= reg_wdata;
  end

  // Synchronize the clk side levels. The done synchronizer restarts at 0 while fwd_done
  // may still be high, which is safe because the 200 ns reset outlasts the four clk
  // cycles that the clk side needs to see fwd_req low and drop fwd_done.
  sync_2ff u_done_sync (
    .clk   (reg_clk),
    .rst_n (rst_sync_n),
    .d     (fwd_done),
    .q     (done)
  );

  // Restart clk_ready at 0, so that after both resets nothing is forwarded
  // before the clk domain is out of reset.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk   (reg_clk),
    .rst_n (rst_sync_n),
    .d     (clk_ready),
    .q     (ready)
  );

  // Decode the handshake steps. An access cut off by a clk reset launches again
  // once the clk domain is back, because the reset has undone anything that the
  // first launch may have written.
  assign launch = host_req && !fwd_req && !reg_ack && ready && !done;
  assign answer = fwd_req && !reg_ack && ready && done;
  assign abort = fwd_req && !ready;
  assign finish = reg_ack && !host_req;

  // Hold the access for the clk side without a reset, so that a reset here
  // never changes an access that the clk side may still be taking.
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      fwd_we <= host_we;
      fwd_addr <= host_addr;
      fwd_wdata <= host_wdata;
    end
  end

  // Drop the request once clk_ready is seen low, answered or not, because the clk
  // side leaves reset with its synchronizer at 0 and would take a request still high
  // as a new one. fwd_req is low by the fourth reg_clk edge after rst_n falls (160 ns),
  // and the clk side samples it again only at its third edge after the 200 ns reset.
  always_ff @(posedge reg_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fwd_req <= 1'b0;
    end else if (launch) begin
      fwd_req <= 1'b1;
    end else if (abort || finish) begin
      fwd_req <= 1'b0;
    end
  end

  // Acknowledge the host
  always_ff @(posedge reg_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (finish) begin
      reg_ack <= 1'b0;
    end
  end

  // Capture the read data
  always_ff @(posedge reg_clk) begin
    if (answer && !fwd_we) begin
      reg_rdata <= fwd_rdata;
    end
  end

endmodule
