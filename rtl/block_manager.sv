// Free pool, link table and chain reclaim for the reassembly blocks.
module block_manager
  import mcrs_pkg::*;
#(
  // The reclaim list does not depend on the number of contexts.
  /* verilator lint_off UNUSEDPARAM */
  parameter int CONTEXTS = 48
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ALLOCATION
  output logic                  alloc_valid,
  output logic [BLOCK_BITS-1:0] alloc_block,
  input  logic                  alloc_take,

  // LINK TABLE
  input  logic                  link_write,
  input  logic [BLOCK_BITS-1:0] link_from,
  input  logic [BLOCK_BITS-1:0] link_to,
  input  logic [BLOCK_BITS-1:0] link_read_block,
  output logic [BLOCK_BITS-1:0] link_read_next,

  // RELEASE FROM THE OUTPUT ENGINE
  input  logic                  release_valid,
  input  logic [BLOCK_BITS-1:0] release_block,

  // RECLAIM OF POISONED CHAINS
  input  logic                  reclaim_push,
  input  logic [BLOCK_BITS-1:0] reclaim_first,
  input  logic [BLOCK_BITS-1:0] reclaim_last,
  output logic                  reclaim_full,

  output logic [8:0]            free_count
);

  // Eight groups of 32 blocks: the wide priority encoders sit in the first
  // search stage, which has room, and the second stage picks among eight.
  localparam int GROUPS = 8;
  localparam int GROUP_BITS = 3;
  localparam int GROUP_SIZE = BLOCKS / GROUPS;
  localparam int OFFSET_BITS = BLOCK_BITS - GROUP_BITS;
  localparam int PREPARED_DEPTH = 4;

  function automatic logic [OFFSET_BITS-1:0] lowest_set(input logic [GROUP_SIZE-1:0] bits);
    lowest_set = '0;
    for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = OFFSET_BITS'(i);
      end
    end
  endfunction

  // FREE POOL
  logic [BLOCKS-1:0] free_blocks;   // 1 = in the pool
  logic [BLOCKS-1:0] pick_clear;
  logic [BLOCKS-1:0] engine_set;
  logic [BLOCKS-1:0] walker_set;
  logic              walker_active;
  logic [BLOCK_BITS-1:0] walker_block;

  always_comb begin
    for (int i = 0; i < BLOCKS; i++) begin
      engine_set[i] = release_valid & (release_block == BLOCK_BITS'(i));
      walker_set[i] = walker_active & (walker_block == BLOCK_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_blocks <= '1;
    end else begin
      free_blocks <= (free_blocks & ~pick_clear) | engine_set | walker_set;
    end
  end

  // SEARCH STAGE 1
  // Lowest free block of each group, registered.
  logic [GROUPS-1:0] group_any;
  logic [OFFSET_BITS-1:0] group_lowest [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |free_blocks[g*GROUP_SIZE +: GROUP_SIZE];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_lowest[g] <= lowest_set(free_blocks[g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  // SEARCH STAGE 2
  // The summary is one cycle old, so it still shows the block picked in the
  // previous cycle. That pick's group is masked to avoid taking it twice.
  logic [GROUPS-1:0]         last_pick_group;
  logic [GROUPS-1:0]         candidate_groups;
  logic [GROUPS-1:0]         pick_group;
  logic [GROUPS-1:0]         lower_candidates;
  logic                      pick_valid;
  logic [GROUP_BITS-1:0]     pick_group_index;
  logic [OFFSET_BITS-1:0]    pick_offset;
  logic [BLOCK_BITS-1:0]     pick_block;
  logic [PREPARED_DEPTH-1:0] prepared_valid;

  assign candidate_groups = group_any & ~last_pick_group;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      lower_candidates[g] = |(candidate_groups & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  assign pick_group = candidate_groups & ~lower_candidates;

  always_comb begin
    pick_group_index = '0;
    pick_offset = '0;
    for (int g = 0; g < GROUPS; g++) begin
      pick_group_index = pick_group_index | ({GROUP_BITS{pick_group[g]}} & GROUP_BITS'(g));
      pick_offset = pick_offset | ({OFFSET_BITS{pick_group[g]}} & group_lowest[g]);
    end
  end

  assign pick_valid = (|candidate_groups) & ~prepared_valid[PREPARED_DEPTH-1];
  assign pick_block = {pick_group_index, pick_offset};

  always_comb begin
    for (int i = 0; i < BLOCKS; i++) begin
      pick_clear[i] = pick_valid & pick_group[i / GROUP_SIZE] & (group_lowest[i / GROUP_SIZE] == OFFSET_BITS'(i % GROUP_SIZE));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick_group <= '0;
    end else begin
      last_pick_group <= pick_valid ? pick_group : '0;
    end
  end

  // PREPARED BLOCKS
  // A short shift queue. Entry 0 is the block offered to the merger.
  logic [BLOCK_BITS-1:0]     prepared_block [PREPARED_DEPTH];
  logic [PREPARED_DEPTH:0]   shifted_valid;
  logic [BLOCK_BITS-1:0]     shifted_block [PREPARED_DEPTH];
  logic [PREPARED_DEPTH-1:0] write_slot;

  always_comb begin
    shifted_valid[PREPARED_DEPTH] = 1'b0;
    for (int k = 0; k < PREPARED_DEPTH; k++) begin
      if (alloc_take && k < PREPARED_DEPTH - 1) begin
        shifted_valid[k] = prepared_valid[k+1];
        shifted_block[k] = prepared_block[k+1];
      end else if (alloc_take) begin
        shifted_valid[k] = 1'b0;
        shifted_block[k] = prepared_block[k];
      end else begin
        shifted_valid[k] = prepared_valid[k];
        shifted_block[k] = prepared_block[k];
      end
    end
    for (int k = 0; k < PREPARED_DEPTH; k++) begin
      if (k == 0) begin
        write_slot[k] = pick_valid & ~shifted_valid[k];
      end else begin
        write_slot[k] = pick_valid & ~shifted_valid[k] & shifted_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_valid <= '0;
    end else begin
      prepared_valid <= shifted_valid[PREPARED_DEPTH-1:0] | write_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PREPARED_DEPTH; k++) begin
      if (write_slot[k]) begin
        prepared_block[k] <= pick_block;
      end else begin
        prepared_block[k] <= shifted_block[k];
      end
    end
  end

  assign alloc_valid = prepared_valid[0];
  assign alloc_block = prepared_block[0];

  // FREE COUNT
  // Prepared blocks count as free, so the count is 256 whenever nothing is
  // held. Events are registered first because alloc_take arrives late, and
  // the count follows them one cycle behind.
  logic take_event;
  logic engine_event;
  logic walker_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_event <= 1'b0;
      engine_event <= 1'b0;
      walker_event <= 1'b0;
      free_count <= 9'(BLOCKS);
    end else begin
      take_event <= alloc_take;
      engine_event <= release_valid;
      walker_event <= walker_active;
      free_count <= free_count + 9'(engine_event) + 9'(walker_event) - 9'(take_event);
    end
  end

  // RECLAIM LIST
  // Poisoned chains wait in one list threaded through the link table. The
  // walker holds the head, frees it and follows its link every cycle, and an
  // append links the new chain behind the tail. The list holds blocks only,
  // so it cannot overflow.
  logic                  append_valid;
  logic [BLOCK_BITS-1:0] append_first;
  logic [BLOCK_BITS-1:0] append_last;
  logic [BLOCK_BITS-1:0] reclaim_tail;
  logic [BLOCK_BITS-1:0] reclaim_tail_next;
  logic                  walker_at_tail;
  logic                  walker_active_next;
  logic                  list_restart;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append_valid <= 1'b0;
    end else begin
      append_valid <= reclaim_push;
    end
  end

  always_ff @(posedge clk) begin
    append_first <= reclaim_first;
    append_last <= reclaim_last;
  end

  // Tied low, because the list never refuses a chain.
  assign reclaim_full = 1'b0;

  // When the walker frees the tail in the cycle of an append, the appended
  // chain becomes the whole list.
  assign walker_at_tail = walker_block == reclaim_tail;
  assign list_restart = append_valid & (~walker_active | walker_at_tail);
  assign walker_active_next = append_valid | (walker_active & ~walker_at_tail);
  assign reclaim_tail_next = append_valid ? append_last : reclaim_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
    end else begin
      walker_active <= walker_active_next;
    end
  end

  always_ff @(posedge clk) begin
    reclaim_tail <= reclaim_tail_next;
  end

  // LINK TABLE
  // The merger's link writes and the appends share one write port, because
  // the two never come in one cycle. The merger touches one context a cycle,
  // and it chains a block only when that frame's words are written, after
  // which the frame either stays open or pushes its descriptor and has no
  // chain to reclaim. A /T/ that finds the descriptor queue full writes no
  // words and takes no block.
  //
  // Writes are registered and land one edge late, at the edge that applies
  // the append to the list. An append writes link[tail] whenever the list is
  // busy, also when the walker frees the tail in that cycle. That write lands
  // at the edge that frees the block, before the block can be handed out
  // again, so it is harmless, and it keeps the tail compare out of the write
  // enable.
  //
  // The output engine reads a frame's links two cycles after its descriptor
  // is pushed at the earliest, and the walker reads a chain's links two
  // cycles after its push, so every link is in place in time.
  logic                  table_write;
  logic [BLOCK_BITS-1:0] table_write_block;
  logic [BLOCK_BITS-1:0] table_write_next;
  logic [BLOCK_BITS-1:0] link_table [BLOCKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= link_write | (reclaim_push & walker_active_next);
    end
  end

  // Address and data are picked before the register, so the table's decode
  // starts at flops.
  always_ff @(posedge clk) begin
    table_write_block <= reclaim_push ? reclaim_tail_next : link_from;
    table_write_next <= reclaim_push ? reclaim_first : link_to;
  end

  // Every link is written when its block is chained, before anyone reads it,
  // so the table has no reset.
  always_ff @(posedge clk) begin
    if (table_write) begin
      link_table[table_write_block] <= table_write_next;
    end
  end

  assign link_read_next = link_table[link_read_block];

  // RECLAIM WALKER
  // The walker frees its block and reads that block's link in the same cycle.
  // A freed block is back in the pool one edge later and reaches the merger
  // two search stages after that, so the link is read before any reuse. An
  // idle walker follows whatever link it points at, so the loop through the
  // link table ends in a two-way select and has no hold. Its block is
  // qualified by walker_active and needs no reset.
  always_ff @(posedge clk) begin
    if (list_restart) begin
      walker_block <= append_first;
    end else begin
      walker_block <= link_table[walker_block];
    end
  end

  // ASSERTIONS
  picked_block_free: assert property (@(posedge clk) disable iff (!rst_n)
    pick_valid |-> free_blocks[pick_block]);

  released_block_held: assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> !free_blocks[release_block]);

  walked_block_held: assert property (@(posedge clk) disable iff (!rst_n)
    walker_active |-> !free_blocks[walker_block]);

  releases_distinct: assert property (@(posedge clk) disable iff (!rst_n)
    (release_valid && walker_active) |-> (release_block != walker_block));

  take_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_take |-> alloc_valid);

  link_writes_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(link_write && reclaim_push));

  appended_chain_held: assert property (@(posedge clk) disable iff (!rst_n)
    append_valid |-> !free_blocks[append_first] && !free_blocks[append_last]);

endmodule
