// Envelope parser that checks one channel's headers and EPAMs and forms its deskew entries.
module envelope_parser
  import mcrs_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                running,
  input  logic                quantum_valid,
  input  quantum_t            quantum,
  input  logic [15:0]         max_envelope,
  input  logic [14:0]         epam_period,
  input  logic                config_pending,
  input  logic [15:0]         config_sequence,
  input  logic [CONTEXTS-1:0] context_enable_request,
  input  logic                channel_enable_request,
  input  logic                joined,
  output logic                config_applied,
  output logic [15:0]         lookup_llid,
  input  logic [CONTEXTS-1:0] lookup_hit,
  output logic                entry_valid,
  output logic [63:0]         entry_data,
  output entry_tag_t          entry_tag,
  output logic                progress_update,
  output logic                progress_epoch,
  output logic [15:0]         progress_position,
  output logic                locked,
  output logic [15:0]         last_sequence,
  output logic                header_error,
  output logic                epam_error,
  output logic                uncorr_quantum,
  output logic                duplicate_match
);

  // The parser restarts whenever its elastic buffer stops. The stop is registered here
  // because it comes from the elastic buffer at the pins and resets most of this unit.
  logic stopped_q;
  logic clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_q <= 1'b1;
    end else begin
      stopped_q <= !running;
    end
  end

  assign clear = !rst_n || stopped_q;

  // STATE OF THE CHECK STAGE
  // Declared first because the classify stage compares against it a cycle ahead.
  logic                locked_q;
  logic                in_envelope_q;
  logic [15:0]         remaining_q;      // payload quanta of the envelope still to come
  logic [15:0]         position_q;       // position of the quantum now being checked
  logic [15:0]         position_next_q;  // always position_q + 1
  logic                epoch_q;
  logic [15:0]         last_sequence_q;
  logic [15:0]         expected_sequence_q;
  logic [14:0]         epam_period_q;
  logic [15:0]         limit_q;          // EPAM_PERIOD + 16
  logic                past_limit_q;
  logic [CONTEXTS-1:0] context_view_q;
  logic                channel_view_q;
  logic                epam_view_q;      // channel view before the accepted EPAM switched it
  logic                check_valid_q;    // the check stage took a quantum last cycle
  logic                check_epam_q;     // and it was an accepted EPAM

  // CLASSIFY STAGE
  logic [15:0] input_sequence;
  logic [15:0] input_position;
  logic [15:0] input_length;
  logic        header_code;
  logic        epam_code;
  logic        fields_are_data;
  logic [7:0]  header_crc;
  logic [7:0]  epam_crc;
  logic        length_bad;
  logic        config_match;

  assign input_sequence = quantum.data[23:8];
  assign input_position = quantum.data[39:24];
  assign input_length = quantum.data[55:40];
  assign fields_are_data = quantum.ctrl[7:1] == 7'd0;
  assign header_code = quantum.ctrl[0] && fields_are_data && quantum.data[7:0] == CODE_HEADER;
  assign epam_code = quantum.ctrl[0] && fields_are_data && quantum.data[7:0] == CODE_EPAM;
  assign length_bad = input_length == 16'd0 || input_length > max_envelope;
  assign config_match = input_sequence == config_sequence;
  assign lookup_llid = quantum.data[23:8];

  logic [15:0] sequence_next;

  incrementer #(
    .WIDTH (16)
  ) u_sequence_next (
    .value  (input_sequence),
    .result (sequence_next)
  );

  crc8 #(
    .BYTES (6)
  ) u_header_crc (
    .data (quantum.data[55:8]),
    .crc  (header_crc)
  );

  crc8 #(
    .BYTES (2)
  ) u_epam_crc (
    .data (quantum.data[23:8]),
    .crc  (epam_crc)
  );

  // The check stage will see position_q as it is now, or one further, or 1 after an EPAM,
  // so the wide compares are made for every case here and picked there.
  logic        class_valid_q;
  quantum_t    class_quantum_q;
  logic        class_header_code_q;
  logic        class_epam_code_q;
  logic [7:0]  class_header_crc_q;
  logic        class_epam_crc_ok_q;
  logic        class_length_bad_q;
  logic        class_config_match_q;
  logic [15:0] class_sequence_next_q;
  logic        class_sequence_expected_q;
  logic        class_sequence_follows_q;  // follows the quantum checked in this cycle
  logic        class_position_same_q;
  logic        class_position_next_q;
  logic        class_position_one_q;
  logic        class_limit_same_q;
  logic        class_limit_next_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      class_valid_q <= 1'b0;
    end else begin
      class_valid_q <= quantum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_quantum_q <= '0;
      class_header_code_q <= 1'b0;
      class_epam_code_q <= 1'b0;
      class_header_crc_q <= '0;
      class_epam_crc_ok_q <= 1'b0;
      class_length_bad_q <= 1'b0;
      class_config_match_q <= 1'b0;
      class_sequence_next_q <= '0;
      class_sequence_expected_q <= 1'b0;
      class_sequence_follows_q <= 1'b0;
      class_position_same_q <= 1'b0;
      class_position_next_q <= 1'b0;
      class_position_one_q <= 1'b0;
      class_limit_same_q <= 1'b0;
      class_limit_next_q <= 1'b0;
    end else begin
      class_quantum_q <= quantum;
      class_header_code_q <= header_code;
      class_epam_code_q <= epam_code;
      class_header_crc_q <= header_crc;
      class_epam_crc_ok_q <= epam_crc == quantum.data[31:24];
      class_length_bad_q <= length_bad;
      class_config_match_q <= config_match;
      class_sequence_next_q <= sequence_next;
      class_sequence_expected_q <= input_sequence == expected_sequence_q;
      class_sequence_follows_q <= input_sequence == class_sequence_next_q;
      class_position_same_q <= input_position == position_q;
      class_position_next_q <= input_position == position_next_q;
      class_position_one_q <= input_position == 16'd1;
      class_limit_same_q <= position_q == limit_q;
      class_limit_next_q <= position_next_q == limit_q;
    end
  end

  // CHECK STAGE
  logic                    outside;
  logic                    header_seen;
  logic                    epam_seen;
  logic                    header_crc_ok;
  logic                    position_match;
  logic                    sequence_match;
  logic                    at_limit;
  logic                    envelope_last;
  logic [15:0]             position_after_next;
  logic [15:0]             remaining_less;
  logic [11:0]             period_blocks_next;
  logic                    epam_clean;
  logic                    epam_accept;
  logic                    epam_bad;
  logic                    timeout;
  logic                    unlock;
  logic                    header_good;
  logic                    header_bad;
  logic                    open_loss;
  logic                    payload;
  logic                    apply_view;
  logic [CONTEXTS-1:0]     enabled_hit;
  logic                    hit_any;

  assign header_crc_ok = class_header_crc_q == class_quantum_q.data[63:56];

  // Compares made a cycle early, picked by what this stage did last cycle
  always_comb begin
    if (check_epam_q) begin
      position_match = class_position_one_q;
      at_limit = 1'b0;
    end else if (check_valid_q) begin
      position_match = class_position_next_q;
      at_limit = class_limit_next_q;
    end else begin
      position_match = class_position_same_q;
      at_limit = class_limit_same_q;
    end
  end

  assign sequence_match = check_epam_q ? class_sequence_follows_q : class_sequence_expected_q;
  assign envelope_last = remaining_q == 16'd1;

  incrementer #(
    .WIDTH (16)
  ) u_position_next (
    .value  (position_next_q),
    .result (position_after_next)
  );

  decrementer #(
    .WIDTH (16)
  ) u_remaining_less (
    .value  (remaining_q),
    .result (remaining_less)
  );

  // EPAM_PERIOD + 16 adds one to the bits above the lowest four
  incrementer #(
    .WIDTH (12)
  ) u_limit (
    .value  ({1'b0, epam_period_q[14:4]}),
    .result (period_blocks_next)
  );

  // Classification
  assign outside = class_valid_q && !in_envelope_q;
  assign header_seen = outside && class_header_code_q;
  assign epam_seen = outside && class_epam_code_q;

  // Lock and the missing-EPAM timeout
  assign epam_clean = epam_seen && class_epam_crc_ok_q && !class_quantum_q.uncorr;
  assign epam_accept = epam_clean && (!locked_q || sequence_match);
  assign epam_bad = epam_seen && locked_q && !epam_accept;
  assign timeout = class_valid_q && locked_q && !epam_accept && (at_limit || past_limit_q);
  assign unlock = epam_bad || timeout;

  // Header checks and loss
  assign header_good = header_seen && locked_q && !timeout && header_crc_ok
                       && position_match && !class_length_bad_q && !class_quantum_q.uncorr;
  assign header_bad = header_seen && locked_q && !unlock && !header_good;
  assign open_loss = outside && locked_q && !unlock && (header_bad || class_quantum_q.uncorr);
  assign payload = class_valid_q && in_envelope_q && !unlock;

  // Lookup result against this parser's own enable view
  assign enabled_hit = lookup_hit & context_view_q;
  assign hit_any = |enabled_hit;

  // Staged enables switch at the agreed EPAM, or at once while that EPAM cannot come
  assign apply_view = !config_pending || !locked_q || !joined || (epam_accept && class_config_match_q);

  always_ff @(posedge clk) begin
    if (clear) begin
      locked_q <= 1'b0;
      in_envelope_q <= 1'b0;
      remaining_q <= '0;
      position_q <= '0;
      position_next_q <= 16'd1;
      epoch_q <= 1'b0;
      last_sequence_q <= '0;
      expected_sequence_q <= '0;
      past_limit_q <= 1'b0;
      check_valid_q <= 1'b0;
      check_epam_q <= 1'b0;
    end else begin
      check_valid_q <= class_valid_q;
      check_epam_q <= epam_accept;

      // Lock
      if (epam_accept) begin
        locked_q <= 1'b1;
        epoch_q <= class_quantum_q.data[8];
        last_sequence_q <= class_quantum_q.data[23:8];
        expected_sequence_q <= class_sequence_next_q;
      end else if (unlock) begin
        locked_q <= 1'b0;
      end

      // Position
      if (epam_accept) begin
        position_q <= 16'd1;
        position_next_q <= 16'd2;
        past_limit_q <= 1'b0;
      end else begin
        if (class_valid_q) begin
          position_q <= position_next_q;
          position_next_q <= position_after_next;
        end
        past_limit_q <= position_q > limit_q;
      end

      // Envelope
      if (unlock) begin
        in_envelope_q <= 1'b0;
      end else if (header_good) begin
        in_envelope_q <= 1'b1;
        remaining_q <= class_quantum_q.data[55:40];
      end else if (payload) begin
        remaining_q <= remaining_less;
        if (envelope_last) begin
          in_envelope_q <= 1'b0;
        end
      end
    end
  end

  // The limit follows a configuration register, so it takes two stages.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epam_period_q <= 15'd1024;
      limit_q <= 16'd1040;
      context_view_q <= '0;
      channel_view_q <= 1'b0;
      epam_view_q <= 1'b0;
    end else begin
      epam_period_q <= epam_period;
      limit_q <= {period_blocks_next, epam_period_q[3:0]};
      epam_view_q <= channel_view_q;
      if (apply_view) begin
        context_view_q <= context_enable_request;
        channel_view_q <= channel_enable_request;
      end
    end
  end

  assign config_applied = context_view_q == context_enable_request && channel_view_q == channel_enable_request;
  assign locked = locked_q;
  assign last_sequence = last_sequence_q;

  // Results for the entry stage
  logic                    check_payload_q;
  logic                    check_header_good_q;
  logic                    check_open_loss_q;
  logic                    check_progress_q;
  logic [15:0]             check_position_q;
  logic                    check_epoch_q;
  quantum_t                check_quantum_q;
  logic                    check_hit_any_q;
  logic [CONTEXTS-1:0]     check_enabled_hit_q;  // the match lines, encoded in the entry stage
  logic                    header_error_q;
  logic                    epam_error_q;
  logic                    uncorr_quantum_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      check_payload_q <= 1'b0;
      check_header_good_q <= 1'b0;
      check_open_loss_q <= 1'b0;
      check_progress_q <= 1'b0;
      header_error_q <= 1'b0;
      epam_error_q <= 1'b0;
      uncorr_quantum_q <= 1'b0;
    end else begin
      check_payload_q <= payload;
      check_header_good_q <= header_good;
      check_open_loss_q <= open_loss;
      check_progress_q <= class_valid_q && ((locked_q && !unlock) || epam_accept);
      header_error_q <= header_bad;
      epam_error_q <= unlock;
      uncorr_quantum_q <= class_valid_q && class_quantum_q.uncorr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_position_q <= '0;
      check_epoch_q <= 1'b0;
      check_quantum_q <= '0;
      check_hit_any_q <= 1'b0;
      check_enabled_hit_q <= '0;
    end else begin
      check_position_q <= epam_accept ? 16'd0 : position_q;
      check_epoch_q <= epam_accept ? class_quantum_q.data[8] : epoch_q;
      check_quantum_q <= class_quantum_q;
      check_hit_any_q <= hit_any;
      check_enabled_hit_q <= enabled_hit;
    end
  end

  assign header_error = header_error_q;
  assign epam_error = epam_error_q;
  assign uncorr_quantum = uncorr_quantum_q;

  // ENTRY STAGE
  logic                    envelope_ours_q;
  logic [CONTEXT_BITS-1:0] envelope_context_q;
  logic                    loss_open_q;    // a loss-open marker went out and nothing has closed it
  logic                    duplicate_q;

  // Two enabled contexts with one tag are a configuration error: the lowest index takes
  // the envelope, and the match is reported to the register block. Both are found by a
  // tree of pairs, six levels deep, because a loop over the contexts maps to a chain of
  // 63 gates that does not fit the cycle once placed.
  localparam int LEAVES = 2 ** CONTEXT_BITS;

  logic [LEAVES-1:0]       tree_any [CONTEXT_BITS+1];
  logic [LEAVES-1:0]       tree_multiple [CONTEXT_BITS+1];
  logic [CONTEXT_BITS-1:0] tree_index [CONTEXT_BITS+1][LEAVES];
  logic [CONTEXT_BITS-1:0] lowest_hit;
  logic                    hit_multiple;

  always_comb begin
    tree_any[0] = LEAVES'(check_enabled_hit_q);
    tree_multiple[0] = '0;
    for (int node = 0; node < LEAVES; node++) begin
      tree_index[0][node] = '0;
    end
    for (int level = 1; level <= CONTEXT_BITS; level++) begin
      tree_any[level] = '0;
      tree_multiple[level] = '0;
      for (int node = 0; node < LEAVES; node++) begin
        tree_index[level][node] = '0;
      end
      for (int node = 0; node < (LEAVES >> level); node++) begin
        tree_any[level][node] = tree_any[level-1][2*node] || tree_any[level-1][2*node+1];
        tree_multiple[level][node] = tree_multiple[level-1][2*node] || tree_multiple[level-1][2*node+1]
                                     || (tree_any[level-1][2*node] && tree_any[level-1][2*node+1]);
        if (tree_any[level-1][2*node]) begin
          tree_index[level][node] = tree_index[level-1][2*node];
        end else begin
          tree_index[level][node] = tree_index[level-1][2*node+1] | CONTEXT_BITS'(1 << (level - 1));
        end
      end
    end
  end

  assign lowest_hit = tree_index[CONTEXT_BITS][0];
  assign hit_multiple = tree_multiple[CONTEXT_BITS][0];

  logic                    write_epam;
  logic                    write_loss_open;
  logic                    write_loss_close;
  logic                    write_payload;
  logic                    write_entry;
  logic [63:0]             next_data;
  entry_tag_t              next_tag;

  // The EPAM at which the view switches is written under the old view, so a change that
  // disables this channel still carries the EPAM on which the merger applies it.
  assign write_epam = epam_view_q && check_epam_q;
  assign write_loss_open = channel_view_q && check_open_loss_q;
  assign write_loss_close = channel_view_q && check_header_good_q && loss_open_q;
  assign write_payload = channel_view_q && check_payload_q && envelope_ours_q;
  assign write_entry = write_epam || write_loss_open || write_loss_close || write_payload;

  always_comb begin
    next_data = '0;
    next_tag = '0;
    next_tag.epoch = check_epoch_q;
    next_tag.position = check_position_q;
    if (write_epam) begin
      next_data = check_quantum_q.data;
      next_tag.ctrl = check_quantum_q.ctrl;
      next_tag.kind = KIND_EPAM;
    end else if (write_loss_open) begin
      next_tag.kind = KIND_LOSS_OPEN;
    end else if (write_loss_close) begin
      next_tag.kind = KIND_LOSS_CLOSE;
    end else begin
      next_data = check_quantum_q.data;
      next_tag.ctrl = check_quantum_q.ctrl;
      next_tag.uncorr = check_quantum_q.uncorr;
      next_tag.context_index = envelope_context_q;
      next_tag.kind = KIND_PAYLOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      envelope_ours_q <= 1'b0;
      envelope_context_q <= '0;
      loss_open_q <= 1'b0;
      duplicate_q <= 1'b0;
    end else begin
      duplicate_q <= check_header_good_q && hit_multiple;
      if (check_header_good_q) begin
        envelope_ours_q <= check_hit_any_q;
        envelope_context_q <= lowest_hit;
      end
      if (!channel_view_q || write_epam || write_loss_close) begin
        loss_open_q <= 1'b0;
      end else if (write_loss_open) begin
        loss_open_q <= 1'b1;
      end
    end
  end

  assign duplicate_match = duplicate_q;

  // Outputs
  logic                    entry_valid_q;
  logic [63:0]             entry_data_q;
  entry_tag_t              entry_tag_q;
  logic                    progress_update_q;
  logic                    progress_epoch_q;
  logic [15:0]             progress_position_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid_q <= 1'b0;
      progress_update_q <= 1'b0;
    end else begin
      entry_valid_q <= write_entry;
      progress_update_q <= check_progress_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_data_q <= '0;
      entry_tag_q <= '0;
      progress_epoch_q <= 1'b0;
      progress_position_q <= '0;
    end else begin
      if (write_entry) begin
        entry_data_q <= next_data;
        entry_tag_q <= next_tag;
      end
      if (check_progress_q) begin
        progress_epoch_q <= check_epoch_q;
        progress_position_q <= check_position_q;
      end
    end
  end

  assign entry_valid = entry_valid_q;
  assign entry_data = entry_data_q;
  assign entry_tag = entry_tag_q;
  assign progress_update = progress_update_q;
  assign progress_epoch = progress_epoch_q;
  assign progress_position = progress_position_q;

  // ASSERTIONS
  logic [3:0] check_kinds;

  assign check_kinds = {check_payload_q, check_header_good_q, check_open_loss_q, check_epam_q};

  one_entry_kind : assert property (
    @(posedge clk) disable iff (clear)
    (check_kinds & (check_kinds - 4'd1)) == 4'd0
  );

  envelope_needs_lock : assert property (
    @(posedge clk) disable iff (clear)
    !in_envelope_q || locked_q
  );

endmodule
