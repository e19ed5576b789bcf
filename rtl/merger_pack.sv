// Pack stage of the merger: next context state, word writes and frame end for one entry.
module merger_pack
  import mcrs_pkg::*;
(
  input  context_state_t          state,
  input  logic                    touch,            // payload or poison service of this context
  input  logic                    payload,          // a quantum comes with the touch
  input  logic                    poisoned,
  input  logic                    poisoned_by_loss,
  input  logic                    enabled,
  input  logic                    loss_open,
  input  logic                    uncorr,
  input  logic                    start_lane0,
  input  logic                    start_lane4,
  input  logic [3:0]              whole_count,
  input  logic [63:0]             whole_bytes,
  input  logic                    whole_stop,
  input  logic                    whole_stop_is_start,
  input  logic                    whole_lane_error,
  input  logic [11:0]             whole_threshold,  // max_frame - whole_count, two's complement
  input  logic [2:0]              upper_count,
  input  logic [31:0]             upper_bytes,
  input  logic                    upper_stop,
  input  logic                    upper_stop_is_start,
  input  logic                    upper_lane_error,
  input  logic [11:0]             upper_threshold,
  input  logic [10:0]             max_frame,
  input  logic [7:0]              last_word_limit,  // (max_frame - 1) / 16, -1 for no word
  input  logic                    max_frame_zero,
  input  logic                    alloc_valid,
  input  logic [BLOCK_BITS-1:0]   alloc_block,
  input  logic                    reclaim_full,
  input  logic                    descriptor_full,
  input  logic [CONTEXT_BITS-1:0] context_index,

  output context_state_t          next_state,
  output logic                    alloc_take,
  output logic                    link_write,
  output logic [BLOCK_BITS-1:0]   link_from,
  output logic [BLOCK_BITS-1:0]   link_to,
  output logic                    reclaim_push,
  output logic [BLOCK_BITS-1:0]   reclaim_first,
  output logic [BLOCK_BITS-1:0]   reclaim_last,
  output logic                    chain_held,
  output logic [1:0]              word_valid,
  output logic [2:0]              word_bank [2],
  output logic [BLOCK_BITS-1:0]   word_address [2],
  output logic [127:0]            word_data [2],
  output logic                    descriptor_push,
  output descriptor_t             descriptor,
  output logic [1:0]              drop_loss_events,
  output logic                    drop_block,
  output logic                    drop_queue,
  output logic [1:0]              drop_other_events
);

  // MODES
  logic mode_idle;
  logic mode_active;
  logic take_quantum;
  logic skip;

  assign mode_idle    = ~state.in_frame;
  assign mode_active  = state.in_frame & ~state.discarding;
  assign take_quantum      = payload & enabled;
  assign skip         = state.skip_pending;

  // QUANTUM VIEW
  // With four preamble bytes pending, lanes 0 to 3 are skipped and the fill is
  // always zero, so the upper view needs no shift.
  logic [3:0]  count;
  logic        stop;
  logic        stop_is_start;
  logic        lane_error;
  logic        opens;

  assign count         = skip ? {1'b0, upper_count} : whole_count;
  assign stop          = skip ? upper_stop : whole_stop;
  assign stop_is_start = skip ? upper_stop_is_start : whole_stop_is_start;
  assign lane_error    = skip ? upper_lane_error : whole_lane_error;
  assign opens         = start_lane4 | start_lane0;

  // MERGE
  // The quantum's bytes land at the fill position of a 24-byte window. Bytes
  // of the partial word above the fill are always zero, and the whole partial
  // word is masked while the fill is zero because it then holds no data.
  logic [191:0] shifted;
  logic [119:0] held;
  logic [191:0] window;
  logic [4:0]   total;
  logic         overflow;

  assign shifted  = {128'd0, whole_bytes} << {state.fill, 3'b000};
  assign held     = (state.fill != 4'd0) ? state.partial : 120'd0;
  assign window   = shifted | {72'd0, held};
  // With the skip pending the fill is zero and at most four bytes come, so
  // only the whole view can fill a word.
  logic [4:0] whole_total;

  assign whole_total = {1'b0, state.fill} + {1'b0, whole_count};
  assign total       = skip ? {2'b00, upper_count} : whole_total;
  assign overflow    = ~skip & whole_total[4];

  // FRAME LENGTH
  // The frame is cut when byte_count > max_frame - count. Both views are
  // compared in parallel and the preamble skip selects the result last.
  function automatic logic count_above(logic [10:0] value, logic [11:0] limit);
    logic [2:1] group_equal;
    logic [2:0] group_above;
    logic [11:0] extended;
    extended = {1'b0, value};
    for (int g = 0; g < 3; g++) begin
      group_above[g] = extended[4*g +: 4] > limit[4*g +: 4];
    end
    for (int g = 1; g < 3; g++) begin
      group_equal[g] = extended[4*g +: 4] == limit[4*g +: 4];
    end
    return limit[11]
         | group_above[2]
         | (group_equal[2] & group_above[1])
         | (group_equal[2] & group_equal[1] & group_above[0]);
  endfunction

  logic        cut;
  logic        finish;
  logic [10:0] counted;
  logic [10:0] final_count;
  logic        empty;
  logic [6:0]  word_index;
  logic        limit_negative;
  logic        word_a_allowed;
  logic        word_b_allowed;

  assign cut            = skip ? count_above(state.byte_count, upper_threshold)
                               : count_above(state.byte_count, whole_threshold);
  assign finish         = stop | cut;
  // byte_count's low four bits equal the fill, so the sum is the fill's and
  // only a carry reaches the upper bits.
  logic [6:0] byte_count_upper_next;

  assign byte_count_upper_next = state.byte_count[10:4] + 7'd1;
  assign counted               = {overflow ? byte_count_upper_next : state.byte_count[10:4], total[3:0]};
  assign final_count    = cut ? max_frame : counted;
  assign empty          = cut ? max_frame_zero : ((state.byte_count == 11'd0) & (count == 4'd0));
  assign word_index     = state.byte_count[10:4];
  assign limit_negative = last_word_limit[7];
  assign word_a_allowed = ~limit_negative & (word_index <= last_word_limit[6:0]);
  assign word_b_allowed = ~limit_negative & (word_index < last_word_limit[6:0]);

  // WORDS AND BLOCKS
  // Words past the last one that max_frame keeps are never written, so a cut
  // frame never takes a block that the output engine would not release.
  logic word_a;
  logic word_b;
  logic block_for_a;
  logic block_for_b;
  logic need_block;
  logic block_missing;
  logic queue_blocked;
  logic live;
  logic words_go;

  assign word_a        = word_a_allowed & (overflow | (finish & (total != 5'd0)));
  assign word_b        = word_b_allowed & finish & overflow & (total[3:0] != 4'd0);
  assign block_for_a   = word_a & (state.write_word == 3'd0);
  assign block_for_b   = word_b & (state.write_word == 3'd7);
  assign need_block    = block_for_a | block_for_b;
  assign block_missing = need_block & ~alloc_valid;

  // Without a stop or a cut the only word is a full one, so whether a block
  // is missing then follows from the fill alone, ahead of the cut compare.
  logic block_missing_continue;

  assign block_missing_continue = overflow & (state.write_word == 3'd0) & ~alloc_valid;
  assign queue_blocked = finish & ~empty & descriptor_full;

  // POISON SERVICE
  logic service_drop;
  logic push;
  logic stays_active;
  logic reclaim_needed;

  assign service_drop   = mode_active & (poisoned | ~enabled | (payload & uncorr));
  assign live           = mode_active & ~service_drop & take_quantum;
  assign words_go       = live & ~block_missing & ~queue_blocked;
  assign push           = live & finish & ~empty & ~block_missing & ~descriptor_full;
  assign stays_active   = mode_active & ~service_drop & (~take_quantum | (~finish & ~block_missing_continue));
  assign reclaim_needed = state.has_block & ~stays_active & ~push;

  assign alloc_take     = touch & words_go & need_block;
  assign reclaim_push   = touch & reclaim_needed & ~reclaim_full;
  assign chain_held     = reclaim_needed & reclaim_full;
  assign reclaim_first  = state.first_block;
  assign reclaim_last   = state.write_block;
  assign link_write     = alloc_take & state.has_block;
  assign link_from      = state.write_block;
  assign link_to        = alloc_block;

  // STORE WORDS
  logic [BLOCK_BITS-1:0] address_a;
  logic [BLOCK_BITS-1:0] address_b;

  assign address_a = block_for_a ? alloc_block : state.write_block;
  assign address_b = need_block ? alloc_block : state.write_block;

  assign word_valid[0]   = touch & words_go & word_a;
  assign word_valid[1]   = touch & words_go & word_b;
  assign word_bank[0]    = state.write_word;
  assign word_bank[1]    = state.write_word + 3'd1;
  assign word_address[0] = address_a;
  assign word_address[1] = address_b;
  assign word_data[0]    = skip ? {96'd0, upper_bytes} : window[127:0];
  assign word_data[1]    = {64'd0, window[191:128]};

  // DESCRIPTOR
  assign descriptor_push             = touch & push;
  assign descriptor.first_block      = state.has_block ? state.first_block : alloc_block;
  assign descriptor.byte_count       = final_count;
  assign descriptor.error            = state.error | lane_error | stop_is_start | cut;
  assign descriptor.context_index    = context_index;

  // NEXT STATE
  // Only in_frame, discarding, has_block and the block numbers depend on the
  // cut and the allocation. The counters take their running values whenever
  // the frame stays open, also when it turns to discarding, where they are
  // not used, which keeps them off the cut compare.
  logic old_over;
  logic new_frame;
  logic starts_poisoned;
  logic cleared;

  assign old_over        = ~enabled | mode_idle | (take_quantum & stop);
  assign new_frame       = take_quantum & old_over & opens;
  assign starts_poisoned = loss_open | uncorr | chain_held;
  assign cleared         = new_frame | old_over;

  always_comb begin
    next_state = state;

    // Sweeps come with no bytes, so the partial word passes through them.
    if (skip) begin
      next_state.partial = {88'd0, upper_bytes};
    end else if (overflow) begin
      next_state.partial = {56'd0, window[191:128]};
    end else begin
      next_state.partial = window[119:0];
    end

    next_state.in_frame = new_frame | ~old_over;

    if (new_frame) begin
      next_state.discarding = starts_poisoned;
    end else begin
      next_state.discarding = ~old_over & ~stays_active;
    end

    if (stays_active) begin
      next_state.has_block = state.has_block | alloc_take;
    end else begin
      next_state.has_block = chain_held;
    end

    if (new_frame) begin
      next_state.skip_pending = start_lane4;
    end else if (old_over | take_quantum) begin
      next_state.skip_pending = 1'b0;
    end

    if (cleared) begin
      next_state.error      = 1'b0;
      next_state.fill       = 4'd0;
      next_state.write_word = 3'd0;
      next_state.byte_count = 11'd0;
    end else if (take_quantum) begin
      next_state.error      = state.error | lane_error;
      next_state.fill       = total[3:0];
      next_state.write_word = state.write_word + {2'b00, overflow};
      next_state.byte_count = counted;
    end

    if (alloc_take) begin
      next_state.write_block = alloc_block;
    end
    if (alloc_take & ~state.has_block) begin
      next_state.first_block = alloc_block;
    end
  end

  // DROPPED FRAMES
  // With /S/ in lanes 0 and 4 the lane-0 frame ends at lane 4 with no data.
  // The next state holds only the lane-4 frame, and the lane-0 frame is
  // counted here, so it adds nothing to the context loop. A quantum can
  // therefore end up to three dropped frames.
  logic drop_cause_loss;
  logic old_drop_loss;
  logic new_drop_loss;
  logic old_drop_other;
  logic empty_start;
  logic empty_start_loss;
  logic empty_start_other;

  assign drop_cause_loss   = poisoned ? poisoned_by_loss : enabled;
  assign old_drop_loss     = touch & service_drop & drop_cause_loss;
  assign new_drop_loss     = touch & new_frame & starts_poisoned;
  assign old_drop_other    = touch & ((service_drop & ~drop_cause_loss) | (live & finish & empty));
  assign empty_start       = touch & new_frame & start_lane0 & start_lane4;
  assign empty_start_loss  = empty_start & starts_poisoned;
  assign empty_start_other = empty_start & ~starts_poisoned;
  assign drop_loss_events  = {1'b0, old_drop_loss} + {1'b0, new_drop_loss} + {1'b0, empty_start_loss};
  assign drop_other_events = {1'b0, old_drop_other} + {1'b0, empty_start_other};
  assign drop_block        = touch & live & block_missing;
  assign drop_queue        = touch & live & ~block_missing & queue_blocked;

endmodule
