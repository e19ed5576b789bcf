// Reads queued frames along their block chains and drives the output stream.
module output_engine
  import mcrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // DESCRIPTOR QUEUE
  input  logic                    descriptor_valid,
  input  descriptor_t             descriptor,
  output logic                    descriptor_pop,

  // REASSEMBLY STORE
  output logic                    read_valid,
  output logic [2:0]              read_bank,
  output logic [BLOCK_BITS-1:0]   read_address,
  input  logic                    read_grant,
  input  logic                    read_data_valid,
  input  logic [127:0]            read_data,

  // BLOCK MANAGER
  output logic [BLOCK_BITS-1:0]   link_read_block,
  input  logic [BLOCK_BITS-1:0]   link_read_next,
  output logic                    release_valid,
  output logic [BLOCK_BITS-1:0]   release_block,

  // CONTEXT TAG
  output logic [CONTEXT_BITS-1:0] tag_index,
  input  logic [15:0]             tag_llid,

  // OUTPUT STREAM
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [127:0]            out_data,
  output logic                    out_start,
  output logic                    out_end,
  output logic [4:0]              out_bytes,
  output logic                    out_error,
  output logic [15:0]             out_llid,

  // FRAME COMPLETION
  output logic                    frame_done,
  output logic [CONTEXT_BITS-1:0] frame_done_context,
  output logic                    frame_done_error
);

  // Five places cover a word on the pins, two in the store's read pipeline,
  // one presented, and one more so that a word can be presented every cycle.
  localparam int SKID_STORE_BITS = 2;
  localparam int SKID_DEPTH = 2 ** SKID_STORE_BITS + 1;

  typedef struct packed {
    logic                    start;
    logic                    last;
    logic [4:0]              bytes;
    logic                    error;
    logic [15:0]             llid;
    logic [CONTEXT_BITS-1:0] context_index;
  } word_info_t;

  typedef struct packed {
    logic [BLOCK_BITS-1:0]   first_block;
    logic [10:0]             byte_count;
    logic                    error;
    logic [CONTEXT_BITS-1:0] context_index;
    logic [15:0]             llid;
  } frame_t;

  // FRAME FROM THE QUEUE HEAD
  // The tag is read as the descriptor is taken, so out_llid holds the tag
  // that the context had when its frame left the queue.
  frame_t head_frame;

  assign tag_index = descriptor.context_index;

  always_comb begin
    head_frame.first_block = descriptor.first_block;
    head_frame.byte_count = descriptor.byte_count;
    head_frame.error = descriptor.error;
    head_frame.context_index = descriptor.context_index;
    head_frame.llid = tag_llid;
  end

  // CURSOR AND WAITING FRAME
  // The cursor is the next word to read. The waiting frame is taken from the
  // queue while the cursor is busy, so descriptor_pop depends on flops only.
  logic                  cursor_valid;
  logic [BLOCK_BITS-1:0] cursor_block;
  logic [2:0]            cursor_bank;
  logic [10:0]           cursor_remaining;   // bytes from this word on
  logic                  cursor_last;
  logic                  cursor_start;
  logic                  cursor_error;
  logic [CONTEXT_BITS-1:0] cursor_context;
  logic [15:0]           cursor_llid;
  logic                  waiting_valid;
  frame_t                waiting_frame;
  logic [BLOCK_BITS-1:0] next_block;
  logic                  consume;
  logic                  cursor_free;
  logic                  advance;
  logic                  load_waiting;
  logic                  load_head;
  frame_t                load_frame;

  assign descriptor_pop = descriptor_valid & ~waiting_valid;
  assign consume = read_valid & read_grant;
  assign cursor_free = ~cursor_valid | (consume & cursor_last);
  assign advance = consume & ~cursor_last;
  assign load_waiting = cursor_free & waiting_valid;
  assign load_head = cursor_free & ~waiting_valid & descriptor_valid;
  assign load_frame = waiting_valid ? waiting_frame : head_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else if (load_waiting) begin
      waiting_valid <= 1'b0;
    end else if (descriptor_pop && !cursor_free) begin
      waiting_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_pop) begin
      waiting_frame <= head_frame;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_valid <= 1'b0;
      cursor_block <= '0;
      cursor_bank <= '0;
      cursor_remaining <= '0;
      cursor_last <= 1'b0;
      cursor_start <= 1'b0;
    end else if (load_waiting || load_head) begin
      cursor_valid <= 1'b1;
      cursor_block <= load_frame.first_block;
      cursor_bank <= '0;
      cursor_remaining <= load_frame.byte_count;
      cursor_last <= load_frame.byte_count <= 11'd16;
      cursor_start <= 1'b1;
    end else if (advance) begin
      cursor_bank <= cursor_bank + 1'b1;
      cursor_remaining <= cursor_remaining - 11'd16;
      cursor_last <= cursor_remaining <= 11'd32;
      cursor_start <= 1'b0;
      if (cursor_bank == 3'd7) begin
        cursor_block <= next_block;
      end
    end else if (cursor_free) begin
      cursor_valid <= 1'b0;
    end
  end

  // Frame fields qualified by cursor_valid
  always_ff @(posedge clk) begin
    if (load_waiting || load_head) begin
      cursor_error <= load_frame.error;
      cursor_context <= load_frame.context_index;
      cursor_llid <= load_frame.llid;
    end
  end

  // LINK PREFETCH
  // The link of the cursor's block is read on every cycle and is ready long
  // before the eighth word of the block is read. A copy of cursor_block, one
  // cycle behind it, drives the link table's 256-way read.
  logic [BLOCK_BITS-1:0] link_block;

  always_ff @(posedge clk) begin
    link_block <= cursor_block;
  end

  assign link_read_block = link_block;

  always_ff @(posedge clk) begin
    next_block <= link_read_next;
  end

  // READ REQUEST
  // A word is presented only if the skid FIFO has a place for it, counting
  // every word already granted or presented. The grant comes late from the
  // store, so both outcomes are prepared and the grant picks one.
  logic [SKID_STORE_BITS:0] skid_count;
  logic       stage1_valid;
  logic       stage2_valid;
  logic [3:0] committed;
  logic       credit;
  logic       valid_if_granted;
  logic       valid_if_refused;

  assign committed = 4'(skid_count) + 4'(stage1_valid) + 4'(stage2_valid) + 4'(read_valid);
  assign credit = committed < 4'(SKID_DEPTH);
  assign valid_if_granted = credit & (~cursor_last | waiting_valid | descriptor_valid);
  assign valid_if_refused = credit & (cursor_valid | descriptor_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (consume) begin
      read_valid <= valid_if_granted;
    end else begin
      read_valid <= valid_if_refused;
    end
  end

  assign read_bank = cursor_bank;
  assign read_address = cursor_block;

  // BLOCK RELEASE
  // A block goes back to the pool once its last needed word has been granted.
  // Its link is in next_block by then, because the eighth word of a block is
  // granted at least seven cycles after the first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_block <= '0;
    end else begin
      release_valid <= consume & ((cursor_bank == 3'd7) | cursor_last);
      release_block <= cursor_block;
    end
  end

  // WORD INFORMATION ALONG THE READ PIPELINE
  word_info_t stage1_info;
  word_info_t stage2_info;
  word_info_t cursor_info;

  always_comb begin
    cursor_info.start = cursor_start;
    cursor_info.last = cursor_last;
    cursor_info.bytes = cursor_last ? {cursor_remaining[3:0] == 4'd0, cursor_remaining[3:0]} : 5'd16;
    cursor_info.error = cursor_error;
    cursor_info.llid = cursor_llid;
    cursor_info.context_index = cursor_context;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= consume;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_info <= cursor_info;
    stage2_info <= stage1_info;
  end

  // SKID FIFO
  localparam int INFO_BITS = 24 + CONTEXT_BITS;   // width of word_info_t
  localparam int WORD_BITS = 128 + INFO_BITS;

  logic                 skid_valid;
  logic [WORD_BITS-1:0] skid_data;
  logic                 skid_taken;
  word_info_t           out_info;

  skid_fifo #(
    .WIDTH      (WORD_BITS),
    .STORE_BITS (SKID_STORE_BITS)
  ) u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (stage2_valid),
    .write_data  ({stage2_info, read_data}),
    .read_valid  (skid_valid),
    .read_data   (skid_data),
    .read_ready  (out_ready),
    .read_taken  (skid_taken),
    .count       (skid_count)
  );

  // OUTPUT STREAM
  // out_valid is gated by the synchronized reset so that it drops as soon as
  // the core reset is asserted.
  assign out_info = skid_data[WORD_BITS-1:128];
  assign out_valid = skid_valid & rst_n;
  assign out_data = skid_data[127:0];
  assign out_start = out_info.start;
  assign out_end = out_info.last;
  assign out_bytes = out_info.bytes;
  assign out_error = out_info.error;
  assign out_llid = out_info.llid;

  // FRAME COMPLETION
  // out_ready must not reach these flops, so the word on the pins is copied
  // every cycle and the skid FIFO reports a cycle later whether it left.
  logic                    sent_last;
  logic                    sent_error;
  logic [CONTEXT_BITS-1:0] sent_context;

  always_ff @(posedge clk) begin
    sent_last <= out_info.last;
    sent_error <= out_info.error;
    sent_context <= out_info.context_index;
  end

  assign frame_done = skid_taken & sent_last;
  assign frame_done_context = sent_context;
  assign frame_done_error = sent_error;

  // ASSERTIONS
  read_returns_in_step: assert property (@(posedge clk) disable iff (!rst_n)
    read_data_valid == stage2_valid);

  waiting_behind_cursor: assert property (@(posedge clk) disable iff (!rst_n)
    waiting_valid |-> cursor_valid);

endmodule
