// Merger: takes deskew entries in key order and packs each LLID's frames into the reassembly store.
module merger
  import mcrs_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // CONFIGURATION
  input  logic [10:0]             max_frame,
  input  logic                    config_pending,
  input  logic [15:0]             config_sequence,
  input  logic [CONTEXTS-1:0]     context_enable_request,
  input  logic [1:0]              channel_enable_request,
  output logic                    config_applied,
  output logic [CONTEXTS-1:0]     context_enable_applied,
  output logic [1:0]              channel_enable_applied,
  input  logic [1:0]              parser_locked,

  // DESKEW HEADS
  input  logic [1:0]              head_valid,
  input  logic [63:0]             head_data [2],
  input  logic [7:0]              head_ctrl [2],
  input  logic [1:0]              head_uncorr,
  input  logic [CONTEXTS-1:0]     head_context [2],
  input  logic [CONTEXT_BITS-1:0] head_context_index [2],
  input  logic [1:0]              head_kind [2],
  input  logic [1:0]              head_epoch,
  input  logic [15:0]             head_position [2],
  output logic [1:0]              head_pop,
  input  logic [1:0]              ready_epoch,
  input  logic [15:0]             ready_position [2],
  input  logic [1:0]              progress_update,
  input  logic [1:0]              deskew_overflow,
  output logic [1:0]              deskew_flush,
  output logic [1:0]              joined,
  output logic                    loss_open,

  // CONTEXT FILE
  output logic [CONTEXTS-1:0]     context_read_select,
  input  context_state_t          context_read_state,
  output logic                    context_write,
  output logic [CONTEXTS-1:0]     context_write_select,
  output context_state_t          context_write_state,

  // BLOCKS
  input  logic                    alloc_valid,
  input  logic [BLOCK_BITS-1:0]   alloc_block,
  output logic                    alloc_take,
  output logic                    link_write,
  output logic [BLOCK_BITS-1:0]   link_from,
  output logic [BLOCK_BITS-1:0]   link_to,
  output logic                    reclaim_push,
  output logic [BLOCK_BITS-1:0]   reclaim_first,
  output logic [BLOCK_BITS-1:0]   reclaim_last,
  input  logic                    reclaim_full,

  // STORE AND DESCRIPTORS
  output logic [1:0]              store_write_valid,
  output logic [2:0]              store_write_bank [2],
  output logic [BLOCK_BITS-1:0]   store_write_address [2],
  output logic [127:0]            store_write_data [2],
  output logic                    descriptor_push,
  output descriptor_t             descriptor_push_data,
  input  logic                    descriptor_full,

  // STATUS
  output logic [CONTEXTS-1:0]     in_frame,
  output logic                    drop_loss,
  output logic                    drop_block,
  output logic                    drop_queue,
  output logic                    drop_other
);

  // A deskew head's quantum as the pick stage registers it, decoded ahead of the pick
  typedef struct packed {
    logic                    uncorr;
    logic [63:0]             data;
    logic [CONTEXT_BITS-1:0] context_index;
    logic                    start_lane0;
    logic                    start_lane4;
    logic [3:0]              whole_count;
    logic [7:0][7:0]         whole_select;
    logic                    whole_stop;
    logic                    whole_stop_is_start;
    logic                    whole_lane_error;
    logic [2:0]              upper_count;
    logic [3:0][3:0]         upper_select;
    logic                    upper_stop;
    logic                    upper_stop_is_start;
    logic                    upper_lane_error;
  } head_capture_t;

  // Per-context vectors kept beside the context file
  logic [CONTEXTS-1:0] poisoned;
  logic [CONTEXTS-1:0] holds_blocks;

  // Pipeline registers named by stage: m1 read, m2 pack
  logic [1:0]          m1_pass;
  logic                m1_sweep;
  logic [CONTEXTS-1:0] m1_sweep_select;
  head_capture_t       m1_head [2];
  logic [1:0]          m1_kind [2];
  logic [CONTEXTS-1:0] m1_context [2];

  logic                    m2_payload;
  logic                    m2_sweep;
  logic                    m2_epam;
  logic                    m2_loss_open;
  logic                    m2_loss_close;
  logic                    m2_channel;
  logic [CONTEXTS-1:0]     m2_select;
  logic [CONTEXT_BITS-1:0] m2_index;
  logic [15:0]             m2_sequence;
  context_state_t          m2_state;
  logic                    m2_uncorr;
  logic                    m2_start_lane0;
  logic                    m2_start_lane4;
  logic [3:0]              m2_whole_count;
  logic [63:0]             m2_whole_bytes;
  logic                    m2_whole_stop;
  logic                    m2_whole_stop_is_start;
  logic                    m2_whole_lane_error;
  logic [11:0]             m2_whole_threshold;
  logic [2:0]              m2_upper_count;
  logic [31:0]             m2_upper_bytes;
  logic                    m2_upper_stop;
  logic                    m2_upper_stop_is_start;
  logic                    m2_upper_lane_error;
  logic [11:0]             m2_upper_threshold;
  logic                    m2_touch;

  assign m2_touch = m2_payload | m2_sweep;

  // Pack stage results
  context_state_t        pack_state;
  logic                  pack_alloc_take;
  logic                  pack_link_write;
  logic [BLOCK_BITS-1:0] pack_link_from;
  logic [BLOCK_BITS-1:0] pack_link_to;
  logic                  pack_reclaim_push;
  logic [BLOCK_BITS-1:0] pack_reclaim_first;
  logic [BLOCK_BITS-1:0] pack_reclaim_last;
  logic                  pack_chain_held;
  logic [1:0]            pack_word_valid;
  logic [2:0]            pack_word_bank [2];
  logic [BLOCK_BITS-1:0] pack_word_address [2];
  logic [127:0]          pack_word_data [2];
  logic                  pack_descriptor_push;
  descriptor_t           pack_descriptor;
  logic [1:0]            pack_drop_loss_events;
  logic                  pack_drop_block;
  logic                  pack_drop_queue;
  logic                  pack_drop_other;

  // ==========================================================================
  // M0 PICK
  // ==========================================================================

  logic [1:0]  pass;
  logic [1:0]  joined_next;
  logic [1:0]  leaving;
  logic [15:0] head_sequence [2];

  assign head_sequence[0] = head_data[0][23:8];
  assign head_sequence[1] = head_data[1][23:8];

  merger_order u_order (
    .clk             (clk),
    .rst_n           (rst_n),
    .channel_enabled (channel_enable_applied),
    .config_pending  (config_pending),
    .parser_locked   (parser_locked),
    .deskew_overflow (deskew_overflow),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_epoch      (head_epoch),
    .head_position   (head_position),
    .head_sequence   (head_sequence),
    .ready_epoch     (ready_epoch),
    .ready_position  (ready_position),
    .progress_update (progress_update),
    .head_pop        (head_pop),
    .pass            (pass),
    .deskew_flush    (deskew_flush),
    .joined          (joined),
    .joined_next     (joined_next),
    .leaving         (leaving)
  );

  // LANE DECODE
  // Both heads are decoded in parallel with the pick, so the pick's late
  // result selects only registers in the next stage.
  head_capture_t head_capture [2];

  for (genvar c = 0; c < 2; c++) begin : gen_head
    merger_lane_decode u_decode (
      .data                (head_data[c]),
      .ctrl                (head_ctrl[c]),
      .start_lane0         (head_capture[c].start_lane0),
      .start_lane4         (head_capture[c].start_lane4),
      .whole_count         (head_capture[c].whole_count),
      .whole_select        (head_capture[c].whole_select),
      .whole_stop          (head_capture[c].whole_stop),
      .whole_stop_is_start (head_capture[c].whole_stop_is_start),
      .whole_lane_error    (head_capture[c].whole_lane_error),
      .upper_count         (head_capture[c].upper_count),
      .upper_select        (head_capture[c].upper_select),
      .upper_stop          (head_capture[c].upper_stop),
      .upper_stop_is_start (head_capture[c].upper_stop_is_start),
      .upper_lane_error    (head_capture[c].upper_lane_error)
    );

    assign head_capture[c].uncorr        = head_uncorr[c];
    assign head_capture[c].data          = head_data[c];
    assign head_capture[c].context_index = head_context_index[c];
  end

  // POISON SWEEP
  // With no entry to take, the lowest poisoned context that holds blocks, or
  // that was disabled in a frame, goes down the pipeline for service. Contexts
  // already on their way are skipped.
  logic [CONTEXTS-1:0] sweep_candidates;
  logic [CONTEXTS-1:0] sweep_select;
  logic                sweep_found;

  assign sweep_candidates = poisoned & (holds_blocks | ~context_enable_applied) & ~m1_sweep_select & ~m2_select;

  always_comb begin
    sweep_found = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      sweep_select[i] = sweep_candidates[i] & ~sweep_found;
      sweep_found     = sweep_found | sweep_candidates[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_pass         <= 2'b00;
      m1_sweep        <= 1'b0;
      m1_sweep_select <= '0;
    end else begin
      m1_pass         <= pass;
      m1_sweep        <= sweep_found & ~(|pass);
      m1_sweep_select <= sweep_found ? sweep_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    m1_head[0]    <= head_capture[0];
    m1_head[1]    <= head_capture[1];
    m1_kind[0]    <= head_kind[0];
    m1_kind[1]    <= head_kind[1];
    m1_context[0] <= head_context[0];
    m1_context[1] <= head_context[1];
  end

  // ==========================================================================
  // M1 CONTEXT READ
  // ==========================================================================

  logic          m1_payload_from0;
  logic          m1_payload_from1;
  logic          m1_payload;
  logic          m1_channel;
  head_capture_t m1_chosen;
  logic [1:0]    m1_chosen_kind;
  logic          m1_epam;
  logic          m1_loss_open;
  logic          m1_loss_close;

  assign m1_payload_from0 = m1_pass[0] & (m1_kind[0] == KIND_PAYLOAD);
  assign m1_payload_from1 = m1_pass[1] & (m1_kind[1] == KIND_PAYLOAD);
  assign m1_payload       = m1_payload_from0 | m1_payload_from1;
  assign m1_channel       = m1_pass[1];
  assign m1_chosen        = m1_channel ? m1_head[1] : m1_head[0];
  assign m1_chosen_kind   = m1_channel ? m1_kind[1] : m1_kind[0];
  assign m1_epam          = (|m1_pass) & (m1_chosen_kind == KIND_EPAM);
  assign m1_loss_open     = (|m1_pass) & (m1_chosen_kind == KIND_LOSS_OPEN);
  assign m1_loss_close    = (|m1_pass) & (m1_chosen_kind == KIND_LOSS_CLOSE);

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_read_select[i] = (m1_payload_from0 & m1_context[0][i])
                             | (m1_payload_from1 & m1_context[1][i])
                             | (m1_sweep & m1_sweep_select[i]);
    end
  end

  // FORWARDING
  // The pack stage's result is the newest copy of its context, and the
  // write-back register the next newest, so both override the file.
  logic           forward_pack;
  logic           forward_write;
  context_state_t m1_state;

  assign forward_pack  = m2_touch & (|(context_read_select & m2_select));
  assign forward_write = context_write & (|(context_read_select & context_write_select));

  always_comb begin
    if (forward_pack) begin
      m1_state = pack_state;
    end else if (forward_write) begin
      m1_state = context_write_state;
    end else begin
      m1_state = context_read_state;
    end
  end

  // COMPACTION
  logic [63:0] m1_whole_bytes;
  logic [31:0] m1_upper_bytes;

  always_comb begin
    m1_whole_bytes = '0;
    m1_upper_bytes = '0;
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < 8; k++) begin
        if (m1_chosen.whole_select[j][k]) begin
          m1_whole_bytes[8*j +: 8] = m1_whole_bytes[8*j +: 8] | m1_chosen.data[8*k +: 8];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        if (m1_chosen.upper_select[j][k]) begin
          m1_upper_bytes[8*j +: 8] = m1_upper_bytes[8*j +: 8] | m1_chosen.data[8*(k+4) +: 8];
        end
      end
    end
  end

  // FRAME LENGTH THRESHOLDS
  // The pack stage cuts a frame when byte_count > max_frame - count, so the
  // subtraction is made here, out of the loop.
  logic [11:0] m1_whole_threshold;
  logic [11:0] m1_upper_threshold;

  assign m1_whole_threshold = {1'b0, max_frame} - {8'd0, m1_chosen.whole_count};
  assign m1_upper_threshold = {1'b0, max_frame} - {9'd0, m1_chosen.upper_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_payload    <= 1'b0;
      m2_sweep      <= 1'b0;
      m2_epam       <= 1'b0;
      m2_loss_open  <= 1'b0;
      m2_loss_close <= 1'b0;
      m2_channel    <= 1'b0;
      m2_select     <= '0;
    end else begin
      m2_payload    <= m1_payload;
      m2_sweep      <= m1_sweep;
      m2_epam       <= m1_epam;
      m2_loss_open  <= m1_loss_open;
      m2_loss_close <= m1_loss_close;
      m2_channel    <= m1_channel;
      m2_select     <= context_read_select;
    end
  end

  always_ff @(posedge clk) begin
    m2_index               <= m1_chosen.context_index;
    m2_sequence            <= m1_chosen.data[23:8];
    m2_state               <= m1_state;
    m2_uncorr              <= m1_chosen.uncorr;
    m2_start_lane0         <= m1_chosen.start_lane0;
    m2_start_lane4         <= m1_chosen.start_lane4;
    m2_whole_count         <= m1_chosen.whole_count;
    m2_whole_bytes         <= m1_whole_bytes;
    m2_whole_stop          <= m1_chosen.whole_stop;
    m2_whole_stop_is_start <= m1_chosen.whole_stop_is_start;
    m2_whole_lane_error    <= m1_chosen.whole_lane_error;
    m2_whole_threshold     <= m1_whole_threshold;
    m2_upper_count         <= m1_chosen.upper_count;
    m2_upper_bytes         <= m1_upper_bytes;
    m2_upper_stop          <= m1_chosen.upper_stop;
    m2_upper_stop_is_start <= m1_chosen.upper_stop_is_start;
    m2_upper_lane_error    <= m1_chosen.upper_lane_error;
    m2_upper_threshold     <= m1_upper_threshold;
  end

  // ==========================================================================
  // M2 PACK
  // ==========================================================================

  // The poisoned vector is read here and not in the read stage, so a loss
  // marker one entry ahead has always set it by now.
  logic       m2_poisoned;
  logic       m2_enabled;
  logic [7:0] last_word_limit;

  assign m2_poisoned = |(poisoned & m2_select);
  assign m2_enabled  = |(context_enable_applied & m2_select);

  merger_pack u_pack (
    .state               (m2_state),
    .touch               (m2_touch),
    .payload             (m2_payload),
    .poisoned            (m2_poisoned),
    .enabled             (m2_enabled),
    .loss_open           (loss_open),
    .uncorr              (m2_uncorr),
    .start_lane0         (m2_start_lane0),
    .start_lane4         (m2_start_lane4),
    .whole_count         (m2_whole_count),
    .whole_bytes         (m2_whole_bytes),
    .whole_stop          (m2_whole_stop),
    .whole_stop_is_start (m2_whole_stop_is_start),
    .whole_lane_error    (m2_whole_lane_error),
    .whole_threshold     (m2_whole_threshold),
    .upper_count         (m2_upper_count),
    .upper_bytes         (m2_upper_bytes),
    .upper_stop          (m2_upper_stop),
    .upper_stop_is_start (m2_upper_stop_is_start),
    .upper_lane_error    (m2_upper_lane_error),
    .upper_threshold     (m2_upper_threshold),
    .max_frame           (max_frame),
    .last_word_limit     (last_word_limit),
    .alloc_valid         (alloc_valid),
    .alloc_block         (alloc_block),
    .reclaim_full        (reclaim_full),
    .descriptor_full     (descriptor_full),
    .context_index       (m2_index),
    .next_state          (pack_state),
    .alloc_take          (pack_alloc_take),
    .link_write          (pack_link_write),
    .link_from           (pack_link_from),
    .link_to             (pack_link_to),
    .reclaim_push        (pack_reclaim_push),
    .reclaim_first       (pack_reclaim_first),
    .reclaim_last        (pack_reclaim_last),
    .chain_held          (pack_chain_held),
    .word_valid          (pack_word_valid),
    .word_bank           (pack_word_bank),
    .word_address        (pack_word_address),
    .word_data           (pack_word_data),
    .descriptor_push     (pack_descriptor_push),
    .descriptor          (pack_descriptor),
    .drop_loss_events    (pack_drop_loss_events),
    .drop_block          (pack_drop_block),
    .drop_queue          (pack_drop_queue),
    .drop_other          (pack_drop_other)
  );

  // The block manager removes the offered block in the cycle that uses it.
  assign alloc_take = pack_alloc_take;

  // Last word index that a frame of max_frame bytes uses, -1 for none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_word_limit <= 8'd0;
    end else begin
      last_word_limit <= 8'(({1'b0, max_frame} - 12'd1) >> 4);
    end
  end

  // LOSS FLAGS AND STAGED ENABLES
  logic [1:0]          loss_flag;
  logic [1:0]          loss_flag_next;
  logic                loss_open_next;
  logic                activation_reached;
  logic                apply_config;
  logic [1:0]          channel_enable_next;
  logic [CONTEXTS-1:0] context_enable_next;

  // Sequence numbers compare in serial-number arithmetic.
  assign activation_reached  = m2_epam & (16'(m2_sequence - config_sequence) < 16'h8000);
  assign apply_config        = config_pending & ((joined == 2'b00) | activation_reached);
  assign channel_enable_next = apply_config ? channel_enable_request : channel_enable_applied;
  assign context_enable_next = apply_config ? context_enable_request : context_enable_applied;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      loss_flag_next[c] = loss_flag[c];
      if (m2_loss_open & (m2_channel == 1'(c))) begin
        loss_flag_next[c] = 1'b1;
      end
      if ((m2_loss_close | m2_epam) & (m2_channel == 1'(c))) begin
        loss_flag_next[c] = 1'b0;
      end
      if (leaving[c]) begin
        loss_flag_next[c] = 1'b0;
      end
    end
    loss_open_next = (|(loss_flag_next & channel_enable_next)) | (|(channel_enable_next & ~joined_next));
  end

  assign config_applied = (context_enable_applied == context_enable_request)
                        & (channel_enable_applied == channel_enable_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_flag              <= 2'b00;
      loss_open              <= 1'b0;
      channel_enable_applied <= 2'b00;
      context_enable_applied <= '0;
    end else begin
      loss_flag              <= loss_flag_next;
      loss_open              <= loss_open_next;
      channel_enable_applied <= channel_enable_next;
      context_enable_applied <= context_enable_next;
    end
  end

  // CONTEXT VECTORS
  // While a loss is open, or a context is disabled, every context in a frame
  // stays marked poisoned. A touch clears the mark unless the chain could not
  // be pushed for reclaim, in which case a later touch or sweep retries.
  logic [CONTEXTS-1:0] in_frame_next;
  logic [CONTEXTS-1:0] holds_blocks_next;
  logic [CONTEXTS-1:0] poisoned_next;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (m2_touch & m2_select[i]) begin
        in_frame_next[i]     = pack_state.in_frame;
        holds_blocks_next[i] = pack_state.has_block;
        poisoned_next[i]     = pack_chain_held;
      end else begin
        in_frame_next[i]     = in_frame[i];
        holds_blocks_next[i] = holds_blocks[i];
        poisoned_next[i]     = poisoned[i];
      end
      poisoned_next[i] = poisoned_next[i] | (in_frame_next[i] & (loss_open_next | ~context_enable_next[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame     <= '0;
      holds_blocks <= '0;
      poisoned     <= '0;
    end else begin
      in_frame     <= in_frame_next;
      holds_blocks <= holds_blocks_next;
      poisoned     <= poisoned_next;
    end
  end

  // ==========================================================================
  // WRITE-BACK
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_write        <= 1'b0;
      context_write_select <= '0;
      store_write_valid    <= 2'b00;
      descriptor_push      <= 1'b0;
      link_write           <= 1'b0;
      reclaim_push         <= 1'b0;
    end else begin
      context_write        <= m2_touch;
      context_write_select <= m2_select;
      store_write_valid    <= pack_word_valid;
      descriptor_push      <= pack_descriptor_push;
      link_write           <= pack_link_write;
      reclaim_push         <= pack_reclaim_push;
    end
  end

  always_ff @(posedge clk) begin
    context_write_state    <= pack_state;
    store_write_bank[0]    <= pack_word_bank[0];
    store_write_bank[1]    <= pack_word_bank[1];
    store_write_address[0] <= pack_word_address[0];
    store_write_address[1] <= pack_word_address[1];
    store_write_data[0]    <= pack_word_data[0];
    store_write_data[1]    <= pack_word_data[1];
    descriptor_push_data   <= pack_descriptor;
    link_from              <= pack_link_from;
    link_to                <= pack_link_to;
    reclaim_first          <= pack_reclaim_first;
    reclaim_last           <= pack_reclaim_last;
  end

  // DROP COUNTS
  // Two loss drops can come in one cycle, so they queue and leave one a cycle.
  logic [7:0] loss_drops_waiting;
  logic [8:0] loss_drops_total;

  assign loss_drops_total = {1'b0, loss_drops_waiting} + {7'd0, pack_drop_loss_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_drops_waiting <= 8'd0;
      drop_loss          <= 1'b0;
      drop_block         <= 1'b0;
      drop_queue         <= 1'b0;
      drop_other         <= 1'b0;
    end else begin
      drop_loss  <= loss_drops_total != 9'd0;
      drop_block <= pack_drop_block;
      drop_queue <= pack_drop_queue;
      drop_other <= pack_drop_other;
      if (loss_drops_total == 9'd0) begin
        loss_drops_waiting <= 8'd0;
      end else if (loss_drops_total > 9'd256) begin
        loss_drops_waiting <= 8'd255;
      end else begin
        loss_drops_waiting <= 8'(loss_drops_total - 9'd1);
      end
    end
  end

  // CHECKS
  read_select_onehot : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(context_read_select));
  alloc_taken_valid  : assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> alloc_valid);
  pass_onehot        : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pass));

endmodule
