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
  input  logic [1:0]              epam_written,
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
    logic [7:0][7:0]         whole_select;
    logic                    whole_stop;
    logic                    whole_stop_is_start;
    logic                    whole_lane_error;
    logic [3:0][3:0]         upper_select;
    logic                    upper_stop;
    logic                    upper_stop_is_start;
    logic                    upper_lane_error;
  } head_capture_t;

  // Per-context vectors kept beside the context file
  logic [CONTEXTS-1:0] poisoned;
  logic [CONTEXTS-1:0] poisoned_by_loss;     // a loss came before any disable
  logic [CONTEXTS-1:0] holds_blocks;
  logic                write_chain_held;     // the write-back's chain could not be pushed

  // Copies of the pick's result, one per eight contexts, that drive the read
  // select, so its lines start from lightly loaded flip-flops
  localparam int SELECT_GROUPS = (CONTEXTS + 7) / 8;

  logic [SELECT_GROUPS-1:0] m1_pass_copy [2];
  logic [SELECT_GROUPS-1:0] m1_sweep_copy;

  // Pipeline registers named by stage: m1 read, m2 pack
  logic [1:0]          m1_pass;
  logic [1:0]          m1_forward_pack;      // head's context is the one now in the pack stage
  logic [1:0]          m1_forward_write;     // head's context is the one now in write-back
  logic                m1_sweep;
  logic [CONTEXTS-1:0] m1_sweep_select;
  logic [CONTEXTS-1:0] m1_context [2];       // head's context, zero unless payload
  head_capture_t       m1_head [2];
  logic [1:0]          m1_kind [2];
  logic                m1_passed_epam;        // the head that went last cycle was an EPAM
  logic [15:0]         m1_passed_sequence;
  logic [15:0]         m1_passed_sequence_next;
  logic                m1_payload_from0;
  logic                m1_payload_from1;
  logic                m1_payload;
  logic                m1_channel;
  head_capture_t       m1_chosen;
  logic [1:0]          m1_chosen_kind;
  logic                m1_epam;
  logic                m1_loss_open;
  logic                m1_loss_close;

  logic                    m2_payload;
  logic                    m2_sweep;
  logic                    m2_epam;
  logic                    m2_loss_open;
  logic                    m2_loss_close;
  logic                    m2_channel;
  logic [CONTEXTS-1:0]     m2_select;
  logic [CONTEXT_BITS-1:0] m2_index;
  logic                    m2_activation;      // sequence at or past config_sequence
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
  logic [1:0]            pack_drop_other_events;

  // ==========================================================================
  // M0 PICK
  // ==========================================================================

  logic [1:0]  pass;
  logic [1:0]  leaving;
  logic [15:0] head_sequence [2];
  logic [15:0] head_sequence_next [2];

  assign head_sequence[0]      = head_data[0][23:8];
  assign head_sequence[1]      = head_data[1][23:8];
  assign head_sequence_next[0] = head_sequence[0] + 16'd1;
  assign head_sequence_next[1] = head_sequence[1] + 16'd1;

  merger_order u_order (
    .clk                  (clk),
    .rst_n                (rst_n),
    .channel_enabled      (channel_enable_applied),
    .config_pending       (config_pending),
    .parser_locked        (parser_locked),
    .deskew_overflow      (deskew_overflow),
    .head_valid           (head_valid),
    .head_kind            (head_kind),
    .head_epoch           (head_epoch),
    .head_position        (head_position),
    .head_sequence        (head_sequence),
    .ready_epoch          (ready_epoch),
    .ready_position       (ready_position),
    .progress_update      (progress_update),
    .epam_written         (epam_written),
    .passed_epam          (m1_passed_epam),
    .passed_sequence      (m1_passed_sequence),
    .passed_sequence_next (m1_passed_sequence_next),
    .head_pop             (head_pop),
    .pass                 (pass),
    .deskew_flush         (deskew_flush),
    .joined               (joined),
    .leaving              (leaving)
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
      .whole_select        (head_capture[c].whole_select),
      .whole_stop          (head_capture[c].whole_stop),
      .whole_stop_is_start (head_capture[c].whole_stop_is_start),
      .whole_lane_error    (head_capture[c].whole_lane_error),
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
  // that was disabled in a frame, goes down the pipeline for service. The
  // choice is made a cycle ahead into sweep_next, so the search over all
  // contexts has a cycle of its own. Contexts in the read, pack or write-back
  // stage, and the one chosen last, are skipped, so every idle cycle starts a
  // new apply, a sweep never needs forwarding and the vectors, which follow
  // the write-back, are current for every candidate.
  logic [CONTEXTS-1:0] sweep_next;
  logic [CONTEXTS-1:0] sweep_candidates;
  logic [CONTEXTS-1:0] sweep_lower;
  logic [CONTEXTS-1:0] sweep_pick;
  logic                sweep_ready;

  assign sweep_candidates = poisoned & (holds_blocks | ~context_enable_applied)
                          & ~context_read_select & ~m2_select & ~context_write_select & ~sweep_next;

  // Lowest candidate by a prefix OR in log2(CONTEXTS) steps
  always_comb begin
    sweep_lower = sweep_candidates;
    for (int distance = 1; distance < CONTEXTS; distance = distance * 2) begin
      sweep_lower = sweep_lower | (sweep_lower << distance);
    end
    sweep_pick = sweep_candidates & ~(sweep_lower << 1);
  end

  assign sweep_ready = (|sweep_next) & ~(|(sweep_next & context_read_select));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_pass          <= 2'b00;
      m1_forward_pack  <= 2'b00;
      m1_forward_write <= 2'b00;
      m1_sweep         <= 1'b0;
      m1_sweep_select  <= '0;
      m1_passed_epam   <= 1'b0;
      m1_pass_copy[0]  <= '0;
      m1_pass_copy[1]  <= '0;
      m1_sweep_copy    <= '0;
      sweep_next       <= '0;
    end else begin
      m1_pass         <= pass;
      for (int c = 0; c < 2; c++) begin
        m1_forward_pack[c]  <= |(head_context[c] & context_read_select);
        m1_forward_write[c] <= |(head_context[c] & m2_select);
      end
      m1_sweep        <= sweep_ready & ~(|pass);
      m1_passed_epam  <= (pass[0] & (head_kind[0] == KIND_EPAM)) | (pass[1] & (head_kind[1] == KIND_EPAM));
      for (int g = 0; g < SELECT_GROUPS; g++) begin
        m1_pass_copy[0][g] <= pass[0];
        m1_pass_copy[1][g] <= pass[1];
        m1_sweep_copy[g]   <= sweep_ready & ~(|pass);
      end
      m1_sweep_select <= sweep_next;
      sweep_next      <= sweep_pick;
    end
  end

  always_ff @(posedge clk) begin
    m1_head[0]              <= head_capture[0];
    m1_head[1]              <= head_capture[1];
    m1_kind[0]              <= head_kind[0];
    m1_kind[1]              <= head_kind[1];
    m1_context[0]           <= (head_kind[0] == KIND_PAYLOAD) ? head_context[0] : '0;
    m1_context[1]           <= (head_kind[1] == KIND_PAYLOAD) ? head_context[1] : '0;
    m1_passed_sequence      <= pass[1] ? head_sequence[1] : head_sequence[0];
    m1_passed_sequence_next <= pass[1] ? head_sequence_next[1] : head_sequence_next[0];
  end

  // ==========================================================================
  // M1 CONTEXT READ
  // ==========================================================================

  assign m1_payload_from0 = m1_pass[0] & (m1_kind[0] == KIND_PAYLOAD);
  assign m1_payload_from1 = m1_pass[1] & (m1_kind[1] == KIND_PAYLOAD);
  assign m1_payload       = m1_payload_from0 | m1_payload_from1;
  assign m1_channel       = m1_pass[1];
  assign m1_chosen        = m1_channel ? m1_head[1] : m1_head[0];
  assign m1_chosen_kind   = m1_channel ? m1_kind[1] : m1_kind[0];
  assign m1_epam          = (|m1_pass) & (m1_chosen_kind == KIND_EPAM);
  assign m1_loss_open     = (|m1_pass) & (m1_chosen_kind == KIND_LOSS_OPEN);
  assign m1_loss_close    = (|m1_pass) & (m1_chosen_kind == KIND_LOSS_CLOSE);

  // The pick's result only chooses between registered one-hots here, so it
  // meets no wide fanout in its own stage.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      context_read_select[i] = (m1_pass_copy[0][i/8] & m1_context[0][i])
                             | (m1_pass_copy[1][i/8] & m1_context[1][i])
                             | (m1_sweep_copy[i/8] & m1_sweep_select[i]);
    end
  end

  // FORWARDING
  // The pack stage's result is the newest copy of its context, and the
  // write-back register the next newest, so both override the file. The
  // context compares were made a cycle ahead, against the stages that the
  // entries now in pack and write-back held then.
  logic           forward_pack;
  logic           forward_write;
  context_state_t m1_state;

  assign forward_pack  = (m1_payload_from0 & m1_forward_pack[0]) | (m1_payload_from1 & m1_forward_pack[1]);
  assign forward_write = (m1_payload_from0 & m1_forward_write[0]) | (m1_payload_from1 & m1_forward_write[1]);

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

  // BYTE COUNTS
  // Output bytes are filled from byte 0 upwards, so byte j is used exactly
  // when more than j bytes are, and the used bytes form a thermometer code.
  logic [7:0] whole_used;
  logic [3:0] upper_used;
  logic [8:0] whole_count_onehot;
  logic [4:0] upper_count_onehot;
  logic [3:0] m1_whole_count;
  logic [2:0] m1_upper_count;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      whole_used[j] = |m1_chosen.whole_select[j];
    end
    for (int j = 0; j < 4; j++) begin
      upper_used[j] = |m1_chosen.upper_select[j];
    end
    whole_count_onehot = {whole_used, 1'b1} & ~{1'b0, whole_used};
    upper_count_onehot = {upper_used, 1'b1} & ~{1'b0, upper_used};
    m1_whole_count = '0;
    for (int n = 0; n < 9; n++) begin
      m1_whole_count = m1_whole_count | ({4{whole_count_onehot[n]}} & 4'(n));
    end
    m1_upper_count = '0;
    for (int n = 0; n < 5; n++) begin
      m1_upper_count = m1_upper_count | ({3{upper_count_onehot[n]}} & 3'(n));
    end
  end

  // FRAME LENGTH THRESHOLDS
  // The pack stage cuts a frame when byte_count > max_frame - count. The nine
  // values of max_frame - count are kept in registers, so the read stage only
  // selects one and no subtraction meets the loop.
  logic [11:0] max_frame_less [9];
  logic [11:0] m1_whole_threshold;
  logic [11:0] m1_upper_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 9; n++) begin
        max_frame_less[n] <= 12'd0;
      end
    end else begin
      for (int n = 0; n < 9; n++) begin
        max_frame_less[n] <= {1'b0, max_frame} - 12'(n);
      end
    end
  end

  always_comb begin
    m1_whole_threshold = '0;
    m1_upper_threshold = '0;
    for (int n = 0; n < 9; n++) begin
      m1_whole_threshold = m1_whole_threshold | ({12{whole_count_onehot[n]}} & max_frame_less[n]);
    end
    for (int n = 0; n < 5; n++) begin
      m1_upper_threshold = m1_upper_threshold | ({12{upper_count_onehot[n]}} & max_frame_less[n]);
    end
  end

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
    m2_activation          <= 16'(m1_chosen.data[23:8] - config_sequence) < 16'h8000;
    m2_state               <= m1_state;
    m2_uncorr              <= m1_chosen.uncorr;
    m2_start_lane0         <= m1_chosen.start_lane0;
    m2_start_lane4         <= m1_chosen.start_lane4;
    m2_whole_count         <= m1_payload ? m1_whole_count : 4'd0;
    m2_whole_bytes         <= m1_payload ? m1_whole_bytes : 64'd0;
    m2_whole_stop          <= m1_chosen.whole_stop;
    m2_whole_stop_is_start <= m1_chosen.whole_stop_is_start;
    m2_whole_lane_error    <= m1_chosen.whole_lane_error;
    m2_whole_threshold     <= m1_whole_threshold;
    m2_upper_count         <= m1_payload ? m1_upper_count : 3'd0;
    m2_upper_bytes         <= m1_payload ? m1_upper_bytes : 32'd0;
    m2_upper_stop          <= m1_chosen.upper_stop;
    m2_upper_stop_is_start <= m1_chosen.upper_stop_is_start;
    m2_upper_lane_error    <= m1_chosen.upper_lane_error;
    m2_upper_threshold     <= m1_upper_threshold;
  end

  // ==========================================================================
  // M2 PACK
  // ==========================================================================

  logic       m2_poisoned;                // poisoned vector bit of this context, as of now
  logic       m2_poisoned_by_loss;
  logic       m2_enabled;
  logic [7:0] last_word_limit;
  logic       max_frame_zero;

  merger_pack u_pack (
    .state               (m2_state),
    .touch               (m2_touch),
    .payload             (m2_payload),
    .poisoned            (m2_poisoned),
    .poisoned_by_loss    (m2_poisoned_by_loss),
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
    .max_frame_zero      (max_frame_zero),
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
    .drop_other_events   (pack_drop_other_events)
  );

  // The block manager removes the offered block in the cycle that uses it.
  assign alloc_take = pack_alloc_take;

  // Last word index that a frame of max_frame bytes uses, -1 for none
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_word_limit <= 8'd0;
      max_frame_zero  <= 1'b1;
    end else begin
      last_word_limit <= 8'(({1'b0, max_frame} - 12'd1) >> 4);
      max_frame_zero  <= max_frame == 11'd0;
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

  // Sequence numbers compare in serial-number arithmetic, a stage ahead.
  assign activation_reached  = m2_epam & m2_activation;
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
    // A channel that leaves opens the loss a cycle after its leave, from the
    // registered joined. The entries in the pipeline by then were picked
    // before the leave, and frames still open are poisoned through the vector.
    loss_open_next = (|(loss_flag_next & channel_enable_next)) | (|(channel_enable_next & ~joined));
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
  // stays marked poisoned. A disable marks a cycle after it applies, which
  // only delays the sweep, since the pack stage drops a disabled context's
  // frame from its enable bit. A touch clears the mark unless the chain could not
  // be pushed for reclaim, in which case a later touch or sweep retries. The
  // vectors take each context update from the write-back registers, so the
  // pack stage's result drives none of their bits. A mark keeps its first cause,
  // because a frame that holds no block waits for its next entry or its disable,
  // and the drop is counted under the cause that came first.
  logic [CONTEXTS-1:0] in_frame_next;
  logic [CONTEXTS-1:0] holds_blocks_next;
  logic [CONTEXTS-1:0] poisoned_kept;
  logic [CONTEXTS-1:0] poisoned_next;
  logic [CONTEXTS-1:0] poisoned_by_loss_next;

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (context_write & context_write_select[i]) begin
        in_frame_next[i]         = context_write_state.in_frame;
        holds_blocks_next[i]     = context_write_state.has_block;
        poisoned_kept[i]         = write_chain_held;
        poisoned_by_loss_next[i] = 1'b0;
      end else begin
        in_frame_next[i]         = in_frame[i];
        holds_blocks_next[i]     = holds_blocks[i];
        poisoned_kept[i]         = poisoned[i];
        poisoned_by_loss_next[i] = poisoned_by_loss[i];
      end
      poisoned_next[i] = poisoned_kept[i] | (in_frame_next[i] & (loss_open_next | ~context_enable_applied[i]));
      if (~poisoned_kept[i] & in_frame_next[i] & loss_open_next) begin
        poisoned_by_loss_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame         <= '0;
      holds_blocks     <= '0;
      poisoned         <= '0;
      poisoned_by_loss <= '0;
    end else begin
      in_frame         <= in_frame_next;
      holds_blocks     <= holds_blocks_next;
      poisoned         <= poisoned_next;
      poisoned_by_loss <= poisoned_by_loss_next;
    end
  end

  // POISON AND ENABLE FOR THE NEXT PACK
  // The pack stage must see the poisoned vector as a marker one entry ahead
  // has left it, which is the vector's next value here. The read stage takes
  // that value for its own context, from the pack result when it forwards
  // and from the vectors otherwise (which already hold the write-back's
  // update), so the wide AND-OR stays out of the loop.
  logic read_poisoned_next;
  logic read_poisoned_by_loss_next;
  logic read_enabled_next;

  assign read_poisoned_next = |(poisoned_next & context_read_select);
  assign read_poisoned_by_loss_next = |(poisoned_by_loss_next & context_read_select);
  assign read_enabled_next  = apply_config ? |(context_enable_request & context_read_select)
                                           : |(context_enable_applied & context_read_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_poisoned         <= 1'b0;
      m2_poisoned_by_loss <= 1'b0;
      m2_enabled          <= 1'b0;
    end else begin
      if (forward_pack) begin
        m2_poisoned         <= pack_chain_held | (pack_state.in_frame & (loss_open_next | ~read_enabled_next));
        m2_poisoned_by_loss <= pack_state.in_frame & loss_open_next;
      end else begin
        m2_poisoned         <= read_poisoned_next;
        m2_poisoned_by_loss <= read_poisoned_by_loss_next;
      end
      m2_enabled <= read_enabled_next;
    end
  end

  // ==========================================================================
  // WRITE-BACK
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_write        <= 1'b0;
      context_write_select <= '0;
      write_chain_held     <= 1'b0;
      store_write_valid    <= 2'b00;
      descriptor_push      <= 1'b0;
      link_write           <= 1'b0;
      reclaim_push         <= 1'b0;
    end else begin
      context_write        <= m2_touch;
      context_write_select <= m2_select;
      write_chain_held     <= m2_touch & pack_chain_held;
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
  // Up to three loss drops and two other drops can come in one cycle, so
  // they queue and leave one a cycle.
  logic [1:0] loss_drop_events;
  logic [7:0] loss_drops_waiting;
  logic [8:0] loss_drops_total;
  logic [1:0] other_drop_events;
  logic [7:0] other_drops_waiting;
  logic [8:0] other_drops_total;

  assign loss_drops_total  = {1'b0, loss_drops_waiting} + {7'd0, loss_drop_events};
  assign other_drops_total = {1'b0, other_drops_waiting} + {7'd0, other_drop_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss_drop_events    <= 2'd0;
      loss_drops_waiting  <= 8'd0;
      other_drop_events   <= 2'd0;
      other_drops_waiting <= 8'd0;
      drop_loss           <= 1'b0;
      drop_block          <= 1'b0;
      drop_queue          <= 1'b0;
      drop_other          <= 1'b0;
    end else begin
      loss_drop_events  <= pack_drop_loss_events;
      other_drop_events <= pack_drop_other_events;
      drop_loss  <= loss_drops_total != 9'd0;
      drop_block <= pack_drop_block;
      drop_queue <= pack_drop_queue;
      drop_other <= other_drops_total != 9'd0;
      if (loss_drops_total == 9'd0) begin
        loss_drops_waiting <= 8'd0;
      end else if (loss_drops_total > 9'd256) begin
        loss_drops_waiting <= 8'd255;
      end else begin
        loss_drops_waiting <= 8'(loss_drops_total - 9'd1);
      end
      if (other_drops_total == 9'd0) begin
        other_drops_waiting <= 8'd0;
      end else if (other_drops_total > 9'd256) begin
        other_drops_waiting <= 8'd255;
      end else begin
        other_drops_waiting <= 8'(other_drops_total - 9'd1);
      end
    end
  end

  // CHECKS
  read_select_onehot : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(context_read_select));
  alloc_taken_valid  : assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> alloc_valid);
  pass_onehot        : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pass));

endmodule
