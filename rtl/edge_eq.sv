// EDGE uplink equalizer

module edge_eq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        burst_valid,
  output logic        burst_ready,
  input  logic [47:0] burst_data,
  input  logic        burst_last,

  input  logic        est_valid,
  output logic        est_ready,
  input  logic [63:0] est_data,
  input  logic        est_last,

  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [15:0] soft_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Synchronize the clk reset
  logic rst_sync_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Burst link and raw store
  logic [3:0]       raw_write;
  logic [7:0]       raw_write_address;
  logic [47:0]      raw_write_data;
  logic [3:0]       raw_read;
  logic [7:0]       raw_read_address;
  logic [3:0][47:0] raw_read_data;
  logic             burst_available;
  logic [1:0]       burst_head_slot;
  logic             burst_head_good;
  logic             burst_take;
  logic             burst_release;
  logic [1:0]       burst_released_slot;
  logic             burst_drop;
  logic [1:0]       burst_dropped_slot;
  logic             burst_error;
  logic             burst_busy;

  burst_rx u_burst_rx (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .burst_valid     (burst_valid),
    .burst_data      (burst_data),
    .burst_last      (burst_last),
    .burst_ready     (burst_ready),
    .raw_write       (raw_write),
    .raw_address     (raw_write_address),
    .raw_write_data  (raw_write_data),
    .frame_available (burst_available),
    .head_slot       (burst_head_slot),
    .head_good       (burst_head_good),
    .take            (burst_take),
    .release_slot    (burst_release),
    .released_slot   (burst_released_slot),
    .drop_slot       (burst_drop),
    .dropped_slot    (burst_dropped_slot),
    .frame_error     (burst_error),
    .busy            (burst_busy)
  );

  sram_256x48 u_raw_0 (
    .clk        (clk),
    .read       (raw_read[0]),
    .write      (raw_write[0]),
    .address    (raw_write[0] ? raw_write_address : raw_read_address),
    .write_data (raw_write_data),
    .read_data  (raw_read_data[0])
  );

  sram_256x48 u_raw_1 (
    .clk        (clk),
    .read       (raw_read[1]),
    .write      (raw_write[1]),
    .address    (raw_write[1] ? raw_write_address : raw_read_address),
    .write_data (raw_write_data),
    .read_data  (raw_read_data[1])
  );

  sram_256x48 u_raw_2 (
    .clk        (clk),
    .read       (raw_read[2]),
    .write      (raw_write[2]),
    .address    (raw_write[2] ? raw_write_address : raw_read_address),
    .write_data (raw_write_data),
    .read_data  (raw_read_data[2])
  );

  sram_256x48 u_raw_3 (
    .clk        (clk),
    .read       (raw_read[3]),
    .write      (raw_write[3]),
    .address    (raw_write[3] ? raw_write_address : raw_read_address),
    .write_data (raw_write_data),
    .read_data  (raw_read_data[3])
  );

  // Estimate link and queue
  logic [1:0]       queue_write;
  logic [5:0]       queue_write_address;
  logic [63:0]      queue_write_data;
  logic [1:0]       queue_read;
  logic [5:0]       queue_read_address;
  logic [1:0][63:0] queue_read_data;
  logic             est_available;
  logic [2:0]       est_head_slot;
  logic             est_head_good;
  logic             est_take;
  logic             est_release;
  logic [2:0]       est_released_slot;
  logic             est_drop;
  logic [2:0]       est_dropped_slot;
  logic             est_error;
  logic             est_busy;

  est_rx u_est_rx (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .est_valid        (est_valid),
    .est_data         (est_data),
    .est_last         (est_last),
    .est_ready        (est_ready),
    .queue_write      (queue_write),
    .queue_address    (queue_write_address),
    .queue_write_data (queue_write_data),
    .frame_available  (est_available),
    .head_slot        (est_head_slot),
    .head_good        (est_head_good),
    .take             (est_take),
    .release_slot     (est_release),
    .released_slot    (est_released_slot),
    .drop_slot        (est_drop),
    .dropped_slot     (est_dropped_slot),
    .frame_error      (est_error),
    .busy             (est_busy)
  );

  sram_64x64 u_estq_0 (
    .clk        (clk),
    .read       (queue_read[0]),
    .write      (queue_write[0]),
    .address    (queue_write[0] ? queue_write_address : queue_read_address),
    .write_data (queue_write_data),
    .read_data  (queue_read_data[0])
  );

  sram_64x64 u_estq_1 (
    .clk        (clk),
    .read       (queue_read[1]),
    .write      (queue_write[1]),
    .address    (queue_write[1] ? queue_write_address : queue_read_address),
    .write_data (queue_write_data),
    .read_data  (queue_read_data[1])
  );

  // Whitening
  logic             white_idle;
  logic             white_start;
  logic             white_bank;
  logic             white_raw_release;
  logic [1:0]       white_raw_release_slot;
  logic             white_est_release;
  logic [2:0]       white_est_release_slot;
  logic [1:0]       table_free;
  logic             table_loaded;
  logic             table_loaded_half;
  logic             white_read;
  logic             white_read_bank;
  logic [7:0]       white_read_address;
  logic [3:0]       white_write;
  logic [3:0][7:0]  white_write_address;
  logic [3:0][27:0] white_write_data;
  logic [3:0][31:0] white_read_data;
  logic             stage_written;
  logic             stage_written_bank;
  logic [1:0][23:0] seeds;
  logic             whitener_busy;

  logic             tbl_we;
  logic             tbl_bank;
  logic [4:0]       tbl_addr;
  logic [27:0]      tbl_data;

  whitener u_whitener (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .start              (white_start),
    .start_raw_slot     (burst_head_slot),
    .start_est_slot     (est_head_slot),
    .start_bank         (white_bank),
    .idle               (white_idle),
    .raw_release        (white_raw_release),
    .raw_release_slot   (white_raw_release_slot),
    .est_release        (white_est_release),
    .est_release_slot   (white_est_release_slot),
    .raw_read           (raw_read),
    .raw_address        (raw_read_address),
    .raw_read_data      (raw_read_data),
    .queue_write        (queue_write),
    .queue_read         (queue_read),
    .queue_address      (queue_read_address),
    .queue_read_data    (queue_read_data),
    .table_free         (table_free),
    .table_loaded       (table_loaded),
    .table_loaded_half  (table_loaded_half),
    .tbl_we             (tbl_we),
    .tbl_bank           (tbl_bank),
    .tbl_addr           (tbl_addr),
    .tbl_data           (tbl_data),
    .white_read         (white_read),
    .white_read_bank    (white_read_bank),
    .white_write        (white_write),
    .white_address      (white_write_address),
    .white_write_data   (white_write_data),
    .stage_written      (stage_written),
    .stage_written_bank (stage_written_bank),
    .seeds              (seeds),
    .busy               (whitener_busy)
  );

  // Whitened samples, bank b in u_white_(2b) and u_white_(2b+1)
  logic [3:0] white_macro_read;

  assign white_macro_read[0] = white_read && !white_read_bank;
  assign white_macro_read[1] = white_read && !white_read_bank;
  assign white_macro_read[2] = white_read && white_read_bank;
  assign white_macro_read[3] = white_read && white_read_bank;

  sram_256x32 u_white_0 (
    .clk        (clk),
    .read       (white_macro_read[0]),
    .write      (white_write[0]),
    .address    (white_macro_read[0] ? white_read_address : white_write_address[0]),
    .write_data ({4'd0, white_write_data[0]}),
    .read_data  (white_read_data[0])
  );

  sram_256x32 u_white_1 (
    .clk        (clk),
    .read       (white_macro_read[1]),
    .write      (white_write[1]),
    .address    (white_macro_read[1] ? white_read_address : white_write_address[1]),
    .write_data ({4'd0, white_write_data[1]}),
    .read_data  (white_read_data[1])
  );

  sram_256x32 u_white_2 (
    .clk        (clk),
    .read       (white_macro_read[2]),
    .write      (white_write[2]),
    .address    (white_macro_read[2] ? white_read_address : white_write_address[2]),
    .write_data ({4'd0, white_write_data[2]}),
    .read_data  (white_read_data[2])
  );

  sram_256x32 u_white_3 (
    .clk        (clk),
    .read       (white_macro_read[3]),
    .write      (white_write[3]),
    .address    (white_macro_read[3] ? white_read_address : white_write_address[3]),
    .write_data ({4'd0, white_write_data[3]}),
    .read_data  (white_read_data[3])
  );

  // Sequencing
  logic        stg_valid;
  logic        stg_first;
  logic        stg_bank;
  logic [11:0] stg_seed;
  logic [3:0]  stg_shift;
  logic [55:0] stg_z;
  logic        stage_done;
  logic        buffer_released;
  logic [3:0]  soft_shift;
  logic        descriptor_full;
  logic        descriptor_push;
  logic        descriptor_erased;
  logic [1:0]  descriptor_raw_slot;
  logic [2:0]  descriptor_est_slot;
  logic        erased_release;
  logic [1:0]  erased_raw_slot;
  logic [2:0]  erased_est_slot;
  logic        sequencer_busy;

  burst_seq u_burst_seq (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .scan_en                (scan_en),
    .burst_available        (burst_available),
    .burst_head_slot        (burst_head_slot),
    .burst_head_good        (burst_head_good),
    .burst_take             (burst_take),
    .burst_release          (burst_release),
    .burst_released_slot    (burst_released_slot),
    .burst_drop             (burst_drop),
    .burst_dropped_slot     (burst_dropped_slot),
    .est_available          (est_available),
    .est_head_slot          (est_head_slot),
    .est_head_good          (est_head_good),
    .est_take               (est_take),
    .est_release            (est_release),
    .est_released_slot      (est_released_slot),
    .est_drop               (est_drop),
    .est_dropped_slot       (est_dropped_slot),
    .white_idle             (white_idle),
    .white_start            (white_start),
    .white_bank             (white_bank),
    .white_raw_release      (white_raw_release),
    .white_raw_release_slot (white_raw_release_slot),
    .white_est_release      (white_est_release),
    .white_est_release_slot (white_est_release_slot),
    .table_loaded           (table_loaded),
    .table_loaded_half      (table_loaded_half),
    .table_free             (table_free),
    .stage_written          (stage_written),
    .stage_written_bank     (stage_written_bank),
    .seeds                  (seeds),
    .white_read             (white_read),
    .white_read_bank        (white_read_bank),
    .white_read_address     (white_read_address),
    .white_read_data        (white_read_data),
    .stg_valid              (stg_valid),
    .stg_first              (stg_first),
    .stg_bank               (stg_bank),
    .stg_seed               (stg_seed),
    .stg_shift              (stg_shift),
    .stg_z                  (stg_z),
    .stage_done             (stage_done),
    .buffer_released        (buffer_released),
    .soft_shift             (soft_shift),
    .descriptor_full        (descriptor_full),
    .descriptor_push        (descriptor_push),
    .descriptor_erased      (descriptor_erased),
    .descriptor_raw_slot    (descriptor_raw_slot),
    .descriptor_est_slot    (descriptor_est_slot),
    .erased_release         (erased_release),
    .erased_raw_slot        (erased_raw_slot),
    .erased_est_slot        (erased_est_slot),
    .busy                   (sequencer_busy)
  );

  // Trellis partition, its scan inputs tied until the flow stitches the chains
  logic        sv_valid;
  logic [14:0] sv_data;
  logic [7:0]  trellis_scan_out;

  trellis_core u_trellis (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (8'd0),
    .scan_out   (trellis_scan_out),
    .tbl_we     (tbl_we),
    .tbl_bank   (tbl_bank),
    .tbl_addr   (tbl_addr),
    .tbl_data   (tbl_data),
    .stg_valid  (stg_valid),
    .stg_first  (stg_first),
    .stg_bank   (stg_bank),
    .stg_seed   (stg_seed),
    .stg_shift  (stg_shift),
    .stg_z      (stg_z),
    .sv_valid   (sv_valid),
    .sv_data    (sv_data)
  );

  // Soft values
  logic [1:0]       soft_read;
  logic [1:0]       soft_write;
  logic [1:0][7:0]  soft_address;
  logic [15:0]      soft_write_data;
  logic [1:0][15:0] soft_read_data;
  logic             burst_sent;
  logic             erased_sent;
  logic             transmitter_busy;
  logic             soft_stalled;

  soft_tx u_soft_tx (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .scan_en             (scan_en),
    .sv_valid            (sv_valid),
    .sv_data             (sv_data),
    .stage_done          (stage_done),
    .descriptor_push     (descriptor_push),
    .descriptor_erased   (descriptor_erased),
    .descriptor_raw_slot (descriptor_raw_slot),
    .descriptor_est_slot (descriptor_est_slot),
    .descriptor_full     (descriptor_full),
    .erased_release      (erased_release),
    .erased_raw_slot     (erased_raw_slot),
    .erased_est_slot     (erased_est_slot),
    .soft_read           (soft_read),
    .soft_write          (soft_write),
    .soft_address        (soft_address),
    .soft_write_data     (soft_write_data),
    .soft_read_data      (soft_read_data),
    .soft_valid          (soft_valid),
    .soft_ready          (soft_ready),
    .soft_data           (soft_data),
    .buffer_released     (buffer_released),
    .burst_sent          (burst_sent),
    .erased_sent         (erased_sent),
    .busy                (transmitter_busy),
    .stalled             (soft_stalled)
  );

  sram_256x16 u_soft_0 (
    .clk        (clk),
    .read       (soft_read[0]),
    .write      (soft_write[0]),
    .address    (soft_address[0]),
    .write_data (soft_write_data),
    .read_data  (soft_read_data[0])
  );

  sram_256x16 u_soft_1 (
    .clk        (clk),
    .read       (soft_read[1]),
    .write      (soft_write[1]),
    .address    (soft_address[1]),
    .write_data (soft_write_data),
    .read_data  (soft_read_data[1])
  );

  // Register port
  logic        fwd_req;
  logic        fwd_we;
  logic [5:0]  fwd_addr;
  logic [31:0] fwd_wdata;
  logic        fwd_done;
  logic [31:0] fwd_rdata;
  logic        clk_ready;
  logic        busy;

  reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .fwd_req   (fwd_req),
    .fwd_we    (fwd_we),
    .fwd_addr  (fwd_addr),
    .fwd_wdata (fwd_wdata),
    .fwd_done  (fwd_done),
    .fwd_rdata (fwd_rdata),
    .clk_ready (clk_ready)
  );

  // Report whether any frame, pair or burst is held
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      busy <= 1'b0;
    end else begin
      busy <= burst_busy || est_busy || whitener_busy || sequencer_busy || transmitter_busy;
    end
  end

  reg_file u_reg_file (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .fwd_req     (fwd_req),
    .fwd_we      (fwd_we),
    .fwd_addr    (fwd_addr),
    .fwd_wdata   (fwd_wdata),
    .fwd_done    (fwd_done),
    .fwd_rdata   (fwd_rdata),
    .clk_ready   (clk_ready),
    .soft_shift  (soft_shift),
    .burst_error (burst_error),
    .est_error   (est_error),
    .burst_sent  (burst_sent),
    .erased_sent (erased_sent),
    .busy        (busy),
    .stalled     (soft_stalled)
  );

  // Leave the chains open for the flow to stitch
  assign scan_out = 9'd0;

endmodule
