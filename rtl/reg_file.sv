// Register file

module reg_file (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,
  input  logic        fwd_req,
  input  logic        fwd_we,
  input  logic [5:0]  fwd_addr,
  input  logic [31:0] fwd_wdata,
  output logic        fwd_done,
  output logic [31:0] fwd_rdata,
  output logic        clk_ready,
  output logic [3:0]  soft_shift,
  input  logic        burst_error,
  input  logic        est_error,
  input  logic        burst_sent,
  input  logic        erased_sent,
  input  logic        busy,
  input  logic        stalled
);

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONFIG = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_BURSTS = 6'h03;
  localparam logic [5:0] ADDR_ERASED = 6'h04;

  logic        design_option;
  logic        request;
  logic        access;
  logic        write_config;
  logic        write_status;
  logic [1:0]  clear_error;
  logic        clear_stall;
  logic        burst_frame_error;
  logic        est_frame_error;
  logic        soft_stall;
  logic [15:0] burst_count;
  logic [15:0] erased_count;
  logic [31:0] read_data;
  logic        burst_count_clk;
  logic        erased_count_clk;
  logic        read_data_load;
  logic        read_data_clk;

  // Take the low bit of the design version from the metal option
  // The option reads 0 here, and the rounding revision connects it to the tie-high cell in metal alone.
  metal_option u_design_version (
    .option (design_option)
  );

  // Synchronize the request level
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (fwd_req),
    .q     (request)
  );

  // Flag the domain as out of reset
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= 1'b1;
    end
  end

  // Serve each request level once
  assign access = request && !fwd_done;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fwd_done <= 1'b0;
    end else begin
      fwd_done <= request;
    end
  end

  // Decode writes
  assign write_config = access && fwd_we && fwd_addr == ADDR_CONFIG;
  assign write_status = access && fwd_we && fwd_addr == ADDR_STATUS;
  assign clear_error = write_status ? fwd_wdata[1:0] : 2'b00;
  assign clear_stall = write_status && fwd_wdata[3];

  // Hold the configuration
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      soft_shift <= 4'd0;
    end else if (write_config) begin
      soft_shift <= fwd_wdata[3:0];
    end
  end

  // Keep the frame errors until cleared, letting a new error win over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      burst_frame_error <= 1'b0;
      est_frame_error <= 1'b0;
    end else begin
      burst_frame_error <= (burst_frame_error && !clear_error[0]) || burst_error;
      est_frame_error <= (est_frame_error && !clear_error[1]) || est_error;
    end
  end

  // Keep decoder back-pressure until cleared, with the same priority
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      soft_stall <= 1'b0;
    end else begin
      soft_stall <= (soft_stall && !clear_stall) || stalled;
    end
  end

  // Count good bursts
  // Keep the gate open in reset, so that the bank also takes its reset at a clock edge
  // A simulation whose synchronized reset starts low sees no reset edge, and without a clock the
  // bank would keep its power-up value there. The other gated banks of this module with a reset do the same.
  clock_gate u_gate_burst_count (
    .clk       (clk),
    .enable    (burst_sent || !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (burst_count_clk)
  );

  always_ff @(posedge burst_count_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      burst_count <= 16'd0;
    end else begin
      burst_count <= burst_count + 16'd1;
    end
  end

  // Count erased bursts
  clock_gate u_gate_erased_count (
    .clk       (clk),
    .enable    (erased_sent || !rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (erased_count_clk)
  );

  always_ff @(posedge erased_count_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      erased_count <= 16'd0;
    end else begin
      erased_count <= erased_count + 16'd1;
    end
  end

  // Select the read data
  always_comb begin
    case (fwd_addr)
      ADDR_ID: read_data = {16'h4551, 7'h01, design_option, 8'(eq_pkg::NUM_STATES)};
      ADDR_CONFIG: read_data = {28'd0, soft_shift};
      ADDR_STATUS: read_data = {28'd0, soft_stall, busy, est_frame_error, burst_frame_error};
      ADDR_BURSTS: read_data = {16'd0, burst_count};
      ADDR_ERASED: read_data = {16'd0, erased_count};
      default: read_data = 32'd0;
    endcase
  end

  // Hold the read data without a reset, because reg_port may still be loading it
  // when this domain is reset.
  assign read_data_load = access && !fwd_we;

  clock_gate u_gate_read_data (
    .clk       (clk),
    .enable    (read_data_load),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    fwd_rdata <= read_data;
  end

endmodule
