// Register block that answers configuration packets and holds control, status and counters.
module register_block
  import mcrs_pkg::*;
#(
  parameter int CONTEXTS = 48
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Packets
  input  logic                    cfg_in_valid,
  output logic                    cfg_in_ready,
  input  logic [31:0]             cfg_in_data,
  output logic                    cfg_out_valid,
  input  logic                    cfg_out_ready,
  output logic [31:0]             cfg_out_data,

  // Control
  output logic [10:0]             max_frame,
  output logic [15:0]             max_envelope,
  output logic [14:0]             epam_period,
  output logic                    config_pending,
  output logic [15:0]             config_sequence,
  output logic [CONTEXTS-1:0]     context_enable_request,
  output logic [1:0]              channel_enable_request,
  input  logic [2:0]              config_applied,
  input  logic [CONTEXTS-1:0]     context_enable_applied,
  input  logic [1:0]              channel_enable_applied,

  // Status
  input  logic [1:0]              parser_locked,
  input  logic [15:0]             parser0_sequence,
  input  logic [15:0]             parser1_sequence,
  input  logic [1:0]              joined,
  input  logic                    loss_open,
  input  logic [1:0]              eb_running,
  input  logic [1:0]              eb_slipped,
  input  logic [8:0]              free_count,
  input  logic [8:0]              deskew0_occupancy,
  input  logic [8:0]              deskew1_occupancy,

  // Context tags
  output logic                    tag_write,
  output logic [CONTEXT_BITS-1:0] tag_index,
  output logic [15:0]             tag_data,
  output logic [CONTEXT_BITS-1:0] tag_read_index,
  input  logic [15:0]             tag_read_data,
  input  logic [CONTEXTS-1:0]     in_frame,
  input  logic                    descriptor_push,
  input  logic [CONTEXT_BITS-1:0] descriptor_push_context,
  input  logic                    frame_done,
  input  logic [CONTEXT_BITS-1:0] frame_done_context,
  input  logic                    frame_done_error,

  // Events
  input  logic [1:0]              header_error,
  input  logic [1:0]              epam_error,
  input  logic [1:0]              uncorr_quantum,
  input  logic [1:0]              duplicate_match,
  input  logic                    drop_loss,
  input  logic                    drop_block,
  input  logic                    drop_queue,
  input  logic                    drop_other
);

  localparam logic [31:0] ID_VALUE = 32'h4D435253;
  localparam int COUNTERS = 12;

  // Register addresses
  localparam logic [2:0] ADDRESS_ID         = 3'd0;
  localparam logic [2:0] ADDRESS_CONTROL    = 3'd1;
  localparam logic [2:0] ADDRESS_MAX_FRAME  = 3'd2;
  localparam logic [2:0] ADDRESS_MAX_ENV    = 3'd3;
  localparam logic [2:0] ADDRESS_EPAM       = 3'd4;
  localparam logic [2:0] ADDRESS_STATUS     = 3'd5;
  localparam logic [2:0] ADDRESS_FREE       = 3'd6;
  localparam logic [2:0] ADDRESS_HIGH_WATER = 3'd7;
  localparam logic [15:0] ADDRESS_DUPLICATE = 16'h0008;
  localparam logic [15:0] ADDRESS_REVISION  = 16'h000E;
  localparam logic [31:0] REVISION_VALUE    = 32'h00000300;

  // Response status
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_MISSING = 2'd2;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_DATA,
    STATE_LOOKUP,
    STATE_COMMIT,
    STATE_RESPONSE_HEADER,
    STATE_RESPONSE_DATA
  } state_t;

  typedef enum logic [1:0] {
    GROUP_BASIC,
    GROUP_COUNTER,
    GROUP_TAG,
    GROUP_CONTROL
  } group_t;

  // The merger's channel view is not visible in the register map.
  logic unused_channel_view;

  assign unused_channel_view = ^channel_enable_applied;

  // PACKET INTERFACE
  state_t      state_q;
  logic        in_ready_q;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        request_write_q;
  logic [7:0]  request_tag_q;
  logic [15:0] request_address_q;
  logic [31:0] request_data_q;
  logic [31:0] response_data_q;
  logic        in_take;
  logic        out_take;
  logic        in_valid_q;          // a word was taken at the last edge
  logic [31:0] in_word_q;
  logic        expect_data_q;       // the next word taken is a write's data

  // Both handshakes drop as soon as the synchronized reset asserts.
  assign cfg_in_ready = in_ready_q && rst_n;
  assign cfg_out_valid = out_valid_q && rst_n;
  assign cfg_out_data = out_data_q;
  assign in_take = cfg_in_valid && cfg_in_ready;
  assign out_take = cfg_out_valid && cfg_out_ready;

  // ADDRESS DECODE AND FIRST READ STAGE
  logic [CONTEXT_BITS-1:0] context_index;
  logic                    select_basic;
  logic                    select_duplicate;
  logic                    select_counter;
  logic                    select_tag;
  logic                    select_control;
  logic [63:0]             request_vector;
  logic [63:0]             applied_vector;
  logic [63:0]             drained_vector;
  logic [63:0]             tag_allowed_vector;
  logic [31:0]             basic_value;
  logic [31:0]             status_value;
  logic [8:0]              high_water0_q;
  logic [8:0]              high_water1_q;
  logic [31:0]             counter_q [COUNTERS];
  logic [CONTEXTS-1:0]     context_request_q;
  logic [1:0]              channel_request_q;
  logic                    pending_q;
  logic [10:0]             max_frame_q;
  logic [15:0]             max_envelope_q;
  logic [14:0]             epam_period_q;
  logic [CONTEXTS-1:0]     drained;
  logic [CONTEXTS-1:0]     tag_allowed;
  logic [1:0]              duplicate_q;

  assign context_index = request_address_q[CONTEXT_BITS-1:0];
  assign select_basic = request_address_q[15:3] == 13'd0;
  assign select_duplicate = request_address_q == ADDRESS_DUPLICATE;
  assign select_counter = request_address_q[15:4] == 12'h001 && request_address_q[3:0] < 4'(COUNTERS);
  assign select_tag = request_address_q[15:6] == 10'h004 && 32'(context_index) < CONTEXTS;
  assign select_control = request_address_q[15:6] == 10'h005 && 32'(context_index) < CONTEXTS;
  assign tag_read_index = context_index;

  assign request_vector = 64'(context_request_q);
  assign applied_vector = 64'(context_enable_applied);
  assign drained_vector = 64'(drained);
  assign tag_allowed = drained & ~context_request_q & ~context_enable_applied;
  assign tag_allowed_vector = 64'(tag_allowed);

  assign status_value = {22'd0, eb_slipped, eb_running, pending_q, loss_open, joined, parser_locked};

  always_comb begin
    case (request_address_q[2:0])
      ADDRESS_ID:         basic_value = ID_VALUE;
      ADDRESS_CONTROL:    basic_value = {30'd0, channel_request_q};
      ADDRESS_MAX_FRAME:  basic_value = {21'd0, max_frame_q};
      ADDRESS_MAX_ENV:    basic_value = {16'd0, max_envelope_q};
      ADDRESS_EPAM:       basic_value = {17'd0, epam_period_q};
      ADDRESS_STATUS:     basic_value = status_value;
      ADDRESS_FREE:       basic_value = {23'd0, free_count};
      default:            basic_value = {7'd0, high_water1_q, 7'd0, high_water0_q};
    endcase
  end

  logic [31:0] counter_value;

  always_comb begin
    counter_value = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (request_address_q[3:0] == 4'(k)) begin
        counter_value = counter_q[k];
      end
    end
  end

  group_t      lookup_group_q;
  logic        lookup_found_q;
  logic [31:0] lookup_basic_q;
  logic [31:0] lookup_counter_q;
  logic [15:0] lookup_tag_q;
  logic [2:0]  lookup_control_q;
  logic        lookup_tag_allowed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_group_q <= GROUP_BASIC;
      lookup_found_q <= 1'b0;
      lookup_basic_q <= '0;
      lookup_counter_q <= '0;
      lookup_tag_q <= '0;
      lookup_control_q <= '0;
      lookup_tag_allowed_q <= 1'b0;
    end else if (state_q == STATE_LOOKUP) begin
      if (select_counter) begin
        lookup_group_q <= GROUP_COUNTER;
      end else if (select_tag) begin
        lookup_group_q <= GROUP_TAG;
      end else if (select_control) begin
        lookup_group_q <= GROUP_CONTROL;
      end else begin
        lookup_group_q <= GROUP_BASIC;
      end
      lookup_found_q <= select_basic || select_duplicate || select_counter || select_tag || select_control;
      lookup_basic_q <= select_duplicate ? {30'd0, duplicate_q} : basic_value;
      lookup_counter_q <= counter_value;
      lookup_tag_q <= tag_read_data;
      lookup_control_q <= {drained_vector[context_index], applied_vector[context_index], request_vector[context_index]};
      lookup_tag_allowed_q <= tag_allowed_vector[context_index];
    end
  end

  // REVISION
  // 0x00E shares bits 2:0 with FREE_BLOCKS, so its lookup finds nothing, stays in the
  // basic group and loads the free count, whose bits 31:9 are zero. The hit, registered
  // at the end of the lookup stage, marks it found and replaces the low value bits.
  logic        revision_found;
  logic [9:0]  revision_basic;
  logic [31:0] basic_read;

  revision_register #(
    .ADDRESS(ADDRESS_REVISION),
    .VALUE  (REVISION_VALUE[9:0])
  ) u_revision (
    .clk            (clk),
    .request_address(request_address_q),
    .lookup_found   (lookup_found_q),
    .lookup_basic   (lookup_basic_q[9:0]),
    .found          (revision_found),
    .basic          (revision_basic)
  );

  assign basic_read = {lookup_basic_q[31:10], revision_basic};

  // SECOND READ STAGE AND WRITE DECISION
  logic [31:0] read_value;
  logic        config_write;
  logic [1:0]  status;
  logic        write_now;

  always_comb begin
    case (lookup_group_q)
      GROUP_COUNTER: read_value = lookup_counter_q;
      GROUP_TAG:     read_value = {16'd0, lookup_tag_q};
      GROUP_CONTROL: read_value = {29'd0, lookup_control_q};
      default:       read_value = basic_read;
    endcase
  end

  assign config_write = lookup_group_q == GROUP_CONTROL
                        || (lookup_group_q == GROUP_BASIC && request_address_q[2:0] == ADDRESS_CONTROL);

  always_comb begin
    if (!revision_found) begin
      status = STATUS_MISSING;
    end else if (request_write_q && config_write && pending_q) begin
      status = STATUS_BUSY;
    end else if (request_write_q && lookup_group_q == GROUP_TAG && !lookup_tag_allowed_q) begin
      status = STATUS_BUSY;
    end else begin
      status = STATUS_OK;
    end
  end

  assign write_now = state_q == STATE_COMMIT && request_write_q && status == STATUS_OK;

  // Words are registered straight from the pins and decoded a cycle later.
  always_ff @(posedge clk) begin
    in_word_q <= cfg_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b1;
      expect_data_q <= 1'b0;
    end else begin
      in_valid_q <= in_take;
      if (in_take) begin
        if (expect_data_q) begin
          in_ready_q <= 1'b0;
          expect_data_q <= 1'b0;
        end else begin
          in_ready_q <= cfg_in_data[31];
          expect_data_q <= cfg_in_data[31];
        end
      end else if (state_q == STATE_RESPONSE_DATA && out_take) begin
        in_ready_q <= 1'b1;
      end
    end
  end

  // Packet sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_HEADER;
      out_valid_q <= 1'b0;
      out_data_q <= '0;
      request_write_q <= 1'b0;
      request_tag_q <= '0;
      request_address_q <= '0;
      request_data_q <= '0;
      response_data_q <= '0;
    end else begin
      case (state_q)
        STATE_HEADER: begin
          if (in_valid_q) begin
            request_write_q <= in_word_q[31];
            request_tag_q <= in_word_q[23:16];
            request_address_q <= in_word_q[15:0];
            request_data_q <= '0;
            state_q <= in_word_q[31] ? STATE_DATA : STATE_LOOKUP;
          end
        end
        STATE_DATA: begin
          if (in_valid_q) begin
            request_data_q <= in_word_q;
            state_q <= STATE_LOOKUP;
          end
        end
        STATE_LOOKUP: begin
          state_q <= STATE_COMMIT;
        end
        STATE_COMMIT: begin
          out_valid_q <= 1'b1;
          out_data_q <= {request_write_q, 5'd0, status, request_tag_q, request_address_q};
          response_data_q <= (request_write_q || status != STATUS_OK) ? 32'd0 : read_value;
          state_q <= STATE_RESPONSE_HEADER;
        end
        STATE_RESPONSE_HEADER: begin
          if (out_take) begin
            out_data_q <= response_data_q;
            state_q <= STATE_RESPONSE_DATA;
          end
        end
        default: begin
          if (out_take) begin
            out_valid_q <= 1'b0;
            state_q <= STATE_HEADER;
          end
        end
      endcase
    end
  end

  // CONTROL REGISTERS
  logic                    write_basic;
  logic                    write_control;
  logic                    start_change;
  logic [2:0]              applied_q;
  logic [1:0]              settle_q;
  logic [15:0]             config_sequence_q;
  logic [15:0]             sequence_candidate_q;
  logic                    tag_write_q;
  logic [CONTEXT_BITS-1:0] tag_index_q;
  logic [15:0]             tag_data_q;

  assign write_basic = write_now && lookup_group_q == GROUP_BASIC;
  assign write_control = write_now && lookup_group_q == GROUP_CONTROL;
  // A write that leaves the requested value as it is starts no change. The lookup stage read
  // that value, and only a commit changes it.
  assign start_change = (write_control && request_data_q[0] != lookup_control_q[0])
                        || (write_basic && request_address_q[2:0] == ADDRESS_CONTROL
                            && request_data_q[1:0] != lookup_basic_q[1:0]);

  // Activation sequence: the newer of the locked parsers' last EPAMs, modulo 2^16, plus two.
  // It takes three stages from one snapshot, which the margin of two EPAMs covers.
  logic [15:0] snapshot0_q;
  logic [15:0] snapshot1_q;
  logic [1:0]  snapshot_locked_q;
  logic [15:0] snapshot0_ahead_q;
  logic [15:0] snapshot1_ahead_q;
  logic        choose_parser0_q;
  logic        parser0_newer;

  assign parser0_newer = 16'(snapshot0_q - snapshot1_q) < 16'h8000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot0_q <= '0;
      snapshot1_q <= '0;
      snapshot_locked_q <= '0;
      snapshot0_ahead_q <= '0;
      snapshot1_ahead_q <= '0;
      choose_parser0_q <= 1'b0;
      sequence_candidate_q <= '0;
    end else begin
      snapshot0_q <= parser0_sequence;
      snapshot1_q <= parser1_sequence;
      snapshot_locked_q <= parser_locked;
      snapshot0_ahead_q <= snapshot0_q + 16'd2;
      snapshot1_ahead_q <= snapshot1_q + 16'd2;
      choose_parser0_q <= snapshot_locked_q != 2'b10 && (snapshot_locked_q != 2'b11 || parser0_newer);
      sequence_candidate_q <= choose_parser0_q ? snapshot0_ahead_q : snapshot1_ahead_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_frame_q <= 11'd1518;
      max_envelope_q <= 16'd2048;
      epam_period_q <= 15'd1024;
      channel_request_q <= '0;
      context_request_q <= '0;
      pending_q <= 1'b0;
      applied_q <= '0;
      settle_q <= '0;
      config_sequence_q <= '0;
      tag_write_q <= 1'b0;
      tag_index_q <= '0;
      tag_data_q <= '0;
    end else begin
      applied_q <= config_applied;

      if (write_basic && request_address_q[2:0] == ADDRESS_MAX_FRAME) begin
        max_frame_q <= request_data_q[10:0];
      end
      if (write_basic && request_address_q[2:0] == ADDRESS_MAX_ENV) begin
        max_envelope_q <= request_data_q[15:0];
      end
      if (write_basic && request_address_q[2:0] == ADDRESS_EPAM) begin
        epam_period_q <= request_data_q[14:0];
      end
      if (write_basic && request_address_q[2:0] == ADDRESS_CONTROL) begin
        channel_request_q <= request_data_q[1:0];
      end
      for (int i = 0; i < CONTEXTS; i++) begin
        if (write_control && context_index == CONTEXT_BITS'(i)) begin
          context_request_q[i] <= request_data_q[0];
        end
      end

      // Staged change: every view reports applied only a few cycles after the request moves,
      // so the applied flags are not trusted until the settle count runs out.
      if (start_change) begin
        pending_q <= 1'b1;
        settle_q <= '0;
        config_sequence_q <= sequence_candidate_q;
      end else if (pending_q) begin
        if (settle_q != 2'd3) begin
          settle_q <= settle_q + 2'd1;
        end else if (&applied_q) begin
          pending_q <= 1'b0;
        end
      end

      // Tag write
      tag_write_q <= write_now && lookup_group_q == GROUP_TAG;
      if (write_now && lookup_group_q == GROUP_TAG) begin
        tag_index_q <= context_index;
        tag_data_q <= request_data_q[15:0];
      end
    end
  end

  assign max_frame = max_frame_q;
  assign max_envelope = max_envelope_q;
  assign epam_period = epam_period_q;
  assign config_pending = pending_q;
  assign config_sequence = config_sequence_q;
  assign context_enable_request = context_request_q;
  assign channel_enable_request = channel_request_q;
  assign tag_write = tag_write_q;
  assign tag_index = tag_index_q;
  assign tag_data = tag_data_q;

  // HIGH-WATER MARKS
  logic clear_high_water;

  assign clear_high_water = write_basic && request_address_q[2:0] == ADDRESS_HIGH_WATER;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_high_water) begin
      high_water0_q <= '0;
      high_water1_q <= '0;
    end else begin
      if (deskew0_occupancy > high_water0_q) begin
        high_water0_q <= deskew0_occupancy;
      end
      if (deskew1_occupancy > high_water1_q) begin
        high_water1_q <= deskew1_occupancy;
      end
    end
  end

  // DUPLICATE LLID FLAGS
  // A duplicate match wins over a write-one clear of the same flag in the same cycle.
  logic clear_duplicate;

  assign clear_duplicate = write_basic && request_address_q == ADDRESS_DUPLICATE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (duplicate_match[k]) begin
          duplicate_q[k] <= 1'b1;
        end else if (clear_duplicate && request_data_q[k]) begin
          duplicate_q[k] <= 1'b0;
        end
      end
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0] increment;
  logic                write_counter;

  assign increment = {drop_other, drop_queue, drop_block, drop_loss,
                      frame_done && frame_done_error, frame_done && !frame_done_error,
                      uncorr_quantum[1], uncorr_quantum[0],
                      epam_error[1], epam_error[0],
                      header_error[1], header_error[0]};
  assign write_counter = write_now && lookup_group_q == GROUP_COUNTER;

  // A write wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        counter_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (write_counter && request_address_q[3:0] == 4'(k)) begin
          counter_q[k] <= request_data_q;
        end else if (increment[k]) begin
          counter_q[k] <= counter_q[k] + 32'd1;
        end
      end
    end
  end

  // OUTSTANDING FRAMES PER CONTEXT
  // A context is drained when no frame of it is in the merger, in the descriptor
  // queue or on its way out through the output engine. The events are registered
  // first, and a push still in that register keeps its context from being drained.
  logic                    push_q;
  logic [CONTEXT_BITS-1:0] push_context_q;
  logic                    done_q;
  logic [CONTEXT_BITS-1:0] done_context_q;
  logic [7:0]              outstanding_q [CONTEXTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q <= 1'b0;
      push_context_q <= '0;
      done_q <= 1'b0;
      done_context_q <= '0;
    end else begin
      push_q <= descriptor_push;
      push_context_q <= descriptor_push_context;
      done_q <= frame_done;
      done_context_q <= frame_done_context;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        outstanding_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (push_q && push_context_q == CONTEXT_BITS'(i)) begin
          if (!(done_q && done_context_q == CONTEXT_BITS'(i))) begin
            outstanding_q[i] <= outstanding_q[i] + 8'd1;
          end
        end else if (done_q && done_context_q == CONTEXT_BITS'(i)) begin
          outstanding_q[i] <= outstanding_q[i] - 8'd1;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      drained[i] = !in_frame[i] && outstanding_q[i] == 8'd0 && !(push_q && push_context_q == CONTEXT_BITS'(i));
    end
  end

  // ASSERTIONS
  tag_write_only_disabled : assert property (
    @(posedge clk) disable iff (!rst_n)
    !tag_write_q || !request_vector[tag_index_q]
  );

  response_waits_for_request : assert property (
    @(posedge clk) disable iff (!rst_n)
    !out_valid_q || !in_ready_q
  );

endmodule
