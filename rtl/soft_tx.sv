// Soft value transmitter

module soft_tx
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sv_valid,
  input  logic [14:0]      sv_data,
  output logic             stage_done,

  input  logic             descriptor_push,
  input  logic             descriptor_erased,
  input  logic [1:0]       descriptor_raw_slot,
  input  logic [2:0]       descriptor_est_slot,
  output logic             descriptor_full,
  output logic             erased_release,
  output logic [1:0]       erased_raw_slot,
  output logic [2:0]       erased_est_slot,

  output logic [1:0]       soft_read,
  output logic [1:0]       soft_write,
  output logic [1:0][7:0]  soft_address,
  output logic [15:0]      soft_write_data,
  input  logic [1:0][15:0] soft_read_data,

  output logic             soft_valid,
  input  logic             soft_ready,
  output logic [15:0]      soft_data,

  output logic             buffer_released,
  output logic             burst_sent,
  output logic             erased_sent,
  output logic             busy,
  output logic             stalled
);

  localparam int DEPTH = 4;

  // Capture the partition's output
  logic        value_valid;
  logic [14:0] value_data;
  logic        value_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= sv_valid;
    end
  end

  clock_gate u_gate_value (
    .clk       (clk),
    .enable    (sv_valid),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value_data <= sv_data;
  end

  assign stage_done = value_valid;

  // Write each stage's word, reversing the left half
  logic            write_buffer;
  logic [6:0]      write_index;
  logic [7:0]      write_address;
  logic [1:0][6:0] written;
  logic            release_buffer;

  assign write_address = (write_index < 7'(HALF_STAGES)) ? 8'(HALF_STAGES - 1) - 8'(write_index) : 8'(write_index);
  assign soft_write_data = {write_index == 7'(SOFT_WORDS - 1), value_data};
  assign soft_write[0] = value_valid && !write_buffer;
  assign soft_write[1] = value_valid && write_buffer;

  // Keep descriptors in pair order, with an erased pair's slots
  logic [7:0][5:0] descriptors;
  logic [5:0]      head_entry;
  logic [3:0]      descriptor_head;
  logic [3:0]      descriptor_tail;
  logic            descriptor_empty;
  logic            head_erased;

  assign descriptor_empty = (descriptor_head == descriptor_tail);
  assign descriptor_full = (descriptor_tail[2:0] == descriptor_head[2:0]) && (descriptor_tail[3] != descriptor_head[3]);
  assign head_entry = descriptors[descriptor_head[2:0]];
  assign head_erased = head_entry[5];

  for (genvar d = 0; d < 8; d++) begin : g_descriptor
    logic       entry_load;
    logic       entry_clk;
    logic [5:0] entry;

    assign entry_load = descriptor_push && (descriptor_tail[2:0] == 3'(d));

    clock_gate u_gate_descriptor (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {descriptor_erased, descriptor_raw_slot, descriptor_est_slot};
    end

    assign descriptors[d] = entry;
  end

  // Issue reads while the queue toward the output has room
  typedef struct packed {
    logic valid;
    logic erased;
    logic last;
    logic buffer;
  } word_t;

  logic       send_buffer;
  logic [6:0] send_index;
  logic [6:0] send_threshold;
  logic [6:0] send_written;
  logic [2:0] issue_count;
  logic [2:0] fill_count;
  logic [2:0] read_pointer;
  logic       room;
  logic       send;
  logic       send_last;
  logic       send_clk;
  logic       erased_load;
  logic       erased_clk;
  word_t      requested;
  word_t      fetched;

  assign send_threshold = (send_index < 7'(HALF_STAGES)) ? 7'(HALF_STAGES - 1) : send_index;
  assign send_written = send_buffer ? written[1] : written[0];
  assign room = (3'(issue_count - read_pointer) < 3'(DEPTH));

  // Let the trellis write win the macro
  assign send = !descriptor_empty && room && (head_erased || ((send_written > send_threshold) && !(value_valid && (write_buffer == send_buffer))));
  assign send_last = (send_index == 7'(SOFT_WORDS - 1));

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign soft_read[b] = send && !head_erased && (send_buffer == 1'(b));
    assign soft_address[b] = soft_write[b] ? write_address : 8'(send_index);
  end

  // Count the words written in a burst
  logic write_clk;

  // Keep the gate open in reset, so that the bank also takes its reset at a clock edge
  // A simulation whose synchronized reset starts low sees no reset edge, and without a clock the
  // bank would keep its power-up value there. The other gated banks of this module with a reset do the same.
  clock_gate u_gate_write_index (
    .clk       (clk),
    .enable    (value_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (write_index == 7'(SOFT_WORDS - 1)) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 7'd1;
    end
  end

  // Empty a buffer once its burst's last word is taken
  for (genvar b = 0; b < 2; b++) begin : g_written
    logic       restart;
    logic       count_load;
    logic       count_clk;
    logic [6:0] count;

    assign restart = buffer_released && (release_buffer == 1'(b));
    assign count_load = restart || (value_valid && (write_buffer == 1'(b)));

    clock_gate u_gate_written (
      .clk       (clk),
      .enable    (count_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (restart) begin
        count <= '0;
      end else begin
        count <= count + 7'd1;
      end
    end

    assign written[b] = count;
  end

  // Step through the words of the head descriptor
  clock_gate u_gate_send (
    .clk       (clk),
    .enable    (send || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_index <= '0;
      issue_count <= '0;
    end else begin
      send_index <= send_last ? '0 : send_index + 7'd1;
      issue_count <= issue_count + 3'd1;
    end
  end

  assign erased_load = send && send_last && head_erased;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      release_buffer <= 1'b0;
      descriptor_head <= '0;
      descriptor_tail <= '0;
      send_buffer <= 1'b0;
      erased_release <= 1'b0;
      requested <= '0;
      fetched <= '0;
    end else begin
      if (value_valid && (write_index == 7'(SOFT_WORDS - 1))) begin
        write_buffer <= !write_buffer;
      end

      if (buffer_released) begin
        release_buffer <= !release_buffer;
      end

      if (descriptor_push) begin
        descriptor_tail <= descriptor_tail + 4'd1;
      end

      // Free an erased pair's slots once its last word is taken
      // The slot numbers were captured when that word was issued, and they hold until then, because the next erased
      // pair's last word is issued at least a burst's worth of words later.
      erased_release <= erased_sent;

      if (send && send_last) begin
        descriptor_head <= descriptor_head + 4'd1;
        if (!head_erased) begin
          send_buffer <= !send_buffer;
        end
      end

      requested.valid <= send;
      requested.erased <= head_erased;
      requested.last <= send_last;
      requested.buffer <= send_buffer;
      fetched <= requested;
    end
  end

  clock_gate u_gate_erased_slots (
    .clk       (clk),
    .enable    (erased_load),
    .scan_en   (scan_en),
    .gated_clk (erased_clk)
  );

  always_ff @(posedge erased_clk) begin
    erased_raw_slot <= head_entry[4:3];
    erased_est_slot <= head_entry[2:0];
  end

  // Capture the soft macros with no logic in front
  logic [1:0][15:0] soft_capture;

  always_ff @(posedge clk) begin
    soft_capture <= soft_read_data;
  end

  // Queue words toward the output register
  logic [DEPTH-1:0][16:0] queue;
  logic [15:0]            fetched_word;

  assign fetched_word = fetched.erased ? {fetched.last, 15'd0} : soft_capture[fetched.buffer];

  for (genvar q = 0; q < DEPTH; q++) begin : g_queue
    logic        entry_load;
    logic        entry_clk;
    logic [16:0] entry;

    assign entry_load = fetched.valid && (fill_count[1:0] == 2'(q));

    clock_gate u_gate_queue (
      .clk       (clk),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {fetched.erased, fetched_word};
    end

    assign queue[q] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fetched.valid) begin
      fill_count <= fill_count + 3'd1;
    end
  end

  // Load the output register only when it is empty or taken
  // soft_ready reaches only the enable of soft_valid and that of the output register's gate.
  logic        output_load;
  logic        output_move;
  logic        output_clk;
  logic        output_erased;
  logic [16:0] queue_head;

  assign output_load = !soft_valid || soft_ready;
  assign output_move = output_load && (fill_count != read_pointer);
  assign queue_head = queue[read_pointer[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
    end else if (output_load) begin
      soft_valid <= (fill_count != read_pointer);
    end
  end

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_move || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_data <= '0;
      output_erased <= 1'b0;
      read_pointer <= '0;
    end else begin
      soft_data <= queue_head[15:0];
      output_erased <= queue_head[16];
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // Detect a taken word from the output register's own change
  // soft_ready reaches only the output register's enable, so a transfer shows a cycle later as that register emptying
  // or moving on to the next queue entry.
  logic       previous_valid;
  logic       previous_last;
  logic       previous_erased;
  logic [2:0] previous_pointer;
  logic       taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_last <= 1'b0;
      previous_erased <= 1'b0;
      previous_pointer <= '0;
    end else begin
      previous_valid <= soft_valid;
      previous_last <= soft_data[15];
      previous_erased <= output_erased;
      previous_pointer <= read_pointer;
    end
  end

  assign taken = previous_valid && (!soft_valid || (read_pointer != previous_pointer));
  assign burst_sent = taken && previous_last && !previous_erased;
  assign erased_sent = taken && previous_last && previous_erased;
  assign buffer_released = burst_sent;

  // Flag a word that was offered in the last cycle and not taken
  // The output register moves on by at most one queue entry a cycle, so the low pointer bit alone shows a move.
  assign stalled = previous_valid && soft_valid && (read_pointer[0] == previous_pointer[0]);

  assign busy = !descriptor_empty || (issue_count != read_pointer) || soft_valid;

endmodule
