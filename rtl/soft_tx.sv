// Soft value transmitter

module soft_tx
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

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
  output logic             busy
);

  localparam int DEPTH = 4;

  // Capture the partition's output
  logic        value_valid;
  logic [14:0] value_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= sv_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sv_valid) begin
      value_data <= sv_data;
    end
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

  always_ff @(posedge clk) begin
    if (descriptor_push) begin
      descriptors[descriptor_tail[2:0]] <= {descriptor_erased, descriptor_raw_slot, descriptor_est_slot};
    end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_index <= '0;
      written <= '0;
      release_buffer <= 1'b0;
      descriptor_head <= '0;
      descriptor_tail <= '0;
      send_buffer <= 1'b0;
      send_index <= '0;
      issue_count <= '0;
      erased_release <= 1'b0;
      requested <= '0;
      fetched <= '0;
    end else begin
      if (value_valid) begin
        write_index <= write_index + 7'd1;
        if (write_index == 7'(SOFT_WORDS - 1)) begin
          write_index <= '0;
          write_buffer <= !write_buffer;
        end
      end

      // Empty a buffer once its burst's last word is taken
      if (buffer_released) begin
        release_buffer <= !release_buffer;
      end

      for (int b = 0; b < 2; b++) begin
        if (buffer_released && (release_buffer == 1'(b))) begin
          written[b] <= '0;
        end else if (value_valid && (write_buffer == 1'(b))) begin
          written[b] <= written[b] + 7'd1;
        end
      end

      if (descriptor_push) begin
        descriptor_tail <= descriptor_tail + 4'd1;
      end

      // Free an erased pair's slots once its last word is issued
      erased_release <= send && send_last && head_erased;

      if (send) begin
        issue_count <= issue_count + 3'd1;
        send_index <= send_index + 7'd1;
        if (send_last) begin
          send_index <= '0;
          descriptor_head <= descriptor_head + 4'd1;
          if (!head_erased) begin
            send_buffer <= !send_buffer;
          end
        end
      end

      requested.valid <= send;
      requested.erased <= head_erased;
      requested.last <= send_last;
      requested.buffer <= send_buffer;
      fetched <= requested;
    end
  end

  always_ff @(posedge clk) begin
    if (send && send_last && head_erased) begin
      erased_raw_slot <= head_entry[4:3];
      erased_est_slot <= head_entry[2:0];
    end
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

  always_ff @(posedge clk) begin
    if (fetched.valid) begin
      queue[fill_count[1:0]] <= {fetched.erased, fetched_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
    end else if (fetched.valid) begin
      fill_count <= fill_count + 3'd1;
    end
  end

  // Load the output register only when it is empty or taken
  logic        output_load;
  logic        output_erased;
  logic [16:0] queue_head;

  assign output_load = !soft_valid || soft_ready;
  assign queue_head = queue[read_pointer[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_valid <= 1'b0;
      soft_data <= '0;
      output_erased <= 1'b0;
      read_pointer <= '0;
    end else if (output_load) begin
      soft_valid <= (fill_count != read_pointer);
      if (fill_count != read_pointer) begin
        soft_data <= queue_head[15:0];
        output_erased <= queue_head[16];
        read_pointer <= read_pointer + 3'd1;
      end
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

  assign busy = !descriptor_empty || (issue_count != read_pointer) || soft_valid;

endmodule
