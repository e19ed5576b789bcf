// Free pool, link table and chain reclaim for the reassembly blocks.
module block_manager
  import mcrs_pkg::*;
#(
  parameter int CONTEXTS = 48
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

  // LINK TABLE
  // Writes are registered and land one cycle late. The output engine reads a
  // frame's links two cycles after its descriptor is pushed at the earliest,
  // and the walker reads a chain's links two cycles after its push, so a link
  // written with the push is still in place in time.
  logic                  link_pending;
  logic [BLOCK_BITS-1:0] link_pending_from;
  logic [BLOCK_BITS-1:0] link_pending_to;
  logic [BLOCK_BITS-1:0] link_table [BLOCKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= link_write;
    end
  end

  always_ff @(posedge clk) begin
    link_pending_from <= link_from;
    link_pending_to <= link_to;
  end

  // Every link is written when its block is chained, before anyone reads it,
  // so the table has no reset.
  always_ff @(posedge clk) begin
    if (link_pending) begin
      link_table[link_pending_from] <= link_pending_to;
    end
  end

  assign link_read_next = link_table[link_read_block];

  // RECLAIM QUEUE
  // The read pointer is one-hot, so the walker loads a chain through an
  // AND-OR of the entries and not through a decoded multiplexer.
  logic [BLOCK_BITS-1:0]   queue_first [CONTEXTS];
  logic [BLOCK_BITS-1:0]   queue_last [CONTEXTS];
  logic [CONTEXT_BITS-1:0] queue_write_pointer;
  logic [CONTEXTS-1:0]     queue_read_select;
  logic [CONTEXT_BITS:0]   queue_count;
  logic                    queue_nonempty;
  logic                    queue_pop;
  logic [BLOCK_BITS-1:0]   queue_head_first;
  logic [BLOCK_BITS-1:0]   queue_head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_select <= CONTEXTS'(1);
    end else begin
      if (reclaim_push) begin
        if (queue_write_pointer == CONTEXT_BITS'(CONTEXTS - 1)) begin
          queue_write_pointer <= '0;
        end else begin
          queue_write_pointer <= queue_write_pointer + 1'b1;
        end
      end
      if (queue_pop) begin
        queue_read_select <= {queue_read_select[CONTEXTS-2:0], queue_read_select[CONTEXTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reclaim_push) begin
      queue_first[queue_write_pointer] <= reclaim_first;
      queue_last[queue_write_pointer] <= reclaim_last;
    end
  end

  always_comb begin
    queue_head_first = '0;
    queue_head_last = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      queue_head_first = queue_head_first | ({BLOCK_BITS{queue_read_select[i]}} & queue_first[i]);
      queue_head_last = queue_head_last | ({BLOCK_BITS{queue_read_select[i]}} & queue_last[i]);
    end
  end

  // COUNT AND FLAGS
  // The next count and flags are prepared for each case from the count
  // register, and the late push and pop only pick one.
  logic [CONTEXT_BITS:0] count_up;
  logic [CONTEXT_BITS:0] count_down;

  assign count_up = queue_count + 1'b1;
  assign count_down = queue_count - 1'b1;

  // Full leaves one place for a push that was decided a cycle earlier.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_nonempty <= 1'b0;
      reclaim_full <= 1'b0;
    end else if (reclaim_push && !queue_pop) begin
      queue_count <= count_up;
      queue_nonempty <= 1'b1;
      reclaim_full <= queue_count >= (CONTEXT_BITS+1)'(CONTEXTS - 2);
    end else if (queue_pop && !reclaim_push) begin
      queue_count <= count_down;
      queue_nonempty <= queue_count != (CONTEXT_BITS+1)'(1);
      reclaim_full <= queue_count > (CONTEXT_BITS+1)'(CONTEXTS - 1);
    end
  end

  // RECLAIM WALKER
  // The walker frees its block and reads that block's link in the same cycle.
  // A freed block is back in the pool one edge later and reaches the merger
  // two search stages after that, so the link is read before any reuse.
  logic [BLOCK_BITS-1:0] walker_last;
  logic                  walker_at_last;
  logic                  walker_load;

  assign walker_at_last = walker_block == walker_last;
  assign queue_pop = (~walker_active | walker_at_last) & queue_nonempty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_active <= 1'b0;
    end else if (queue_pop) begin
      walker_active <= 1'b1;
    end else if (walker_at_last) begin
      walker_active <= 1'b0;
    end
  end

  // An idle walker holds the queue head instead of its own value, so the
  // loop through the link table has a two-way select at its end and no hold.
  // The walker's blocks are qualified by walker_active and need no reset.
  assign walker_load = ~walker_active | queue_pop;

  always_ff @(posedge clk) begin
    if (walker_load) begin
      walker_block <= queue_head_first;
    end else begin
      walker_block <= link_table[walker_block];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      walker_last <= queue_head_last;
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

  reclaim_room: assert property (@(posedge clk) disable iff (!rst_n)
    reclaim_push |-> (queue_count < (CONTEXT_BITS+1)'(CONTEXTS)) || queue_pop);

endmodule
