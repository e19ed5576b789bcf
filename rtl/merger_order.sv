// Merger pick stage: key order between the deskew heads, joining, the EPAM hold and leaving.
module merger_order
  import mcrs_pkg::*;
#(
  parameter int HOLD_CYCLES = mcrs_pkg::HOLD_CYCLES,
  parameter int STALL_CYCLES = mcrs_pkg::STALL_CYCLES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  channel_enabled,    // merger's applied view
  input  logic        config_pending,
  input  logic [1:0]  parser_locked,
  input  logic [1:0]  deskew_overflow,

  input  logic [1:0]  head_valid,
  input  logic [1:0]  head_kind [2],
  input  logic [1:0]  head_epoch,
  input  logic [15:0] head_position [2],
  input  logic [15:0] head_sequence [2],  // EPAM sequence, lanes 1 and 2
  input  logic [1:0]  ready_epoch,
  input  logic [15:0] ready_position [2],
  input  logic [1:0]  progress_update,    // parser handled a quantum
  input  logic [1:0]  epam_written,       // an EPAM entry enters the deskew buffer
  input  logic        passed_epam,        // the read stage holds an EPAM passed last cycle
  input  logic [15:0] passed_sequence,
  input  logic [15:0] passed_sequence_next, // passed_sequence + 1

  output logic [1:0]  head_pop,
  output logic [1:0]  pass,               // popped head goes down the pipeline, one-hot or zero
  output logic [1:0]  deskew_flush,
  output logic [1:0]  joined,
  output logic [1:0]  leaving
);

  // STATE
  // E and M take a passed EPAM one cycle late, from the read stage, which is
  // bypassed meanwhile. That keeps the long pick path off their enables, and
  // every compare against M is made for both values and selected last.
  logic [15:0] sequence_last;              // M as registered
  logic [15:0] sequence_last_next;         // M + 1 as registered
  logic        epoch_parity;               // E

  assign epoch_parity = passed_epam ? passed_sequence[0] : sequence_last[0];
  logic [HOLD_COUNT_BITS-1:0]  epam_age [2];     // cycles since the channel's last EPAM write
  logic [1:0]  locked_before;
  logic [1:0]  flushing;
  logic [STALL_COUNT_BITS-1:0] stall_count [2];

  // The counters must reach the cycle counts derived from the core period.
  if (HOLD_CYCLES < 2 || HOLD_CYCLES > 2 ** HOLD_COUNT_BITS) begin : g_hold_width
    $error("merger_order: HOLD_CYCLES %0d does not fit epam_age", HOLD_CYCLES);
  end
  if (STALL_CYCLES < 2 || STALL_CYCLES > 2 ** STALL_COUNT_BITS) begin : g_stall_width
    $error("merger_order: STALL_CYCLES %0d does not fit stall_count", STALL_CYCLES);
  end

  assign deskew_flush = flushing;

  // Position compare as a two-level tree of 4-bit groups, to keep it short
  function automatic logic position_below(logic [15:0] a, logic [15:0] b);
    logic [3:1] group_equal;
    logic [3:0] group_below;
    for (int g = 0; g < 4; g++) begin
      group_below[g] = a[4*g +: 4] < b[4*g +: 4];
    end
    for (int g = 1; g < 4; g++) begin
      group_equal[g] = a[4*g +: 4] == b[4*g +: 4];
    end
    return group_below[3]
         | (group_equal[3] & group_below[2])
         | (group_equal[3] & group_equal[2] & group_below[1])
         | (group_equal[3] & group_equal[2] & group_equal[1] & group_below[0]);
  endfunction

  // HEAD VIEW
  // A head of a channel being flushed this cycle, or of a channel whose
  // parser has just unlocked, is stale and is not seen.
  logic [1:0]  usable;
  logic [1:0]  head_is_epam;
  logic [1:0]  is_epam;
  logic        head0_first;                // channel 0's key at most channel 1's
  logic        head1_first;                // channel 1's key below channel 0's
  logic [1:0]  progress_reached;           // the other channel's progress reached this head's key
  logic [15:0] ahead_of_passed [2];
  logic [15:0] ahead_of_last [2];
  logic [1:0]  sequence_passed;
  logic [1:0]  sequence_is_next;
  logic        same_sequence;
  logic        channel0_older;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      usable[c]            = head_valid[c] & ~flushing[c] & parser_locked[c];
      head_is_epam[c]      = head_kind[c] == KIND_EPAM;
      is_epam[c]           = usable[c] & head_is_epam[c];
      ahead_of_passed[c]   = head_sequence[c] - passed_sequence;
      ahead_of_last[c]     = head_sequence[c] - sequence_last;
      if (passed_epam) begin
        sequence_passed[c]  = (ahead_of_passed[c] == 16'd0) | ahead_of_passed[c][15];
        sequence_is_next[c] = head_sequence[c] == passed_sequence_next;
      end else begin
        sequence_passed[c]  = (ahead_of_last[c] == 16'd0) | ahead_of_last[c][15];
        sequence_is_next[c] = head_sequence[c] == sequence_last_next;
      end
    end
    same_sequence  = head_sequence[0] == head_sequence[1];

    // Keys compare as {epoch parity differs from E, position}. Two keys of one
    // epoch compare by position, and of two epochs the one in E is older, so
    // E enters only at the last select.
    if (head_epoch[0] == head_epoch[1]) begin
      head0_first = ~position_below(head_position[1], head_position[0]);
      head1_first = position_below(head_position[1], head_position[0]);
    end else begin
      head0_first = head_epoch[0] == epoch_parity;
      head1_first = head_epoch[1] == epoch_parity;
    end
    for (int c = 0; c < 2; c++) begin
      if (ready_epoch[1-c] == head_epoch[c]) begin
        progress_reached[c] = ~position_below(ready_position[1-c], head_position[c]);
      end else begin
        progress_reached[c] = head_epoch[c] == epoch_parity;
      end
    end
    channel0_older = 16'(head_sequence[0] - head_sequence[1]) >= 16'h8000;
  end

  // PICK
  logic [1:0] discard;
  logic [1:0] join_request;
  logic       one_joined;

  // The hold and the lone join are timed from the EPAM's write into the deskew
  // buffer. Counted from the head, a leading channel's EPAM would wait there for
  // the skew first, and the entries written behind it would overflow the buffer.
  // EPAMs are at least 1,024 quanta apart, so the EPAM at the head is the last one
  // written, unless the merger has fallen an EPAM period behind, and then the hold
  // still ends no later than it would from the head.
  logic [1:0] epam_aged;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      epam_aged[c] = epam_age[c] >= HOLD_COUNT_BITS'(HOLD_CYCLES - 1);
    end
  end
  assign one_joined     = joined[0] ^ joined[1];

  always_comb begin
    pass         = 2'b00;
    discard      = 2'b00;
    join_request = 2'b00;

    if (joined == 2'b11) begin
      // Channel 0 goes first at equal keys.
      if (head_valid[1]) begin
        pass[0] = head_valid[0] & head0_first;
      end else begin
        pass[0] = head_valid[0] & progress_reached[0];
      end
      if (head_valid[0]) begin
        pass[1] = head_valid[1] & head1_first;
      end else begin
        pass[1] = head_valid[1] & progress_reached[1];
      end
    end else if (one_joined) begin
      for (int c = 0; c < 2; c++) begin
        if (joined[c]) begin
          // EPAM hold while the other enabled channel is out. Only EPAM M+1
          // is held. EPAM M is the second of a pair whose first has passed.
          if (channel_enabled[1-c] & is_epam[c] & sequence_is_next[c] & ~config_pending) begin
            if (is_epam[1-c] & same_sequence) begin
              join_request[1-c] = 1'b1;
              pass[0]           = 1'b1;
            end else begin
              pass[c] = epam_aged[c];
            end
          end else begin
            pass[c] = usable[c];
          end
        end else if (usable[c]) begin
          // The other channel is out: it keeps only an EPAM that may still join.
          if (~channel_enabled[c] | ~is_epam[c] | sequence_passed[c] | config_pending) begin
            discard[c] = 1'b1;
          end
        end
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (usable[c] & (~channel_enabled[c] | ~is_epam[c] | config_pending)) begin
          discard[c] = 1'b1;
        end
      end
      if (~config_pending) begin
        if (channel_enabled == 2'b11) begin
          if (is_epam[0] & is_epam[1]) begin
            if (same_sequence) begin
              join_request = 2'b11;
              pass[0]      = 1'b1;
            end else if (channel0_older) begin
              discard[0] = 1'b1;
            end else begin
              discard[1] = 1'b1;
            end
          end else if (is_epam[0] | is_epam[1]) begin
            if (|(epam_aged & is_epam)) begin
              join_request = is_epam;
              pass         = is_epam;
            end
          end
        end else begin
          for (int c = 0; c < 2; c++) begin
            if (channel_enabled[c] & is_epam[c]) begin
              join_request[c] = 1'b1;
              pass[c]         = 1'b1;
            end
          end
        end
      end
    end

    head_pop = pass | discard;
  end

  // LEAVING
  // A channel leaves when its parser unlocks (its own reset included), when
  // its parser handles no quantum for STALL_CYCLES while joined, or when it
  // is disabled. An overflow on either channel makes both leave.
  logic [1:0] unlock_edge;
  logic [1:0] stalled;
  logic       overflow_any;
  logic [1:0] flush_request;
  logic [1:0] joined_next;

  assign overflow_any = |deskew_overflow;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      unlock_edge[c]   = locked_before[c] & ~parser_locked[c];
      stalled[c]       = stall_count[c] >= STALL_COUNT_BITS'(STALL_CYCLES - 1);
      leaving[c]       = joined[c] & (~parser_locked[c] | stalled[c] | ~channel_enabled[c] | overflow_any);
      flush_request[c] = leaving[c] | unlock_edge[c] | overflow_any;
      joined_next[c]   = (joined[c] | join_request[c]) & ~leaving[c] & ~overflow_any & parser_locked[c];
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined               <= 2'b00;
      epam_age[0]          <= '0;
      epam_age[1]          <= '0;
      sequence_last        <= 16'd0;
      sequence_last_next   <= 16'd1;
      locked_before <= 2'b00;
      flushing      <= 2'b00;
    end else begin
      joined        <= joined_next;
      locked_before <= parser_locked;
      flushing      <= flush_request;

      if (passed_epam) begin
        sequence_last      <= passed_sequence;
        sequence_last_next <= passed_sequence_next;
      end

      for (int c = 0; c < 2; c++) begin
        if (epam_written[c]) begin
          epam_age[c] <= '0;
        end else if (~epam_aged[c]) begin
          epam_age[c] <= epam_age[c] + 1'b1;
        end
      end
    end
  end

  // Progress watch. A joined channel whose parser has handled no quantum for
  // STALL_CYCLES has a stopped clock, however many entries it still holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        stall_count[c]  <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (~joined[c] | progress_update[c]) begin
          stall_count[c] <= '0;
        end else if (~stalled[c]) begin
          stall_count[c] <= stall_count[c] + 1'b1;
        end
      end
    end
  end

endmodule
