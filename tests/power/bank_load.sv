// Register bank load counters

// Count the clock cycles in which a bank's load condition holds, and those in which its value changes
// A value is compared only while its module is out of reset, because a reset changes it without a load.
module bank_load #(
  parameter string MODULE = "",
  parameter string BANK = "",
  parameter string CLOCK = "",
  parameter string CONDITION = "",
  parameter string REGISTERS = ""
) (
  input int            bits,
  input logic          clk,
  input logic          active,
  input logic          load,
  input logic [1023:0] value
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;
  longint unsigned changes = 0;
  logic [1023:0]   previous;
  bit              compared = 0;

  always @(posedge clk) begin
    cycles++;
    if (load === 1'b1) loads++;
    if (active === 1'b1) begin
      if (compared && value !== previous) changes++;
      previous = value;
      compared = 1;
    end else begin
      compared = 0;
    end
  end

  final $display("BANK\t%m\t%s\t%s\t%s\t%0d\t%s\t%s\t%0d\t%0d\t%0d", MODULE, BANK, CLOCK, bits, REGISTERS, CONDITION, cycles, loads, changes);

endmodule

// Count the cycles in which a clock gate is enabled
module gate_load (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned loads = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1) loads++;
  end

  final $display("GATE\t%m\t%0d\t%0d", cycles, loads);

endmodule

`ifdef BANK_LOAD_GATES

// Gated RTL: one counter on every clock gate
bind clock_gate gate_load u_gate_load (.clk(clk), .enable(enable));

`else

// Bind one counter to a bank
// registers is a concatenation of the bank's registers, and condition is the load condition that the module's own
// always_ff gives them. A register that loads in every cycle has the condition 1'b1. A gated bank with an asynchronous
// reset also loads in every cycle of that reset, in which release 1.3 clocked its reset value in.
`define BANK_LOAD(target, bank, clock, reset, condition, registers) \
  bind target bank_load #( \
    .MODULE(`"target`"), .BANK(`"bank`"), .CLOCK(`"clock`"), .CONDITION(`"condition`"), .REGISTERS(`"registers`") \
  ) u_bank_``bank (.bits($bits(registers)), .clk(clock), .active(reset), .load(condition), .value(registers));

// Top
`BANK_LOAD(edge_eq, busy, clk, rst_sync_n, 1'b1, {busy})
`BANK_LOAD(edge_eq, reset_sync, clk, rst_n, 1'b1, {u_reset_sync.stage1, u_reset_sync.stage2})

// Burst receiver
`BANK_LOAD(burst_rx, word, clk, rst_n, accept, {word_data, word_last})
`BANK_LOAD(burst_rx, word_valid, clk, rst_n, 1'b1, {word_valid})
`BANK_LOAD(burst_rx, word_count, clk, rst_n, !rst_n || (frame_end || (drain && word_count < 8'(BURST_WORDS))), {word_count})
`BANK_LOAD(burst_rx, write_slot, clk, rst_n, 1'b1, {write_slot})
`BANK_LOAD(burst_rx, slot_full, clk, rst_n, 1'b1, {slot_full})
`BANK_LOAD(burst_rx, slot_good_0, clk, rst_n, frame_end && write_slot == 2'd0, {slot_good[0]})
`BANK_LOAD(burst_rx, slot_good_1, clk, rst_n, frame_end && write_slot == 2'd1, {slot_good[1]})
`BANK_LOAD(burst_rx, slot_good_2, clk, rst_n, frame_end && write_slot == 2'd2, {slot_good[2]})
`BANK_LOAD(burst_rx, slot_good_3, clk, rst_n, frame_end && write_slot == 2'd3, {slot_good[3]})
`BANK_LOAD(burst_rx, head_slot, clk, rst_n, take, {head_slot})
`BANK_LOAD(burst_rx, frames_waiting, clk, rst_n, 1'b1, {frames_waiting})
`BANK_LOAD(burst_rx, flags, clk, rst_n, 1'b1, {burst_ready, frame_error})

// Estimate receiver
`BANK_LOAD(est_rx, word, clk, rst_n, accept, {word_data, word_last})
`BANK_LOAD(est_rx, word_valid, clk, rst_n, 1'b1, {word_valid})
`BANK_LOAD(est_rx, word_count, clk, rst_n, frame_end || (drain && word_count < 4'(EST_WORDS)), {word_count})
`BANK_LOAD(est_rx, write_slot, clk, rst_n, 1'b1, {write_slot})
`BANK_LOAD(est_rx, slot_full, clk, rst_n, 1'b1, {slot_full})
`BANK_LOAD(est_rx, slot_good_0, clk, rst_n, frame_end && write_slot == 3'd0, {slot_good[0]})
`BANK_LOAD(est_rx, slot_good_1, clk, rst_n, frame_end && write_slot == 3'd1, {slot_good[1]})
`BANK_LOAD(est_rx, slot_good_2, clk, rst_n, frame_end && write_slot == 3'd2, {slot_good[2]})
`BANK_LOAD(est_rx, slot_good_3, clk, rst_n, frame_end && write_slot == 3'd3, {slot_good[3]})
`BANK_LOAD(est_rx, slot_good_4, clk, rst_n, frame_end && write_slot == 3'd4, {slot_good[4]})
`BANK_LOAD(est_rx, slot_good_5, clk, rst_n, frame_end && write_slot == 3'd5, {slot_good[5]})
`BANK_LOAD(est_rx, slot_good_6, clk, rst_n, frame_end && write_slot == 3'd6, {slot_good[6]})
`BANK_LOAD(est_rx, slot_good_7, clk, rst_n, frame_end && write_slot == 3'd7, {slot_good[7]})
`BANK_LOAD(est_rx, head_slot, clk, rst_n, take, {head_slot})
`BANK_LOAD(est_rx, frames_waiting, clk, rst_n, 1'b1, {frames_waiting})
`BANK_LOAD(est_rx, flags, clk, rst_n, 1'b1, {est_ready, frame_error})

// Burst sequencer
`BANK_LOAD(burst_seq, white_next, clk, rst_n, white_start, {white_next})
`BANK_LOAD(burst_seq, written_0, clk, rst_n, !rst_n || ((white_start && !white_next) || (stage_written && !stage_written_bank)), {written[0]})
`BANK_LOAD(burst_seq, written_1, clk, rst_n, !rst_n || ((white_start && white_next) || (stage_written && stage_written_bank)), {written[1]})
`BANK_LOAD(burst_seq, white_full_0, clk, rst_n, (white_start && white_next == 1'b0) || (issue && last_stage && run_bank == 1'b0), {white_full[0]})
`BANK_LOAD(burst_seq, white_full_1, clk, rst_n, (white_start && white_next == 1'b1) || (issue && last_stage && run_bank == 1'b1), {white_full[1]})
`BANK_LOAD(burst_seq, gap, clk, rst_n, (gap != 2'd0) || issue, {gap})
`BANK_LOAD(burst_seq, run_active, clk, rst_n, issue && (!run_active || last_stage), {run_active})
`BANK_LOAD(burst_seq, burst_shift, clk, rst_n, issue && !run_active, {burst_shift})
`BANK_LOAD(burst_seq, run, clk, rst_n, !rst_n || (issue), {run_index, run_stage})
`BANK_LOAD(burst_seq, run_half, clk, rst_n, issue && (run_stage == 6'(HALF_STAGES - 1)), {run_half})
`BANK_LOAD(burst_seq, run_bank, clk, rst_n, issue && last_stage, {run_bank})
`BANK_LOAD(burst_seq, table_full_0, clk, rst_n, (table_loaded && table_loaded_half == 1'b0) || (stage_done && stages_returned == 7'(1 * HALF_STAGES - 1)), {table_full[0]})
`BANK_LOAD(burst_seq, table_full_1, clk, rst_n, (table_loaded && table_loaded_half == 1'b1) || (stage_done && stages_returned == 7'(2 * HALF_STAGES - 1)), {table_full[1]})
`BANK_LOAD(burst_seq, buffers_free, clk, rst_n, 1'b1, {buffers_free})
`BANK_LOAD(burst_seq, stages_returned, clk, rst_n, !rst_n || (stage_done), {stages_returned})
`BANK_LOAD(burst_seq, read, clk, rst_n, 1'b1, {white_read, white_read_bank, white_read_address})
`BANK_LOAD(burst_seq, stage_pipe, clk, rst_n, 1'b1, {issued, fetched, captured})
`BANK_LOAD(burst_seq, white_capture, clk, rst_n, 1'b1, {white_capture})
`BANK_LOAD(burst_seq, stg_valid, clk, rst_n, 1'b1, {stg_valid})
`BANK_LOAD(burst_seq, stage_out, clk, rst_n, !rst_n || (captured.valid), {stg_first, stg_bank, stg_seed, stg_shift, stg_z})

// Whitening unit
`BANK_LOAD(whitener, state, clk, rst_n, (state == IDLE && start) || (state == HEADER && grant && header_word == 2'd2) || (state == TABLE_WAIT && table_free[half]) || (state == TABLE && !phase && antenna && tap == 3'd4) || (state == SAMPLES && antenna && stage == 6'(HALF_STAGES - 1)), {state})
`BANK_LOAD(whitener, start, clk, rst_n, !rst_n || (state == IDLE && start), {raw_slot, est_slot, bank})
`BANK_LOAD(whitener, half, clk, rst_n, (state == IDLE && start) || (state == SAMPLES && antenna && stage == 6'(HALF_STAGES - 1) && !half), {half})
`BANK_LOAD(whitener, header_word, clk, rst_n, (state == IDLE && start) || (state == HEADER && grant), {header_word})
`BANK_LOAD(whitener, tap, clk, rst_n, (state == TABLE_WAIT && table_free[half]) || (state == TABLE && !phase && antenna), {tap})
`BANK_LOAD(whitener, antenna, clk, rst_n, (state == TABLE_WAIT && table_free[half]) || (state == TABLE && !phase && (antenna || grant)) || state == SAMPLES, {antenna})
`BANK_LOAD(whitener, phase, clk, rst_n, (state == TABLE_WAIT && table_free[half]) || state == TABLE, {phase})
`BANK_LOAD(whitener, stage, clk, rst_n, !rst_n || ((state == TABLE && !phase && antenna && tap == 3'd4) || (state == SAMPLES && antenna)), {stage})
`BANK_LOAD(whitener, release, clk, rst_n, 1'b1, {raw_release, est_release})
`BANK_LOAD(whitener, raw_capture, clk, rst_n, 1'b1, {raw_capture})
`BANK_LOAD(whitener, queue_capture, clk, rst_n, 1'b1, {queue_capture})
`BANK_LOAD(whitener, token, clk, rst_n, 1'b1, {fetched, captured})
`BANK_LOAD(whitener, row_0, clk, rst_n, row_load[0], {g_row[0].row})
`BANK_LOAD(whitener, row_1, clk, rst_n, row_load[1], {g_row[1].row})
`BANK_LOAD(whitener, seed_0, clk, rst_n, seed_load[0], {g_seed[0].seed})
`BANK_LOAD(whitener, seed_1, clk, rst_n, seed_load[1], {g_seed[1].seed})
`BANK_LOAD(whitener, operands, clk, rst_n, 1'b1, {multiplicand, digit})
`BANK_LOAD(whitener, operated, clk, rst_n, 1'b1, {operated})
`BANK_LOAD(whitener, product_rows, clk, rst_n, 1'b1, {real_rows, imag_rows})
`BANK_LOAD(whitener, multiplied, clk, rst_n, 1'b1, {multiplied})
`BANK_LOAD(whitener, result_value, clk, rst_n, 1'b1, {result_real, result_imag})
`BANK_LOAD(whitener, result, clk, rst_n, 1'b1, {result})
`BANK_LOAD(whitener, held, clk, rst_n, sample_valid && sample_blocked, {held_macro, held_address, held_data})
`BANK_LOAD(whitener, held_valid, clk, rst_n, 1'b1, {held_valid})
`BANK_LOAD(whitener, rotation_operand, clk, rst_n, tap_valid || rotation_1.valid, {rotation_operand})
`BANK_LOAD(whitener, total, clk, rst_n, tap_valid, {total})
`BANK_LOAD(whitener, rotation, clk, rst_n, 1'b1, {rotation_1, rotation_2, rotation_3})
`BANK_LOAD(whitener, rotation_product, clk, rst_n, 1'b1, {rotation_product})
`BANK_LOAD(whitener, rotated_real, clk, rst_n, rotation_2.valid, {rotated_real})
`BANK_LOAD(whitener, table_flags, clk, rst_n, 1'b1, {tbl_we, table_loaded, table_loaded_half})
`BANK_LOAD(whitener, table_entry, clk, rst_n, !rst_n || (tap_valid || rotation_3.valid), {tbl_bank, tbl_addr, tbl_data})

// Soft value transmitter
`BANK_LOAD(soft_tx, value_valid, clk, rst_n, 1'b1, {value_valid})
`BANK_LOAD(soft_tx, value, clk, rst_n, sv_valid, {value_data})
`BANK_LOAD(soft_tx, write_index, clk, rst_n, !rst_n || (value_valid), {write_index})
`BANK_LOAD(soft_tx, write_buffer, clk, rst_n, value_valid && write_index == 7'(SOFT_WORDS - 1), {write_buffer})
`BANK_LOAD(soft_tx, release_buffer, clk, rst_n, buffer_released, {release_buffer})
`BANK_LOAD(soft_tx, written_0, clk, rst_n, !rst_n || ((buffer_released && !release_buffer) || (value_valid && !write_buffer)), {written[0]})
`BANK_LOAD(soft_tx, written_1, clk, rst_n, !rst_n || ((buffer_released && release_buffer) || (value_valid && write_buffer)), {written[1]})
`BANK_LOAD(soft_tx, descriptor_0, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd0, {descriptors[0]})
`BANK_LOAD(soft_tx, descriptor_1, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd1, {descriptors[1]})
`BANK_LOAD(soft_tx, descriptor_2, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd2, {descriptors[2]})
`BANK_LOAD(soft_tx, descriptor_3, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd3, {descriptors[3]})
`BANK_LOAD(soft_tx, descriptor_4, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd4, {descriptors[4]})
`BANK_LOAD(soft_tx, descriptor_5, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd5, {descriptors[5]})
`BANK_LOAD(soft_tx, descriptor_6, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd6, {descriptors[6]})
`BANK_LOAD(soft_tx, descriptor_7, clk, rst_n, descriptor_push && descriptor_tail[2:0] == 3'd7, {descriptors[7]})
`BANK_LOAD(soft_tx, descriptor_tail, clk, rst_n, descriptor_push, {descriptor_tail})
`BANK_LOAD(soft_tx, descriptor_head, clk, rst_n, send && send_last, {descriptor_head})
`BANK_LOAD(soft_tx, send_buffer, clk, rst_n, send && send_last && !head_erased, {send_buffer})
`BANK_LOAD(soft_tx, send, clk, rst_n, !rst_n || (send), {send_index, issue_count})
`BANK_LOAD(soft_tx, erased_release, clk, rst_n, 1'b1, {erased_release})
`BANK_LOAD(soft_tx, word_pipe, clk, rst_n, 1'b1, {requested, fetched})
`BANK_LOAD(soft_tx, erased_slots, clk, rst_n, send && send_last && head_erased, {erased_raw_slot, erased_est_slot})
`BANK_LOAD(soft_tx, soft_capture, clk, rst_n, 1'b1, {soft_capture})
`BANK_LOAD(soft_tx, queue_0, clk, rst_n, fetched.valid && fill_count[1:0] == 2'd0, {queue[0]})
`BANK_LOAD(soft_tx, queue_1, clk, rst_n, fetched.valid && fill_count[1:0] == 2'd1, {queue[1]})
`BANK_LOAD(soft_tx, queue_2, clk, rst_n, fetched.valid && fill_count[1:0] == 2'd2, {queue[2]})
`BANK_LOAD(soft_tx, queue_3, clk, rst_n, fetched.valid && fill_count[1:0] == 2'd3, {queue[3]})
`BANK_LOAD(soft_tx, fill_count, clk, rst_n, fetched.valid, {fill_count})
`BANK_LOAD(soft_tx, soft_valid, clk, rst_n, output_load, {soft_valid})
`BANK_LOAD(soft_tx, output, clk, rst_n, !rst_n || (output_load && fill_count != read_pointer), {soft_data, output_erased, read_pointer})
`BANK_LOAD(soft_tx, previous, clk, rst_n, 1'b1, {previous_valid, previous_last, previous_erased, previous_pointer})

// Register file
`BANK_LOAD(reg_file, request_sync, clk, rst_sync_n, 1'b1, {u_request_sync.meta, u_request_sync.q})
`BANK_LOAD(reg_file, handshake, clk, rst_sync_n, 1'b1, {clk_ready, fwd_done})
`BANK_LOAD(reg_file, soft_shift, clk, rst_sync_n, write_config, {soft_shift})
`BANK_LOAD(reg_file, status, clk, rst_sync_n, 1'b1, {burst_frame_error, est_frame_error, soft_stall})
`BANK_LOAD(reg_file, burst_count, clk, rst_sync_n, !rst_sync_n || (burst_sent), {burst_count})
`BANK_LOAD(reg_file, erased_count, clk, rst_sync_n, !rst_sync_n || (erased_sent), {erased_count})
`BANK_LOAD(reg_file, read_data, clk, rst_sync_n, access && !fwd_we, {fwd_rdata})

// Register port
`BANK_LOAD(reg_port, reset_sync, reg_clk, reg_rst_n, 1'b1, {u_reset_sync.stage1, u_reset_sync.stage2})
`BANK_LOAD(reg_port, host, reg_clk, rst_sync_n, 1'b1, {host_req, host_we, host_addr, host_wdata})
`BANK_LOAD(reg_port, level_sync, reg_clk, rst_sync_n, 1'b1, {u_done_sync.meta, u_done_sync.q, u_ready_sync.meta, u_ready_sync.q})
`BANK_LOAD(reg_port, access, reg_clk, rst_sync_n, launch, {fwd_we, fwd_addr, fwd_wdata})
`BANK_LOAD(reg_port, fwd_req, reg_clk, rst_sync_n, launch || abort || finish, {fwd_req})
`BANK_LOAD(reg_port, reg_ack, reg_clk, rst_sync_n, answer || finish, {reg_ack})
`BANK_LOAD(reg_port, read_data, reg_clk, rst_sync_n, answer && !fwd_we, {reg_rdata})

`endif
